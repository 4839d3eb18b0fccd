// Four-state reset check

`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic [287:0] cam_in_data = '0;
  logic         cam_in_valid = 1'b0;
  logic [32:0]  evt_data = '0;
  logic         evt_valid = 1'b0;
  logic         res_ready = 1'b1;
  logic         ring_req = 1'b0;
  logic         ring_we = 1'b0;
  logic [7:0]   ring_addr = '0;
  logic [31:0]  ring_wdata = '0;
  logic         tap_tdi = 1'b0;
  logic         tap_bsr_tdo = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          evt_ready;
  wire          res_valid;
  wire [63:0]   res_data;
  wire          cam_out_valid;
  wire [287:0]  cam_out_data;
  wire          ring_ack;
  wire [31:0]   ring_rdata;
  wire          tap_tdo;
  wire          tap_tdo_en;
  wire          tap_bsr_capture;
  wire          tap_bsr_shift;
  wire          tap_bsr_update;
  wire          tap_bsr_extest;
  wire [15:0]   scan_out;

  pupil_tracker dut (
    .clk(clk), .rst_n(rst_n),
    .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_data(evt_data),
    .res_valid(res_valid), .res_ready(res_ready), .res_data(res_data),
    .cam_in_valid(cam_in_valid), .cam_in_data(cam_in_data),
    .cam_out_valid(cam_out_valid), .cam_out_data(cam_out_data),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_req(ring_req), .ring_we(ring_we),
    .ring_addr(ring_addr), .ring_wdata(ring_wdata), .ring_ack(ring_ack), .ring_rdata(ring_rdata),
    .tck(tck), .tap_tms(tap_tms), .tap_tdi(tap_tdi), .tap_tdo(tap_tdo), .tap_tdo_en(tap_tdo_en),
    .tap_bsr_capture(tap_bsr_capture), .tap_bsr_shift(tap_bsr_shift),
    .tap_bsr_update(tap_bsr_update), .tap_bsr_extest(tap_bsr_extest), .tap_bsr_tdo(tap_bsr_tdo),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Clocks at their mission periods, unrelated phases
  always #0.5 clk = ~clk;
  always #5.07 ring_clk = ~ring_clk;
  always #10.13 tck = ~tck;

  wire [8:0] control = {evt_ready, res_valid, cam_out_valid, ring_ack, tap_tdo_en,
                        tap_bsr_capture, tap_bsr_shift, tap_bsr_update, tap_bsr_extest};

  integer errors = 0;

  task automatic check_known(input string when);
    if (^control === 1'bx) begin
      $display("FOUR-STATE FAIL %s: control outputs {evt_ready, res_valid, cam_out_valid, ring_ack, tap_tdo_en, bsr_capture, bsr_shift, bsr_update, bsr_extest} = %b",
               when, control);
      errors = errors + 1;
    end
  endtask

  initial begin
    // Assert both resets at their minimum lengths and reset the TAP through TMS
    // Leave TMS low with +no_tms_reset, to see the check fail on a TAP that was never reset
    // Inputs change 0.2 ns after an edge, because a netlist's clock tree buffers
    // delay the edge by a few zero-delay steps and the flops would see the new value.
    if ($test$plusargs("no_tms_reset")) begin
      $display("four-state: resets asserted, TMS low");
      tap_tms = 1'b0;
    end else begin
      $display("four-state: resets asserted, TMS high");
      repeat (5) @(posedge tck);
      #0.2 tap_tms = 1'b0;
    end
    repeat (70) @(posedge clk);
    #0.2 rst_n = 1'b1;
    @(posedge ring_clk);
    #0.2 ring_rst_n = 1'b1;

    // Check a few cycles after release, then across the initialization pass
    repeat (8) @(posedge clk);
    #0.2 check_known("after release");
    $display("four-state: waiting for the initialization pass");
    repeat (3000) begin
      @(posedge clk);
      #0.2 check_known("during initialization");
      if (errors > 3) begin
        $display("FOUR-STATE FAIL: stopping after repeated unknowns");
        $finish;
      end
    end
    if (evt_ready !== 1'b1) begin
      repeat (2) @(posedge clk);
      if (evt_ready !== 1'b1 && evt_ready !== 1'b0) errors = errors + 1;
    end

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d checks saw an unknown control output", errors);
    $finish;
  end

endmodule
