# Port budgets

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The layout flow sets input_hold_margin to repair input hold beyond the budget
# (flow SDC); every mode leaves it at 0, so that sign-off times the budget itself
if {![info exists ::input_hold_margin]} { set ::input_hold_margin 0 }

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_ring_clk [at_mean_arrival ring_clk]
set at_tck [at_mean_arrival tck]

# Events
set port_inputs [get_ports {evt_valid evt_data*}]
set port_outputs [get_ports evt_ready]
set_input_delay {*}$at_clk -max 450 $port_inputs
set_input_delay {*}$at_clk -min [expr {-$::input_hold_margin}] $port_inputs
set_output_delay {*}$at_clk -max 450 $port_outputs
set_output_delay {*}$at_clk -min 0 $port_outputs

# Results
set port_inputs [get_ports res_ready]
set port_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$at_clk -max 400 $port_inputs
set_input_delay {*}$at_clk -min [expr {-$::input_hold_margin}] $port_inputs
set_output_delay {*}$at_clk -max 400 $port_outputs
set_output_delay {*}$at_clk -min 0 $port_outputs

# Camera bus
set port_inputs [get_ports {cam_in_valid cam_in_data*}]
set port_outputs [get_ports {cam_out_valid cam_out_data*}]
set_input_delay {*}$at_clk -max 500 $port_inputs
set_input_delay {*}$at_clk -min [expr {-$::input_hold_margin}] $port_inputs
set_output_delay {*}$at_clk -max 500 $port_outputs
set_output_delay {*}$at_clk -min 0 $port_outputs

# Register port
set port_inputs [get_ports {ring_rst_n ring_req ring_we ring_addr* ring_wdata*}]
set port_outputs [get_ports {ring_ack ring_rdata*}]
set_input_delay {*}$at_ring_clk -max 4000 $port_inputs
set_input_delay {*}$at_ring_clk -min [expr {-$::input_hold_margin}] $port_inputs
set_output_delay {*}$at_ring_clk -max 4000 $port_outputs
set_output_delay {*}$at_ring_clk -min 0 $port_outputs

# TAP and boundary register controls
# Every output here is launched on the falling edge of tck, and the outside samples it on the rising edge half a period later.
set port_inputs [get_ports {tap_tms tap_tdi tap_bsr_tdo}]
set port_outputs [get_ports {tap_tdo tap_tdo_en tap_bsr_capture tap_bsr_shift tap_bsr_update tap_bsr_extest}]
set_input_delay {*}$at_tck -max 8000 $port_inputs
set_input_delay {*}$at_tck -min [expr {-$::input_hold_margin}] $port_inputs
set_output_delay {*}$at_tck -max 8000 $port_outputs
set_output_delay {*}$at_tck -min 0 $port_outputs

# Scan
set port_inputs [get_ports {scan_en test_mode scan_in*}]
set port_outputs [get_ports scan_out*]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $port_inputs
set_input_delay {*}$at_clk -min [expr {-$::input_hold_margin}] $port_inputs
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $port_outputs
set_output_delay {*}$at_clk -min 0 $port_outputs
