# Abstract against the final layout

set failures 0
proc check_fail {message} {
    global failures
    puts "FAIL lef: $message"
    incr failures
}

proc stop {message} {
    puts "FAIL lef: $message"
    exit 1
}

foreach name {FINAL_DB HANDOFF_LEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { stop "$name names no readable file" }
}

# Read the layout, then the abstract as a library of its own
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
utl::teeStringBegin
set status [catch { read_lef $::env(HANDOFF_LEF) } message]
set log [utl::teeStringEnd]
if {$status} { stop "reading $::env(HANDOFF_LEF): $message" }
if {[regexp -line {^.*(ERROR|Error).*$} $log line]} { stop "reading $::env(HANDOFF_LEF): $line" }
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster pupil_tracker]
    if {$found ne "NULL" && [$found getType] eq "BLOCK"} { set master $found }
}
if {$master eq ""} { stop "the abstract holds no block pupil_tracker" }

# Size
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    check_fail [format "size %.3f x %.3f um, the layout's die is %.3f x %.3f um" \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

proc side_of {x0 y0 x1 y1} {
    global width height
    if {$x0 <= 0} { return west }
    if {$x1 >= $width} { return east }
    if {$y0 <= 0} { return south }
    if {$y1 >= $height} { return north }
    return inside
}

# Shapes of one layout pin, with the die's corner as origin
proc layout_shapes {bterm} {
    global die
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
    }
    return [lsort $shapes]
}

proc abstract_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Signal pins: the same shapes, so the same side and layer
set sides {}
set signal_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_count
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { check_fail "$name is a pin of the layout and not of the abstract"; continue }
    set expected [layout_shapes $bterm]
    set found [abstract_shapes $mterm]
    if {[llength $found] == 0} { check_fail "$name has no shape in the abstract"; continue }
    foreach shape $found {
        lassign $shape layer x0 y0 x1 y1
        dict incr sides "[side_of $x0 $y0 $x1 $y1] $layer"
    }
    if {$expected ne $found} {
        lassign [lindex $expected 0] layer x0 y0 x1 y1
        set layout_side "[side_of $x0 $y0 $x1 $y1] edge on $layer"
        lassign [lindex $found 0] layer x0 y0 x1 y1
        check_fail "$name on the [side_of $x0 $y0 $x1 $y1] edge on $layer in the abstract, on the $layout_side in the layout"
    }
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        check_fail "$name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the layout"
    }
}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$block findBTerm $name] eq "NULL"} { check_fail "$name is a pin of the abstract and not of the layout" }
}
dict for {place count} $sides { puts "lef: $count signal pin shapes on the $place" }
if {[dict exists $sides inside]} { check_fail "pins stand inside the die" }

# Supplies: the M9 straps as pins, nothing below
foreach net {VDD VSS} type {POWER GROUND} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} { check_fail "no $type pin $net in the abstract"; continue }
    set drawn 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { incr drawn }
        }
    }
    set layers [lsort -unique [lmap shape [abstract_shapes $mterm] { lindex $shape 0 }]]
    set pins [llength [abstract_shapes $mterm]]
    if {$layers ne "M9" || $pins != $drawn} {
        check_fail "$net has $pins shapes on {$layers} in the abstract, the layout draws $drawn M9 straps"
    } else {
        puts "lef: $net has its $pins M9 straps as pins"
    }
}

# Obstructions: the whole die on M1 to M7
set covered {}
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstructed $layer
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} { lappend covered $layer }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $covered} { check_fail "$layer is not obstructed over the whole die" }
}
if {![dict exists $obstructed M8]} { check_fail "the M8 mesh is not obstructed" }
puts "lef: obstructions on [lsort [dict keys $obstructed]]"

if {$failures > 0} {
    puts "FAIL lef: $::env(HANDOFF_LEF) does not match the layout"
    exit 1
}
puts [format "PASS lef: die %.3f x %.3f um, %d signal pins with the layout's shapes, supplies on M9, M1 to M7 obstructed" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $signal_count]
