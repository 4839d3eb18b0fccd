# Fill and final views

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints

# Fill every free site, with fillers of each threshold flavour, since a row
# next to a cell takes only its own flavour's fillers
set fill_masters {}
foreach vt $vt_tags {
    foreach cell $fill_cells { lappend fill_masters [regsub {_L$} $cell _$vt] }
}
filler_placement $fill_masters
check_placement -verbose

# Check and save, with the DEF beside the database for streaming
connect_supplies
check_stage 7_final
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
