# Scan flops

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable and tie the scan inputs low until the chains are stitched
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} { stage_error "port $scan_enable_port drives no net" }
set tie_master [$db findMaster $tie_lo_cell]
set tie_inst [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo_net]
[$tie_inst findITerm L] connect $tie_net

# Replace every clk and ring_clk DFFHQNx1 with SDFHx1 under the same name
set replaced {}
set kept {}
set flops {}
foreach inst [$block getInsts] {
    if {[string match DFFHQNx1_ASAP7_75t_* [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} { stage_error "the clock of $name cannot be traced to a port" }
    if {$source ni $scan_clocks} {
        dict lappend kept $source $name
        continue
    }
    set vt [lindex [split $master_name _] end]
    set scan_master [$db findMaster ${scan_flop_cell}_$vt]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SI] connect $tie_net
    [$scan_inst findITerm SE] connect $enable_net
    dict lappend replaced $source $name
}

# Move the tied test enables of the scanned clocks' gates to the scan enable.
# The TAP's gates on tck keep theirs tied low, since their flops are outside scan.
set gates 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ni $scan_clocks} continue
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getName] eq [$enable_net getName]} continue
    set tied 1
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 0 }
        }
        if {[llength [$net getBTerms]] > 0} { set tied 0 }
    }
    if {!$tied} { stage_error "clock gate [$inst getName] has its test enable on [$net getName], not on $scan_enable_port" }
    $pin disconnect
    $pin connect $enable_net
    incr moved
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
}

# Report the counts
set out [open $report_dir/3_scan.rpt w]
foreach {label counts} [list scan $replaced kept $kept] {
    foreach clock [lsort [dict keys $counts]] {
        set line [format "%-6s %-10s %6d" $label $clock [llength [dict get $counts $clock]]]
        puts $out $line
        puts "Scan: $line"
    }
}
puts $out [format "%-6s %-10s %6d" gates $scan_enable_port $gates]
close $out
puts "Scan: $moved of $gates clock gates moved to $scan_enable_port"

# Check and save
connect_supplies
read_constraints
check_stage 3_scan
write_db $build_dir/3_scan.odb
write_verilog $build_dir/3_scan.v
