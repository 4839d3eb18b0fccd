# Split the nets that the extracted wires show over a Liberty limit (part 2:
# route the changed nets alone)
#
# The detailed router, in a session of its own, routes every regular net of
# the database again: on layout-7 it took up the whole die (44.6 GB at half
# of its first iteration) for a patch of 137 nets. Here it reads the patch as
# DEF, and every net that keeps its wires is made a special net with those
# wires as its special wires, so that the routers see them as fixed shapes
# and route only the nets that flow/eco_route.tcl listed. Routing rules of
# the held nets (the clock nets' double spacing) are then not applied to the
# new wires; the layer rules are. flow/eco_route_splice.py copies the new
# wires into the patch database.

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_def $build_dir/7_eco_patch.def
set block [ord::get_db_block]

set in [open $build_dir/7_eco_patch_nets.txt]
set route_nets {}
foreach name [split [string trim [read $in]] \n] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { stage_error "net $name of the patch is not in its DEF" }
    if {[$net getWire] ne "NULL"} { stage_error "net $name of the patch still has wires" }
    dict set route_nets $name 1
}
close $in
if {[dict size $route_nets] == 0} {
    puts "ECO route: no net to route"
    exit 0
}

# Hold every other routed net: its wire shapes become special wires
set held 0
set boxes 0
set path [odb::new_dbWirePath]
set pshape [odb::new_dbWirePathShape]
set itr [odb::new_dbWirePathItr]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $route_nets [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            stage_error "net [$net getName] has pins but no wires in the patch"
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            set box [$shape getBox]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                    if {$via eq "NULL"} { stage_error "a via of net [$net getName] has no definition" }
                }
                set vbox [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$box xMin] - [$vbox xMin]}] [expr {[$box yMin] - [$vbox yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr boxes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held as special wires ($boxes shapes), [dict size $route_nets] nets to route"

# Route the listed nets globally, then in detail
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
file delete -force $report_dir/7_eco_route_drc.rpt
detailed_route -output_drc $report_dir/7_eco_route_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
set markers 0
if {[file exists $report_dir/7_eco_route_drc.rpt]} {
    set report [open $report_dir/7_eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "ECO route: $markers router markers"
if {$markers > 0} { stage_error "the detailed router left $markers markers on the changed nets" }
foreach name [dict keys $route_nets] {
    if {[[$block findNet $name] getWire] eq "NULL"} { stage_error "net $name was not routed" }
}
write_db $build_dir/7_eco_route_nets.odb
