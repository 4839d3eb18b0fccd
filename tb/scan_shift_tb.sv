// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // One tester clock drives clk and ring_clk in shift mode
  logic         tester_clk = 1'b0;
  wire          clk = tester_clk;
  wire          ring_clk = tester_clk;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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

  always #5 tester_clk = ~tester_clk;

  int length [CHAINS];
  bit parity [CHAINS];
  int errors [CHAINS];
  int compared [CHAINS];
  int one_seen [CHAINS];
  logic rest [CHAINS];
  int longest = 0;
  int shortest = 0;
  int fill;
  int one_at;
  int cycles;

  // Shift 0011 repeated over the longest chain, then a walking one in zeros
  function automatic bit stimulus(int cycle);
    if (cycle < fill) return cycle[1];
    return cycle == one_at;
  endfunction

  // Read flops and inversion parity of each chain
  task automatic read_chains();
    string path;
    int handle;
    int chain;
    int flops;
    int inverting;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN-SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d\n", chain, flops, inverting) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1 || length[chain] != 0) begin
        $display("SCAN-SHIFT FAIL: bad line for chain %0d in %s", chain, path);
        $finish;
      end
      length[chain] = flops;
      parity[chain] = inverting[0];
      if (flops > longest) longest = flops;
      if (shortest == 0 || flops < shortest) shortest = flops;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $display("SCAN-SHIFT FAIL: %0d chains in %s, %0d expected", count, path, CHAINS);
      $finish;
    end
  endtask

  initial begin
    int failed = 0;
    read_chains();
    fill = longest + 8;
    one_at = fill + 8;
    cycles = one_at + longest + 8;
    $display("scan-shift: %0d chains, %0d to %0d flops, %0d shift cycles", CHAINS,
             shortest, longest, cycles);

    // Pulse both resets, which reach the flops directly in test mode
    repeat (4) @(posedge tester_clk);
    #2 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge tester_clk);

    // Drive each bit after a rising edge and compare just before the next
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2 scan_in = {CHAINS{stimulus(cycle)}};
      #6;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = stimulus(cycle - length[k]) ^ parity[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 3)
              $display("scan-shift: chain %0d cycle %0d scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            errors[k]++;
          end
          if (cycle == fill + 4 + length[k])
            rest[k] = scan_out[k];
          else if (cycle > fill + 4 + length[k] && scan_out[k] !== rest[k] && one_seen[k] == 0)
            one_seen[k] = cycle;
        end
      end
      @(posedge tester_clk);
      if (cycle % 500 == 499) $display("scan-shift: %0d of %0d cycles", cycle + 1, cycles);
    end

    // Report each chain
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0)
        $display("scan-shift: chain %0d PASS, %0d flops, %0s, %0d bits compared", k, length[k],
                 parity[k] ? "inverting" : "not inverting", compared[k]);
      else begin
        $display("scan-shift: chain %0d FAIL, %0d of %0d bits wrong, walking one out after %0d cycles on a rest of %b, %0d and %b expected",
                 k, errors[k], compared[k], one_seen[k] ? one_seen[k] - one_at : -1, rest[k], length[k], parity[k]);
        failed++;
      end
    end
    if (failed == 0)
      $display("SCAN-SHIFT PASS: %0d chains shifted 0011 and a walking one, %0d cycles", CHAINS, cycles);
    else
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
