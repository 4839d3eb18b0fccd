# Apply the ECO stage's threshold-voltage swaps to the routed database
#
# flow/eco.tcl chooses the swaps on extracted wires; extraction drops the
# router's patches, so the swaps are made here on the database as the router
# wrote it, with its patches kept.

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set swap_file $build_dir/7_eco_swaps.txt
if {![file readable $swap_file]} { stage_error "$swap_file is missing" }
set in [open $swap_file]
set count 0
while {[gets $in line] >= 0} {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2} { stage_error "unparsed line in $swap_file: $line" }
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { stage_error "no instance $name in the routed database" }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { stage_error "no master $master_name" }
    set old [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(SL|L|R)$} $old ""] ne [regsub {_ASAP7_75t_(SL|L|R)$} $master_name ""]} {
        stage_error "$name: $old to $master_name is not a threshold swap"
    }
    if {![$inst swapMaster $master]} { stage_error "$name: swap from $old to $master_name refused" }
    incr count
}
close $in
puts "ECO: $count swaps made on the routed database"

# Check and save
connect_supplies
check_stage 7_eco
write_db $build_dir/7_eco.odb
