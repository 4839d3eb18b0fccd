// Carry-save row compressor

module gate_compress #(
  parameter int WIDTH = 32,
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Reduce the rows three at a time in arrival order, which gives the depth
  // of a Wallace tree. Sum and carry are exact modulo 2^WIDTH only.
  localparam int SLOTS = 3 * COUNT - 4;

  logic [WIDTH-1:0] slot [SLOTS];

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      slot[i] = rows[i];
    end
    for (int k = 0; k < COUNT - 2; k++) begin
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;
      x = slot[3*k];
      y = slot[3*k+1];
      z = slot[3*k+2];
      slot[COUNT+2*k] = x ^ y ^ z;
      majority = (x & y) | (x & z) | (y & z);
      slot[COUNT+2*k+1] = {majority[WIDTH-2:0], 1'b0};
    end
  end

  assign sum = slot[SLOTS-2];
  assign carry = slot[SLOTS-1];

endmodule
