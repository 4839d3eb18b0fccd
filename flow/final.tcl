# Fill and final views

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_constraints

# Fill every free site
filler_placement $fill_cells
check_placement -verbose

# Check and save, with the DEF beside the database for streaming
connect_supplies
check_stage 7_final
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
