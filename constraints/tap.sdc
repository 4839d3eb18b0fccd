# TAP mode

set sdc_dir [file dirname [info script]]
set clk_period 1000
source $sdc_dir/clocks.sdc

# Hold scan off, and leave BIST select free for runs started from the TAP
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/resets_async.sdc
source $sdc_dir/crossings_ring.sdc
source $sdc_dir/crossings_tap.sdc
