// Time surface bank

module tsurf_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        surf_rd_valid,
  input  logic [1:0]  surf_rd_bank,
  input  logic [7:0]  surf_rd_addr,
  input  logic [2:0]  surf_lane,
  input  logic [3:0]  surf_shift,
  input  logic        surf_clear,
  input  logic [7:0]  surf_increment,
  output logic        surf_value_valid,
  output logic [7:0]  surf_value,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic        bist_merge,
  input  logic [7:0]  bist_lane,
  input  logic [12:0] bist_operand,
  input  logic [7:0]  bist_result,
  output logic        bist_fail,
  output logic [10:0] bist_fail_addr,
  input  logic        init_active,
  input  logic [10:0] init_addr
);

  logic [63:0] rd_out;
  logic [63:0] wd_in;
  logic [7:0]  addr_in;
  logic        we_in;
  logic        ce_in;

  // Hold the request and its merge controls for the merge cycle. Each bank
  // keeps its own copy, gated by its own read, so the controls stay local.
  // A cleared or fully decayed byte picks no lane, which makes it 0.
  // BIST loads the same registers with its merge pattern.
  logic       read_here;
  logic [7:0] lane_request;
  logic       clear_request;
  logic [3:0] shift_request;
  logic [7:0] increment_request;
  logic       merge_valid;
  logic [7:0] merge_addr;
  logic [7:0] lane_select;
  logic [7:0] pick_select;
  logic [2:0] shift_amount;
  logic [7:0] merge_increment;

  assign read_here = surf_rd_valid & (surf_rd_bank == 2'(BANK));

  always_comb begin
    if (bist_active) begin
      lane_request = bist_lane;
      clear_request = bist_operand[12];
      shift_request = bist_operand[11:8];
      increment_request = bist_operand[7:0];
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_request[lane] = read_here & (surf_lane == 3'(lane));
      end
      clear_request = surf_clear;
      shift_request = {4{read_here}} & surf_shift;
      increment_request = {8{read_here}} & surf_increment;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_here;
    end
    merge_addr <= {8{read_here}} & surf_rd_addr;
    lane_select <= lane_request;
    pick_select <= lane_request & {8{~clear_request & ~shift_request[3]}};
    shift_amount <= shift_request[2:0];
    merge_increment <= increment_request;
  end

  // Pick the old byte, then decay it. A reduction OR maps to a balanced
  // tree, where an accumulating loop would give a chain of eight.
  logic [7:0] lane_bits [8];
  logic [7:0] old_byte;
  logic [7:0] decayed;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_bits[bit_index][lane] = rd_out[8*lane + bit_index];
      end
      old_byte[bit_index] = |(pick_select & lane_bits[bit_index]);
    end
  end

  assign decayed = old_byte >> shift_amount;

  // Add and saturate through a Kogge-Stone prefix, written out because a
  // plain addition is mapped to a ripple chain on this short-looking path
  logic [7:0] generate0;
  logic [7:0] propagate0;
  logic [7:0] generate1;
  logic [7:0] propagate1;
  logic [7:0] generate2;
  logic [7:0] propagate2;
  logic [7:0] generate3;
  logic [7:0] carry;
  logic [7:0] new_byte;

  assign generate0 = decayed & merge_increment;
  assign propagate0 = decayed ^ merge_increment;
  assign generate1 = generate0 | (propagate0 & {generate0[6:0], 1'b0});
  assign propagate1 = propagate0 & {propagate0[6:0], 1'b1};
  assign generate2 = generate1 | (propagate1 & {generate1[5:0], 2'b00});
  assign propagate2 = propagate1 & {propagate1[5:0], 2'b11};
  assign generate3 = generate2 | (propagate2 & {generate2[3:0], 4'b0000});
  assign carry = {generate3[6:0], 1'b0};
  assign new_byte = (propagate0 ^ carry) | {8{generate3[7]}};

  // Insert the byte into its lane. The lane selects are formed from early
  // controls, so the new byte meets one AND-OR level before the macro.
  logic       merge_test;
  logic       functional;
  logic       insert;
  logic [7:0] write_new;
  logic [7:0] write_old;
  logic       write_fill;

  always_ff @(posedge clk) begin
    merge_test <= bist_merge;
  end

  assign functional = ~bist_active & ~init_active;
  assign insert = functional | merge_test;
  assign write_new = lane_select & {8{insert}};
  assign write_old = ~lane_select & {8{insert}};
  assign write_fill = bist_active & ~merge_test & bist_data;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      wd_in[8*lane +: 8] = ({8{write_new[lane]}} & new_byte) | ({8{write_old[lane]}} & rd_out[8*lane +: 8]) | {8{write_fill}};
    end
  end

  // Select the macro port owner
  logic bist_here;
  logic init_here;

  assign bist_here = bist_addr[10:8] == 3'd0;
  assign init_here = init_addr[10:8] == 3'd0;

  always_comb begin
    if (bist_active) begin
      ce_in = bist_ce & bist_here;
      we_in = bist_we;
      addr_in = bist_addr[7:0];
    end else if (init_active) begin
      ce_in = init_here;
      we_in = 1'b1;
      addr_in = init_addr[7:0];
    end else if (merge_valid) begin
      ce_in = 1'b1;
      we_in = 1'b1;
      addr_in = merge_addr;
    end else begin
      ce_in = read_here;
      we_in = 1'b0;
      addr_in = surf_rd_addr;
    end
    ce_in = ce_in & ~test_mode;
  end

  fakeram_256x64 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // Register the surface value for cycle 6
  always_ff @(posedge clk) begin
    if (rst) begin
      surf_value_valid <= 1'b0;
    end else begin
      surf_value_valid <= merge_valid;
    end
    surf_value <= new_byte & {8{merge_valid}};
  end

  // Compare BIST reads and keep the first failing address. In the merge pass the
  // pattern's lane holds the expected byte, and the others the background.
  logic [10:0] bist_addr_last;
  logic [63:0] bist_word;
  logic        bist_mismatch;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      bist_word[8*lane +: 8] = bist_lane[lane] ? bist_result : {8{bist_expect}};
    end
  end

  assign bist_mismatch = bist_check & (bist_addr_last[10:8] == 3'd0) & (rd_out != bist_word);

  always_ff @(posedge clk) begin
    bist_addr_last <= bist_addr;
    if (rst | bist_clear) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (bist_mismatch & ~bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= bist_addr_last;
    end
  end

endmodule
