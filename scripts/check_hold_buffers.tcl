# Hold buffer area check

source flow/settings.tcl
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/7_final.odb"}]
set hold_area_limit 0.08
puts "check_hold_buffers: reading $database"
if {![file exists $database]} {
    puts "FAIL hold_buffers: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# OpenROAD names every buffer that repair_timing -hold inserts hold<N>, so a
# buffer of that name is a hold buffer whatever its size or flavour.
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set odd {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    if {![string match BUF* $name] && ![string match HB* $name]} {
        lappend odd "[$inst getName] ($name)"
        continue
    }
    incr hold_count
    dict incr masters $name
    set hold_area [expr {$hold_area + $area}]
}
if {$cell_area == 0} {
    puts "FAIL hold_buffers: no standard cell in $database"
    exit 1
}

# Compare the area share with the limit
puts "check_hold_buffers: hold buffers by cell: [join [lmap {master count} $masters { string cat "$count $master" }] {, }]"
if {[llength $odd] > 0} { puts "check_hold_buffers: [llength $odd] cells named hold<N> are no buffers and are left out: [lrange $odd 0 4]" }
set share [expr {$hold_area / $cell_area}]
set detail [format "%d hold buffers, %.1f of %.1f um2 standard cell area (taps, fill and decaps left out), %.2f%%, limit %.0f%%" \
    $hold_count $hold_area $cell_area [expr {100 * $share}] [expr {100 * $hold_area_limit}]]
if {$share >= $hold_area_limit} {
    puts "FAIL hold_buffers: $detail"
    exit 1
}
puts "PASS hold_buffers: $detail"
exit 0
