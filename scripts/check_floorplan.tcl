# Floorplan and scan check

source flow/settings.tcl
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/5_place.odb"}]
puts "Checking $database against flow/settings.tcl"
if {![file exists $database]} {
    puts "FAIL database: $database is missing"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc um {value} { expr {$value / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Utilization and aspect, without taps, fill and decaps
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
lassign $utilization_tolerance below above
result utilization [expr {$utilization >= $target_utilization - $below && $utilization <= $target_utilization + $above}] \
    [format "%.1f%% of the core, target %.0f%% less %.0f or plus %.0f points" [expr {100 * $utilization}] \
        [expr {100 * $target_utilization}] [expr {100 * $below}] [expr {100 * $above}]]
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.3f:1, target %.2f within %.2f" $core_width $core_height $aspect $aspect_ratio $aspect_tolerance]

# Macros: inside the core, on the grid, in their orientation
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macro_step [expr {round($macro_grid * $dbu)}]
proc by_master {master} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
set strips [by_master $strip_master]
set surfaces [by_master $surface_master]
result macro_count [expr {[llength $strips] == 8 && [llength $surfaces] == 4 && [llength $macros] == 12}] \
    "[llength $strips] $strip_master, [llength $surfaces] $surface_master, [llength $macros] in all"
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || ([$box yMin] - [$core yMin]) % $macro_step} {
        lappend bad "[$inst getName] off grid"
    }
}
result macro_place [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "all inside the core and on the $macro_grid um grid"}]
set bad {}
foreach inst [concat $strips $surfaces] orient [concat $strip_orients $surface_orients] {
    if {$inst eq ""} continue
    if {[$inst getOrient] ne $orient} { lappend bad "[$inst getName] is [$inst getOrient], not $orient" }
}
result macro_orientation [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : "strips $strip_orients, surfaces $surface_orients"}]

# Keep-outs: channels where pins face each other, blockages where backs do
proc covered {x0 y0 x1 y1} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        set box [$blockage getBBox]
        if {[um [$box xMin]] <= $x0 + 1e-3 && [um [$box xMax]] >= $x1 - 1e-3 \
                && [um [$box yMin]] <= $y0 + 1e-3 && [um [$box yMax]] >= $y1 - 1e-3} { return 1 }
    }
    return 0
}
set bad {}
set channels {}
set gaps {}
foreach group [list $strips $surfaces] {
    set sorted [lsort -real -index 0 [lmap inst $group { list [um [[$inst getBBox] xMin]] $inst }]]
    for {set i 0} {$i < [llength $sorted] - 1} {incr i} {
        set left [lindex $sorted $i 1]
        set right [lindex $sorted [expr {$i + 1}] 1]
        set space [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
        set faces "[$left getOrient] [$right getOrient]"
        if {$faces eq "MY R0"} {
            lappend channels [format %.2f $space]
            if {$space < 15.0} { lappend bad [format "channel of %.2f um between %s and %s" $space [$left getName] [$right getName]] }
        } elseif {$faces eq "R0 MY"} {
            set box [$left getBBox]
            if {$space < $channel_width} {
                lappend gaps [format %.2f $space]
                if {![covered [um [$box xMax]] [um [$box yMin]] [um [[$right getBBox] xMin]] [um [$box yMax]]]} {
                    lappend bad "no blockage between [$left getName] and [$right getName]"
                }
            }
        } else {
            lappend bad "[$left getName] and [$right getName] face the same way"
        }
    }
}
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set halo [$inst getBBox]
        set margin [expr {round($macro_halo * $dbu) - 1}]
        if {[$box xMin] < [$halo xMax] + $margin && [$halo xMin] - $margin < [$box xMax] \
                && [$box yMin] < [$halo yMax] + $margin && [$halo yMin] - $margin < [$box yMax]} {
            incr rows_in_halo
        }
    }
}
if {$rows_in_halo > 0} { lappend bad "$rows_in_halo rows inside a macro halo of $macro_halo um" }
set strip_top [expr {[llength $strips] ? [um [[[lindex $strips 0] getBBox] yMax]] : $core_y1}]
set band [expr {$core_y1 - $strip_top}]
if {$band < $north_band} { lappend bad [format "north band %.2f um, under %.1f um" $band $north_band] }
result keepouts [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad ", "] : \
    "channels $channels um, blocked gaps $gaps um, no row within $macro_halo um of a macro, north band [format %.2f $band] um"}]

