// BIST select copy for one bank

module select_stage (
  input  logic clk,
  input  logic select_next,
  output logic select
);

  logic select_next_n;

  assign select_next_n = !select_next;

  // Keep a kit flop here, so that synthesis never merges the copies of the banks
  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (select_next_n),
    .QN  (select)
  );

endmodule
