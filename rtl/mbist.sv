// Memory BIST and initialization sequencer

module mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         mbist_start,
  input  logic         mbist_order,
  input  logic         mbist_clear,
  input  logic         pipe_busy,
  output logic         bist_hold,
  output logic         bist_select_next,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [10:0]  bist_addr,
  output logic         bist_data,
  output logic         bist_check,
  output logic         bist_expect,
  output logic         bist_clear,
  output logic         bist_merge,
  output logic [7:0]   bist_lane,
  output logic [12:0]  bist_operand,
  output logic [7:0]   bist_result,
  input  logic [11:0]  bist_fail,
  input  logic [131:0] bist_fail_addr,
  output logic         init_active,
  output logic [10:0]  init_addr,
  output logic [169:0] mbist_status,
  output logic         mbist_done,
  output logic         mbist_running
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] INIT   = 3'd1;
  localparam logic [2:0] DRAIN  = 3'd2;
  localparam logic [2:0] CLEAR  = 3'd3;
  localparam logic [2:0] MARCH  = 3'd4;
  localparam logic [2:0] MERGE  = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  localparam int MACROS = 12;

  // Merge operands {clear, shift[3:0], increment[7:0]}. The timestamp banks take
  // the same 13 bits as the code of the entry that they replace.
  localparam logic [12:0] OPERANDS [16] = '{
    13'h0000, 13'h1FFF, 13'h1000, 13'h0800, 13'h040F, 13'h0170, 13'h077F, 13'h0001,
    13'h0080, 13'h0601, 13'h0201, 13'h0355, 13'h05AA, 13'h00FF, 13'h03F1, 13'h165A
  };

  logic [2:0]          state;
  logic                start_sync;
  logic                start_seen;
  logic                start_rise;
  logic                clear_sync;
  logic                clear_seen;
  logic                clear_rise;
  logic                order;
  logic                after_run;
  logic [10:0]         count;
  logic [2:0]          element;
  logic                phase;
  logic                select;
  logic                last_address;
  logic                last_op;
  logic                down;
  logic                op_write;
  logic                op_data;
  logic                merge_write;
  logic                merge_data;
  logic                merge_load;
  logic [12:0]         operand;
  logic [7:0]          old_byte;
  logic [8:0]          sum;
  logic                status_done;
  logic                status_pass;
  logic [MACROS-1:0]   status_fail;
  logic [MACROS*11-1:0] status_addr;
  logic [MACROS-1:0]   status_merge;
  logic [MACROS-1:0]   march_fail;

  // Synchronize the TAP levels and act on their rising edges only
  sync_cell u_start_sync (
    .clk (clk),
    .d   (mbist_start),
    .q   (start_sync)
  );

  sync_cell u_clear_sync (
    .clk (clk),
    .d   (mbist_clear),
    .q   (clear_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
    clear_seen <= clear_sync;
  end

  assign start_rise = start_sync && !start_seen;
  assign clear_rise = clear_sync && !clear_seen;

  // Take the order bit at the start edge, after the TAP has held it for the synchronizer
  always_ff @(posedge clk) begin
    if (start_rise && !mbist_running) begin
      order <= mbist_order;
    end
  end

  // Decode the March C- element of the current step
  always_comb begin
    case (element)
      3'd0:    down = order;
      3'd1:    down = 1'b0;
      3'd2:    down = 1'b0;
      3'd3:    down = 1'b1;
      3'd4:    down = 1'b1;
      default: down = order;
    endcase
  end

  assign op_write = (element == 3'd0) || phase;
  assign op_data = (element == 3'd0) ? 1'b0 : (element[0] ^ !phase);
  assign last_address = &count;
  assign last_op = (element == 3'd0) || (element == 3'd5) || phase;

  // Sequence the runs and the initialization pass. init_active is a flop of its
  // own that follows state == INIT, because it fans out to every bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= INIT;
      init_active <= 1'b1;
      mbist_running <= 1'b0;
      after_run <= 1'b0;
      select <= 1'b0;
      count <= '0;
      element <= '0;
      phase <= 1'b0;
    end else begin
      if (start_rise && !mbist_running) begin
        mbist_running <= 1'b1;
      end
      case (state)
        IDLE: begin
          count <= '0;
          if (mbist_running) begin
            state <= DRAIN;
          end
        end
        INIT: begin
          count <= count + 11'd1;
          if (last_address) begin
            after_run <= 1'b0;
            state <= IDLE;
            init_active <= 1'b0;
            if (after_run) begin
              mbist_running <= 1'b0;
            end
          end
        end
        DRAIN: begin
          // Wait two cycles for the intake to see the hold, then for the pipeline to empty
          if (count[1]) begin
            if (!pipe_busy) begin
              select <= 1'b1;
              state <= CLEAR;
            end
          end else begin
            count <= count + 11'd1;
          end
        end
        CLEAR: begin
          count <= '0;
          element <= '0;
          phase <= 1'b0;
          state <= MARCH;
        end
        MARCH: begin
          if (!last_op) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            count <= count + 11'd1;
            if (last_address) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= MERGE;
              end
            end
          end
        end
        MERGE: begin
          count <= count + 11'd1;
          if (&count[9:0]) begin
            count <= '0;
            state <= FINISH;
          end
        end
        default: begin
          // Keep the select up while the last reads are compared in the banks
          count <= count + 11'd1;
          if (count[3]) begin
            select <= 1'b0;
            after_run <= 1'b1;
            count <= '0;
            state <= INIT;
            init_active <= 1'b1;
          end
        end
      endcase
    end
  end

  assign init_addr = count;
  assign bist_hold = mbist_running;

  // Step the merge pass, four cycles a pattern at address count[9:2]: write the
  // background count[2], read, merge and write, then read back for the compare.
  // The pattern picks lane (entry) count[5:3] and operand count[9:6].
  assign merge_write = !count[0];
  assign merge_data = count[2] && (count[1:0] != 2'd2);
  assign merge_load = (state == MERGE) && (count[1:0] == 2'd1);

  // Work out the written byte as the surface banks must, with a plain adder
  assign operand = OPERANDS[count[9:6]];
  assign old_byte = (count[2] && !operand[12] && !operand[11]) ? 8'hFF : 8'h00;
  assign sum = {1'b0, old_byte >> operand[10:8]} + {1'b0, operand[7:0]};

  // Register the broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
      bist_merge <= 1'b0;
    end else begin
      bist_ce <= (state == MARCH) || (state == MERGE);
      bist_check <= bist_ce && !bist_we && !bist_merge;
      bist_clear <= (state == CLEAR);
      bist_merge <= merge_load;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      bist_we <= merge_write;
      bist_data <= merge_data;
      bist_addr <= 11'(count[9:2]);
    end else begin
      bist_we <= op_write;
      bist_data <= op_data;
      bist_addr <= down ? ~count : count;
    end
  end

  // Hold each pattern from its merge read until its compare, one cycle into the next pattern.
  // No lane is selected in March C-, so the banks then expect uniform words.
  always_ff @(posedge clk) begin
    if (rst || state == CLEAR) begin
      bist_lane <= '0;
    end else if (merge_load) begin
      bist_lane <= 8'b1 << count[5:3];
    end
    if (merge_load) begin
      bist_operand <= operand;
      bist_result <= sum[8] ? 8'hFF : sum[7:0];
    end
  end

  // Compare in the cycle after the read, when the macro's data is out
  always_ff @(posedge clk) begin
    bist_expect <= bist_data;
  end

  // Give the banks the select's next value, which each registers next to its macro
  always_comb begin
    bist_select_next = select;
    if (rst) begin
      bist_select_next = 1'b0;
    end else if (state == DRAIN && count[1] && !pipe_busy) begin
      bist_select_next = 1'b1;
    end else if (state >= FINISH && count[3]) begin
      bist_select_next = 1'b0;
    end
  end

  // Note the macros that failed March C-. The last March compare has reached the
  // fail flags by merge step 3, and the first merge compare comes at step 5.
  always_ff @(posedge clk) begin
    if (state == MERGE && count == 11'd3) begin
      march_fail <= bist_fail;
    end
  end

  // Publish the result at the end of the run's initialization pass.
  // The banks hold a passing macro's address at 0, so it is copied as it is.
  always_ff @(posedge clk) begin
    if (rst || clear_rise) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= '0;
      status_addr <= '0;
      status_merge <= '0;
    end else if (state == INIT && last_address && after_run) begin
      status_done <= 1'b1;
      status_pass <= !(|bist_fail);
      status_fail <= bist_fail;
      status_addr <= bist_fail_addr;
      status_merge <= bist_fail & ~march_fail;
    end
  end

  assign mbist_status = {status_merge, status_addr, {MACROS{status_done}}, status_fail, status_pass, status_done};

  // Drop the done level over the run's initialization pass, so the TAP never captures a changing status
  // Register the level, because it crosses to tck and must not glitch.
  always_ff @(posedge clk) begin
    if (rst) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= status_done && !(state == INIT && after_run);
    end
  end

endmodule
