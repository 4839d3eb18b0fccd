# Floorplan

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Measure the scan netlist against the fixed core
set scan_master [$db findMaster ${scan_flop_cell}_$primary_vt]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQNx1_* [$master getName]]} { set master $scan_master }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
# The outline is fixed, so that a netlist change moves utilization rather than the outline
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    stage_error "core $core_width x $core_height um is off the site grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.1f um2 (scan), macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Outline: utilization %.1f%%, aspect %.3f" [expr {100 * $utilization}] [expr {$core_width / $core_height}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# Find the macros by master
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
set strips [macros_of $strip_master]
set surfaces [macros_of $surface_master]
if {[llength $strips] != 8 || [llength $surfaces] != 4} {
    stage_error "expected 8 $strip_master and 4 $surface_master, found [llength $strips] and [llength $surfaces]"
}
set strip_master_db [$db findMaster $strip_master]
set strip_width [expr {[$strip_master_db getWidth] / double($dbu)}]
set strip_height [expr {[$strip_master_db getHeight] / double($dbu)}]
set surface_master_db [$db findMaster $surface_master]
set surface_width [expr {[$surface_master_db getWidth] / double($dbu)}]
set surface_height [expr {[$surface_master_db getHeight] / double($dbu)}]

# Place the strips below the north band: pairs at the west and east edges, the centre column between
set strip_y [expr {$core_y0 + [snap [expr {$core_y1 - $north_band - $strip_height - $core_y0}] $macro_grid]}]
set strip_top [expr {$strip_y + $strip_height}]
set south_band [expr {$strip_y - $core_y0}]
set step_pair [expr {[snap [expr {$strip_width + $channel_width}] $site_width]}]
set step_group [expr {[snap [expr {$strip_width + $strip_gap}] $site_width]}]
set west_x [list $core_x0 \
    [expr {$core_x0 + $step_pair}] \
    [expr {$core_x0 + $step_pair + $step_group}] \
    [expr {$core_x0 + 2 * $step_pair + $step_group}]]
set east_edge [expr {$core_x0 + [snap [expr {$core_width - $strip_width}] $site_width]}]
set east_x [list [expr {$east_edge - 2 * $step_pair - $step_group}] \
    [expr {$east_edge - $step_pair - $step_group}] \
    [expr {$east_edge - $step_pair}] \
    $east_edge]
set strip_x [concat $west_x $east_x]
set centre_x0 [expr {[lindex $west_x 3] + $strip_width}]
set centre_x1 [lindex $east_x 0]
set centre_width [expr {$centre_x1 - $centre_x0}]
puts [format "Floorplan: north band %.2f um, south band %.2f um, centre column %.2f um" \
    [expr {$core_y1 - $strip_top}] $south_band $centre_width]
if {$centre_width < $channel_width} { stage_error "the centre column is narrower than a channel" }
if {$south_band < $surface_height + 2 * $macro_halo} { stage_error "the south band cannot hold the surface macros" }

foreach name $strips x $strip_x orient $strip_orients {
    place_macro -macro_name $name -location [list $x $strip_y] -orientation $orient -exact
}

# Place the surface macros in two mirrored pairs at the centre of the south band
set surface_pair [snap [expr {$surface_width + $surface_channel_width}] $site_width]
set surface_group [snap [expr {$surface_width + $strip_gap}] $site_width]
set surface_span [expr {2 * $surface_pair + $surface_group + $surface_width}]
set surface_x0 [expr {$core_x0 + [snap [expr {($core_width - $surface_span) / 2}] $site_width]}]
set surface_x [list $surface_x0 \
    [expr {$surface_x0 + $surface_pair}] \
    [expr {$surface_x0 + $surface_pair + $surface_group}] \
    [expr {$surface_x0 + 2 * $surface_pair + $surface_group}]]
foreach name $surfaces x $surface_x orient $surface_orients {
    place_macro -macro_name $name -location [list $x $core_y0] -orientation $orient -exact
}
foreach name [concat $strips $surfaces] { [$block findInst $name] setPlacementStatus FIRM }

# Block the gaps between back-to-back macros
proc block_gap {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    return $blockage
}
foreach index {1 5} {
    block_gap [expr {[lindex $strip_x $index] + $strip_width}] $strip_y [lindex $strip_x [expr {$index + 1}]] $strip_top
}
block_gap [expr {[lindex $surface_x 1] + $surface_width}] $core_y0 [lindex $surface_x 2] [expr {$core_y0 + $surface_height}]

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by side: each pin takes the next free slot of the side's two layers
proc pin_slots {side low high} {
    global pin_pitch pin_offset side_layers
    set slots {}
    foreach layer [dict get $side_layers $side] {
        set pitch [dict get $pin_pitch $layer]
        set offset [dict get $pin_offset $layer]
        set first [expr {int(ceil(($low - $offset) / $pitch))}]
        for {set k $first} {$offset + $k * $pitch <= $high} {incr k} {
            lappend slots [list [expr {$offset + $k * $pitch}] $layer]
        }
    }
    return [lsort -real -index 0 $slots]
}

proc place_side {side patterns low high} {
    global pin_depth pin_width die_width die_height
    set pins {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend pins [get_name $port] }
    }
    set pins [lsort -dictionary -unique $pins]
    set slots [pin_slots $side $low $high]
    if {[llength $slots] < [llength $pins]} {
        stage_error "$side side holds [llength $slots] pins between $low and $high um, [llength $pins] needed"
    }
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        lassign [lindex $slots [expr {int($index * [llength $slots] / $count)}]] position layer
        set width [dict get $pin_width $layer]
        switch $side {
            west  { set location [list [expr {$pin_depth / 2}] $position]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
            south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            north { set location [list $position [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
    puts [format "Pins: %d on the %s side, %.2f to %.2f um" $count $side $low $high]
    return $pins
}

set band_low [expr {$strip_top + 1.0}]
set band_high [expr {$core_y1 - 1.0}]
set placed [place_side west $west_pins $band_low $band_high]
lappend placed {*}[place_side east $east_pins $band_low $band_high]
lappend placed {*}[place_side north $north_pins [expr {$centre_x0 + 1.0}] [expr {$centre_x1 - 1.0}]]
set south_west [place_side south $south_west_pins [expr {$surface_x0 - 40.0}] [expr {$surface_x0 - 2.0}]]
set south_east [place_side south $south_east_pins [expr {$surface_x0 + $surface_span + 2.0}] [expr {$surface_x0 + $surface_span + 40.0}]]
lappend placed {*}$south_west {*}$south_east
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} { stage_error "port [get_name $port] has no side" }
}

# Record the floorplan for the later checks
set out [open $report_dir/2_floorplan.rpt w]
puts $out [format "core_width_um %.3f\ncore_height_um %.3f\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\nutilization %.4f" \
    $core_width $core_height $cell_area $macro_area $utilization]
puts $out [format "north_band_um %.3f\nsouth_band_um %.3f\ncentre_column_um %.3f" [expr {$core_y1 - $strip_top}] $south_band $centre_width]
close $out

# Check and save
connect_supplies
check_stage 2_floorplan
write_db $build_dir/2_floorplan.odb
