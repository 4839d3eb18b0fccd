// Event intake

module evt_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [32:0] evt_data,
  input  logic        init_active,
  input  logic        bist_hold,
  input  logic        sweep_hold,
  input  logic        solve_done,
  input  logic [15:0] cfg_timebase,
  output logic        ev_valid,
  output logic [7:0]  ev_x,
  output logic [7:0]  ev_y,
  output logic        ev_polarity,
  output logic [12:0] ev_code,
  output logic        ev_first,
  output logic        ev_last,
  output logic [12:0] now_code,
  output logic        pipe_busy,
  output logic        count_event,
  output logic        count_reject
);

  // Register the port before any logic. The event's cycle 0 follows one
  // cycle later, and every stage below runs on the registered copy.
  logic        port_valid;
  logic        port_offered;
  logic [32:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_offered <= 1'b0;
    end else begin
      port_offered <= evt_ready;
    end
    port_valid <= evt_valid;
    port_data <= evt_data;
  end

  logic [15:0] timestamp;
  logic [7:0]  in_y;
  logic        take;
  logic        in_array;
  logic        accept;

  assign timestamp = port_data[32:17];
  assign in_y = port_data[15:8];
  assign take = port_valid & port_offered;
  assign in_array = ~(in_y[7] & in_y[6]);
  assign accept = take & in_array;

  // Count events within the batch
  logic [7:0] batch_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_count <= '0;
    end else if (accept) begin
      batch_count <= batch_count + 8'd1;
    end
  end

  // Count batches opened but not yet solved
  logic [1:0] unsolved;
  logic       batch_open;

  assign batch_open = accept & (batch_count == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      unsolved <= '0;
    end else if (batch_open & ~solve_done) begin
      unsolved <= unsolved + 2'd1;
    end else if (solve_done & ~batch_open) begin
      unsolved <= unsolved - 2'd1;
    end
  end

  // Offer a slot every other cycle
  logic batch_guard;

  // The guard sees the counts as if the registered event were already in
  // them, so that the offers are those of an intake without the port stage.
  logic [7:0] guard_count;
  logic [1:0] guard_unsolved;

  assign guard_count = accept ? batch_count + 8'd1 : batch_count;
  assign guard_unsolved = unsolved + 2'(batch_open);
  assign batch_guard = (guard_count == 8'd0) & guard_unsolved[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= ~evt_ready & ~init_active & ~bist_hold & ~sweep_hold & ~batch_guard;
    end
  end

  // Register the event for cycle 0
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      count_event <= 1'b0;
      count_reject <= 1'b0;
    end else begin
      ev_valid <= accept;
      count_event <= accept;
      count_reject <= take & ~in_array;
    end
    ev_x <= port_data[7:0];
    ev_y <= in_y;
    ev_polarity <= port_data[16];
    ev_code <= (timestamp[15:3] == 13'h1FFF) ? 13'h1FFE : timestamp[15:3];
    ev_first <= batch_count == 8'd0;
    ev_last <= batch_count == 8'd255;
  end

  // Track events in cycles 1 to 5
  logic [4:0] in_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[3:0], ev_valid};
    end
  end

  // A slot offered in this cycle or the last may still hold an event, so it counts as busy
  assign pipe_busy = evt_ready | port_offered | ev_valid | (|in_flight);

  // Advance the microsecond counter every cfg_timebase cycles
  logic [15:0] cycle_count;
  logic [15:0] microseconds;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= cfg_timebase;
      microseconds <= '0;
    end else if (accept) begin
      cycle_count <= cfg_timebase;
      microseconds <= timestamp;
    end else if (cycle_count[15:1] == 15'd0) begin
      cycle_count <= cfg_timebase;
      microseconds <= microseconds + 16'd1;
    end else begin
      cycle_count <= cycle_count - 16'd1;
    end
  end

  assign now_code = microseconds[15:3];

endmodule
