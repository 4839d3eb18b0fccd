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

  // Run the valid bits free and without reset, so a core reset drops no beat
  always_ff @(posedge clk) begin
    stage1_valid  <= cam_in_valid;
    cam_out_valid <= stage1_valid;
  end

  // Gate each data stage by its input valid, one gate per slice of the bus.
  // Small gates sit low in the clock tree, so their clock pins arrive close to
  // the registers' and the port's enable keeps most of its budget.
  localparam int SLICE = 32;

  for (genvar slice = 0; slice < 288 / SLICE; slice++) begin : g_slice
    logic stage1_clk;
    logic stage2_clk;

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
      stage1_data[slice*SLICE +: SLICE] <= cam_in_data[slice*SLICE +: SLICE];
    end

    always_ff @(posedge stage2_clk) begin
      cam_out_data[slice*SLICE +: SLICE] <= stage1_data[slice*SLICE +: SLICE];
    end
  end

endmodule
