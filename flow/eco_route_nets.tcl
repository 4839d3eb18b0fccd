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
# and M3.S.6). Drawing every held shape 2 nm larger left the router about 300
# markers it could not clear, since the grown shapes crowd the pins. So each
# session routes the nets, lists every held shape on M2 and above that faces
# a new wire across a corner closer than $hold_gap_nm nm, or end to end
# closer than that where both facing edges are short (line ends, up to 36
# nm), and, if there is any, adds them to $build_dir/7_eco_route_grow.txt and
# ends without a database. The next session, in which the router reads the
# grown copies afresh (a second detailed_route in one session keeps the
# shapes it first read), draws each listed shape $hold_grow_nm nm larger on
# each side. A new wire at the 18 nm spacing from a grown copy then stands
# at least 20 nm from the real shape. The stage runs up to four sessions and
# writes the database only from one that finds no such shape.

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
    write_db $build_dir/7_eco_route_nets.odb
    exit 0
}

# Hold every other routed net: its wire shapes become special wires. Every
# metal shape on M2 and above is indexed by tiles of 2 um, for the search
# for held shapes close to new wires
set hold_grow_nm 2
set hold_gap_nm 20
set dbu [$block getDbUnitsPerMicron]
set grow [expr {round($hold_grow_nm * $dbu / 1000.0)}]
set gap_limit [expr {round($hold_gap_nm * $dbu / 1000.0)}]
set tile [expr {2 * $dbu}]
if {$grow < 1} { stage_error "a growth of $hold_grow_nm nm is under one database unit" }
proc indexed_layer {layer} {
    return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2}]
}
set index [dict create]
set indexed 0
proc index_rect {layer x0 y0 x1 y1 swire} {
    global index tile indexed
    set name [$layer getName]
    set rect [list $x0 $y0 $x1 $y1 $swire $layer]
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
        for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            dict lappend index "$name,$tx,$ty" $rect
        }
    }
    incr indexed
}
set grow_file $build_dir/7_eco_route_grow.txt
set grow_list [dict create]
if {[file exists $grow_file]} {
    set in [open $grow_file]
    foreach line [split [string trim [read $in]] \n] {
        if {$line ne ""} { dict set grow_list $line 1 }
    }
    close $in
}
set grown 0
# A held metal shape, drawn grown where the list names it
proc held_rect {swire layer x0 y0 x1 y1} {
    global grow_list grow grown
    set name [$layer getName]
    if {[dict exists $grow_list "$name $x0 $y0 $x1 $y1"]} {
        odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}] NONE
        incr grown
    }
    index_rect $layer $x0 $y0 $x1 $y1 $swire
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
                    held_rect $swire $layer [expr {[$vb xMin] + $ox}] [expr {[$vb yMin] + $oy}] [expr {[$vb xMax] + $ox}] [expr {[$vb yMax] + $oy}]
                }
            } else {
                set layer [$shape getTechLayer]
                odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
                if {[indexed_layer $layer]} {
                    held_rect $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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

puts "ECO route: $indexed metal shapes on M2 and above indexed, $grown of them drawn grown from [dict size $grow_list] listed"
if {$grown < [dict size $grow_list]} { stage_error "[dict size $grow_list] shapes are listed for growth but $grown were found" }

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
# short. Each is returned as "layer x0 y0 x1 y1".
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
                    lassign $held h0 k0 h1 k1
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
                    if {$close} { dict set found "$name $h0 $k0 $h1 $k1" 1 }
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
set new 0
foreach shape $close {
    if {![dict exists $grow_list $shape]} { dict set grow_list $shape 1; incr new }
}
puts "ECO route: [llength $close] held shapes face a new wire closer than $hold_gap_nm nm, $new of them not listed before"
if {[llength $close] > 0} {
    set out [open $grow_file w]
    puts $out [join [dict keys $grow_list] \n]
    close $out
    puts "ECO route: [dict size $grow_list] shapes listed for growth in $grow_file; no database written, route again"
    exit 0
}
write_db $build_dir/7_eco_route_nets.odb
