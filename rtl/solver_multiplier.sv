// Solver multiplier
module solver_multiplier (
    input  logic               clk,
    input  logic signed [47:0] a,
    input  logic signed [47:0] b,
    input  logic [1:0]         shift,
    input  logic               invert,
    output logic signed [47:0] product
);

    localparam int W = 96;
    localparam int LEVELS = 7;
    localparam int COUNT [LEVELS + 1] = '{25, 17, 12, 8, 6, 4, 3, 2};
    localparam int SPLIT = 4;

    // Sign-extension constant for the 24 Booth rows, each top bit inverted
    function automatic logic [W-1:0] sign_constant();
        logic [W-1:0] c;
        c = '0;
        for (int i = 0; i < 24; i++) begin
            c = c - (W'(1) << (48 + 2 * i));
        end
        return c;
    endfunction

    localparam logic [W-1:0] SIGN_CONSTANT = sign_constant();

    function automatic logic [W-1:0] csa_sum(logic [W-1:0] x, logic [W-1:0] y, logic [W-1:0] z);
        return x ^ y ^ z;
    endfunction

    function automatic logic [W-1:0] csa_carry(logic [W-1:0] x, logic [W-1:0] y, logic [W-1:0] z);
        return ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // Form radix-4 Booth rows
    logic [W-1:0] booth [25];
    logic [48:0]  field [24];
    logic [47:0]  negate;
    logic [49:0]  b_padded;

    assign b_padded = {b[47], b, 1'b0};

    always_comb begin
        negate = '0;
        for (int i = 0; i < 24; i++) begin
            logic high;
            logic mid;
            logic low;
            logic one;
            logic two;
            high = b_padded[2*i+2];
            mid = b_padded[2*i+1];
            low = b_padded[2*i];
            one = mid ^ low;
            two = (high & ~mid & ~low) | (~high & mid & low);
            field[i] = ({49{one}} & {a[47], a}) | ({49{two}} & {a, 1'b0});
            field[i] = field[i] ^ {49{high}};
            negate[2*i] = high;
            booth[i] = W'({~field[i][48], field[i][47:0]}) << (2 * i);
        end
        booth[24] = SIGN_CONSTANT | W'(negate);
    end

    // Reduce the rows, registered after level SPLIT
    // Each level has rows of its own, because one array written from its own
    // earlier entries forms a false loop that Verilator can evaluate late.
    logic [W-1:0] rows_q [COUNT[SPLIT]];

    for (genvar l = 0; l < LEVELS; l++) begin : level
        logic [W-1:0] in_rows [25];
        logic [W-1:0] out_rows [25];

        if (l == 0) begin : from_booth
            assign in_rows = booth;
        end else if (l == SPLIT) begin : from_register
            for (genvar r = 0; r < 25; r++) begin : row
                assign in_rows[r] = (r < COUNT[SPLIT]) ? rows_q[r % COUNT[SPLIT]] : '0;
            end
        end else begin : from_level
            assign in_rows = level[l-1].out_rows;
        end

        always_comb begin
            for (int r = 0; r < 25; r++) begin
                out_rows[r] = '0;
            end
            for (int g = 0; g < COUNT[l] / 3; g++) begin
                out_rows[2*g] = csa_sum(in_rows[3*g], in_rows[3*g+1], in_rows[3*g+2]);
                out_rows[2*g+1] = csa_carry(in_rows[3*g], in_rows[3*g+1], in_rows[3*g+2]);
            end
            for (int r = 0; r < COUNT[l] % 3; r++) begin
                out_rows[2*(COUNT[l]/3)+r] = in_rows[3*(COUNT[l]/3)+r];
            end
        end
    end

    // Add the low 40 bits, keep the carry
    logic [40:0]  low_sum;
    logic [39:30] low_q;
    logic         low_carry_q;
    logic [55:0]  high_sum_q;
    logic [55:0]  high_carry_q;
    logic [1:0]   shift_m2;
    logic [1:0]   shift_m3;
    logic [1:0]   shift_m4;
    logic         invert_m2;
    logic         invert_m3;
    logic         invert_m4;
    logic [56:0]  high_result;
    logic [55:0]  high_q;
    logic [39:30] low_bits_q;

    assign low_sum = {1'b0, level[LEVELS-1].out_rows[0][39:0]} + {1'b0, level[LEVELS-1].out_rows[1][39:0]};
    // Add the carry from the low half through a spare low bit
    assign high_result = {high_sum_q, 1'b1} + {high_carry_q, low_carry_q};

    always_ff @(posedge clk) begin
        for (int r = 0; r < COUNT[SPLIT]; r++) begin
            rows_q[r] <= level[SPLIT-1].out_rows[r];
        end
        shift_m2 <= shift;
        invert_m2 <= invert;
        low_q <= low_sum[39:30];
        low_carry_q <= low_sum[40];
        high_sum_q <= level[LEVELS-1].out_rows[0][95:40];
        high_carry_q <= level[LEVELS-1].out_rows[1][95:40];
        shift_m3 <= shift_m2;
        invert_m3 <= invert_m2;
        high_q <= high_result[56:1];
        low_bits_q <= low_q;
        shift_m4 <= shift_m3;
        invert_m4 <= invert_m3;
    end

    // Shift by 30, scale by 1, 2 or 4, and saturate to 48 bits
    // The product leaves inverted for a subtraction after it.
    logic signed [67:0] scaled;
    logic               overflow;
    logic [47:0]        inversion;

    assign inversion = {48{invert_m4}};

    assign scaled = 68'($signed({high_q, low_bits_q})) <<< shift_m4;
    assign overflow = (scaled[67:47] != {21{1'b0}}) && (scaled[67:47] != {21{1'b1}});

    always_ff @(posedge clk) begin
        if (overflow) begin
            product <= inversion ^ (scaled[67] ? {1'b1, 47'b0} : {1'b0, {47{1'b1}}});
        end else begin
            product <= inversion ^ scaled[47:0];
        end
    end

endmodule
