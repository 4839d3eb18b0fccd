# SLVT share check

source flow/settings.tcl
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/7_final.odb"}]
puts "check_slvt_share: reading $database"
if {![file exists $database]} {
    puts "FAIL slvt_share: $database is missing"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Count standard cells by flavour, leaving out physical-only cells
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set counted 0
set slvt 0
set flavours {}
set excluded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[$master getType] in $physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr excluded [lindex [split $name _] 0]
        continue
    }
    incr counted
    dict incr flavours [lindex [split $name _] end]
    if {[string match *_ASAP7_75t_$slvt_tag $name]} { incr slvt }
}
if {$counted == 0} {
    puts "FAIL slvt_share: no standard cell in $database"
    exit 1
}

# Compare the share with the settings' limit
set summary {}
foreach {prefix count} [lsort -stride 2 -index 0 $excluded] { lappend summary "$prefix $count" }
puts "check_slvt_share: excluded [tcl::mathop::+ 0 {*}[dict values $excluded]] physical-only cells ([join $summary {, }])"
puts "check_slvt_share: counted [join [lmap {flavour count} $flavours { string cat "$count $flavour" }] {, }]"
set share [expr {double($slvt) / $counted}]
set detail [format "%d of %d standard cells are SLVT (*_ASAP7_75t_%s), %.1f%%, limit %.0f%%" \
    $slvt $counted $slvt_tag [expr {100 * $share}] [expr {100 * $max_slvt_share}]]
if {$share > $max_slvt_share} {
    puts "FAIL slvt_share: $detail"
    exit 1
}
puts "PASS slvt_share: $detail"
exit 0
