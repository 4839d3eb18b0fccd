// Result packet sender

module result_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         result_valid,
  input  logic [59:0]  result_header,
  input  logic [179:0] result_conic,
  input  logic [31:0]  result_centre,
  input  logic [231:0] glint_snapshot0,
  input  logic [231:0] glint_snapshot1,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         count_lost
);

  localparam int CLUSTERS = 8;

  logic [231:0]  snapshot;
  logic [223:0]  glints;
  logic [7:0]    glint_mask;
  logic          pending_valid;
  logic [59:0]   pending_header;
  logic [179:0]  pending_conic;
  logic [31:0]   pending_centre;
  logic [223:0]  pending_glints;
  logic [179:0]  packet_conic;
  logic [31:0]   packet_centre;
  logic [223:0]  packet_glints;
  logic          sending;
  logic [3:0]    beat;
  logic          output_free;
  logic          start;
  logic [59:0]   payload;
  logic          load_beat;
  logic          pending_clk;
  logic          packet_clk;
  logic          beat_clk;

  // Pick the glint snapshot of the batch's parity and blank invalid clusters
  assign snapshot = result_header[44] ? glint_snapshot1 : glint_snapshot0;

  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      glint_mask[cluster] = snapshot[29*cluster + 28];
      glints[28*cluster +: 28] = glint_mask[cluster] ? snapshot[29*cluster +: 28] : 28'd0;
    end
  end

  assign output_free = !res_valid || res_ready;
  assign start = output_free && !sending && pending_valid;

  // Keep the newest result that has not started
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      count_lost <= 1'b0;
    end else begin
      count_lost <= result_valid && pending_valid && !start;
      if (result_valid) begin
        pending_valid <= 1'b1;
      end else if (start) begin
        pending_valid <= 1'b0;
      end
    end
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_header <= result_header | {39'd0, glint_mask, 13'd0};
    pending_conic <= result_conic;
    pending_centre <= result_centre;
    pending_glints <= glints;
  end

  // Copy beats 1 to 8 while no packet is sending, so the one that starts is kept whole
  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (!sending),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_conic <= pending_conic;
    packet_centre <= pending_centre;
    packet_glints <= pending_glints;
  end

  // Step through the beats
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      beat <= '0;
      res_valid <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
      beat <= 4'd1;
      res_valid <= 1'b1;
    end else if (output_free) begin
      res_valid <= sending;
      if (sending) begin
        beat <= beat + 4'd1;
        if (beat == 4'd8) begin
          sending <= 1'b0;
        end
      end
    end
  end

  // Select the next beat's payload
  always_comb begin
    case (beat)
      4'd1:    payload = packet_conic[179:120];
      4'd2:    payload = packet_conic[119:60];
      4'd3:    payload = packet_conic[59:0];
      4'd4:    payload = {packet_centre, packet_glints[27:0]};
      4'd5:    payload = {packet_glints[55:28], packet_glints[83:56], 4'd0};
      4'd6:    payload = {packet_glints[111:84], packet_glints[139:112], 4'd0};
      4'd7:    payload = {packet_glints[167:140], packet_glints[195:168], 4'd0};
      default: payload = {packet_glints[223:196], 32'd0};
    endcase
  end

  // Load the output register only when it is free, so a stalled beat holds
  assign load_beat = output_free && (sending || pending_valid);

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (sending) begin
      res_data <= {1'b0, beat[2:0], payload};
    end else begin
      res_data <= {1'b1, 3'd0, pending_header};
    end
  end

endmodule
