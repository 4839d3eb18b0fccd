# Scan chain check

source flow/settings.tcl

set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/7_final.odb"}]
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$build_dir/scan_chains.tsv"}]
set chain_report [expr {[info exists ::env(CHAIN_REPORT)] ? $::env(CHAIN_REPORT) : "[file rootname $chain_file].rpt"}]
set chain_count 16
set balance_limit 10
set lockup_cell DLLx1
set first_stage_pattern *u_stage1*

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

proc give_up {name detail} {
    puts "FAIL $name: $detail"
    puts "check_scan_chains: FAILED"
    exit 1
}

proc first {items {count 5}} {
    set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} { append shown ", ... ([llength $items] in all)" }
    return $shown
}

# Read the chain file
puts "check_scan_chains: reading $chain_file"
foreach path [list $chain_file $chain_report $database] {
    if {![file exists $path]} { give_up input "$path is missing" }
}
set header {chain position instance cell kind clock in_pin out_pin inverting}
set handle [open $chain_file]
set lines [split [read $handle] \n]
close $handle
set elements {}
set seen_header 0
set number 0
foreach line $lines {
    incr number
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
    set fields [split $line \t]
    if {!$seen_header} {
        if {$fields ne $header} { give_up parse "$chain_file:$number: header is '$line', expected '[join $header \t]'" }
        set seen_header 1
        continue
    }
    if {[llength $fields] != 9} { give_up parse "$chain_file:$number: [llength $fields] fields, expected 9" }
    lassign $fields chain position instance cell kind clock in_pin out_pin inverting
    if {![string is digit -strict $chain] || ![string is digit -strict $position]
            || $kind ni {flop lockup} || $clock ni {clk ring_clk} || $in_pin ni {SI D}
            || $out_pin ni {Q QN} || $inverting ni {0 1} || $instance eq "" || $cell eq ""} {
        give_up parse "$chain_file:$number: cannot read '$line'"
    }
    dict lappend elements $chain [dict create position $position instance $instance cell $cell kind $kind \
        clock $clock in_pin $in_pin out_pin $out_pin inverting $inverting line $number]
}
if {!$seen_header} { give_up parse "$chain_file has no header line" }

# Read the chain report
set ports {}
set handle [open $chain_report]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "chain"} continue
    lassign $fields chain scan_in scan_out flops lockups
    if {[llength $fields] != 5 || ![string is digit -strict $chain] || ![string is digit -strict $flops]
            || ![string is digit -strict $lockups] || ![regexp {^scan_in\[\d+\]$} $scan_in]
            || ![regexp {^scan_out\[\d+\]$} $scan_out]} {
        give_up parse "$chain_report:$number: cannot read '$line'"
    }
    dict set ports $chain [list $scan_in $scan_out $flops $lockups]
}
close $handle
puts "check_scan_chains: [dict size $elements] chains in the file, [dict size $ports] in the report"

# Count chains and positions
set ids [lsort -integer [dict keys $elements]]
set expected_ids {}
for {set k 0} {$k < $chain_count} {incr k} { lappend expected_ids $k }
result chain_count [expr {$ids eq $expected_ids && [lsort -integer [dict keys $ports]] eq $expected_ids}] \
    "[llength $ids] chains in the file ([first $ids 16]), [dict size $ports] in the report, $chain_count expected"
set bad {}
dict for {chain items} $elements {
    set index 0
    foreach item $items {
        if {[dict get $item position] != $index} {
            lappend bad "chain $chain line [dict get $item line] has position [dict get $item position], not $index"
            break
        }
        incr index
    }
}
result positions [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [first $bad] : "every chain numbered from 0 in shift order"}]

# Compare chain lengths
set flop_counts {}
set lockup_counts {}
set bad {}
dict for {chain items} $elements {
    set flops 0
    foreach item $items { if {[dict get $item kind] eq "flop"} { incr flops } }
    set lockups [expr {[llength $items] - $flops}]
    dict set flop_counts $chain $flops
    dict set lockup_counts $chain $lockups
    if {[dict exists $ports $chain]} {
        lassign [dict get $ports $chain] - - reported_flops reported_lockups
        if {$reported_flops != $flops || $reported_lockups != $lockups} {
            lappend bad "chain $chain has $flops flops and $lockups lockups, the report says $reported_flops and $reported_lockups"
        }
    }
}
result report_counts [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [first $bad] : "flop and lockup counts agree with $chain_report"}]
set counts [dict values $flop_counts]
set least [tcl::mathfunc::min {*}$counts]
set most [tcl::mathfunc::max {*}$counts]
result balance [expr {$most - $least <= $balance_limit}] \
    "flops per chain $least to $most, spread [expr {$most - $least}], limit $balance_limit"

