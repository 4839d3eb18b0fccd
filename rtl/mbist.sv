// Memory BIST and initialization sequencer

module mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         mbist_start,
  input  logic         mbist_order,
  input  logic         mbist_clear,
  input  logic         pipe_busy,
  output logic         bist_hold,
  output logic         bist_active,
  output logic         bist_ce,
  output logic         bist_we,
  output logic [10:0]  bist_addr,
  output logic         bist_data,
  output logic         bist_check,
  output logic         bist_expect,
  output logic         bist_clear,
  input  logic [11:0]  bist_fail,
  input  logic [131:0] bist_fail_addr,
  output logic         init_active,
  output logic [10:0]  init_addr,
  output logic [157:0] mbist_status,
  output logic         mbist_done,
  output logic         mbist_running
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] INIT   = 3'd1;
  localparam logic [2:0] DRAIN  = 3'd2;
  localparam logic [2:0] CLEAR  = 3'd3;
  localparam logic [2:0] MARCH  = 3'd4;
  localparam logic [2:0] FINISH = 3'd5;

  localparam int MACROS = 12;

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
  logic                status_done;
  logic                status_pass;
  logic [MACROS-1:0]   status_fail;
  logic [MACROS*11-1:0] status_addr;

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
                state <= FINISH;
              end
            end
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

  // Register the March broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce <= 1'b0;
      bist_check <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_ce <= (state == MARCH);
      bist_check <= bist_ce && !bist_we;
      bist_clear <= (state == CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    bist_we <= op_write;
    bist_data <= op_data;
    bist_addr <= down ? ~count : count;
  end

  // Compare in the cycle after the read, when the macro's data is out
  always_ff @(posedge clk) begin
    bist_expect <= bist_data;
  end

  keep_buffer u_select_buf (
    .a (select),
    .y (bist_active)
  );

  // Publish the result at the end of the run's initialization pass.
  // The banks hold a passing macro's address at 0, so it is copied as it is.
  always_ff @(posedge clk) begin
    if (rst || clear_rise) begin
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= '0;
      status_addr <= '0;
    end else if (state == INIT && last_address && after_run) begin
      status_done <= 1'b1;
      status_pass <= !(|bist_fail);
      status_fail <= bist_fail;
      status_addr <= bist_fail_addr;
    end
  end

  assign mbist_status = {status_addr, {MACROS{status_done}}, status_fail, status_pass, status_done};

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
