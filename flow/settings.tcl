# Flow settings

# Design and run
set design pupil_tracker
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
set object_dir $build_dir/objects
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [lsort [glob -nocomplain rtl/*.sv]]}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 6}]

# Libraries at the SS corner
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram7_2048x39 fakeram_256x64}

# Synthesis maps to LVT alone, and its flops and ties are LVT too. Repair may
# swap cells to RVT or, on the worst paths only, to SLVT.
set vt_tags {L R SL}
set synth_vt_tags {L}
set slvt_tag SL
set vt_names {L LVT R RVT SL SLVT}
set cell_lefs {}
set cell_libs {}
foreach vt $vt_tags {
    set name [dict get $vt_names $vt]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libs $lib_dir/asap7sc7p5t_[format $group $name]
    }
}
set synth_libs [lsearch -all -inline -regexp $cell_libs [join [lmap vt $synth_vt_tags { string cat _ [dict get $vt_names $vt] _ }] |]]
set primary_vt [lindex $vt_tags 0]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_[dict get $vt_names $primary_vt]_SS_nldm_220123.lib
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

# Wrapper cells are instantiated in RVT by the RTL, so that library is read
# even when RVT is not mapped to.
set wrapper_vt R
set wrapper_lef $platform_dir/lef/asap7sc7p5t_28_${wrapper_vt}_1x_220121a.lef
set wrapper_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set wrapper_libs [list $wrapper_lib $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]

# Corners loaded from the clock tree on: SS for setup, FF for hold
set timing_corners {slow SS fast FF}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQNx2* *DFFHQNx3* *DFFHQx4* *DFFLQNx2* *DFFLQNx3* *DFFLQx4* *DFFASRHQNx1* *DHLx* *DLLx*}

# Synthesis
set synth_delay_ps 800
set synth_driver_cell BUFx2_ASAP7_75t_$primary_vt
set synth_load_ff 3.898
set flop_cell DFFHQNx1_ASAP7_75t_$primary_vt
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set tie_hi_cell TIEHIx1_ASAP7_75t_$primary_vt
set tie_lo_cell TIELOx1_ASAP7_75t_$primary_vt
set buffer_cell BUFx2_ASAP7_75t_$primary_vt

# Floorplan: outline, fixed at 53% of the scan netlist of commit 505acb4 and
# 1.2:1 (Pupil tracker plan, Floorplan)
set core_width 323.892
set core_height 269.730
set target_utilization 0.53
# Placement may add repair buffers on top of the scan netlist's 53%
set utilization_tolerance {0.01 0.05}
set aspect_ratio 1.2
set aspect_tolerance 0.02
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
# The macro grid is the least common multiple of the rows (0.27) and the
# M4 pitch (0.048), so that every macro pin lands on an M4 track.
set macro_grid 2.16
set core_margin 2.16

# Floorplan: macros
set strip_master fakeram7_2048x39
set surface_master fakeram_256x64
set north_band 18.0
set channel_width 16.74
set strip_gap 2.16
set surface_channel_width 16.74
set macro_halo 1.08
# A strip pair is S(2k) mirrored (MY, pins east) and S(2k+1) as drawn (R0,
# pins west), so both face the channel between them.
set strip_orients {MY R0 MY R0 MY R0 MY R0}
set surface_orients {MY R0 MY R0}

# Floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25
set tap_reach 30.0

# Floorplan: pins
set pin_depth 0.4
set side_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set pin_pitch {M4 0.096 M5 0.096 M6 0.128 M7 0.128}
set pin_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set west_pins {cam_in_valid cam_in_data*}
set east_pins {cam_out_valid cam_out_data*}
set north_pins {ring_* tap_* tck scan_* test_mode}
set south_west_pins {evt_* clk rst_n}
set south_east_pins {res_*}
set south_pins [concat $south_west_pins $south_east_pins]

# Scan
set scan_clocks {clk ring_clk}
set scan_flop_cell SDFHx1_ASAP7_75t
set scan_enable_port scan_en

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
# Macro straps start 1.2 um in, so that none lands on a macro's edge, where
# its M4 pins end and no via fits
set strap_m5_macro {width 0.12 spacing 0.072 pitch 5.4 offset 1.2}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 1.0}
# M8 and M9 run at 7.2 um, a third of the first grid's 21.6 um. At 21.6 um the
# BIST current beside the surface banks dropped 4.5% at 1.25 times the larger
# power. The 21.6 um straps stay in place, so the bump points still land.
set strap_m8 {width 1.6 spacing 1.6 pitch 7.2 offset 2.0}
set strap_m9 {width 1.6 spacing 1.6 pitch 7.2 offset 2.0}
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}
# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis, so they get the extraction rules' values.
set layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Placement. The cells need about 30% of the free core, and a target density
# of 0.62 packed them into the centre, so the placer spreads them further. At
# 0.45 the south-west and south-east corners stayed empty while the centre
# column and the south band's middle ran at 50 to 63% of their area with 11
# to 12 pins a square micron, and detailed routing began with 29,050
# violations (run layout-6). With a free site beside each cell, on the RTL of
# commit 727a72b's predecessor af0187a, 0.38 cut the tiles over 12 pins a
# square micron from 278 to 26 but left placement at -119 ps and the register
# latencies at SS spread over 168 ps; 0.40 read -72 ps and 85 ps, and 0.42
# -30 ps with a first global route of 19 min that left one GCell over
# capacity (run route-trial-1).
set place_density 0.40
# Legalization leaves one site free to the right of every cell, so that
# neighbouring pins do not crowd M1 and M2 pin access
set place_padding_sites 1
set port_input_buffer BUFx2_ASAP7_75t_L
set port_output_buffer BUFx4_ASAP7_75t_L
# Each port buffer stands within this distance of its pin, centre to centre,
# x plus y: placement puts one that the placer has drawn further back at its
# pin, and the floorplan check holds every stage's database to it
set port_buffer_reach 20.0
# The camera flops stand in 24 columns 2 um apart beside their pins. In 6
# columns 1.6 um apart the stage's gated clock nets overflowed in global routing,
# and in 12 columns global routing stalled on them once the input ports' hold
# repair put about 2,000 buffers in the 20 um beside the west pins.
set camera_columns 24
set camera_column_pitch 2.0
# One timing-driven pass, and its repair undone, since the full rebuffering
# pass costs 15 minutes at 100,000 cells.
set place_timing_overflow {30}
set place_keep_resize_overflow 0.0
set place_repair_setup 1
set place_repair_tns 20
set place_repair_passes 10
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set top_signal_layer M7
set max_slvt_share 0.32
set image_width 1600

# Scan chains
set scan_chain_count 16
set scan_band_height 2.16
set lockup_cell DLLx1_ASAP7_75t_L

# Clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Shift paths between neighbours on one leaf net keep 15 to 20 ps of hold at FF,
# so a 15 ps margin buffered most of them.
set cts_hold_margin 10
set hold_repair_rounds 6
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
# M2 and M3 keep more of their tracks for the detailed router. With 0.25 on every
# layer, global routing put 28% of the wire on M2 and 37% on M3 and almost none
# on M7, and detailed routing began with 33,035 violations, 22,193 of them on M2.
set global_route_adjustments {M2 0.5 M3 0.35 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# Hold repair at global route leaves this margin for what extraction takes.
# At 5 ps, layout-6's routed wires read 595 endpoints under 5 ps at FF (worst
# -24.8 ps), and the ECO stage needed 1,214 swaps, 663 of them clock buffers.
set route_hold_margin 10
set droute_end_iteration 64
set eco_hold_margin 5
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
