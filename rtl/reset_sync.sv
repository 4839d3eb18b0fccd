// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_sync;

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Take the raw port in scan test, so the tester controls reset
  assign rst = test_mode ? !rst_n : !rst_n_sync;

endmodule
