// Camera bus stages

module cam_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         cam_in_valid,
  input  logic [287:0] cam_in_data,
  output logic         cam_out_valid,
  output logic [287:0] cam_out_data
);

  logic         stage1_valid;
  logic [287:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // Run the valid bits free and without reset, so a core reset drops no beat
  always_ff @(posedge clk) begin
    stage1_valid  <= cam_in_valid;
    cam_out_valid <= stage1_valid;
  end

  // Gate each data stage by its input valid
  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (cam_in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= cam_in_data;
  end

  always_ff @(posedge stage2_clk) begin
    cam_out_data <= stage1_data;
  end

endmodule
