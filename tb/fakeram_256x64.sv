// Surface macro, plain-write model

module fakeram_256x64 #(
  parameter int BITS = 64,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [0:WORD_DEPTH-1];

  string instance_path = $sformatf("%m");
  bit    stuck_enable = 1'b0;
  int    stuck_address = 0;
  int    stuck_address2 = -1;
  int    stuck_bit = 0;
  logic  stuck_value = 1'b0;

  function automatic bit path_has(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) return 1'b0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Arm the stuck bit in the instance whose path contains +stuck_instance
  initial begin
    string wanted;
    int    value;
    wanted = "";
    value = 0;
    if ($value$plusargs("stuck_instance=%s", wanted) && path_has(instance_path, wanted)) begin
      if ($value$plusargs("stuck_addr=%d", value)) stuck_address = value;
      if ($value$plusargs("stuck_addr2=%d", value)) stuck_address2 = value;
      if ($value$plusargs("stuck_bit=%d", value)) stuck_bit = value;
      if ($value$plusargs("stuck_value=%d", value)) stuck_value = value[0];
      stuck_enable = stuck_bit >= 0 && stuck_bit < BITS;
      $display("%s: bit %0d of word %0d stuck at %0d", instance_path, stuck_bit, stuck_address, stuck_value);
    end
  end

  // Read the old word, then replace it
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      if (stuck_enable && (int'(addr_in) == stuck_address || int'(addr_in) == stuck_address2)) begin
        logic [BITS-1:0] word;
        word = memory[addr_in];
        word[stuck_bit] = stuck_value;
        rd_out <= word;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
