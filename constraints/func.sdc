# Functional mode

set sdc_dir [file dirname [info script]]
set clk_period 1000
source $sdc_dir/clocks.sdc

# Hold scan and BIST off in mission mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_*_bank*.u_select.u_flop/QN]

source $sdc_dir/ports.sdc
source $sdc_dir/resets_async.sdc
source $sdc_dir/crossings_ring.sdc
source $sdc_dir/crossings_tap.sdc
