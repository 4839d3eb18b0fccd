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

  // Hold the request for the merge cycle
  logic       read_here;
  logic       merge_valid;
  logic [7:0] merge_addr;

  assign read_here = surf_rd_valid & (surf_rd_bank == 2'(BANK));

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_here;
    end
    merge_addr <= surf_rd_addr;
  end

  // Decode lane and shift into one select while the macro reads, so that
  // picking and shifting the old byte is a single AND-OR tree
  logic [7:0] lane_select;
  logic [7:0] pick_select [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_select[lane] = surf_lane == 3'(lane);
      for (int shift = 0; shift < 8; shift++) begin
        pick_select[lane][shift] = lane_select[lane] & ~surf_clear & (surf_shift == 4'(shift));
      end
    end
  end

  // Pick, decay and saturate the byte
  logic [7:0] decayed;
  logic [8:0] sum;
  logic [7:0] new_byte;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      decayed[bit_index] = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        for (int shift = 0; shift < 8; shift++) begin
          if (bit_index + shift < 8) begin
            decayed[bit_index] = decayed[bit_index] | (pick_select[lane][shift] & rd_out[8*lane + bit_index + shift]);
          end
        end
      end
    end
  end

  assign sum = {1'b0, decayed} + {1'b0, surf_increment};
  assign new_byte = sum[8] ? 8'hFF : sum[7:0];

  // Insert the byte into its lane
  logic [63:0] merged;
  logic        functional;

  assign functional = ~bist_active & ~init_active;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      merged[8*lane +: 8] = lane_select[lane] ? new_byte : rd_out[8*lane +: 8];
    end
  end

  assign wd_in = bist_active ? {64{bist_data}} : (merged & {64{functional}});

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

  // Register the surface value for cycle 5
  always_ff @(posedge clk) begin
    if (rst) begin
      surf_value_valid <= 1'b0;
    end else begin
      surf_value_valid <= merge_valid;
    end
    surf_value <= new_byte & {8{merge_valid}};
  end

  // Compare March reads and keep the first failing address
  logic [10:0] bist_addr_last;
  logic        bist_mismatch;

  assign bist_mismatch = bist_check & (bist_addr_last[10:8] == 3'd0) & (rd_out != {64{bist_expect}});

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