# Read the database
puts "check_scan_chains: reading $database"
read_db $database
set block [ord::get_db_block]

proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* { set iterm [$inst findITerm CLK] }
            BUF* - INV* - HB* - CKINV* { set iterm [$inst findITerm A] }
            default { return "" }
        }
    }
    return ""
}

# Find every scan flop in one chain
set listed {}
set duplicates {}
dict for {chain items} $elements {
    foreach item $items {
        set name [dict get $item instance]
        if {[dict exists $listed $name]} { lappend duplicates "$name in chains [dict get $listed $name] and $chain" }
        dict set listed $name $chain
    }
}
set missing {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $listed [$inst getName]]} { lappend missing [$inst getName] }
}
set listed_flops [tcl::mathop::+ {*}$counts]
result coverage [expr {[llength $missing] == 0 && [llength $duplicates] == 0 && $listed_flops == $scan_flops}] \
    [expr {[llength $missing] || [llength $duplicates] ? \
        "[llength $missing] scan flops in no chain ([first $missing]), [llength $duplicates] twice ([first $duplicates])" : \
        "$scan_flops SDFH flops in the database, each in exactly one chain"}]

# Check cell, pins and clock of each element
set bad_cells {}
set bad_clocks {}
set tck_flops {}
set instances {}
dict for {chain items} $elements {
    foreach item $items {
        dict with item {
            set inst [$block findInst $instance]
            if {$inst eq "NULL"} { lappend bad_cells "$instance is not in the database"; continue }
            dict set instances $instance $inst
            set master [[$inst getMaster] getName]
            # The ECO stage swaps threshold voltage, which keeps the cell's
            # function, outline and pins: compare the cell without its flavour
            set flavourless {_ASAP7_75t_(SL|L|R)$}
            if {[regsub $flavourless $master ""] ne [regsub $flavourless $cell ""]} {
                lappend bad_cells "$instance is $master, the file says $cell"
            }
            set pattern [expr {$kind eq "flop" ? "SDFH*" : "${lockup_cell}_*"}]
            if {![string match $pattern $master]} { lappend bad_cells "$instance ($master) cannot be a $kind" }
            if {($kind eq "flop") != ($in_pin eq "SI") || [$inst findITerm $in_pin] eq "NULL" || [$inst findITerm $out_pin] eq "NULL"} {
                lappend bad_cells "$instance has no $in_pin to $out_pin path for a $kind"
            }
            set traced [clock_source [$inst findITerm CLK]]
            if {$traced eq "tck"} { lappend tck_flops $instance }
            if {$traced ne $clock} { lappend bad_clocks "$instance clocked by '$traced', the file says $clock" }
        }
    }
}
result elements [expr {[llength $bad_cells] == 0}] [expr {[llength $bad_cells] ? [first $bad_cells] : \
    "every flop an SDFH with SI in and QN out, every lockup a $lockup_cell with D in and Q out"}]
result clocks [expr {[llength $bad_clocks] == 0}] [expr {[llength $bad_clocks] ? [first $bad_clocks] : \
    "every element's clock pin traces to the port in the file"}]
result tck [expr {[llength $tck_flops] == 0}] [expr {[llength $tck_flops] ? "tck flops in chains: [first $tck_flops]" : "no tck flop in a chain"}]

# Lockups at each domain change, on the launching clock
set bad {}
set changes 0
dict for {chain items} $elements {
    set previous ""
    set pending ""
    foreach item $items {
        set kind [dict get $item kind]
        set name [dict get $item instance]
        if {$kind eq "lockup"} {
            if {$previous eq ""} { lappend bad "chain $chain starts on lockup $name" }
            if {$pending ne ""} { lappend bad "chain $chain has two lockups in a row at $name" }
            set pending $item
            continue
        }
        if {$previous ne ""} {
            set from [dict get $previous clock]
            set to [dict get $item clock]
            if {$from ne $to} {
                incr changes
                if {$pending eq ""} {
                    lappend bad "chain $chain passes from $from to $to at $name without a lockup"
                } elseif {[dict get $pending clock] ne $from} {
                    lappend bad "lockup [dict get $pending instance] runs on [dict get $pending clock], not on the launching $from"
                }
            } elseif {$pending ne ""} {
                lappend bad "lockup [dict get $pending instance] sits inside the $from domain"
            }
        }
        set previous $item
        set pending ""
    }
    if {$pending ne ""} { lappend bad "chain $chain ends on lockup [dict get $pending instance]" }
}
set lockups [tcl::mathop::+ {*}[dict values $lockup_counts]]
result lockups [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [first $bad] : \
    "$changes clock domain changes, $lockups lockups, each on the launching clock"}]

