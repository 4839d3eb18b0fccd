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
#
# The detailed router keeps its spacing to a special wire but not the
# layers' corner and line-end spacing (LEF58_CORNERSPACING, 20 nm on M2 and
# M3): run layout-8b's first ECO route left nine gaps of about 19 nm between
# new and held wires on M2 and M3, which sign-off's DRC failed (rules M2.S.6
# and M3.S.6). Drawing held shapes 2 nm larger left the router markers it
# could not clear, every held shape on M2 and up about 300 (run layout-8) and
# only the close ones 21 in the stubborn iterations (run layout-9), since the
# grown shapes crowd the pins of a routed net. So each session routes the
# nets, finds every held shape on M2 and above that faces a new wire across
# a corner closer than $hold_gap_nm nm, or end to end closer than that where
# both facing edges are short (line ends, up to 36 nm), and, if there is
# any, adds the nets that own them to $build_dir/7_eco_route_extra.txt and
# ends without a database. The next session, a fresh one (a second
# detailed_route in one session keeps the shapes it first read), takes
# those nets' wires off and routes them with the listed nets, so that the
# router applies every rule between them. The stage runs up to four
# sessions and writes the database only from one that finds no such shape.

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
# Held nets that an earlier session found too close to a new wire: their
# wires come off and they are routed with the listed nets
set extra_file $build_dir/7_eco_route_extra.txt
set extra_nets [dict create]
if {[file exists $extra_file]} {
    set in [open $extra_file]
    foreach name [split [string trim [read $in]] \n] {
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { stage_error "net $name of the extra list is not in the patch DEF" }
        if {[$net isSpecial]} { stage_error "net $name of the extra list is a special net" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set extra_nets $name 1
        dict set route_nets $name 1
    }
    close $in
}
puts "ECO route: [dict size $extra_nets] held nets taken off and routed again from $extra_file"
if {[dict size $route_nets] == 0} {
    puts "ECO route: no net to route"
    write_db $build_dir/7_eco_route_nets.odb
    exit 0
}

# Hold every other routed net: its wire shapes become special wires. Every
# metal shape on M2 and above is indexed by tiles of 2 um, with its net, for
# the search for held shapes close to new wires
set hold_gap_nm 20
set dbu [$block getDbUnitsPerMicron]
set gap_limit [expr {round($hold_gap_nm * $dbu / 1000.0)}]
set tile [expr {2 * $dbu}]
proc indexed_layer {layer} {
    return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2}]
}
set index [dict create]
set indexed 0
proc held_rect {net layer x0 y0 x1 y1} {
    global index tile indexed
    set name [$layer getName]
    set rect [list $x0 $y0 $x1 $y1 [$net getName]]
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            dict lappend index "$name,$tx,$ty" $rect
        }
    }
    incr indexed
}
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
                set ox [expr {[$box xMin] - [$vbox xMin]}]
                set oy [expr {[$box yMin] - [$vbox yMin]}]
                odb::dbSBox_create $swire $via $ox $oy NONE
                foreach vb [$via getBoxes] {
                    set layer [$vb getTechLayer]
                    if {![indexed_layer $layer]} continue
                    held_rect $net $layer [expr {[$vb xMin] + $ox}] [expr {[$vb yMin] + $oy}] [expr {[$vb xMax] + $ox}] [expr {[$vb yMax] + $oy}]
                }
            } else {
                set layer [$shape getTechLayer]
                odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                if {[indexed_layer $layer]} {
                    held_rect $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            incr boxes
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held as special wires ($boxes shapes), [dict size $route_nets] nets to route"

puts "ECO route: $indexed metal shapes on M2 and above indexed"

# The metal shapes of the new wires on M2 and above, each {layer x0 y0 x1 y1}
proc new_rects {} {
    global route_nets block
    set path [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    set itr [odb::new_dbWirePathItr]
    set rects {}
    foreach name [dict keys $route_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} { stage_error "net $name was not routed" }
        odb::dbWirePathItr_begin $itr $wire
        while {[odb::dbWirePathItr_getNextPath $itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
                set shape [odb::dbWirePathShape_shape_get $pshape]
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set vbox [$via getBBox]
                    set ox [expr {[$box xMin] - [$vbox xMin]}]
                    set oy [expr {[$box yMin] - [$vbox yMin]}]
                    foreach vb [$via getBoxes] {
                        set layer [$vb getTechLayer]
                        if {![indexed_layer $layer]} continue
                        lappend rects [list [$layer getName] [expr {[$vb xMin] + $ox}] [expr {[$vb yMin] + $oy}] \
                            [expr {[$vb xMax] + $ox}] [expr {[$vb yMax] + $oy}]]
                    }
                } elseif {[indexed_layer [$shape getTechLayer]]} {
                    lappend rects [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $rects
}

# The held shapes that face a new wire too closely: across a corner closer
# than the gap limit, or end to end closer than it with both facing edges
# short. Each is returned as the list {layer x0 y0 x1 y1 net}, since a
# net name can hold escaped brackets that a string key would lose.
set short_edge [expr {round(36 * $dbu / 1000.0)}]
proc close_shapes {} {
    global index tile gap_limit short_edge
    set found [dict create]
    foreach rect [new_rects] {
        lassign $rect name x0 y0 x1 y1
        for {set tx [expr {($x0 - $gap_limit) / $tile}]} {$tx <= ($x1 + $gap_limit) / $tile} {incr tx} {
            for {set ty [expr {($y0 - $gap_limit) / $tile}]} {$ty <= ($y1 + $gap_limit) / $tile} {incr ty} {
                if {![dict exists $index "$name,$tx,$ty"]} continue
                foreach held [dict get $index "$name,$tx,$ty"] {
                    lassign $held h0 k0 h1 k1 owner
                    set dx [expr {max(0, $h0 - $x1, $x0 - $h1)}]
                    set dy [expr {max(0, $k0 - $y1, $y0 - $k1)}]
                    if {$dx > 0 && $dy > 0} {
                        set close [expr {$dx * $dx + $dy * $dy < $gap_limit * $gap_limit}]
                    } elseif {$dx > 0} {
                        set close [expr {$dx < $gap_limit && $k1 - $k0 <= $short_edge && $y1 - $y0 <= $short_edge}]
                    } elseif {$dy > 0} {
                        set close [expr {$dy < $gap_limit && $h1 - $h0 <= $short_edge && $x1 - $x0 <= $short_edge}]
                    } else {
                        set close 0
                    }
                    if {$close} { dict set found [list $name $h0 $k0 $h1 $k1 $owner] 1 }
                }
            }
        }
    }
    return [dict keys $found]
}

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
set close [close_shapes]
set owners [dict create]
foreach shape $close {
    dict set owners [lindex $shape end] 1
    puts "ECO route: close held shape $shape"
}
puts "ECO route: [llength $close] held shapes of [dict size $owners] nets face a new wire closer than $hold_gap_nm nm"
if {[llength $close] > 0} {
    foreach name [dict keys $owners] { dict set extra_nets $name 1 }
    set out [open $extra_file w]
    puts $out [join [dict keys $extra_nets] \n]
    close $out
    puts "ECO route: [dict size $extra_nets] held nets listed in $extra_file to be routed again; no database written, route again"
    exit 0
}
write_db $build_dir/7_eco_route_nets.odb
