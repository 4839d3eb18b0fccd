// Moment product
module acc_product #(
    parameter int OPERAND_WIDTH = 8,
    parameter int PRODUCT_WIDTH = 15
) (
    input  logic                            clk,
    input  logic signed [OPERAND_WIDTH-1:0] multiplicand,
    input  logic signed [7:0]               multiplier,
    output logic signed [PRODUCT_WIDTH-1:0] product
);

    localparam int W = PRODUCT_WIDTH;

    logic [W-1:0] extended;
    logic [W-1:0] rows [9];
    logic [W-1:0] sum1 [3];
    logic [W-1:0] carry1 [3];
    logic [W-1:0] sum2 [2];
    logic [W-1:0] carry2 [2];
    logic [W-1:0] sum3;
    logic [W-1:0] carry3;
    logic [W-1:0] sum4;
    logic [W-1:0] carry4;
    logic [W-1:0] rows_q [4];

    function automatic logic [W-1:0] csa_sum(logic [W-1:0] a, logic [W-1:0] b, logic [W-1:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [W-1:0] csa_carry(logic [W-1:0] a, logic [W-1:0] b, logic [W-1:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    assign extended = W'(multiplicand);

    // Form partial products, the sign row negated
    always_comb begin
        for (int i = 0; i < 7; i++) begin
            rows[i] = (extended & {W{multiplier[i]}}) << i;
        end
        rows[7] = ~((extended & {W{multiplier[7]}}) << 7);
        rows[8] = W'(1);
    end

    // Reduce nine rows to four, registered, then to two
    always_comb begin
        for (int g = 0; g < 3; g++) begin
            sum1[g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
            carry1[g] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
        end
        sum2[0] = csa_sum(sum1[0], carry1[0], sum1[1]);
        carry2[0] = csa_carry(sum1[0], carry1[0], sum1[1]);
        sum2[1] = csa_sum(carry1[1], sum1[2], carry1[2]);
        carry2[1] = csa_carry(carry1[1], sum1[2], carry1[2]);
    end

    always_comb begin
        sum3 = csa_sum(rows_q[0], rows_q[1], rows_q[2]);
        carry3 = csa_carry(rows_q[0], rows_q[1], rows_q[2]);
        sum4 = csa_sum(sum3, carry3, rows_q[3]);
        carry4 = csa_carry(sum3, carry3, rows_q[3]);
    end

    always_ff @(posedge clk) begin
        rows_q[0] <= sum2[0];
        rows_q[1] <= carry2[0];
        rows_q[2] <= sum2[1];
        rows_q[3] <= carry2[1];
        product <= sum4 + carry4;
    end

endmodule
