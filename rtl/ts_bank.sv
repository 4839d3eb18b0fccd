// Timestamp bank

module ts_bank #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        ev_valid,
  input  logic [7:0]  ev_x,
  input  logic [7:0]  ev_y,
  input  logic [12:0] ev_code,
  input  logic [12:0] now_code,
  output logic        ts_old_valid,
  output logic [12:0] ts_old_code,
  output logic        sweep_hold,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [10:0] bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic        bist_merge,
  input  logic [2:0]  bist_lane,
  input  logic [12:0] bist_operand,
  output logic        bist_fail,
  output logic [10:0] bist_fail_addr,
  input  logic        init_active,
  input  logic [10:0] init_addr
);

  localparam logic [12:0] STALE = 13'h1FFF;
  localparam logic [1:0] SWEEP_READ = 2'd0;
  localparam logic [1:0] SWEEP_DATA = 2'd1;
  localparam logic [1:0] SWEEP_WRITE = 2'd2;

  logic [38:0] rd_out;
  logic [38:0] wd_in;
  logic [10:0] addr_in;
  logic        we_in;
  logic        ce_in;

  logic        held_valid;
  logic [10:0] held_addr;
  logic [38:0] held_data;

  logic [15:0] lfsr;

  logic        s1_valid;
  logic        s1_hit;
  logic [10:0] s1_addr;
  logic [2:0]  s1_entry;
  logic [12:0] s1_code;

  logic        s2_valid;
  logic        s2_hit;
  logic        s2_miss;
  logic        s2_load;
  logic        s2_evict;
  logic [10:0] s2_addr;
  logic [2:0]  s2_entry;
  logic [12:0] s2_code;

  logic [1:0]  sweep_phase;
  logic [10:0] sweep_addr;
  logic [38:0] sweep_word;
  logic        sweep_dirty;

  logic [10:0] bist_addr_last;

  // Decode the event in cycle 0. The cycle 1 registers are cleared for
  // events of other banks, which keeps flat synthesis from merging them
  // with the other banks' copies into one register driving the whole strip.
  logic [10:0] ev_addr;
  logic        ev_here;

  assign ev_addr = {ev_y[5:0], ev_x[4:0]};
  assign ev_here = ev_valid & (ev_x[7:5] == 3'(BANK));

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= ev_here;
    end
    s1_hit <= held_valid & (held_addr == ev_addr);
    s1_addr <= {11{ev_here}} & ev_addr;
    s1_entry <= {3{ev_here}} & {ev_y[7:6] == 2'd2, ev_y[7:6] == 2'd1, ev_y[7:6] == 2'd0};
    s1_code <= {13{ev_here}} & ev_code;
  end

  // Choose the held word in cycle 1
  logic s1_miss;
  logic s1_pick;

  assign s1_miss = s1_valid & ~s1_hit;
  assign s1_pick = s1_miss & (lfsr[1:0] == 2'b00);

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hACE1 ^ 16'(BANK);
    end else if (s1_miss) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_miss <= 1'b0;
      s2_load <= 1'b0;
      s2_evict <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_miss <= s1_miss;
      s2_load <= s1_pick;
      s2_evict <= s1_pick & held_valid;
    end
    s2_hit <= s1_hit;
    s2_addr <= (s1_pick & held_valid) ? held_addr : s1_addr;
    s2_entry <= bist_active ? bist_lane : s1_entry;
    s2_code <= bist_active ? bist_operand : s1_code;
  end

  // Mark the new held word a cycle before its data arrives, so that the
  // next event's hit check in its cycle 0 already sees the new address.
  always_ff @(posedge clk) begin
    if (rst | init_active) begin
      held_valid <= 1'b0;
    end else if (s1_pick) begin
      held_valid <= 1'b1;
    end
    if (s1_pick) begin
      held_addr <= s1_addr;
    end
  end

  // Form the merge masks from registers
  logic [38:0] keep_mask;
  logic [38:0] code_fill;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      keep_mask[13*entry +: 13] = {13{~s2_entry[entry]}};
      code_fill[13*entry +: 13] = {13{s2_entry[entry]}} & s2_code;
    end
  end

  // Take the BIST merge write into a flop beside the merge
  logic merge_test;

  always_ff @(posedge clk) begin
    merge_test <= bist_merge;
  end

  // Select the macro port owner
  logic functional;
  logic macro_free;
  logic sweep_read;
  logic sweep_write;
  logic write_merge;

  assign functional = ~bist_active & ~init_active;
  assign macro_free = functional & ~s1_miss & ~s2_miss;
  assign write_merge = (functional & s2_miss & ~s2_evict) | merge_test;

  always_comb begin
    if (bist_active) begin
      ce_in = bist_ce;
      we_in = bist_we;
      addr_in = bist_addr;
    end else if (init_active) begin
      ce_in = 1'b1;
      we_in = 1'b1;
      addr_in = init_addr;
    end else if (s2_miss) begin
      ce_in = 1'b1;
      we_in = 1'b1;
      addr_in = s2_addr;
    end else if (s1_miss) begin
      ce_in = 1'b1;
      we_in = 1'b0;
      addr_in = s1_addr;
    end else begin
      ce_in = sweep_read | sweep_write;
      we_in = sweep_write;
      addr_in = sweep_addr;
    end
    ce_in = ce_in & ~test_mode;
  end

  // Merge in cycle 2: one AND-OR level from read data to write data
  logic [38:0] keep_write;
  logic [38:0] fill_write;

  always_comb begin
    keep_write = keep_mask & {39{write_merge}};
    if (merge_test) begin
      fill_write = code_fill;
    end else if (bist_active) begin
      fill_write = {39{bist_data}};
    end else if (init_active) begin
      fill_write = '1;
    end else if (s2_miss) begin
      fill_write = s2_evict ? held_data : code_fill;
    end else begin
      fill_write = sweep_word;
    end
  end

  assign wd_in = (rd_out & keep_write) | fill_write;

  fakeram7_2048x39 u_ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  // Age a word against the time base
  logic        held_sweep;
  logic        bank_quiet;
  logic        sweep_cancel;
  logic [38:0] age_in;
  logic [38:0] age_out;
  logic        age_changed;

  assign held_sweep = held_valid & (held_addr == sweep_addr);
  assign bank_quiet = ~s1_valid & ~s2_valid;
  assign sweep_cancel = s1_miss & (s1_addr == sweep_addr);
  assign age_in = (sweep_phase == SWEEP_READ) ? held_data : rd_out;

  always_comb begin
    age_changed = 1'b0;
    for (int entry = 0; entry < 3; entry++) begin
      logic [12:0] value;
      logic [12:0] age;
      value = age_in[13*entry +: 13];
      age = now_code - value;
      age_out[13*entry +: 13] = age[12] ? STALE : value;
      age_changed = age_changed | (age[12] & (value != STALE));
    end
  end

  // Sweep one word at a time: read, age, then write back if changed. The
  // write decision waits a cycle to keep the ager off the address counter.
  logic held_age;

  assign held_age = functional & (sweep_phase == SWEEP_READ) & held_sweep & bank_quiet;
  assign sweep_read = macro_free & (sweep_phase == SWEEP_READ) & ~held_sweep;
  assign sweep_write = macro_free & (sweep_phase == SWEEP_WRITE) & sweep_dirty;

  // Hold the event port once a whole code has passed without a sweep step,
  // until the sweep takes one word. A stream that keeps the macro busy in
  // every cycle then still gets a pass over the bank in 2,048 codes, well
  // within the 4,096 codes between the age limit and the wrap.
  logic sweep_step;
  logic sweep_stepped;
  logic code_bit;
  logic code_tick;

  assign sweep_step = functional & (held_age | ((sweep_phase == SWEEP_WRITE) & (~sweep_dirty | sweep_cancel | sweep_write)));
  assign code_tick = now_code[0] ^ code_bit;

  always_ff @(posedge clk) begin
    code_bit <= now_code[0];
    if (rst | init_active | bist_active) begin
      sweep_hold <= 1'b0;
      sweep_stepped <= 1'b0;
    end else if (code_tick) begin
      sweep_hold <= sweep_hold | ~(sweep_stepped | sweep_step);
      sweep_stepped <= 1'b0;
    end else if (sweep_step) begin
      sweep_hold <= 1'b0;
      sweep_stepped <= ~sweep_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | init_active) begin
      sweep_phase <= SWEEP_READ;
      sweep_addr <= '0;
    end else if (functional) begin
      case (sweep_phase)
        SWEEP_READ: begin
          if (held_age) begin
            sweep_addr <= sweep_addr + 11'd1;
          end else if (sweep_read) begin
            sweep_phase <= SWEEP_DATA;
          end
        end
        SWEEP_DATA: begin
          sweep_phase <= SWEEP_WRITE;
        end
        default: begin
          if (~sweep_dirty | sweep_cancel | sweep_write) begin
            sweep_phase <= SWEEP_READ;
            sweep_addr <= sweep_addr + 11'd1;
          end
        end
      endcase
    end
    if (sweep_phase == SWEEP_DATA) begin
      sweep_word <= age_out;
      sweep_dirty <= age_changed & ~sweep_cancel;
    end
  end

  // Update the held word
  logic [38:0] merge_source;

  assign merge_source = s2_hit ? held_data : rd_out;

  always_ff @(posedge clk) begin
    if ((s2_valid & s2_hit) | s2_load) begin
      held_data <= (merge_source & keep_mask) | code_fill;
    end else if (held_age) begin
      held_data <= age_out;
    end
  end

  // Register the old entry for cycle 3
  logic [12:0] old_entry;

  always_comb begin
    old_entry = '0;
    for (int entry = 0; entry < 3; entry++) begin
      old_entry = old_entry | ({13{s2_entry[entry]}} & merge_source[13*entry +: 13]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ts_old_valid <= 1'b0;
    end else begin
      ts_old_valid <= s2_valid;
    end
    ts_old_code <= old_entry & {13{s2_valid}};
  end

  // Compare BIST reads and keep the first failing address. In the merge pass the
  // entry of the pattern's lane holds the operand, and the others the background.
  logic [38:0] bist_word;
  logic        bist_mismatch;

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      bist_word[13*entry +: 13] = bist_lane[entry] ? bist_operand : {13{bist_expect}};
    end
  end

  assign bist_mismatch = bist_check & (rd_out != bist_word);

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
