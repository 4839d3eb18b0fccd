// BIST run testbench

`timescale 1ns / 1ps

module bist_run_tb;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int STATUS_BITS = 170;
  localparam int MACROS = 12;
  localparam longint TIMEOUT_CYCLES = 200000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         evt_ready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         cam_out_valid;
  logic [287:0] cam_out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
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
  logic [15:0]  scan_out;

  pupil_tracker dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .evt_valid       (1'b0),
    .evt_ready       (evt_ready),
    .evt_data        (33'd0),
    .res_valid       (res_valid),
    .res_ready       (1'b1),
    .res_data        (res_data),
    .cam_in_valid    (1'b0),
    .cam_in_data     (288'd0),
    .cam_out_valid   (cam_out_valid),
    .cam_out_data    (cam_out_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_req        (1'b0),
    .ring_we         (1'b0),
    .ring_addr       (8'd0),
    .ring_wdata      (32'd0),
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
    .tap_bsr_tdo     (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Clocks at unrelated phases
  initial begin
    #0.37;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #3.1;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #7.3;
    forever #10.0 tck = ~tck;
  end

  // Count clk cycles and stop a run that hangs
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      $display("BIST-RUN FAIL: no result after %0d clk cycles", cycle);
      $finish;
    end
  end

  // Measure how long evt_ready stays low around the run
  longint ready_last = 0;
  longint ready_gap = 0;

  always @(posedge clk) begin
    if (evt_ready) begin
      if (cycle - ready_last > ready_gap) ready_gap = cycle - ready_last;
      ready_last = cycle;
    end
  end

  // TAP access
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    #2.0;
  endtask

  task automatic ir_scan(logic [3:0] instruction);
    logic unused;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, instruction[i], unused);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic dr_scan(int length, input logic [191:0] data_in, output logic [191:0] data_out);
    logic unused;
    data_out = '0;
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) tap_cycle(i == length - 1, data_in[i], data_out[i]);
    tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic wait_ready();
    do @(posedge clk); while (!evt_ready);
  endtask

  initial begin
    logic [191:0] status;
    logic         unused;
    int           polls;
    string        failed;

    // Reset every domain
    $display("bist-run: resets");
    @(posedge tck);
    #2.0;
    for (int i = 0; i < 5; i++) tap_cycle(1'b1, 1'b0, unused);
    tap_cycle(1'b0, 1'b0, unused);
    repeat (100) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ready();
    $display("bist-run: initialization pass done at cycle %0d", cycle);

    // Start the run
    ir_scan(IR_MBIST_CTRL);
    dr_scan(3, 192'(3'b001), status);
    ready_gap = 0;
    $display("bist-run: started at cycle %0d", cycle);

    // Poll the status until done, with a marker bit shifted in behind it
    ir_scan(IR_MBIST_STATUS);
    polls = 0;
    do begin
      repeat (20) tap_cycle(1'b0, 1'b0, unused);
      dr_scan(STATUS_BITS + 1, 192'(1), status);
      polls++;
    end while (!status[0]);
    wait_ready();
    repeat (4) @(posedge clk);
    $display("bist-run: done after %0d polls, evt_ready low for %0d cycles", polls, ready_gap);
    if (status[STATUS_BITS] != 1'b1) begin
      $display("BIST-RUN FAIL: MBIST_STATUS is not %0d bits long", STATUS_BITS);
      $finish;
      wait (0);
    end

    // Report every field
    failed = "";
    for (int m = 0; m < MACROS; m++) begin
      if (status[2 + m]) begin
        failed = {failed, $sformatf(" %0d@%0d%s", m, status[26 + 11 * m +: 11], status[158 + m] ? "m" : "")};
      end
    end
    $display("bist-run: pass %0d, failing macros (macro@address, m for the merge pass):%s", status[1], failed);
    $display("BIST-RUN RESULT pass=%0d fail=%012b merge=%012b cycles=%0d", status[1], status[13:2],
             status[169:158], ready_gap);
    $finish;
  end

endmodule
