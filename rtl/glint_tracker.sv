// Glint tracker

module glint_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         glint_valid,
  input  logic [7:0]  glint_x,
  input  logic [7:0]  glint_y,
  input  logic         glint_polarity,
  input  logic [7:0]  glint_surface,
  input  logic         glint_outside,
  input  logic         glint_inband,
  input  logic         glint_tracking,
  input  logic         glint_settled,
  // The gate raises glint_last for the last event of every batch, with
  // glint_valid low when that event lies outside the window, so the batch
  // still closes in the event's own slot.
  input  logic         glint_last,
  input  logic [3:0]   cfg_glint_radius,
  input  logic [7:0]   cfg_glint_threshold,
  input  logic [3:0]   cfg_glint_age,
  output logic         glint_taken,
  output logic         glint_held,
  output logic [231:0] glint_snapshot0,
  output logic [231:0] glint_snapshot1,
  output logic         count_glinted
);

  localparam int CLUSTERS = 8;

  logic [CLUSTERS-1:0] cluster_valid;
  logic [11:0]         cluster_x [CLUSTERS];
  logic [11:0]         cluster_y [CLUSTERS];
  logic [3:0]          cluster_hits [CLUSTERS];
  logic [3:0]          cluster_age [CLUSTERS];
  logic [1:0]          candidate_valid;
  logic [7:0]          candidate_x [2];
  logic [7:0]          candidate_y [2];

  // Register the event with its match bounds. The strong test is combined
  // with the batch's mode here, which keeps the decision below as deep as a
  // plain allocation.
  logic       strong_event;
  logic       match_valid;
  logic       match_last;
  logic       match_hold;
  logic       match_candidate;
  logic       match_refresh;
  logic [7:0] match_x;
  logic [7:0] match_y;
  logic [9:0] x_low;
  logic [8:0] x_high;
  logic [9:0] y_low;
  logic [8:0] y_high;

  assign strong_event = glint_polarity & (glint_surface >= cfg_glint_threshold);

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
      match_last <= 1'b0;
      match_hold <= 1'b0;
      match_candidate <= 1'b0;
      match_refresh <= 1'b0;
    end else begin
      match_valid <= glint_valid;
      match_last <= glint_last;
      match_hold <= glint_valid & strong_event & ~glint_tracking;
      match_candidate <= glint_valid & strong_event & glint_tracking & glint_settled & glint_outside;
      match_refresh <= glint_tracking & ~glint_inband;
    end
    match_x <= glint_x;
    match_y <= glint_y;
    x_low <= {2'b00, glint_x} - {6'd0, cfg_glint_radius};
    x_high <= {1'b0, glint_x} + {5'd0, cfg_glint_radius};
    y_low <= {2'b00, glint_y} - {6'd0, cfg_glint_radius};
    y_high <= {1'b0, glint_y} + {5'd0, cfg_glint_radius};
  end

  // Match against every cluster and both candidate entries
  logic [CLUSTERS-1:0] near;
  logic [1:0]          candidate_near;
  logic [1:0]          candidate_taken;
  logic [CLUSTERS-1:0] match_one;
  logic [CLUSTERS-1:0] free_one;
  logic [CLUSTERS-1:0] allocate_one;
  logic                matched;
  logic                allocated;
  logic                held;
  logic [11:0]         selected_x;
  logic [11:0]         selected_y;

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      logic [7:0] centre_x;
      logic [7:0] centre_y;
      centre_x = cluster_x[i][11:4];
      centre_y = cluster_y[i][11:4];
      near[i] = cluster_valid[i]
              & ($signed({2'b00, centre_x}) >= $signed(x_low)) & ({1'b0, centre_x} <= x_high)
              & ($signed({2'b00, centre_y}) >= $signed(y_low)) & ({1'b0, centre_y} <= y_high);
    end
    for (int i = 0; i < 2; i++) begin
      candidate_near[i] = candidate_valid[i]
                        & ($signed({2'b00, candidate_x[i]}) >= $signed(x_low)) & ({1'b0, candidate_x[i]} <= x_high)
                        & ($signed({2'b00, candidate_y[i]}) >= $signed(y_low)) & ({1'b0, candidate_y[i]} <= y_high);
    end
    match_one = near & ~(near - 1'b1);
    free_one = ~cluster_valid & (cluster_valid + 1'b1);
    matched = match_valid & (|near);
    allocated = match_candidate & ~(|near) & (|candidate_near) & ~(&cluster_valid);
    candidate_taken = {candidate_near[1] & ~candidate_near[0], candidate_near[0]} & {2{allocated}};
    held = match_hold & ~(|near);
    allocate_one = free_one & {CLUSTERS{allocated}};
    selected_x = '0;
    selected_y = '0;
    for (int i = 0; i < CLUSTERS; i++) begin
      selected_x = selected_x | ({12{match_one[i]}} & cluster_x[i]);
      selected_y = selected_y | ({12{match_one[i]}} & cluster_y[i]);
    end
  end

  // Register the decision
  logic                update_last;
  logic [CLUSTERS-1:0] update_match;
  logic [CLUSTERS-1:0] update_allocate;
  logic                update_candidate;
  logic                update_refresh;
  logic [1:0]          update_taken;
  logic [7:0]          update_x;
  logic [7:0]          update_y;
  logic [11:0]         update_old_x;
  logic [11:0]         update_old_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      glint_taken <= 1'b0;
      glint_held <= 1'b0;
      update_last <= 1'b0;
      update_match <= '0;
      update_allocate <= '0;
      update_candidate <= 1'b0;
      update_refresh <= 1'b0;
      update_taken <= '0;
    end else begin
      glint_taken <= matched | allocated;
      glint_held <= held;
      update_last <= match_last;
      update_match <= match_one & {CLUSTERS{matched}};
      update_allocate <= allocate_one;
      update_candidate <= match_candidate;
      update_refresh <= match_refresh;
      update_taken <= candidate_taken;
    end
    update_x <= match_x;
    update_y <= match_y;
    update_old_x <= selected_x;
    update_old_y <= selected_y;
  end

  // Move the matched centroid an eighth of the way
  logic signed [12:0] step_x;
  logic signed [12:0] step_y;
  logic [11:0]        moved_x;
  logic [11:0]        moved_y;

  assign step_x = $signed({1'b0, update_x, 4'd0}) - $signed({1'b0, update_old_x});
  assign step_y = $signed({1'b0, update_y, 4'd0}) - $signed({1'b0, update_old_y});
  assign moved_x = update_old_x + 12'(step_x >>> 3);
  assign moved_y = update_old_y + 12'(step_y >>> 3);

  // Update clusters, then age them at the batch close
  always_ff @(posedge clk) begin
    for (int i = 0; i < CLUSTERS; i++) begin
      logic       alive;
      logic [3:0] age;
      logic [3:0] aged;
      alive = cluster_valid[i] | update_allocate[i];
      age = ((update_match[i] & update_refresh) | update_allocate[i]) ? 4'd0 : cluster_age[i];
      aged = (age == 4'd15) ? age : age + 4'd1;
      if (rst) begin
        cluster_valid[i] <= 1'b0;
      end else if (update_last) begin
        cluster_valid[i] <= alive & (age < cfg_glint_age);
      end else begin
        cluster_valid[i] <= alive;
      end
      cluster_age[i] <= update_last ? aged : age;
      if (update_match[i]) begin
        cluster_x[i] <= moved_x;
        cluster_y[i] <= moved_y;
        cluster_hits[i] <= (cluster_hits[i] == 4'd15) ? 4'd15 : cluster_hits[i] + 4'd1;
      end else if (update_allocate[i]) begin
        cluster_x[i] <= {update_x, 4'd0};
        cluster_y[i] <= {update_y, 4'd0};
        cluster_hits[i] <= 4'd1;
      end
    end
  end

  // Clear the entry that allocated, or push the unmatched candidate event
  // into entry 0. Every entry is cleared at the batch close, after the last
  // event's own update. Both steps use the registered decision, which keeps
  // them off the match stage's paths.
  logic candidate_load;

  assign candidate_load = update_candidate & ~(|update_match) & ~(|update_taken);

  always_ff @(posedge clk) begin
    if (rst | update_last) begin
      candidate_valid <= '0;
    end else if (candidate_load) begin
      candidate_valid <= {candidate_valid[0] | candidate_valid[1], 1'b1};
    end else begin
      candidate_valid <= candidate_valid & ~update_taken;
    end
    if (candidate_load) begin
      candidate_x[0] <= update_x;
      candidate_y[0] <= update_y;
    end
    if (candidate_load & candidate_valid[0]) begin
      candidate_x[1] <= candidate_x[0];
      candidate_y[1] <= candidate_y[0];
    end
  end

  // Copy the closed clusters into the snapshot of the batch parity
  logic         snapshot_load;
  logic         snapshot_odd;
  logic [231:0] snapshot;

  always_comb begin
    for (int i = 0; i < CLUSTERS; i++) begin
      snapshot[29*i +: 29] = cluster_valid[i] ? {1'b1, cluster_x[i], cluster_y[i], cluster_hits[i]} : 29'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_load <= 1'b0;
      snapshot_odd <= 1'b0;
      count_glinted <= 1'b0;
    end else begin
      snapshot_load <= update_last;
      snapshot_odd <= snapshot_odd ^ snapshot_load;
      count_glinted <= glint_taken;
    end
    if (snapshot_load & ~snapshot_odd) begin
      glint_snapshot0 <= snapshot;
    end
    if (snapshot_load & snapshot_odd) begin
      glint_snapshot1 <= snapshot;
    end
  end

endmodule
