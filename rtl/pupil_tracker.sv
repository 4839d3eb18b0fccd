// Pupil tracker top

module pupil_tracker #(
  parameter int MULTIPLIERS = 7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [32:0]  evt_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  input  logic         cam_in_valid,
  input  logic [287:0] cam_in_data,
  output logic         cam_out_valid,
  output logic [287:0] cam_out_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_req,
  input  logic         ring_we,
  input  logic [7:0]   ring_addr,
  input  logic [31:0]  ring_wdata,
  output logic         ring_ack,
  output logic [31:0]  ring_rdata,
  input  logic         tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,
  output logic         tap_bsr_capture,
  output logic         tap_bsr_shift,
  output logic         tap_bsr_update,
  output logic         tap_bsr_extest,
  input  logic         tap_bsr_tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TS_BANKS = 8;
  localparam int SURF_BANKS = 4;
  localparam int MACROS = TS_BANKS + SURF_BANKS;
  localparam int MOMENT_BITS = 673;

  // Resets
  logic rst;
  logic ring_rst;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Give every unit its own copy of the core reset, one cycle later
  logic rst_intake;
  logic rst_gate;
  logic rst_glint;
  logic rst_acc;
  logic rst_solver;
  logic rst_result;
  logic rst_csr;
  logic rst_mbist;

  reset_stage u_reset_intake (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_intake)
  );

  reset_stage u_reset_gate (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_gate)
  );

  reset_stage u_reset_glint (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_glint)
  );

  reset_stage u_reset_acc (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_acc)
  );

  reset_stage u_reset_solver (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_solver)
  );

  reset_stage u_reset_result (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_result)
  );

  reset_stage u_reset_csr (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_csr)
  );

  reset_stage u_reset_mbist (
    .clk     (clk),
    .rst_in  (rst),
    .rst_out (rst_mbist)
  );

  // Event stream
  logic        ev_valid;
  logic [7:0]  ev_x;
  logic [7:0]  ev_y;
  logic        ev_polarity;
  logic [12:0] ev_code;
  logic        ev_first;
  logic        ev_last;
  logic [12:0] now_code;
  logic        pipe_busy;
  logic        solve_done;

  // Timestamp and surface banks
  logic [TS_BANKS-1:0]        ts_old_valid_bank;
  logic [TS_BANKS*13-1:0]     ts_old_code_bank;
  logic                       ts_old_valid;
  logic [12:0]                ts_old_code;
  logic                       surf_rd_valid;
  logic [1:0]                 surf_rd_bank;
  logic [7:0]                 surf_rd_addr;
  logic [2:0]                 surf_lane;
  logic [3:0]                 surf_shift;
  logic                       surf_clear;
  logic [7:0]                 surf_increment;
  logic [SURF_BANKS-1:0]      surf_value_valid_bank;
  logic [SURF_BANKS*8-1:0]    surf_value_bank;
  logic                       surf_value_valid;
  logic [7:0]                 surf_value;

  // Glints
  logic         glint_valid;
  logic [7:0]   glint_x;
  logic [7:0]   glint_y;
  logic         glint_polarity;
  logic [7:0]   glint_surface;
  logic         glint_outside;
  logic         glint_inband;
  logic         glint_tracking;
  logic         glint_settled;
  logic         glint_last;
  logic         glint_taken;
  logic         glint_held;
  logic [231:0] glint_snapshot0;
  logic [231:0] glint_snapshot1;

  // Fit
  logic                   fit_valid;
  logic [6:0]             fit_weight;
  logic [7:0]             fit_x;
  logic [7:0]             fit_y;
  logic [12:0]            fit_code;
  logic                   fit_last;
  logic                   snap_valid;
  logic [MOMENT_BITS-1:0] snap_moments;
  logic [15:0]            snap_batch;
  logic [8:0]             snap_fitted;
  logic [8:0]             snap_dropped;
  logic [7:0]             snap_mean_x;
  logic [7:0]             snap_mean_y;
  logic [12:0]            snap_code;
  logic                   next_valid;
  logic                   next_slot;
  logic                   next_tracking;
  logic                   next_settled;
  logic [179:0]           next_conic;
  logic [7:0]             next_wx0;
  logic [7:0]             next_wy0;
  logic                   result_valid;
  logic [59:0]            result_header;
  logic [179:0]           result_conic;
  logic [31:0]            result_centre;
  logic                   tracking;

  // Memory test
  logic                  bist_select_next;
  logic                  bist_ce;
  logic                  bist_we;
  logic [10:0]           bist_addr;
  logic                  bist_data;
  logic                  bist_check;
  logic                  bist_expect;
  logic                  bist_clear;
  logic                  bist_merge;
  logic [7:0]            bist_lane;
  logic [12:0]           bist_operand;
  logic [7:0]            bist_result;
  logic [MACROS-1:0]     bist_fail;
  logic [MACROS*11-1:0]  bist_fail_addr;
  logic                  init_active;
  logic [10:0]           init_addr;
  logic                  bist_hold;
  logic [TS_BANKS-1:0]   sweep_hold_bank;
  logic                  sweep_hold;
  logic                  mbist_start;
  logic                  mbist_order;
  logic                  mbist_clear;
  logic [169:0]          mbist_status;
  logic                  mbist_done;
  logic                  mbist_running;

  // Configuration and counters
  logic [15:0] cfg_timebase;
  logic [7:0]  cfg_increment_on;
  logic [7:0]  cfg_increment_off;
  logic [3:0]  cfg_tau;
  logic [4:0]  cfg_band_track;
  logic [4:0]  cfg_band_acquire;
  logic [7:0]  cfg_min_fitted;
  logic [2:0]  cfg_forget;
  logic [3:0]  cfg_glint_radius;
  logic [7:0]  cfg_glint_threshold;
  logic [3:0]  cfg_glint_age;
  logic [7:0]  cfg_acquire_radius;
  logic        count_event;
  logic        count_reject;
  logic        count_fitted;
  logic        count_dropped;
  logic        count_glinted;
  logic        count_batch;
  logic        count_lost;

  // Register port crossing
  logic        cross_req;
  logic        cross_we;
  logic [7:0]  cross_addr;
  logic [26:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        core_ready;

  evt_intake u_intake (
    .clk          (clk),
    .rst          (rst_intake),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .ev_valid     (ev_valid),
    .ev_x         (ev_x),
    .ev_y         (ev_y),
    .ev_polarity  (ev_polarity),
    .ev_code      (ev_code),
    .ev_first     (ev_first),
    .ev_last      (ev_last),
    .now_code     (now_code),
    .pipe_busy    (pipe_busy),
    .solve_done   (solve_done),
    .init_active  (init_active),
    .bist_hold    (bist_hold),
    .sweep_hold   (sweep_hold),
    .cfg_timebase (cfg_timebase),
    .count_event  (count_event),
    .count_reject (count_reject)
  );

  // Collect the banks' sweep holds in a flop beside the intake
  always_ff @(posedge clk) begin
    if (rst_intake) begin
      sweep_hold <= 1'b0;
    end else begin
      sweep_hold <= |sweep_hold_bank;
    end
  end

  for (genvar BANK = 0; BANK < TS_BANKS; BANK++) begin : u_ts_bank
    logic rst_bank;
    logic bist_active;

    reset_stage u_reset (
      .clk     (clk),
      .rst_in  (rst),
      .rst_out (rst_bank)
    );

    select_stage u_select (
      .clk         (clk),
      .select_next (bist_select_next),
      .select      (bist_active)
    );

    ts_bank #(
      .BANK (BANK)
    ) u_bank (
      .clk            (clk),
      .rst            (rst_bank),
      .test_mode      (test_mode),
      .ev_valid       (ev_valid),
      .ev_x           (ev_x),
      .ev_y           (ev_y),
      .ev_code        (ev_code),
      .now_code       (now_code),
      .ts_old_valid   (ts_old_valid_bank[BANK]),
      .ts_old_code    (ts_old_code_bank[BANK*13 +: 13]),
      .sweep_hold     (sweep_hold_bank[BANK]),
      .bist_active    (bist_active),
      .bist_ce        (bist_ce),
      .bist_we        (bist_we),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_check     (bist_check),
      .bist_expect    (bist_expect),
      .bist_clear     (bist_clear),
      .bist_merge     (bist_merge),
      .bist_lane      (bist_lane[2:0]),
      .bist_operand   (bist_operand),
      .bist_fail      (bist_fail[BANK]),
      .bist_fail_addr (bist_fail_addr[BANK*11 +: 11]),
      .init_active    (init_active),
      .init_addr      (init_addr)
    );
  end

  for (genvar BANK = 0; BANK < SURF_BANKS; BANK++) begin : u_tsurf_bank
    logic rst_bank;
    logic bist_active;

    reset_stage u_reset (
      .clk     (clk),
      .rst_in  (rst),
      .rst_out (rst_bank)
    );

    select_stage u_select (
      .clk         (clk),
      .select_next (bist_select_next),
      .select      (bist_active)
    );

    tsurf_bank #(
      .BANK (BANK)
    ) u_bank (
      .clk              (clk),
      .rst              (rst_bank),
      .test_mode        (test_mode),
      .surf_rd_valid    (surf_rd_valid),
      .surf_rd_bank     (surf_rd_bank),
      .surf_rd_addr     (surf_rd_addr),
      .surf_lane        (surf_lane),
      .surf_shift       (surf_shift),
      .surf_clear       (surf_clear),
      .surf_increment   (surf_increment),
      .surf_value_valid (surf_value_valid_bank[BANK]),
      .surf_value       (surf_value_bank[BANK*8 +: 8]),
      .bist_active      (bist_active),
      .bist_ce          (bist_ce),
      .bist_we          (bist_we),
      .bist_addr        (bist_addr),
      .bist_data        (bist_data),
      .bist_check       (bist_check),
      .bist_expect      (bist_expect),
      .bist_clear       (bist_clear),
      .bist_merge       (bist_merge),
      .bist_lane        (bist_lane),
      .bist_operand     (bist_operand),
      .bist_result      (bist_result),
      .bist_fail        (bist_fail[TS_BANKS+BANK]),
      .bist_fail_addr   (bist_fail_addr[(TS_BANKS+BANK)*11 +: 11]),
      .init_active      (init_active),
      .init_addr        (init_addr)
    );
  end

  // Merge the bank outputs, each 0 when not valid
  always_comb begin
    ts_old_code = '0;
    for (int bank = 0; bank < TS_BANKS; bank++) begin
      ts_old_code = ts_old_code | ts_old_code_bank[bank*13 +: 13];
    end
  end

  always_comb begin
    surf_value = '0;
    for (int bank = 0; bank < SURF_BANKS; bank++) begin
      surf_value = surf_value | surf_value_bank[bank*8 +: 8];
    end
  end

  assign ts_old_valid = |ts_old_valid_bank;
  assign surf_value_valid = |surf_value_valid_bank;

  contour_gate u_gate (
    .clk               (clk),
    .rst               (rst_gate),
    .ev_valid          (ev_valid),
    .ev_x              (ev_x),
    .ev_y              (ev_y),
    .ev_polarity       (ev_polarity),
    .ev_code           (ev_code),
    .ev_first          (ev_first),
    .ev_last           (ev_last),
    .now_code          (now_code),
    .ts_old_valid      (ts_old_valid),
    .ts_old_code       (ts_old_code),
    .surf_rd_valid     (surf_rd_valid),
    .surf_rd_bank      (surf_rd_bank),
    .surf_rd_addr      (surf_rd_addr),
    .surf_lane         (surf_lane),
    .surf_shift        (surf_shift),
    .surf_clear        (surf_clear),
    .surf_increment    (surf_increment),
    .surf_value_valid  (surf_value_valid),
    .surf_value        (surf_value),
    .glint_valid       (glint_valid),
    .glint_x           (glint_x),
    .glint_y           (glint_y),
    .glint_polarity    (glint_polarity),
    .glint_surface     (glint_surface),
    .glint_outside     (glint_outside),
    .glint_inband      (glint_inband),
    .glint_tracking    (glint_tracking),
    .glint_settled     (glint_settled),
    .glint_last        (glint_last),
    .glint_taken       (glint_taken),
    .glint_held        (glint_held),
    .fit_valid         (fit_valid),
    .fit_weight        (fit_weight),
    .fit_x             (fit_x),
    .fit_y             (fit_y),
    .fit_code          (fit_code),
    .fit_last          (fit_last),
    .next_valid        (next_valid),
    .next_slot         (next_slot),
    .next_tracking     (next_tracking),
    .next_settled      (next_settled),
    .next_conic        (next_conic),
    .next_wx0          (next_wx0),
    .next_wy0          (next_wy0),
    .tracking          (tracking),
    .cfg_increment_on  (cfg_increment_on),
    .cfg_increment_off (cfg_increment_off),
    .cfg_tau           (cfg_tau),
    .cfg_band_track    (cfg_band_track),
    .cfg_band_acquire  (cfg_band_acquire),
    .count_fitted      (count_fitted)
  );

  glint_tracker u_glint (
    .clk                 (clk),
    .rst                 (rst_glint),
    .glint_valid         (glint_valid),
    .glint_x             (glint_x),
    .glint_y             (glint_y),
    .glint_polarity      (glint_polarity),
    .glint_surface       (glint_surface),
    .glint_outside       (glint_outside),
    .glint_inband        (glint_inband),
    .glint_tracking      (glint_tracking),
    .glint_settled       (glint_settled),
    .glint_last          (glint_last),
    .glint_taken         (glint_taken),
    .glint_held          (glint_held),
    .glint_snapshot0     (glint_snapshot0),
    .glint_snapshot1     (glint_snapshot1),
    .cfg_glint_radius    (cfg_glint_radius),
    .cfg_glint_threshold (cfg_glint_threshold),
    .cfg_glint_age       (cfg_glint_age),
    .count_glinted       (count_glinted)
  );

  normal_acc #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_acc (
    .clk           (clk),
    .rst           (rst_acc),
    .fit_valid     (fit_valid),
    .fit_weight    (fit_weight),
    .fit_x         (fit_x),
    .fit_y         (fit_y),
    .fit_code      (fit_code),
    .fit_last      (fit_last),
    .snap_valid    (snap_valid),
    .snap_moments  (snap_moments),
    .snap_batch    (snap_batch),
    .snap_fitted   (snap_fitted),
    .snap_dropped  (snap_dropped),
    .snap_mean_x   (snap_mean_x),
    .snap_mean_y   (snap_mean_y),
    .snap_code     (snap_code),
    .cfg_forget    (cfg_forget),
    .count_dropped (count_dropped),
    .count_batch   (count_batch)
  );

  conic_solver u_solver (
    .clk                (clk),
    .rst                (rst_solver),
    .snap_valid         (snap_valid),
    .snap_moments       (snap_moments),
    .snap_batch         (snap_batch),
    .snap_fitted        (snap_fitted),
    .snap_dropped       (snap_dropped),
    .snap_mean_x        (snap_mean_x),
    .snap_mean_y        (snap_mean_y),
    .snap_code          (snap_code),
    .solve_done         (solve_done),
    .next_valid         (next_valid),
    .next_slot          (next_slot),
    .next_tracking      (next_tracking),
    .next_settled       (next_settled),
    .next_conic         (next_conic),
    .next_wx0           (next_wx0),
    .next_wy0           (next_wy0),
    .result_valid       (result_valid),
    .result_header      (result_header),
    .result_conic       (result_conic),
    .result_centre      (result_centre),
    .cfg_min_fitted     (cfg_min_fitted),
    .cfg_acquire_radius (cfg_acquire_radius)
  );

  result_tx u_result (
    .clk             (clk),
    .rst             (rst_result),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_header   (result_header),
    .result_conic    (result_conic),
    .result_centre   (result_centre),
    .glint_snapshot0 (glint_snapshot0),
    .glint_snapshot1 (glint_snapshot1),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .count_lost      (count_lost)
  );

  cam_pipe u_cam (
    .clk           (clk),
    .scan_en       (scan_en),
    .cam_in_valid  (cam_in_valid),
    .cam_in_data   (cam_in_data),
    .cam_out_valid (cam_out_valid),
    .cam_out_data  (cam_out_data)
  );

  ring_port u_ring (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .ring_req    (ring_req),
    .ring_we     (ring_we),
    .ring_addr   (ring_addr),
    .ring_wdata  (ring_wdata),
    .ring_ack    (ring_ack),
    .ring_rdata  (ring_rdata),
    .cross_req   (cross_req),
    .cross_we    (cross_we),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .core_ready  (core_ready)
  );

  csr u_csr (
    .clk                 (clk),
    .rst                 (rst_csr),
    .cross_req           (cross_req),
    .cross_we            (cross_we),
    .cross_addr          (cross_addr),
    .cross_wdata         (cross_wdata),
    .cross_ack           (cross_ack),
    .cross_rdata         (cross_rdata),
    .core_ready          (core_ready),
    .tracking            (tracking),
    .init_active         (init_active),
    .mbist_running       (mbist_running),
    .mbist_done          (mbist_status[0]),
    .mbist_pass          (mbist_status[1]),
    .cfg_timebase        (cfg_timebase),
    .cfg_increment_on    (cfg_increment_on),
    .cfg_increment_off   (cfg_increment_off),
    .cfg_tau             (cfg_tau),
    .cfg_band_track      (cfg_band_track),
    .cfg_band_acquire    (cfg_band_acquire),
    .cfg_min_fitted      (cfg_min_fitted),
    .cfg_forget          (cfg_forget),
    .cfg_glint_radius    (cfg_glint_radius),
    .cfg_glint_threshold (cfg_glint_threshold),
    .cfg_glint_age       (cfg_glint_age),
    .cfg_acquire_radius  (cfg_acquire_radius),
    .count_event         (count_event),
    .count_reject        (count_reject),
    .count_fitted        (count_fitted),
    .count_dropped       (count_dropped),
    .count_glinted       (count_glinted),
    .count_batch         (count_batch),
    .count_lost          (count_lost)
  );

  mbist u_mbist (
    .clk            (clk),
    .rst            (rst_mbist),
    .mbist_start    (mbist_start),
    .mbist_order    (mbist_order),
    .mbist_clear    (mbist_clear),
    .pipe_busy      (pipe_busy),
    .bist_hold      (bist_hold),
    .bist_select_next (bist_select_next),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_merge     (bist_merge),
    .bist_lane      (bist_lane),
    .bist_operand   (bist_operand),
    .bist_result    (bist_result),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .init_active    (init_active),
    .init_addr      (init_addr),
    .mbist_status   (mbist_status),
    .mbist_done     (mbist_done),
    .mbist_running  (mbist_running)
  );

  tap u_tap (
    .tck             (tck),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_tdo_en      (tap_tdo_en),
    .tap_bsr_capture (tap_bsr_capture),
    .tap_bsr_shift   (tap_bsr_shift),
    .tap_bsr_update  (tap_bsr_update),
    .tap_bsr_extest  (tap_bsr_extest),
    .tap_bsr_tdo     (tap_bsr_tdo),
    .mbist_start     (mbist_start),
    .mbist_order     (mbist_order),
    .mbist_clear     (mbist_clear),
    .mbist_status    (mbist_status),
    .mbist_done      (mbist_done)
  );

  // Drive the chain outputs low until the flow stitches the chains
  assign scan_out = '0;

endmodule