# Check chain ends
set bad {}
dict for {chain items} $elements {
    set last [dict get [lindex $items end] instance]
    if {[string match $first_stage_pattern $last]} { lappend bad "chain $chain ends on $last" }
}
result ends [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [first $bad] : "no chain ends on a synchronizer first stage ($first_stage_pattern)"}]

# Walk back from each input through buffers and inverters
# Cache each net's source, because a tied or shared net can feed thousands of pins
set traced {}
proc source_of {net} {
    global traced
    if {$net ne "NULL" && [dict exists $traced [$net getId]]} { return [dict get $traced [$net getId]] }
    set result [trace_back $net]
    if {$net ne "NULL"} { dict set traced [$net getId] $result }
    return $result
}

proc trace_back {net} {
    set inversions 0
    for {set depth 0} {$depth < 256} {incr depth} {
        if {$net eq "NULL"} { return [list none "" $inversions] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
        }
        set drivers [lsearch -all -inline -not [lmap other [$net getITerms] { expr {[$other isOutputSignal] ? $other : ""} }] ""]
        if {[llength $drivers] != 1} { return [list none "[llength $drivers] drivers on [$net getName]" $inversions] }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            BUF* - HB* { }
            INV* - CKINV* { incr inversions }
            default { return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions] }
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "more than 256 buffers" $inversions]
}

# Compare an element's inverting flag with its output pin and the inverters behind it
proc check_inversion {item inversions} {
    global bad
    set actual [expr {([dict get $item out_pin] eq "QN") ^ ($inversions % 2)}]
    if {$actual != [dict get $item inverting]} {
        lappend bad "[dict get $item instance] inverts $actual through [dict get $item out_pin] and $inversions inverters, the file says [dict get $item inverting]"
    }
}

puts "check_scan_chains: tracing [dict size $elements] chains through the database"
set bad {}
set inverting_total {}
dict for {chain items} $elements {
    if {![dict exists $ports $chain]} continue
    lassign [dict get $ports $chain] scan_in scan_out
    if {$scan_in ne "scan_in\[$chain\]" || $scan_out ne "scan_out\[$chain\]"} {
        lappend bad "chain $chain is reported on $scan_in and $scan_out"
    }
    set expected [list port $scan_in]
    set parity 0
    foreach item $items {
        set name [dict get $item instance]
        if {![dict exists $instances $name]} { set expected ""; continue }
        set inst [dict get $instances $name]
        set pin [$inst findITerm [dict get $item in_pin]]
        if {$pin eq "NULL"} { set expected ""; continue }
        lassign [source_of [$pin getNet]] type source inversions
        if {$expected ne "" && [list $type $source] ne $expected} {
            lappend bad "$name/[dict get $item in_pin] comes from $type $source, not [lindex $expected 1]"
        } elseif {[lindex $expected 0] eq "port" && $inversions % 2} {
            lappend bad "$scan_in reaches $name through $inversions inverters"
        } elseif {$expected ne "" && [lindex $expected 0] eq "pin"} {
            check_inversion $previous_item $inversions
        }
        set expected [list pin $name/[dict get $item out_pin]]
        set previous_item $item
        set parity [expr {$parity ^ [dict get $item inverting]}]
    }
    set bterm [$block findBTerm $scan_out]
    if {$bterm eq "NULL"} {
        lappend bad "$scan_out is not a port"
    } else {
        lassign [source_of [$bterm getNet]] type source inversions
        if {$expected ne "" && [list $type $source] ne $expected} {
            lappend bad "$scan_out comes from $type $source, not [lindex $expected 1]"
        } elseif {$expected ne ""} {
            check_inversion $previous_item $inversions
        }
    }
    dict set inverting_total $chain $parity
}
result connectivity [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [first $bad] : \
    "every scan_in to scan_out path matches the file, through buffers and inverters only, inversions as listed"}]

if {$failures > 0} {
    puts "check_scan_chains: $failures checks FAILED"
    exit 1
}
puts "check_scan_chains: all checks passed"
exit 0
