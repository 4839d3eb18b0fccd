# Scan chain stitching

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their clock and place
set flops {}
foreach inst [$block getInsts] {
    if {![string match ${scan_flop_cell}_* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni $scan_clocks} { stage_error "scan flop [$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    set group [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $inst $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $group]
}
set flop_count [llength $flops]
puts "Scan: $flop_count scan flops"

# Cut the flops into strips of equal count from west to east
set flops [lsort -real -index 2 $flops]
set strips {}
set first 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set size [expr {$flop_count / $scan_chain_count + ($chain < $flop_count % $scan_chain_count ? 1 : 0)}]
    lappend strips [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
}

# Order a half strip in bands, snaking east and west, from north to south or
# back. The flops on one leaf net of the clock tree move as one group, placed
# at their mean, so that chain neighbours mostly share a leaf buffer and their
# shift paths need little hold repair.
proc band_order {members southward} {
    global scan_band_height
    set groups {}
    foreach member $members {
        dict lappend groups [lindex $member 4] $member
    }
    set keyed {}
    dict for {group parts} $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap part $parts { lindex $part 2 }]] / [llength $parts]}]
        set y [expr {[tcl::mathop::+ {*}[lmap part $parts { lindex $part 3 }]] / [llength $parts]}]
        set band [expr {int(floor($y / $scan_band_height))}]
        if {$southward} { set band [expr {-$band}] }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [lsort -real -index 2 $parts]]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach entry $keyed { lappend order {*}[lindex $entry 2] }
    return $order
}

# End a run on a flop that is not a synchronizer's first stage, since that
# flop feeds a lockup latch or the scan_out port
proc end_on_plain_flop {part} {
    for {set index [expr {[llength $part] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *u_stage1* [[lindex $part $index 0] getName]]} break
    }
    if {$index < 0} { stage_error "every flop of a chain's [lindex $part 0 1] run is a synchronizer's first stage" }
    return [concat [lreplace $part $index $index] [list [lindex $part $index]]]
}

# Run each chain down the west half of its strip and back up the east half.
# The ring_clk flops follow the chain's first clk flop, so that both scan
# ports meet clk flops, and the chain changes domain twice at most.
set chains {}
foreach strip $strips {
    set by_x [lsort -real -index 2 $strip]
    set half [expr {[llength $by_x] / 2}]
    set order [concat [band_order [lrange $by_x 0 [expr {$half - 1}]] 1] [band_order [lrange $by_x $half end] 0]]
    set core_part [lsearch -all -inline -index 1 -exact $order clk]
    set ring_part [lsearch -all -inline -index 1 -exact $order ring_clk]
    if {[llength $core_part] < 2} { stage_error "a chain has [llength $core_part] clk flops, two needed" }
    if {[llength $ring_part] == 0} {
        lappend chains [end_on_plain_flop $core_part]
        continue
    }
    set lead [lsearch -not -regexp [lmap member $core_part { [lindex $member 0] getName }] {u_stage1}]
    if {$lead < 0} { stage_error "every clk flop of a chain is a synchronizer's first stage" }
    set first [lindex $core_part $lead]
    set rest [lreplace $core_part $lead $lead]
    lappend chains [concat [list $first] [end_on_plain_flop $ring_part] [end_on_plain_flop $rest]]
}

# Return the net on a pin, creating one for an open output
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
        $iterm connect $net
    }
    return $net
}

# Free the scan_out ports from their ties
proc free_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set others [$net getITerms]
    if {[llength [$net getBTerms]] == 0 && [llength $others] == 1} {
        set driver [lindex $others 0]
        if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
}

# Release the scan tie, which placement kept from repair
set tie_net [$block findNet scan_tie_lo_net]
if {$tie_net ne "NULL"} { $tie_net setDoNotTouch 0 }

# Stitch, with a lockup latch on the launching clock at each change of domain
set lockup_master [$db findMaster $lockup_cell]
set chain_file [open $build_dir/scan_chains.tsv w]
set summary [open $build_dir/scan_chains.rpt w]
puts $chain_file "# Scan chains in shift order, written by flow/stitch.tcl from the placed database"
puts $chain_file [join {chain position instance cell kind clock in_pin out_pin inverting} \t]
puts $summary [format "%-6s %-14s %-14s %6s %8s" chain scan_in scan_out flops lockups]
set lockup_count 0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} { stage_error "scan port pair $chain is missing" }
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_bterm connect $net
    }
    set position 0
    set lockups 0
    set previous ""
    foreach member [lindex $chains $chain] {
        lassign $member inst clock
        if {$previous ne "" && [lindex $previous 1] ne $clock} {
            set launch [lindex $previous 0]
            set name "scan_lockup_${chain}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            lassign [$launch getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            puts $chain_file [join [list $chain $position $name $lockup_cell lockup [lindex $previous 1] D Q 0] \t]
            incr position
            incr lockups
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [output_net $inst QN]
        puts $chain_file [join [list $chain $position [$inst getName] [[$inst getMaster] getName] flop $clock SI QN 1] \t]
        incr position
        set previous $member
    }
    free_output $out_bterm
    $out_bterm connect $net
    set flop_total [llength [lindex $chains $chain]]
    lappend lengths $flop_total
    incr lockup_count $lockups
    puts $summary [format "%-6d %-14s %-14s %6d %8d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flop_total $lockups]
}
close $chain_file
close $summary
puts "Scan: $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockup_count lockup latches"

# Drop the scan tie, which no input uses any more
set tie_net [$block findNet scan_tie_lo_net]
if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getITerms]] > 1} { stage_error "scan_tie_lo_net still drives [expr {[llength [$tie_net getITerms]] - 1}] pins" }
    foreach iterm [$tie_net getITerms] {
        [$iterm getInst] setDoNotTouch 0
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
}

# Buffer the scan ports at their pins
set scan_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} { lappend scan_ports [$bterm getName] }
}
set port_buffers [buffer_port_pins $scan_ports $port_input_buffer $port_output_buffer]
puts "Pins: [llength $port_buffers] of [llength $scan_ports] scan ports buffered"

# Legalize the latches and buffers and repair the long port nets
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Check and save
connect_supplies
check_stage 6_stitch
write_db $build_dir/6_stitch.odb
