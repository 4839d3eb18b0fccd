// Reset copy for one unit

module reset_stage (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic rst_in_n;

  assign rst_in_n = !rst_in;

  // Keep a kit flop here, so that synthesis never merges the copies of the units
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (rst_in_n),
    .QN  (rst_out)
  );

endmodule