# Pins: side, layer and the camera band
proc side_of {name} {
    foreach side {west east north south} {
        foreach pattern [set ::${side}_pins] {
            if {[string match $pattern $name]} { return $side }
        }
    }
    return ""
}
set bad {}
set counts {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [side_of $name]
    set pins [$bterm getBPins]
    if {$side eq "" || [llength $pins] == 0} { lappend bad "$name has no side or no pin"; continue }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set touches {}
            if {[$box xMin] == [$die xMin]} { lappend touches west }
            if {[$box xMax] == [$die xMax]} { lappend touches east }
            if {[$box yMin] == [$die yMin]} { lappend touches south }
            if {[$box yMax] == [$die yMax]} { lappend touches north }
            if {$touches ne $side} { lappend bad "$name on the [join $touches /] edge, not $side"; continue }
            if {$layer ni [dict get $side_layers $side]} { lappend bad "$name on $layer"; continue }
            if {$side in {west east}} {
                set y0 [um [$box yMin]]
                set y1 [um [$box yMax]]
                if {$y0 < $strip_top || $y1 > $core_y1} { lappend bad [format "%s at %.2f um, outside the north band" $name $y0] }
            }
        }
    }
    dict incr counts $side
}
result pins [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "west, east, north, south: [dict values $counts]"}]

# Port buffers at their pins: a buffer away from its pin leaves the wire
# between them outside the hand-off models' arcs, which carry it short. The
# reach (flow/settings.tcl) is the distance from the pin's centre to the
# buffer's, x plus y.
set bad {}
set buffered 0
set farthest 0.0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    set pin [$bterm getBBox]
    set px [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set py [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match port_buffer_* [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $px) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $py)}]
        incr buffered
        if {$distance > $farthest} { set farthest $distance }
        if {$distance > $port_buffer_reach} { lappend bad [format "%s's buffer %.1f um from its pin" [$bterm getName] $distance] }
    }
}
result port_buffers [expr {$buffered > 0 && [llength $bad] == 0}] [expr {[llength $bad] ? "[llength $bad] beyond $port_buffer_reach um: [join [lrange $bad 0 9] ", "]" : \
    [format "%d port buffers, farthest %.1f um from its pin, reach %.0f um" $buffered $farthest $port_buffer_reach]}]

# Routing layers: the flow routes signals up to M7, which sign-off's routing check holds the wires to
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top [lindex $signal_layers end]
set ok [expr {[lsearch $layer_order $top] <= [lsearch $layer_order M7] && $top_signal_layer eq "M7"}]
result routing_layers $ok "settings route signals on [join $signal_layers -], clocks on [join $clock_layers -]"

# Taps: every cell within reach of a tap in its row
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set row [$box yMin]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict lappend taps $row [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        lappend cells [list $row [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
}
set reach [expr {$tap_reach * $dbu}]
set far 0
dict for {row xs} $taps { dict set taps $row [lsort -integer $xs] }
foreach cell $cells {
    lassign $cell row x
    set best 1e12
    if {[dict exists $taps $row]} {
        foreach tap [dict get $taps $row] {
            set best [expr {min($best, abs($tap - $x))}]
            if {$tap > $x} break
        }
    }
    if {$best > $reach} { incr far }
}
result taps [expr {$far == 0}] "[llength $cells] cells, $far beyond $tap_reach um of a tap in their row"

# Scan: clk and ring_clk flops are scan flops, test enables on scan_en, and
# the TAP's tck gates, outside scan, with their test enables tied low
proc driving_port {iterm} {
    for {set depth 0} {$depth < 256} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        # Buffers and the HB delay cells that hold repair puts on inputs
        if {$driver eq ""} { return "" }
        set driver_master [[[$driver getInst] getMaster] getName]
        if {!([string match BUF* $driver_master] || [string match HB* $driver_master])} { return "" }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}
set plain 0
set scan 0
set tck_gates 0
set bad {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} { incr plain }
    if {[string match ICG* $master] && [driving_port [$inst findITerm CLK]] eq "tck"} {
        set tie [[$inst findITerm SE] getNet]
        set tied 0
        if {$tie ne "NULL"} {
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
        }
        if {!$tied} { lappend bad "[$inst getName] on tck with SE not tied low" }
        incr tck_gates
    } elseif {[string match SDFH* $master] || [string match ICG* $master]} {
        if {[driving_port [$inst findITerm SE]] ne $scan_enable_port} { lappend bad "[$inst getName] SE off $scan_enable_port" }
        if {[string match SDFH* $master]} { incr scan }
    }
}
set report_file $report_dir/3_scan.rpt
set expected_plain 0
if {[file exists $report_file]} {
    set handle [open $report_file]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "kept"} { incr expected_plain [lindex $line 2] }
    }
    close $handle
} else {
    lappend bad "$report_file is missing"
}
if {$plain != $expected_plain} { lappend bad "$plain DFFHQN flops, $expected_plain expected on tck" }
result scan [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join [lrange $bad 0 9] ", "] : "$scan scan flops, $plain tck flops, every test enable on $scan_enable_port but those of $tck_gates tck gates, tied low"}]

if {$failures > 0} {
    puts "check_floorplan: $failures checks FAILED"
    exit 1
}
puts "check_floorplan: all checks passed"
exit 0
