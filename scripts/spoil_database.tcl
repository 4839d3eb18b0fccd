# Bad databases for the self-tests

set source_db $::env(SPOIL_SOURCE)
set target_db $::env(SPOIL_TARGET)
set fault $::env(SPOIL_FAULT)
puts "spoil_database: $fault, $source_db to $target_db"
read_db $source_db
set db [ord::get_db]
set block [ord::get_db_block]

proc standard {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

switch $fault {
    slvt {
        # Swap LVT and RVT cells to SLVT until 40% are SLVT
        set cells [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[standard [$inst getMaster]] ? $inst : ""} }] ""]
        set wanted [expr {int(0.4 * [llength $cells])}]
        set swapped 0
        foreach inst $cells {
            if {$swapped >= $wanted} break
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL fast]} continue
            set master [$db findMaster $fast]
            if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
        }
        puts "spoil_database: $swapped cells swapped to SLVT"
    }
    hold {
        # Add unconnected hold buffers up to 10% of the standard cell area
        set dbu [expr {double([$block getDbUnitsPerMicron])}]
        set area 0.0
        set hold 0.0
        set last 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![standard $master]} continue
            set cell [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
            set area [expr {$area + $cell}]
            if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
                set hold [expr {$hold + $cell}]
                set last [expr {max($last, $number)}]
            }
        }
        set buffer [$db findMaster BUFx2_ASAP7_75t_R]
        set size [expr {[$buffer getWidth] * [$buffer getHeight] / $dbu / $dbu}]
        set count [expr {int(ceil((0.10 * $area - $hold) / (0.90 * $size)))}]
        for {set i 1} {$i <= $count} {incr i} { odb::dbInst_create $block $buffer hold[expr {$last + $i}] }
        puts "spoil_database: $count hold buffers added"
    }
    pin {
        # Move one camera pin to the south edge
        place_pin -pin_name {cam_in_data[0]} -layer M5 -location {150.012 0.2} -pin_size {0.024 0.4} -placed_status
    }
    default {
        puts "spoil_database: unknown fault $fault"
        exit 1
    }
}
write_db $target_db
