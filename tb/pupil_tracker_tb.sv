// Pupil tracker testbench

`timescale 1ns / 1ps

module pupil_tracker_tb;

  localparam int MAX_OPS = 1 << 19;
  localparam int MAX_BEATS = 9 << 14;

  // Operation codes
  localparam int OP_EVENT             = 0;
  localparam int OP_RING_WRITE        = 1;
  localparam int OP_RING_CHECK        = 2;
  localparam int OP_WAIT              = 3;
  localparam int OP_BIST              = 4;
  localparam int OP_CORE_RESET        = 5;
  localparam int OP_RING_RESET        = 6;
  localparam int OP_RES_READY         = 7;
  localparam int OP_PACKET_RESET      = 8;
  localparam int OP_END               = 9;
  localparam int OP_ACCESS_RESET      = 10;
  localparam int OP_ACCESS_RING_RESET = 11;
  localparam int OP_ACCESS_BOTH_RESET = 12;
  localparam int OP_TAP_STATUS        = 13;
  localparam int OP_ACK_RESET         = 14;
  localparam int OP_TAP_RESET         = 15;

  // Minimum reset lengths
  localparam int RING_RESET_MIN = 8;
  localparam int CORE_RESET_MIN_CLK = 64;
  localparam int CORE_RESET_MIN_RING = 4;

  // Longest evt_ready low time with no BIST run or core reset asked. A solver backlog
  // can hold evt_ready for up to one solve, about 420 cycles.
  localparam int EVT_STALL_LIMIT = 600;

  // TAP reset from a DR state: tck stop length in tck periods (0.5 to 3.5 us)
  localparam int TCK_STOP_MIN = 25;
  localparam int TCK_STOP_MAX = 175;

  // TAP instructions and states
  localparam logic [3:0] IR_EXTEST       = 4'b0000;
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_SAMPLE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE   = 32'h10EA_7001;
  localparam int STATUS_BITS = 170;

  localparam logic [3:0] TAP_RESET      = 4'd0;
  localparam logic [3:0] TAP_IDLE       = 4'd1;
  localparam logic [3:0] TAP_SELECT_DR  = 4'd2;
  localparam logic [3:0] TAP_CAPTURE_DR = 4'd3;
  localparam logic [3:0] TAP_SHIFT_DR   = 4'd4;
  localparam logic [3:0] TAP_EXIT1_DR   = 4'd5;
  localparam logic [3:0] TAP_PAUSE_DR   = 4'd6;
  localparam logic [3:0] TAP_EXIT2_DR   = 4'd7;
  localparam logic [3:0] TAP_UPDATE_DR  = 4'd8;
  localparam logic [3:0] TAP_SELECT_IR  = 4'd9;
  localparam logic [3:0] TAP_CAPTURE_IR = 4'd10;
  localparam logic [3:0] TAP_SHIFT_IR   = 4'd11;
  localparam logic [3:0] TAP_EXIT1_IR   = 4'd12;
  localparam logic [3:0] TAP_PAUSE_IR   = 4'd13;
  localparam logic [3:0] TAP_EXIT2_IR   = 4'd14;
  localparam logic [3:0] TAP_UPDATE_IR  = 4'd15;

  localparam logic [15:0] PAD_CAPTURE = 16'hC35A;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         evt_valid = 1'b0;
  logic         evt_ready;
  logic [32:0]  evt_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         cam_in_valid = 1'b0;
  logic [287:0] cam_in_data = '0;
  logic         cam_out_valid;
  logic [287:0] cam_out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_req = 1'b0;
  logic         ring_we = 1'b0;
  logic [7:0]   ring_addr = '0;
  logic [31:0]  ring_wdata = '0;
  logic         ring_ack;
  logic [31:0]  ring_rdata;
  logic         tck = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         tap_bsr_capture;
  logic         tap_bsr_shift;
  logic         tap_bsr_update;
  logic         tap_bsr_extest;
  logic         tap_bsr_tdo;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  pupil_tracker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .cam_in_valid    (cam_in_valid),
    .cam_in_data     (cam_in_data),
    .cam_out_valid   (cam_out_valid),
    .cam_out_data    (cam_out_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_req        (ring_req),
    .ring_we         (ring_we),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .ring_ack        (ring_ack),
    .ring_rdata      (ring_rdata),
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
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks at unrelated phases
  real period_ns = 1.0;
  real drive_delay = 0.1;
  real ring_drive_delay = 1.0;
  real tap_drive_delay = 2.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    drive_delay = period_ns / 10.0;
    #0.37;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Hold tck low while it is stopped, on the same grid of edges
  bit tck_stopped = 1'b0;

  initial begin
    #7.3;
    forever begin
      #10.0;
      if (tck || !tck_stopped) tck = ~tck;
    end
  end

  // Run state
  string       test_name = "workload";
  bit          is_workload = 1'b0;
  bit          is_camera = 1'b0;
  logic [63:0] ops [0:MAX_OPS-1];
  logic [63:0] expected_beats [0:MAX_BEATS-1];
  int          op_count = 0;
  int          expected_packets = 0;
  int          op_index = 0;
  int          ops_done = 0;
  longint      cycle = 0;
  longint      op_deadline = 100000;
  longint      gap_cycles = 0;
  string       op_name = "power-up";
  int          error_count = 0;
  bit          finished = 1'b0;
  int          core_reset_min = CORE_RESET_MIN_CLK;

  // Reset tracking
  bit          judge_core = 1'b0;
  bit          judge_ring = 1'b0;
  int          rst_low_count = 0;
  longint      last_reset_low_cycle = -1000;
  int          core_resets = 0;

  // Packet receiver
  logic [63:0] rx_beats [0:8];
  bit          rx_in_packet = 1'b0;
  int          rx_index = 0;
  longint      rx_start_cycle = 0;
  int          packets_checked = 0;
  int          packets_discarded = 0;
  int          packet_mismatches = 0;
  int          orphan_beats = 0;

  // Batch timing
  int          accepted_since_reset = 0;
  int          batches_since_reset = 0;
  int          batches_total = 0;
  longint      batch_last_cycle [0:63];
  longint      solve_worst = -1;
  int          solve_samples = 0;
  int          event_transfers = 0;

  // Sustained burst
  longint      burst_first = 0;
  longint      burst_last = 0;
  int          burst_count = 0;
  longint      best_burst_first = 0;
  longint      best_burst_last = 0;
  int          best_burst_count = 0;
  bit          previous_op_event = 1'b0;

  // Result port history
  logic        res_valid_prev = 1'b0;
  logic        res_ready_prev = 1'b0;
  logic [63:0] res_data_prev = '0;
  logic        evt_ready_prev = 1'b0;
  int          res_ready_mode = 0;

  // Camera history
  logic         cam_valid_d1 = 1'b0;
  logic         cam_valid_d2 = 1'b0;
  logic [287:0] cam_data_d1 = '0;
  logic [287:0] cam_data_d2 = '0;
  logic [287:0] cam_out_last = '0;
  bit           cam_have_reference = 1'b0;
  bit           cam_segment_valid = 1'b0;
  int           cam_run_left = 0;
  bit           cam_force = 1'b0;
  int           cam_beats_in = 0;
  int           cam_beats_out = 0;
  int           cam_beats_in_reset = 0;

  // Register port
  bit          ring_outstanding = 1'b0;
  bit          ring_abort = 1'b0;
  logic        ring_ack_prev = 1'b0;
  realtime     ring_ack_time = 0.0;
  realtime     access_reset_time = 0.0;
  realtime     access_release_time = 0.0;
  bit          access_acked = 1'b0;
  int          core_low_ring_count = 0;
  int          ring_reset_edges = 0;
  int          ring_release_edges = 0;
  bit          ring_request_after_reset = 1'b0;
  bit          ring_reset_acked = 1'b0;
  int          ring_accesses = 0;
  int          ack_reset_late = 0;
  logic [31:0] register_shadow [0:15];

  // Forked threads still running. Verilator's coverage build loses the sync variable of
  // fork-join when it splits a long function, so each fork is join_none and waits on its count.
  int          power_up_threads = 0;
  int          access_threads = 0;
  int          reset_threads = 0;
  int          tap_threads = 0;

  // TAP tracking
  logic [4:0]  tms_history = '0;
  bit          tap_known = 1'b0;
  logic [3:0]  tap_state = TAP_RESET;
  logic [3:0]  tap_state_prev = TAP_RESET;
  logic [3:0]  ir_shift = IR_IDCODE;
  logic [3:0]  ir_current = IR_IDCODE;
  logic [2:0]  mbist_ctrl_shadow = '0;
  logic [15:0] pad_register = '0;
  logic [15:0] pad_update = '0;
  int          pad_updates = 0;
  int          tap_scans = 0;
  logic        capture_rst_n = 1'b1;
  int          capture_rst_low = 0;
  int          tap_dr_resets = 0;
  logic [43:0] tap_reset_arg = '0;

  // Event port stalls
  bit          bist_asked = 1'b0;
  bit          stall_excused = 1'b1;
  int          evt_stall = 0;
  int          evt_stall_worst = 0;

  // Stuck-bit expectation
  string       stuck_instance = "";
  int          stuck_macro = -1;
  int          stuck_address = 0;
  int          stuck_address2 = -1;

  // Clock cycles from rst_n falling until the ports act on it: two synchronizer
  // stages, the unit's reset copy and the port register
  localparam int RESET_REACTION = 5;

  // Report and finish

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("summary: %0d of %0d operations done, %0d packets checked of %0d, %0d discarded, %0d batches, %0d events",
             ops_done, op_count, packets_checked, expected_packets, packets_discarded, batches_total, event_transfers);
    $display("summary: %0d core resets, %0d orphan beats, %0d camera beats in, %0d out, %0d during core reset",
             core_resets, orphan_beats, cam_beats_in, cam_beats_out, cam_beats_in_reset);
    $display("summary: %0d ring accesses, %0d TAP scans, %0d TAP resets from a DR state", ring_accesses, tap_scans,
             tap_dr_resets);
    $display("summary: longest evt_ready low time with no BIST or core reset asked %0d clk cycles", evt_stall_worst);
    if (packet_mismatches > 0)
      $display("BENCH FAIL: %0d of %0d packets differ from the model", packet_mismatches, packets_checked);
    if (error_count == 0 && packet_mismatches == 0 && packets_checked == expected_packets)
      $display("BENCH PASS");
    else begin
      if (packets_checked != expected_packets)
        $display("BENCH FAIL: %0d packets arrived whole of the %0d listed", packets_checked, expected_packets);
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    $display("BENCH FAIL: cycle %0d, op %0d (%s): %s", cycle, op_index, op_name, message);
    error_count++;
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int string_find(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) return -1;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

  function automatic string register_name(logic [7:0] index);
    case (index)
      8'h00: return "ID";
      8'h01: return "STATUS";
      8'h02: return "TIMEBASE";
      8'h03: return "SURFACE";
      8'h04: return "GATE";
      8'h05: return "GLINT";
      8'h06: return "ACQUIRE";
      8'h08: return "EVENTS";
      8'h09: return "REJECTED";
      8'h0A: return "FITTED";
      8'h0B: return "DROPPED";
      8'h0C: return "GLINTED";
      8'h0D: return "BATCHES";
      8'h0E: return "RESULTS_LOST";
      default: return $sformatf("index 0x%02h", index);
    endcase
  endfunction

  // Implemented field bits and reset values of the RW registers
  function automatic logic [31:0] register_mask(logic [7:0] index);
    case (index)
      8'h02: return 32'h0000_FFFF;
      8'h03: return 32'h000F_FFFF;
      8'h04: return 32'h07FF_1F1F;
      8'h05: return 32'h000F_FF0F;
      8'h06: return 32'h0000_00FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [7:0] index);
    case (index)
      8'h02: return 32'h0000_03E8;
      8'h03: return 32'h0002_2040;
      8'h04: return 32'h0120_1803;
      8'h05: return 32'h0006_E003;
      8'h06: return 32'h0000_0018;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 16; i++) register_shadow[i] = register_reset(8'(i));
  endfunction

  function automatic string op_label(int op);
    case (op)
      OP_EVENT:             return "EVENT";
      OP_RING_WRITE:        return "RING_WRITE";
      OP_RING_CHECK:        return "RING_CHECK";
      OP_WAIT:              return "WAIT";
      OP_BIST:              return "BIST";
      OP_CORE_RESET:        return "CORE_RESET";
      OP_RING_RESET:        return "RING_RESET";
      OP_RES_READY:         return "RES_READY";
      OP_PACKET_RESET:      return "PACKET_RESET";
      OP_END:               return "END";
      OP_ACCESS_RESET:      return "ACCESS_RESET";
      OP_ACCESS_RING_RESET: return "ACCESS_RING_RESET";
      OP_ACCESS_BOTH_RESET: return "ACCESS_BOTH_RESET";
      OP_TAP_STATUS:        return "TAP_STATUS";
      OP_ACK_RESET:         return "ACK_RESET";
      OP_TAP_RESET:         return "TAP_RESET";
      default:              return "unknown";
    endcase
  endfunction

  // Packet comparison

  function automatic bit field_check(int packet, int beat, string name, int msb, int lsb,
                                     logic [63:0] expected, logic [63:0] received, bit verbose);
    logic [63:0] mask;
    logic [63:0] want;
    logic [63:0] got;
    mask = (msb - lsb == 63) ? '1 : (((64'd1 << (msb - lsb + 1)) - 64'd1) << lsb);
    if (((expected ^ received) & mask) == '0) return 1'b0;
    want = (expected & mask) >> lsb;
    got = (received & mask) >> lsb;
    if (verbose) $display("BENCH FAIL: packet %0d beat %0d field %s [%0d:%0d] expected 0x%0h (%0d) received 0x%0h (%0d)",
             packet, beat, name, msb, lsb, want, want, got, got);
    return 1'b1;
  endfunction

  function automatic void compare_packet();
    int          base;
    int          packet;
    bit          bad;
    bit          verbose;
    logic [8:0]  bad_beats;
    logic [63:0] e;
    logic [63:0] r;
    packet = packets_checked;
    if (packet >= expected_packets) begin
      fail($sformatf("packet of batch %0d arrived after the %0d listed ones", rx_beats[0][59:44], expected_packets));
      return;
    end
    base = packet * 9;
    bad = 1'b0;
    bad_beats = '0;
    verbose = packet_mismatches < 3;
    for (int b = 0; b < 9; b++) begin
      e = expected_beats[base + b];
      r = rx_beats[b];
      if (e == r) continue;
      bad = 1'b1;
      bad_beats[b] = 1'b1;
      bad |= field_check(packet, b, "marker and index", 63, 60, e, r, verbose);
      case (b)
        0: begin
          bad |= field_check(packet, b, "batch index", 59, 44, e, r, verbose);
          bad |= field_check(packet, b, "fitted", 43, 35, e, r, verbose);
          bad |= field_check(packet, b, "dropped", 34, 26, e, r, verbose);
          bad |= field_check(packet, b, "accepted", 25, 25, e, r, verbose);
          bad |= field_check(packet, b, "tracking", 24, 24, e, r, verbose);
          bad |= field_check(packet, b, "reason", 23, 21, e, r, verbose);
          bad |= field_check(packet, b, "glint mask", 20, 13, e, r, verbose);
          bad |= field_check(packet, b, "timestamp code", 12, 0, e, r, verbose);
        end
        1: begin
          bad |= field_check(packet, b, "conic A", 59, 30, e, r, verbose);
          bad |= field_check(packet, b, "conic B", 29, 0, e, r, verbose);
        end
        2: begin
          bad |= field_check(packet, b, "conic C", 59, 30, e, r, verbose);
          bad |= field_check(packet, b, "conic D", 29, 0, e, r, verbose);
        end
        3: begin
          bad |= field_check(packet, b, "conic E", 59, 30, e, r, verbose);
          bad |= field_check(packet, b, "conic F", 29, 0, e, r, verbose);
        end
        4: begin
          bad |= field_check(packet, b, "centre x", 59, 44, e, r, verbose);
          bad |= field_check(packet, b, "centre y", 43, 28, e, r, verbose);
          bad |= field_check(packet, b, "glint 0", 27, 0, e, r, verbose);
        end
        5: begin
          bad |= field_check(packet, b, "glint 1", 59, 32, e, r, verbose);
          bad |= field_check(packet, b, "glint 2", 31, 4, e, r, verbose);
          bad |= field_check(packet, b, "unlisted", 3, 0, e, r, verbose);
        end
        6: begin
          bad |= field_check(packet, b, "glint 3", 59, 32, e, r, verbose);
          bad |= field_check(packet, b, "glint 4", 31, 4, e, r, verbose);
          bad |= field_check(packet, b, "unlisted", 3, 0, e, r, verbose);
        end
        7: begin
          bad |= field_check(packet, b, "glint 5", 59, 32, e, r, verbose);
          bad |= field_check(packet, b, "glint 6", 31, 4, e, r, verbose);
          bad |= field_check(packet, b, "unlisted", 3, 0, e, r, verbose);
        end
        default: begin
          bad |= field_check(packet, b, "glint 7", 59, 32, e, r, verbose);
          bad |= field_check(packet, b, "unlisted", 31, 0, e, r, verbose);
        end
      endcase
      if (verbose) $display("BENCH FAIL: packet %0d beat %0d expected %016h received %016h", packet, b, e, r);
    end
    packets_checked++;
    // Report the first packets in full and count the rest, so that the run goes on to its end
    if (bad) begin
      if (packet_mismatches < 20)
        $display("BENCH FAIL: cycle %0d: packet %0d (batch %0d) differs from the model in beats %09b (beat 8 to 0)",
                 cycle, packet, rx_beats[0][59:44], bad_beats);
      else if (packet_mismatches == 20)
        $display("BENCH FAIL: more packets differ, not listed");
      packet_mismatches++;
    end
  endfunction

  // Core clock monitor
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (!rst_n) begin
      rst_low_count++;
      last_reset_low_cycle = cycle;
      accepted_since_reset = 0;
      batches_since_reset = 0;
    end else begin
      rst_low_count = 0;
    end
    if (rst_low_count >= RESET_REACTION) judge_core = 1'b1;

    if (!finished && cycle > op_deadline) begin
      fail($sformatf("watchdog: operation did not finish by cycle %0d", op_deadline));
      finish_run();
    end

    if (judge_core) begin
      // Event port
      if (evt_ready && evt_ready_prev)
        fail("evt_ready high in two consecutive cycles");
      if (evt_ready && rst_low_count >= RESET_REACTION)
        fail("evt_ready high during core reset");

      // Excuse a stall from a core reset or a BIST start until evt_ready is next high
      if (!rst_n || bist_asked) stall_excused = 1'b1;
      else if (evt_ready) stall_excused = 1'b0;
      if (evt_ready || stall_excused) begin
        evt_stall = 0;
      end else begin
        evt_stall++;
        if (evt_stall > evt_stall_worst) evt_stall_worst = evt_stall;
        if (evt_stall == EVT_STALL_LIMIT)
          fail($sformatf("evt_ready low for %0d clk cycles with no BIST or core reset asked", evt_stall));
      end
      if (evt_valid && evt_ready && rst_n) begin
        event_transfers++;
        if (evt_data[15:8] <= 8'd191) begin
          accepted_since_reset++;
          if (accepted_since_reset == 256) begin
            accepted_since_reset = 0;
            batch_last_cycle[batches_since_reset % 64] = cycle;
            batches_since_reset++;
            batches_total++;
          end
        end
      end

      if (res_valid && rst_low_count >= RESET_REACTION)
        fail("res_valid high during core reset");

      // Result beats held while stalled
      if (res_valid_prev && !res_ready_prev && cycle - last_reset_low_cycle > RESET_REACTION) begin
        if (!res_valid)
          fail("res_valid dropped while res_ready was low");
        else if (res_data != res_data_prev)
          fail($sformatf("res_data changed from %016h to %016h while res_ready was low", res_data_prev, res_data));
      end

      // Result packets
      if (res_valid && res_ready) begin
        if (res_data[63]) begin
          if (rx_in_packet && rx_start_cycle - RESET_REACTION > last_reset_low_cycle)
            fail($sformatf("packet cut at beat %0d by a new start marker without a core reset", rx_index));
          if (rx_in_packet) packets_discarded++;
          if (res_data[62:60] != 3'd0)
            fail($sformatf("start marker with beat index %0d", res_data[62:60]));
          rx_in_packet = 1'b1;
          rx_index = 1;
          rx_beats[0] = res_data;
          rx_start_cycle = cycle;
          if (int'(res_data[59:44]) < batches_since_reset && batches_since_reset - int'(res_data[59:44]) <= 64) begin
            longint latency;
            latency = cycle - batch_last_cycle[int'(res_data[59:44]) % 64];
            solve_samples++;
            if (latency > solve_worst) solve_worst = latency;
          end
        end else if (rx_in_packet) begin
          if (res_data[62:60] != 3'(rx_index))
            fail($sformatf("beat %0d carries index %0d", rx_index, res_data[62:60]));
          rx_beats[rx_index] = res_data;
          rx_index++;
          if (rx_index == 9) begin
            rx_in_packet = 1'b0;
            if (rx_start_cycle - RESET_REACTION <= last_reset_low_cycle)
              packets_discarded++;
            else
              compare_packet();
            if (packets_checked % 25 == 0 && packets_checked > 0)
              $display("progress: %0d packets checked, %0d batches, op %0d of %0d, cycle %0d",
                       packets_checked, batches_total, op_index, op_count, cycle);
          end
        end else begin
          orphan_beats++;
          if (cycle - last_reset_low_cycle > RESET_REACTION)
            fail($sformatf("beat %016h without a start marker outside a packet", res_data));
        end
      end

      // Camera bus two cycles late
      if (cam_out_valid != cam_valid_d2)
        fail($sformatf("cam_out_valid is %0d, cam_in_valid two cycles before was %0d", cam_out_valid, cam_valid_d2));
      else if (cam_valid_d2 && cam_out_data != cam_data_d2)
        fail("cam_out_data differs from cam_in_data two cycles before");
      else if (!cam_valid_d2 && cam_have_reference && cam_out_data != cam_out_last)
        fail("cam_out_data changed while cam_out_valid was low");
      if (cam_out_valid) begin
        cam_out_last = cam_out_data;
        cam_have_reference = 1'b1;
        cam_beats_out++;
      end
      if (cam_in_valid) begin
        cam_beats_in++;
        if (!rst_n) cam_beats_in_reset++;
      end
    end

    evt_ready_prev = evt_ready;
    res_valid_prev = res_valid;
    res_ready_prev = res_ready;
    res_data_prev = res_data;
    cam_valid_d2 = cam_valid_d1;
    cam_data_d2 = cam_data_d1;
    cam_valid_d1 = cam_in_valid;
    cam_data_d1 = cam_in_data;
  end

  // Camera traffic and res_ready
  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      case (res_ready_mode)
        0: res_ready = 1'b1;
        1: res_ready = 1'b0;
        default: res_ready = $urandom() % 4 != 0;
      endcase
      if (cam_force || (is_camera && (!rst_n || cycle - last_reset_low_cycle < 32))) begin
        cam_in_valid = 1'b1;
      end else begin
        if (cam_run_left == 0) begin
          cam_segment_valid = !cam_segment_valid;
          cam_run_left = cam_segment_valid ? 1 + $urandom() % 16 : 1 + $urandom() % 6;
        end
        cam_run_left--;
        cam_in_valid = cam_segment_valid;
      end
      if (cam_in_valid)
        for (int k = 0; k < 9; k++) cam_in_data[32 * k +: 32] = $urandom();
      else
        cam_in_data[31:0] = $urandom();
    end
  end

  // Register port monitor
  always @(posedge ring_clk) begin
    if (!rst_n) core_low_ring_count++;
    else core_low_ring_count = 0;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
    end else begin
      ring_reset_edges = 0;
      ring_release_edges++;
    end

    // An acknowledge set on the first or second edge after ring_rst_n falls is seen here
    // one edge later, so it may still show on the third
    if (judge_ring && ring_ack) begin
      if (ring_ack_prev)
        fail("ring_ack high in two consecutive ring_clk cycles");
      else if (!ring_outstanding)
        fail("ring_ack with no access outstanding");
      else if (ring_reset_edges > 3)
        fail($sformatf("ring_ack %0d ring_clk edges after ring_rst_n fell", ring_reset_edges));
      else if (core_low_ring_count >= CORE_RESET_MIN_RING)
        fail("ring_ack during a core reset");
      if (ring_reset_edges > 0) ring_reset_acked = 1'b1;
      ring_outstanding = 1'b0;
    end
    ring_ack_prev = ring_ack;
  end

  // TAP state tracker
  function automatic logic [3:0] tap_next(logic [3:0] state, logic tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck) begin
    logic select;
    select = ir_current == IR_EXTEST || ir_current == IR_SAMPLE;
    if (tap_state == TAP_CAPTURE_DR) begin
      capture_rst_n = rst_n;
      capture_rst_low = rst_low_count;
    end
    if (tap_known) begin
      if (tap_tdo_en != (tap_state == TAP_SHIFT_IR || tap_state == TAP_SHIFT_DR))
        fail($sformatf("tap_tdo_en is %0d in TAP state %0d", tap_tdo_en, tap_state));
      if (tap_bsr_capture != (select && tap_state == TAP_CAPTURE_DR))
        fail($sformatf("tap_bsr_capture is %0d in TAP state %0d with IR %04b", tap_bsr_capture, tap_state, ir_current));
      if (tap_bsr_shift != (select && tap_state == TAP_SHIFT_DR))
        fail($sformatf("tap_bsr_shift is %0d in TAP state %0d with IR %04b", tap_bsr_shift, tap_state, ir_current));
      if (tap_bsr_update != (select && tap_state == TAP_UPDATE_DR))
        fail($sformatf("tap_bsr_update is %0d in TAP state %0d with IR %04b", tap_bsr_update, tap_state, ir_current));
      // The instruction may change on either edge of Update-IR or Test-Logic-Reset, so
      // tap_bsr_extest is judged only from the following cycle on.
      if (tap_state != TAP_UPDATE_IR && tap_state_prev != TAP_UPDATE_IR &&
          !(tap_state == TAP_RESET && tap_state_prev != TAP_RESET) &&
          tap_bsr_extest != (ir_current == IR_EXTEST))
        fail($sformatf("tap_bsr_extest is %0d with IR %04b", tap_bsr_extest, ir_current));
    end

    if (tap_state == TAP_CAPTURE_IR) ir_shift = 4'b0001;
    else if (tap_state == TAP_SHIFT_IR) ir_shift = {tap_tdi, ir_shift[3:1]};
    if (tap_state == TAP_UPDATE_IR) ir_current = ir_shift;

    tms_history = {tms_history[3:0], tap_tms};
    tap_state_prev = tap_state;
    if (tms_history == 5'b11111) begin
      tap_known = 1'b1;
      tap_state = TAP_RESET;
    end else begin
      tap_state = tap_next(tap_state, tap_tms);
    end
    if (tap_state == TAP_RESET) ir_current = IR_IDCODE;
  end

  // Pad ring boundary register
  always @(posedge tck) begin
    if (tap_bsr_capture) begin
      pad_register <= PAD_CAPTURE;
    end else if (tap_bsr_shift) begin
      pad_register <= {tap_tdi, pad_register[15:1]};
    end
    if (tap_bsr_update) begin
      pad_update <= pad_register;
      pad_updates <= pad_updates + 1;
    end
  end

  assign tap_bsr_tdo = pad_register[0];

  // Clock-domain waits

  task automatic clk_align();
    @(posedge clk);
    #(drive_delay);
  endtask

  task automatic wait_evt_ready();
    do @(posedge clk); while (!evt_ready);
    #(drive_delay);
  endtask

  task automatic core_reset_pulse(int length);
    rst_n = 1'b0;
    core_resets++;
    shadow_reset();
    repeat (length) @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
  endtask

  // Register port requester

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit acked);
    read_data = '0;
    acked = 1'b0;
    @(posedge ring_clk);
    #(ring_drive_delay);
    ring_abort = 1'b0;
    ring_req = 1'b1;
    ring_we = write;
    ring_addr = address;
    ring_wdata = data;
    ring_outstanding = 1'b1;
    ring_accesses++;
    if (ring_request_after_reset) begin
      ring_request_after_reset = 1'b0;
      if (ring_release_edges != 1)
        fail($sformatf("request raised %0d ring_clk edges after ring_rst_n rose, not in the first cycle",
                       ring_release_edges));
      else
        $display("RING_RESET: %s requested in the first ring_clk cycle after ring_rst_n rose",
                 register_name(address));
    end
    forever begin
      @(posedge ring_clk);
      if (ring_abort) break;
      if (ring_ack) begin
        read_data = ring_rdata;
        acked = 1'b1;
        ring_ack_time = $realtime;
        break;
      end
    end
    #(ring_drive_delay);
    if (!ring_abort) begin
      ring_req = 1'b0;
      ring_we = 1'($urandom());
      ring_addr = 8'($urandom());
      ring_wdata = $urandom();
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    ring_access(1'b1, address, data, unused, acked);
    if (address >= 8'h02 && address <= 8'h06)
      register_shadow[address[3:0]] = data & register_mask(address);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    bit acked;
    ring_access(1'b0, address, '0, data, acked);
  endtask

  // Keep the access outstanding into the reset, since its acknowledge may still come in
  // the first two cycles, and abandon it at the release
  task automatic ring_reset_pulse(int length);
    ring_rst_n = 1'b0;
    ring_abort = 1'b1;
    ring_req = 1'b0;
    ring_reset_acked = 1'b0;
    repeat (length) @(posedge ring_clk);
    #(ring_drive_delay);
    ring_rst_n = 1'b1;
    ring_outstanding = 1'b0;
  endtask

  // TAP access

  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    #(tap_drive_delay);
  endtask

  task automatic tap_begin();
    @(posedge tck);
    #(tap_drive_delay);
  endtask

  task automatic tap_reset();
    logic unused;
    for (int i = 0; i < 5; i++) tap_cycle(1'b1, 1'b0, unused);
    mbist_ctrl_shadow = '0;
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic tap_idle(int count);
    logic unused;
    for (int i = 0; i < count; i++) tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic ir_scan(logic [3:0] instruction);
    logic unused;
    logic [3:0] captured;
    captured = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, instruction[i], captured[i]);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_scans++;
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR shifted out %04b, expected 0001", captured));
  endtask

  task automatic dr_scan(int length, input logic [191:0] data_in, output logic [191:0] data_out);
    logic unused;
    int   pause_at;
    pause_at = length >= 8 ? length / 2 - 1 : -1;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1 || i == pause_at, data_in[i], data_out[i]);

      // Leave Shift-DR once halfway through Pause-DR and Exit2-DR and come back
      if (i == pause_at) begin
        tap_cycle(1'b0, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
        tap_cycle(1'b1, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
      end
    end
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_scans++;
  endtask

  // Shift an instruction in through Pause-IR, once halfway and once before Update-IR
  task automatic ir_scan_paused(logic [3:0] instruction);
    logic unused;
    logic [3:0] captured;
    captured = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 1 || i == 3, instruction[i], captured[i]);
      if (i == 1 || i == 3) begin
        tap_cycle(1'b0, 1'b0, unused);
        tap_cycle(1'b0, 1'b0, unused);
        tap_cycle(1'b1, 1'b0, unused);
        tap_cycle(i == 3, 1'b0, unused);
      end
    end
    tap_cycle(1'b0, 1'b0, unused);
    tap_scans++;
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR shifted out %04b through Pause-IR, expected 0001", captured));
  endtask

  // Go from Capture-IR straight to Update-IR, which loads the captured 0001
  task automatic ir_capture_update();
    logic unused;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_scans++;
  endtask

  // Go from Capture-DR straight to Update-DR
  task automatic dr_capture_update();
    logic unused;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_scans++;
  endtask

  task automatic mbist_ctrl_write(logic [2:0] value);
    logic [191:0] captured;
    ir_scan(IR_MBIST_CTRL);
    dr_scan(3, 192'(value), captured);
    if (captured[2:0] != mbist_ctrl_shadow)
      fail($sformatf("MBIST_CTRL captured %03b, last written %03b", captured[2:0], mbist_ctrl_shadow));
    mbist_ctrl_shadow = value;
  endtask

  task automatic idcode_check(string when);
    logic [191:0] captured;
    dr_scan(32, 192'(32'hFFFF_FFFF), captured);
    if (captured[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %s read 0x%08h, expected 0x%08h", when, captured[31:0], IDCODE_VALUE));
  endtask

  task automatic bypass_check(logic [3:0] instruction, int length);
    logic [191:0] pattern;
    logic [191:0] captured;
    pattern = '0;
    for (int i = 0; i < length; i++) pattern[i] = i % 2 == 0;
    ir_scan(instruction);
    dr_scan(length, pattern, captured);
    if (captured[0] != 1'b0)
      fail($sformatf("BYPASS with IR %04b captured 1", instruction));
    for (int i = 1; i < length; i++)
      if (captured[i] != pattern[i - 1]) begin
        fail($sformatf("BYPASS with IR %04b bit %0d out %0d, in one bit before %0d",
                       instruction, i, captured[i], pattern[i - 1]));
        break;
      end
  endtask

  // Check the status of a finished BIST run against the expected macros
  task automatic bist_status_check(logic [191:0] status, bit expect_pass);
    for (int m = 0; m < 12; m++) begin
      bit          expect_fail;
      logic [10:0] expect_address;
      expect_fail = !expect_pass && m == stuck_macro;
      // The first read elements run up, so the lower stuck address fails first
      expect_address = expect_fail ? 11'(stuck_address) : 11'd0;
      if (status[2 + m] != expect_fail)
        fail($sformatf("MBIST_STATUS fail flag of macro %0d is %0d, expected %0d", m, status[2 + m], expect_fail));
      if (status[14 + m] != 1'b1)
        fail($sformatf("MBIST_STATUS done flag of macro %0d is 0 after the run", m));
      if (status[26 + 11 * m +: 11] != expect_address)
        fail($sformatf("MBIST_STATUS first failing address of macro %0d is %0d, expected %0d",
                       m, status[26 + 11 * m +: 11], expect_address));
      // A stuck bit fails March C- first, so no macro's first mismatch is in the merge pass
      if (status[158 + m] != 1'b0)
        fail($sformatf("MBIST_STATUS merge flag of macro %0d is 1", m));
    end
  endtask

  task automatic bist_run(logic order, bit expect_pass, bit reset_tap_in_run);
    logic [191:0] status;
    int           polls;
    bist_asked = 1'b1;
    tap_begin();
    tap_idle(1);
    mbist_ctrl_write({1'b1, order, 1'b0});

    // Read the status once between the clear and the start: it must be empty
    ir_scan(IR_MBIST_STATUS);
    dr_scan(STATUS_BITS + 1, 192'(1), status);
    if (status[STATUS_BITS - 1:0] != '0)
      fail($sformatf("MBIST_STATUS not cleared by MBIST_CTRL clear: %040h", status[STATUS_BITS - 1:0]));

    // Start with clear still written 1, since only its rising edge may clear
    mbist_ctrl_write({1'b1, order, 1'b1});
    if (reset_tap_in_run) begin
      tap_idle(20);
      tap_reset();
    end
    ir_scan(IR_MBIST_STATUS);
    polls = 0;
    forever begin
      tap_idle(40);
      dr_scan(STATUS_BITS + 1, 192'(1), status);
      polls++;
      if (status[0]) break;
      if (status[STATUS_BITS - 1:0] != '0)
        fail($sformatf("MBIST_STATUS not clear while the run goes on: %040h", status[STATUS_BITS - 1:0]));
    end
    if (status[STATUS_BITS] != 1'b1)
      fail($sformatf("MBIST_STATUS is not %0d bits long", STATUS_BITS));
    $display("BIST order %0d done after %0d polls: pass %0d, fail flags (macro 11 to 0) %012b",
             order, polls, status[1], status[13:2]);
    if (status[1] != expect_pass)
      fail($sformatf("BIST pass is %0d, expected %0d", status[1], expect_pass));
    bist_status_check(status, expect_pass);
    mbist_ctrl_write({1'b0, order, 1'b0});
    wait_evt_ready();
    bist_asked = 1'b0;
  endtask

  // Shift 111 into MBIST_CTRL, stop tck in a DR state, then reset the TAP with TMS high.
  // Every such path passes Update-DR with TMS high, and no BIST run may start.
  task automatic tap_reset_from_dr(logic [1:0] stop_state, int stop_periods, int high_cycles);
    logic       unused;
    logic [2:0] captured;
    logic [3:0] expected_state;
    string      state_name;
    int         events_before;
    events_before = event_transfers;
    case (stop_state)
      2'd0: begin expected_state = TAP_EXIT1_DR; state_name = "Exit1-DR"; end
      2'd1: begin expected_state = TAP_SHIFT_DR; state_name = "Shift-DR"; end
      2'd2: begin expected_state = TAP_PAUSE_DR; state_name = "Pause-DR"; end
      default: begin expected_state = TAP_EXIT2_DR; state_name = "Exit2-DR"; end
    endcase
    tap_begin();
    tap_idle(1);
    ir_scan(IR_MBIST_CTRL);

    // Shift 111 and leave Shift-DR on the last bit, unless Shift-DR is the stop state
    captured = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 3; i++) tap_cycle(i == 2 && expected_state != TAP_SHIFT_DR, 1'b1, captured[i]);
    if (captured != mbist_ctrl_shadow)
      fail($sformatf("MBIST_CTRL captured %03b, last written %03b", captured, mbist_ctrl_shadow));

    // Go on to Pause-DR and Exit2-DR
    if (expected_state == TAP_PAUSE_DR || expected_state == TAP_EXIT2_DR) begin
      tap_cycle(1'b0, 1'b1, unused);
      tap_cycle(1'b0, 1'b1, unused);
    end
    if (expected_state == TAP_EXIT2_DR) tap_cycle(1'b1, 1'b1, unused);
    if (tap_state != expected_state)
      fail($sformatf("TAP in state %0d before the tck stop, expected %s", tap_state, state_name));

    // Stop tck, then reset with TDI high, so that a Shift-DR pass keeps 111
    tck_stopped = 1'b1;
    #(20.0 * stop_periods);
    tck_stopped = 1'b0;
    for (int i = 0; i < high_cycles; i++) tap_cycle(1'b1, 1'b1, unused);
    mbist_ctrl_shadow = '0;
    tap_cycle(1'b0, 1'b0, unused);
    if (tap_state != TAP_IDLE)
      fail($sformatf("TAP in state %0d after the TAP reset, expected Run-Test/Idle", tap_state));
    tap_dr_resets++;
    $display("TAP_RESET: 111 shifted, tck stopped in %s for %0d periods, then %0d cycles with TMS high, %0d events taken meanwhile",
             state_name, stop_periods, high_cycles, event_transfers - events_before);
  endtask

  // Tap run: instructions, pad ring controls and a BIST with the injected fault
  task automatic tap_run_checks();
    logic [191:0] captured;
    logic [191:0] pattern;
    int           updates_before;
    $display("tap: IDCODE, BYPASS, pad ring and MBIST_CTRL");
    tap_begin();
    tap_reset();
    idcode_check("after TAP reset");
    bypass_check(IR_BYPASS, 33);
    bypass_check(4'b0101, 17);
    bypass_check(4'b1100, 9);
    ir_scan(IR_IDCODE);
    idcode_check("selected by IR");
    idcode_check("read twice");

    pattern = 192'(24'hA5_3C96);
    updates_before = pad_updates;
    ir_scan(IR_SAMPLE);
    dr_scan(24, pattern, captured);
    if (captured[15:0] != PAD_CAPTURE)
      fail($sformatf("SAMPLE shifted out 0x%04h from the pad ring, captured 0x%04h", captured[15:0], PAD_CAPTURE));
    if (captured[23:16] != pattern[7:0])
      fail($sformatf("SAMPLE shifted out 0x%02h after the pad ring, shifted in 0x%02h", captured[23:16], pattern[7:0]));
    #1.0;
    if (pad_updates != updates_before + 1 || pad_update != pattern[23:8])
      fail($sformatf("pad ring update holds 0x%04h after %0d updates, expected 0x%04h after 1",
                     pad_update, pad_updates - updates_before, pattern[23:8]));
    ir_scan(IR_EXTEST);
    tap_idle(2);
    if (!tap_bsr_extest) fail("tap_bsr_extest low with EXTEST selected");
    dr_scan(16, 192'(16'h0FF0), captured);
    if (captured[15:0] != PAD_CAPTURE)
      fail($sformatf("EXTEST shifted out 0x%04h, captured 0x%04h", captured[15:0], PAD_CAPTURE));
    ir_scan(IR_BYPASS);
    tap_idle(2);
    if (tap_bsr_extest) fail("tap_bsr_extest high with BYPASS selected");

    ir_scan(IR_MBIST_CTRL);
    dr_scan(3, 192'(3'b010), captured);
    if (captured[2:0] != 3'b000) fail($sformatf("MBIST_CTRL after TAP reset captured %03b", captured[2:0]));
    dr_scan(3, 192'(3'b000), captured);
    if (captured[2:0] != 3'b010) fail($sformatf("MBIST_CTRL captured %03b, last written 010", captured[2:0]));
    dr_scan(3, 192'(3'b010), captured);
    tap_reset();
    ir_scan(IR_MBIST_CTRL);
    dr_scan(3, 192'(3'b000), captured);
    if (captured[2:0] != 3'b000) fail($sformatf("MBIST_CTRL not cleared by TAP reset: %03b", captured[2:0]));

    // Update without a shift, which keeps MBIST_CTRL and loads the pad ring's capture
    dr_scan(3, 192'(3'b010), captured);
    dr_capture_update();
    dr_scan(3, 192'(3'b000), captured);
    if (captured[2:0] != 3'b010)
      fail($sformatf("MBIST_CTRL captured %03b after an update without a shift, last written 010", captured[2:0]));
    ir_scan(IR_SAMPLE);
    updates_before = pad_updates;
    dr_capture_update();
    #1.0;
    if (pad_updates != updates_before + 1 || pad_update != PAD_CAPTURE)
      fail($sformatf("pad ring update holds 0x%04h after %0d updates without a shift, expected 0x%04h after 1",
                     pad_update, pad_updates - updates_before, PAD_CAPTURE));

    // Load BYPASS through Pause-IR, then select IDCODE by an IR update with no shift
    ir_scan_paused(IR_BYPASS);
    dr_scan(2, 192'(2'b01), captured);
    if (captured[1:0] != 2'b10)
      fail($sformatf("BYPASS loaded through Pause-IR shifted out %02b for 01, expected 10", captured[1:0]));
    ir_capture_update();
    idcode_check("after an IR update with no shift");
    mbist_ctrl_shadow = '0;

    if (stuck_macro < 0) $display("tap: BIST down with a TAP reset during the run, no fault injected");
    else $display("tap: BIST down with a TAP reset during the run, stuck bit in macro %0d at address %0d",
                  stuck_macro, stuck_address);
    bist_run(1'b1, stuck_macro < 0, 1'b1);
  endtask

  // Camera run: core reset alone in continuous traffic
  task automatic camera_reset_check();
    int in_reset_before;
    in_reset_before = cam_beats_in_reset;
    $display("camera: core reset during continuous camera traffic");
    cam_force = 1'b1;
    repeat (32) @(posedge clk);
    #(drive_delay);
    core_reset_pulse(core_reset_min);
    repeat (32) @(posedge clk);
    #(drive_delay);
    cam_force = 1'b0;
    wait_evt_ready();
    if (cam_beats_in_reset - in_reset_before < core_reset_min)
      fail($sformatf("only %0d camera beats entered during the reset", cam_beats_in_reset - in_reset_before));
    $display("camera: %0d beats entered during the reset and left two cycles later",
             cam_beats_in_reset - in_reset_before);
  endtask

  // Access with a reset in flight
  task automatic access_with_reset(int kind, logic [7:0] address, logic [31:0] data, int delay);
    logic [31:0] old_value;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] read_back;
    logic [31:0] unused;
    bit          acked;
    bit          reset_acked;
    bit          core;
    bit          ring;
    realtime     reset_time;
    realtime     ack_time;
    real         ack_delay;
    bit          ok;
    string       outcome;
    string       acknowledge;
    core = kind != OP_ACCESS_RING_RESET;
    ring = kind != OP_ACCESS_RESET;
    old_value = register_shadow[address[3:0]];
    written = data & register_mask(address);
    reset_value = register_reset(address);
    // Forked threads share results through module variables, not automatic ones
    access_reset_time = 0.0;
    access_acked = 1'b0;
    access_threads = 2;
    fork
      begin
        logic [31:0] ignored;
        bit          ring_acked;
        ring_access(1'b1, address, data, ignored, ring_acked);
        access_acked = ring_acked;
        access_threads--;
      end
      begin
        @(posedge ring_clk);
        #(ring_drive_delay);
        if (delay > 0) begin
          repeat (delay) @(posedge ring_clk);
          #(ring_drive_delay);
        end
        access_reset_time = $realtime;
        reset_threads = 2;
        fork
          begin
            if (core) core_reset_pulse(core_reset_min);
            reset_threads--;
          end
          begin
            if (ring) ring_reset_pulse(RING_RESET_MIN);
            reset_threads--;
          end
        join_none
        wait (reset_threads == 0);
        access_threads--;
      end
    join_none
    wait (access_threads == 0);
    reset_time = access_reset_time;
    acked = access_acked;
    reset_acked = ring && ring_reset_acked;
    ack_time = ring_ack_time;
    ack_delay = (ack_time - reset_time) / 10.0;
    if (core) wait_evt_ready();
    else clk_align();
    ring_read(address, read_back);
    read_back &= register_mask(address);

    // Outcomes allowed by the register port rules
    if (kind == OP_ACCESS_RESET) begin
      if (acked && ack_time <= reset_time)
        ok = read_back == reset_value;
      // An acknowledge within four ring_clk cycles of rst_n belongs to a write that the
      // reset then erased
      else if (acked && ack_time <= reset_time + 4 * 10.0)
        ok = read_back == reset_value;
      else
        ok = read_back == written;
    end else if (kind == OP_ACCESS_RING_RESET) begin
      if ((acked && ack_time <= reset_time) || reset_acked)
        ok = read_back == written;
      else
        ok = read_back == written || read_back == old_value;
    end else begin
      ok = read_back == written || read_back == reset_value;
    end
    if (read_back == written) outcome = "written";
    else if (core && read_back == reset_value) outcome = "reset";
    else if (read_back == old_value) outcome = "old";
    else outcome = "other";
    if (reset_acked) acknowledge = "acknowledged in the first cycles of the ring reset";
    else if (!acked) acknowledge = "not acknowledged";
    else if (ack_time <= reset_time) acknowledge = $sformatf("acknowledged %0.1f ring cycles before the reset", -ack_delay);
    else acknowledge = $sformatf("acknowledged %0.1f ring cycles after the reset", ack_delay);
    $display("%s: %s 0x%08h with a reset %0d ring cycles into the access, %s, read back the %s value",
             op_label(kind), register_name(address), data, delay, acknowledge, outcome);
    if (!ok)
      fail($sformatf("%s read back 0x%08h: written 0x%08h, old 0x%08h, reset 0x%08h",
                     register_name(address), read_back, written, old_value, reset_value));
    register_shadow[address[3:0]] = read_back;
  endtask

  // Capture MBIST_STATUS, optionally with rst_n asserted from the Capture-DR state on
  task automatic status_capture(bit in_reset, logic [1:0] expected);
    logic [191:0] status;
    logic [191:0] want;
    logic         unused;
    string        when;
    status = '0;
    want = '0;
    if (expected[0]) begin
      want[0] = 1'b1;
      want[1] = expected[1];
      want[25:14] = '1;
    end
    tap_begin();
    tap_idle(1);
    ir_scan(IR_MBIST_STATUS);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);

    // Assert rst_n in Capture-DR, nearly a tck cycle before the capture edge
    if (in_reset) begin
      reset_threads = 1;
      fork
        begin
          core_reset_pulse(core_reset_min);
          reset_threads--;
        end
      join_none
    end
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i <= STATUS_BITS; i++) tap_cycle(i == STATUS_BITS, i == 0, status[i]);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_scans++;
    if (in_reset) begin
      wait (reset_threads == 0);
      if (capture_rst_n || capture_rst_low < RESET_REACTION)
        fail($sformatf("Capture-DR came %0d clk cycles into the core reset, %0d needed",
                       capture_rst_n ? 0 : capture_rst_low, RESET_REACTION));
    end
    if (status[STATUS_BITS] != 1'b1)
      fail($sformatf("MBIST_STATUS is not %0d bits long", STATUS_BITS));
    when = "";
    if (in_reset) when = $sformatf(" %0d clk cycles into a core reset", capture_rst_low);
    if (status[STATUS_BITS - 1:0] != want[STATUS_BITS - 1:0])
      fail($sformatf("MBIST_STATUS captured 0x%0h%s, expected 0x%0h", status[STATUS_BITS - 1:0], when,
                     want[STATUS_BITS - 1:0]));
    $display("TAP_STATUS: captured done %0d pass %0d%s", status[0], status[1], when);
  endtask

  // Write with rst_n asserted a given number of clk cycles after cross_ack rises. The ring
  // side raises cross_req on the edge that samples ring_req, and the core's two synchronizer
  // stages and its acknowledge register add three clk edges, so the bench times the reset
  // from the ports alone.
  task automatic ack_reset(logic [7:0] address, logic [31:0] data, int offset);
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] read_back;
    realtime     ack_time;
    bit          ok;
    written = data & register_mask(address);
    reset_value = register_reset(address);
    access_reset_time = 0.0;
    access_acked = 1'b0;
    access_threads = 2;
    fork
      begin
        logic [31:0] ignored;
        bit          ring_acked;
        ring_access(1'b1, address, data, ignored, ring_acked);
        access_acked = ring_acked;
        access_threads--;
      end
      begin
        @(posedge ring_clk);
        #(ring_drive_delay);
        @(posedge ring_clk);
        repeat (3 + offset + ack_reset_late) @(posedge clk);
        #(drive_delay);
        access_reset_time = $realtime;
        $display("ACK_RESET: rst_n asserted %0d clk cycles after cross_ack rose", offset + ack_reset_late);
        core_reset_pulse(core_reset_min);
        access_release_time = $realtime;
        access_threads--;
      end
    join_none
    wait (access_threads == 0);
    ack_time = ring_ack_time;
    wait_evt_ready();
    ring_read(address, read_back);
    read_back &= register_mask(address);

    // An acknowledge before the release belongs to a write that the reset erased, and one
    // after it to the access repeated on the reset contents
    if (!access_acked) begin
      fail("write not acknowledged");
      ok = 1'b0;
    end else if (ack_time < access_release_time) begin
      ok = read_back == reset_value;
    end else begin
      ok = read_back == written;
    end
    $display("ACK_RESET: %s 0x%08h acknowledged %0.1f ring cycles after rst_n fell, read back 0x%08h",
             register_name(address), data, (ack_time - access_reset_time) / 10.0, read_back);
    if (!ok)
      fail($sformatf("%s read back 0x%08h: written 0x%08h, reset 0x%08h, acknowledged %0.1f ring cycles after rst_n fell",
                     register_name(address), read_back, written, reset_value,
                     (ack_time - access_reset_time) / 10.0));
    register_shadow[address[3:0]] = read_back;
  endtask

  // Load the case files
  task automatic load_cases();
    string ops_path;
    string packets_path;
    ops_path = {"tests/cases/", test_name, ".ops.hex"};
    packets_path = {"tests/cases/", test_name, ".packets.hex"};

    // Mark the end with all ones, which is neither an operation nor a beat. A missing
    // packets file reads as an empty list, so the first packet that arrives fails the run.
    for (int i = 0; i < MAX_OPS; i++) ops[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) expected_beats[i] = '1;
    $readmemh(ops_path, ops);
    $readmemh(packets_path, expected_beats);
    op_count = 0;
    while (op_count < MAX_OPS && ops[op_count] != '1) op_count++;
    expected_packets = 0;
    while (expected_packets * 9 < MAX_BEATS && expected_beats[expected_packets * 9] != '1) expected_packets++;
    for (int i = 0; i < expected_packets * 9; i++)
      if (expected_beats[i] == '1) begin
        fail($sformatf("%s ends inside packet %0d", packets_path, i / 9));
        finish_run();
      end
    $display("run %s: %0d operations, %0d packets expected, clk period %0.3f ns", test_name, op_count,
             expected_packets, period_ns);
    if (op_count == 0) begin
      fail({"no operations in ", ops_path});
      finish_run();
    end
  endtask

  // Power-up: all three resets at their minimum lengths
  task automatic power_up();
    op_deadline = 200000;
    power_up_threads = 3;
    fork
      begin
        clk_align();
        core_reset_pulse(core_reset_min);
        power_up_threads--;
      end
      begin
        @(posedge ring_clk);
        #(ring_drive_delay);
        ring_reset_pulse(RING_RESET_MIN);
        power_up_threads--;
      end
      begin
        tap_begin();
        tap_reset();
        power_up_threads--;
      end
    join_none
    wait (power_up_threads == 0);
    wait_evt_ready();
    judge_ring = 1'b1;
    $display("power-up done at cycle %0d", cycle);
  endtask

  task automatic burst_note(bit continues);
    if (continues) begin
      burst_count++;
      burst_last = cycle;
    end else begin
      burst_first = cycle;
      burst_last = cycle;
      burst_count = 1;
    end
    if (burst_count > best_burst_count) begin
      best_burst_first = burst_first;
      best_burst_last = burst_last;
      best_burst_count = burst_count;
    end
  endtask

  // End of run: wait for every listed packet
  task automatic end_run();
    logic [31:0] fitted;
    logic [31:0] dropped;
    wait (tap_threads == 0);
    while (packets_checked < expected_packets) @(posedge clk);
    repeat (64) @(posedge clk);
    #(drive_delay);
    if (solve_samples > 0)
      $display("solve latency: worst %0d cycles over %0d packets", solve_worst, solve_samples);
    if (is_workload) begin
      ring_read(8'h0A, fitted);
      ring_read(8'h0B, dropped);
      if (best_burst_count > 1)
        $display("FIGURE cycles_per_event %0.3f",
                 real'(best_burst_last - best_burst_first) / real'(best_burst_count - 1));
      else
        fail("no sustained event burst in the workload");
      $display("burst: %0d events from cycle %0d to %0d", best_burst_count, best_burst_first, best_burst_last);
      if (solve_samples > 0)
        $display("FIGURE solve_cycles %0d", solve_worst);
      else
        fail("no batch packet to time");
      $display("FIGURE fitted %0d", fitted);
      $display("FIGURE dropped %0d", dropped);
    end
    finish_run();
  endtask

  // Operation player
  initial begin
    logic [63:0] op;
    int          code;
    int          gap;
    logic [43:0] arg;
    logic [31:0] value;
    int          progress_step;

    for (int i = 0; i < 64; i++) batch_last_cycle[i] = 0;
    for (int i = 0; i < 9; i++) rx_beats[i] = '0;
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("ack_reset_late=%d", ack_reset_late)) ack_reset_late = 0;
    is_workload = test_name == "workload";
    is_camera = test_name == "camera";
    if ($value$plusargs("stuck_instance=%s", stuck_instance)) begin
      int position;
      position = string_find(stuck_instance, "u_ts_bank[");
      if (position >= 0) stuck_macro = int'(stuck_instance.getc(position + 10)) - 48;
      position = string_find(stuck_instance, "u_tsurf_bank[");
      if (position >= 0) stuck_macro = 8 + int'(stuck_instance.getc(position + 13)) - 48;
      if (!$value$plusargs("stuck_addr=%d", stuck_address)) stuck_address = 0;
      if ($value$plusargs("stuck_addr2=%d", stuck_address2) && stuck_address2 < stuck_address) begin
        int lower;
        lower = stuck_address2;
        stuck_address2 = stuck_address;
        stuck_address = lower;
      end
      if (stuck_macro < 0 || stuck_macro > 11) begin
        fail({"stuck_instance names no macro: ", stuck_instance});
        finish_run();
      end
    end
    #0.01;
    core_reset_min = max_int(CORE_RESET_MIN_CLK, int'($ceil(CORE_RESET_MIN_RING * 10.0 / period_ns)) + 1);

    load_cases();
    power_up();
    if (test_name == "tap") begin
      op_deadline = cycle + 500000;
      tap_run_checks();
    end
    if (is_camera) begin
      op_deadline = cycle + 100000;
      camera_reset_check();
    end

    progress_step = max_int(1, op_count / 10);
    for (op_index = 0; op_index < op_count; op_index++) begin
      op = ops[op_index];
      code = int'(op[63:60]);
      gap = int'(op[59:44]);
      gap_cycles = longint'(gap);
      arg = op[43:0];
      op_name = op_label(code);
      if (op_index % progress_step == 0)
        $display("progress: op %0d of %0d, %0d packets checked, %0d batches, cycle %0d",
                 op_index, op_count, packets_checked, batches_total, cycle);

      op_deadline = cycle + gap_cycles + 100000;
      if (code != OP_EVENT || gap != 0) evt_valid = 1'b0;
      if (gap != 0) begin
        evt_data = 33'({$urandom(), $urandom()});
        repeat (gap) @(posedge clk);
        #(drive_delay);
      end

      case (code)
        OP_EVENT: begin
          evt_data = arg[32:0];
          evt_valid = 1'b1;
          do @(posedge clk); while (!evt_ready);
          #(drive_delay);
          burst_note(previous_op_event && gap == 0);
        end
        OP_RING_WRITE: begin
          ring_write(arg[39:32], arg[31:0]);
          clk_align();
        end
        OP_RING_CHECK: begin
          ring_read(arg[39:32], value);
          if (value != arg[31:0])
            fail($sformatf("register %s read 0x%08h, expected 0x%08h", register_name(arg[39:32]), value, arg[31:0]));
          clk_align();
        end
        OP_WAIT: begin
        end
        OP_BIST: begin
          op_deadline = cycle + gap_cycles + 200000;
          wait (tap_threads == 0);
          if (stuck_macro >= 0 && arg[1])
            $display("BIST: the injected stuck bit overrides the expected pass");
          bist_run(arg[0], arg[1] && stuck_macro < 0, 1'b0);
          clk_align();
        end
        OP_CORE_RESET: begin
          op_deadline = cycle + gap_cycles + longint'(arg[15:0]) + 100000;
          core_reset_pulse(max_int(int'(arg[15:0]), core_reset_min));
          wait_evt_ready();
        end
        OP_RING_RESET: begin
          op_deadline = cycle + gap_cycles + longint'(arg[15:0]) * 20 + 100000;
          @(posedge ring_clk);
          #(ring_drive_delay);
          ring_reset_pulse(max_int(int'(arg[15:0]), RING_RESET_MIN));

          // Leave the next access to raise its request on the following ring_clk edge
          if (arg[16]) ring_request_after_reset = 1'b1;
          else clk_align();
        end
        OP_RES_READY: begin
          res_ready_mode = int'(arg[1:0]);
          if (res_ready_mode == 0) res_ready = 1'b1;
          if (res_ready_mode == 1) res_ready = 1'b0;
        end
        OP_PACKET_RESET: begin
          bit seen_start;
          op_deadline = cycle + gap_cycles + longint'(arg[19:4]) + 200000;
          res_ready_mode = 0;
          res_ready = 1'b1;
          seen_start = 1'b0;
          forever begin
            if (res_valid) begin
              if (!seen_start) begin
                if (res_data[63]) seen_start = 1'b1;
                if (seen_start && arg[3:0] == 0) break;
              end else if (rx_in_packet && rx_index == int'(arg[3:0])) begin
                break;
              end
            end
            clk_align();
          end
          $display("PACKET_RESET: core reset in beat %0d of the packet of batch %0d", arg[3:0],
                   arg[3:0] == 0 ? res_data[59:44] : rx_beats[0][59:44]);
          core_reset_pulse(max_int(int'(arg[19:4]), core_reset_min));
          wait_evt_ready();
        end
        OP_END: begin
          op_deadline = cycle + gap_cycles + 50000;
          ops_done++;
          end_run();
        end
        OP_ACCESS_RESET, OP_ACCESS_RING_RESET, OP_ACCESS_BOTH_RESET: begin
          access_with_reset(code, arg[39:32], arg[31:0], int'(arg[43:40]));
          clk_align();
        end
        OP_TAP_STATUS: begin
          wait (tap_threads == 0);
          status_capture(arg[2], arg[1:0]);
          if (arg[2]) wait_evt_ready();
          else clk_align();
        end
        OP_ACK_RESET: begin
          ack_reset(arg[39:32], arg[31:0], int'(arg[43:40]));
          clk_align();
        end
        OP_TAP_RESET: begin
          // Play the TAP reset beside the operations that follow, so that events flow through it
          wait (tap_threads == 0);
          if (arg[3:2] > 2'd2 || int'(arg[15:8]) < TCK_STOP_MIN || int'(arg[15:8]) > TCK_STOP_MAX) begin
            fail($sformatf("TAP_RESET argument 0x%0h out of range", arg));
          end else begin
            tap_reset_arg = arg;
            tap_threads = 1;
            fork
              begin
                tap_reset_from_dr(tap_reset_arg[1:0], int'(tap_reset_arg[15:8]), 5 + int'(tap_reset_arg[3:2]));
                tap_threads--;
              end
            join_none
          end
        end
        default: begin
          fail($sformatf("unknown operation code %0d in line %0d", code, op_index));
          finish_run();
        end
      endcase
      previous_op_event = code == OP_EVENT;
      ops_done++;
    end
    op_name = "END";
    op_deadline = cycle + 50000;
    end_run();
  end

endmodule

// Checks on design internals. Signoff's bench may not reach inside the design, so these
// are bound in only by the bench probe targets of scripts/bench_selftests.mk.

// Solver register file and inverse reads in range
module solver_range_check (
  input logic       clk,
  input logic       rst,
  input logic       used,
  input logic       file_a_used,
  input logic       file_b_used,
  input logic       inverse_used,
  input logic [4:0] read_a,
  input logic [4:0] read_b,
  input logic [2:0] inverse_index,
  input int         file_entries,
  input int         inverse_entries
);

  logic armed = 1'b0;

  always @(posedge clk) begin
    if (rst) armed <= 1'b1;
  end

  // Judge only the cycles whose read reaches the multiplier, the base or the conversion,
  // because the sequencer builds an operation in every cycle
  always @(posedge clk) begin
    if (armed && !rst && used) begin
      assert (!file_a_used || int'(read_a) < file_entries)
        else $error("solver reads file entry %0d of %0d on port a", read_a, file_entries);
      assert (!file_b_used || int'(read_b) < file_entries)
        else $error("solver reads file entry %0d of %0d on port b", read_b, file_entries);
      assert (!inverse_used || int'(inverse_index) < inverse_entries)
        else $error("solver reads inverse %0d of %0d", inverse_index, inverse_entries);
    end
  end

endmodule

// Core reset that drops cross_ack while the request is still up
module cross_ack_cut_monitor (
  input logic clk,
  input logic rst,
  input logic cross_ack,
  input logic req_sync
);

  always @(posedge clk) begin
    if (rst && cross_ack && req_sync) $display("PROBE: cross_ack cut by a core reset");
  end

endmodule
