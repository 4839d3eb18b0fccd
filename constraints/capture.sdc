# Scan capture mode

set sdc_dir [file dirname [info script]]
set clk_period 1000
source $sdc_dir/clocks.sdc

# Hold scan test on and the chains in capture
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc
source $sdc_dir/resets_scan.sdc
source $sdc_dir/crossings_ring.sdc
source $sdc_dir/crossings_tap.sdc
