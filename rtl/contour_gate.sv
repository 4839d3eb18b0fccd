// Contour gate

module contour_gate (
  input  logic         clk,
  input  logic         rst,
  input  logic         ev_valid,
  input  logic [7:0]   ev_x,
  input  logic [7:0]   ev_y,
  input  logic         ev_polarity,
  input  logic [12:0]  ev_code,
  input  logic         ev_first,
  input  logic         ev_last,
  input  logic [12:0]  now_code,
  input  logic         ts_old_valid,
  input  logic [12:0]  ts_old_code,
  output logic         surf_rd_valid,
  output logic [1:0]   surf_rd_bank,
  output logic [7:0]   surf_rd_addr,
  output logic [2:0]   surf_lane,
  output logic [3:0]   surf_shift,
  output logic         surf_clear,
  output logic [7:0]   surf_increment,
  input  logic         surf_value_valid,
  input  logic [7:0]   surf_value,
  output logic         glint_valid,
  output logic [7:0]   glint_x,
  output logic [7:0]   glint_y,
  output logic         glint_polarity,
  output logic [7:0]   glint_surface,
  output logic         glint_outside,
  output logic         glint_inband,
  output logic         glint_tracking,
  output logic         glint_settled,
  output logic         glint_last,
  input  logic         glint_taken,
  input  logic         glint_held,
  output logic         fit_valid,
  output logic [6:0]   fit_weight,
  output logic [7:0]   fit_x,
  output logic [7:0]   fit_y,
  output logic [12:0]  fit_code,
  output logic         fit_last,
  input  logic         next_valid,
  input  logic         next_slot,
  input  logic         next_tracking,
  input  logic         next_settled,
  input  logic [179:0] next_conic,
  input  logic [7:0]   next_wx0,
  input  logic [7:0]   next_wy0,
  output logic         tracking,
  input  logic [7:0]   cfg_increment_on,
  input  logic [7:0]   cfg_increment_off,
  input  logic [3:0]   cfg_tau,
  input  logic [4:0]   cfg_band_track,
  input  logic [4:0]   cfg_band_acquire,
  output logic         count_fitted
);

  // Keep the gate state of each batch parity. A slot is rewritten only after
  // every event of its previous batch has left the gate, and before the first
  // event of its next batch is taken, so every stage reads it directly.
  logic [179:0] slot_conic [2];
  logic [1:0]   slot_reset;
  logic [1:0]   slot_tracking;
  logic [1:0]   slot_settled;
  logic [7:0]   slot_wx0 [2];
  logic [7:0]   slot_wy0 [2];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (rst) begin
        slot_reset[slot] <= 1'b1;
        slot_tracking[slot] <= 1'b0;
        slot_settled[slot] <= 1'b0;
        slot_wx0[slot] <= 8'd64;
        slot_wy0[slot] <= 8'd64;
      end else if (next_valid & (next_slot == 1'(slot))) begin
        slot_reset[slot] <= 1'b0;
        slot_tracking[slot] <= next_tracking;
        slot_settled[slot] <= next_settled;
        slot_wx0[slot] <= next_wx0;
        slot_wy0[slot] <= next_wy0;
      end
      if (next_valid & (next_slot == 1'(slot))) begin
        slot_conic[slot] <= next_conic;
      end
    end
  end

  // Track the batch parity of the event in cycle 0
  logic batch_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_odd <= 1'b0;
    end else if (ev_valid & ev_last) begin
      batch_odd <= ~batch_odd;
    end
  end

  // Carry the event down the pipeline
  logic [14:1] valid;
  logic [7:0]  x [1:14];
  logic [7:0]  y [1:14];
  logic [12:0] code [1:14];
  logic [14:1] last;
  logic [2:1]  first;
  logic [12:1] parity;
  logic [12:1] polarity;
  logic        in_window;
  logic [14:4] windowed;
  logic [7:0]  surface [7:12];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[13:1], ev_valid};
    end
    x[1] <= ev_x;
    y[1] <= ev_y;
    code[1] <= ev_code;
    last <= {last[13:1], ev_last};
    first <= {first[1], ev_first};
    parity <= {parity[11:1], batch_odd};
    polarity <= {polarity[11:1], ev_polarity};
    for (int stage = 2; stage <= 14; stage++) begin
      x[stage] <= x[stage-1];
      y[stage] <= y[stage-1];
      code[stage] <= code[stage-1];
    end
    windowed <= {windowed[13:4], in_window};
    surface[7] <= surf_value;
    surface[8] <= surface[7];
    surface[9] <= surface[8];
    surface[10] <= surface[9];
    surface[11] <= surface[10];
    surface[12] <= surface[11];
  end

  // Decode the window move in cycle 1, apply it and look up the slots in cycle 2
  logic        column_valid;
  logic [12:0] column_time;
  logic        row_valid;
  logic [12:0] row_time;
  gate_slots u_slots (
    .clk           (clk),
    .rst           (rst),
    .event_valid   (valid[1]),
    .event_first   (first[1]),
    .event_x       (x[1]),
    .event_y       (y[1]),
    .event_code    (code[1]),
    .next_origin_x (slot_wx0[parity[1]]),
    .next_origin_y (slot_wy0[parity[1]]),
    .now_code      (now_code),
    .in_window     (in_window),
    .column_valid  (column_valid),
    .column_time   (column_time),
    .row_valid     (row_valid),
    .row_time      (row_time)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking <= 1'b0;
    end else if (valid[2] & first[2]) begin
      tracking <= slot_tracking[parity[2]];
    end
  end

  // Request the surface word in cycle 4, together with its merge controls
  always_ff @(posedge clk) begin
    if (rst) begin
      surf_rd_valid <= 1'b0;
    end else begin
      surf_rd_valid <= valid[3] & in_window;
    end
    surf_rd_bank <= y[3][5:4];
    surf_rd_addr <= {y[3][3:0], x[3][6:3]};
  end

  // Age the pixel and check its slots
  logic [12:0] age;
  logic [11:0] decay;
  logic        age_saturated;
  logic [12:0] column_lead;
  logic [12:0] row_lead;

  assign age = code[3] - ts_old_code;
  assign age_saturated = (&ts_old_code) | age[12];
  assign decay = age[11:0] >> cfg_tau;
  assign column_lead = column_time - ts_old_code;
  assign row_lead = row_time - ts_old_code;

  always_ff @(posedge clk) begin
    surf_lane <= x[3][2:0];
    surf_shift <= (age_saturated | (decay[11:3] != 9'd0)) ? 4'd8 : {1'b0, decay[2:0]};
    surf_clear <= (column_valid & ~column_lead[12]) | (row_valid & ~row_lead[12]);
    surf_increment <= polarity[3] ? cfg_increment_on : cfg_increment_off;
  end

  // Weigh the event by its distance from the conic
  logic within_half;
  logic within_band;
  logic within_double;

  gate_distance u_distance (
    .clk              (clk),
    .event_valid      (valid[1]),
    .event_x          (x[1]),
    .event_y          (y[1]),
    .event_parity     (parity[1]),
    .conic0           (slot_conic[0]),
    .conic1           (slot_conic[1]),
    .conic_reset      (slot_reset),
    .slot_tracking    (slot_tracking),
    .cfg_band_track   (cfg_band_track),
    .cfg_band_acquire (cfg_band_acquire),
    .within_half      (within_half),
    .within_band      (within_band),
    .within_double    (within_double)
  );

  // Offer in-window events to the glint tracker in cycle 12
  assign glint_valid = valid[12] & windowed[12];
  assign glint_x = x[12];
  assign glint_y = y[12];
  assign glint_polarity = polarity[12];
  assign glint_surface = surface[12];
  assign glint_outside = ~within_double;
  assign glint_inband = within_band;
  assign glint_tracking = slot_tracking[parity[12]];
  assign glint_settled = slot_settled[parity[12]];
  assign glint_last = valid[12] & last[12];

  // Hold the distance and recency until the tracker answers in cycle 14
  logic [14:13] distance_half;
  logic [14:13] distance_band;
  logic [14:13] distance_double;
  logic [4:0]   recency [13:14];

  always_ff @(posedge clk) begin
    distance_half <= {distance_half[13], within_half};
    distance_band <= {distance_band[13], within_band};
    distance_double <= {distance_double[13], within_double};
    recency[13] <= 5'd1 + 5'(surface[12][7:4]);
    recency[14] <= recency[13];
  end

  // Combine distance and recency in cycle 14
  logic [6:0] weight;

  always_comb begin
    if (~windowed[14] | glint_taken | glint_held) begin
      weight = '0;
    end else if (distance_half[14]) begin
      weight = {recency[14], 2'b00};
    end else if (distance_band[14]) begin
      weight = {1'b0, recency[14], 1'b0};
    end else if (distance_double[14]) begin
      weight = {2'b00, recency[14]};
    end else begin
      weight = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_valid <= 1'b0;
      count_fitted <= 1'b0;
    end else begin
      fit_valid <= valid[14];
      count_fitted <= valid[14] & (weight != 7'd0);
    end
    fit_weight <= weight;
    fit_x <= x[14];
    fit_y <= y[14];
    fit_code <= code[14];
    fit_last <= last[14];
  end

endmodule
