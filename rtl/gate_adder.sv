// Kogge-Stone adder

module gate_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Written as an explicit prefix tree, because synthesis maps a plain
  // addition of this width to a carry chain that misses the cycle.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits;
  logic [WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] carry;

  always_comb begin
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < LEVELS; level++) begin
      logic [WIDTH-1:0] next_generate;
      logic [WIDTH-1:0] next_propagate;
      int               distance;
      distance = 1 << level;
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= distance) begin
          next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
          next_propagate[i] = group_propagate[i] & group_propagate[i-distance];
        end else begin
          next_generate[i] = group_generate[i];
          next_propagate[i] = group_propagate[i];
        end
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carry = {group_generate[WIDTH-2:0], 1'b0};
  end

  assign sum = propagate_bits ^ carry;

endmodule
