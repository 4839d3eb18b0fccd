// Reciprocal divider
module solver_divider (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [46:0] divisor,
    output logic        done,
    output logic [47:0] quotient
);

    // The dividend is 2^60 and the divisor is at least 2^14 when the result
    // is used, so the quotient has 48 bits and the remainder starts at 2^12.
    logic [46:0] single;
    logic [48:0] triple;
    logic [46:0] remainder;
    logic [4:0]  count;
    logic        prepare;
    logic        prepare_high;
    logic        running;
    logic [24:0] triple_low;
    logic        triple_carry;

    logic [48:0] shifted;
    logic [49:0] minus1;
    logic [49:0] minus2;
    logic [49:0] minus3;

    assign shifted = {remainder, 2'b00};
    assign minus1 = {1'b0, shifted} - {3'b000, single};
    assign minus2 = {1'b0, shifted} - {2'b00, single, 1'b0};
    assign minus3 = {1'b0, shifted} - {1'b0, triple};

    always_ff @(posedge clk) begin
        if (rst) begin
            prepare <= 1'b0;
            prepare_high <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= running && (count == 5'd23);
            prepare_high <= prepare & ~start;
            if (start) begin
                prepare <= 1'b1;
                running <= 1'b0;
            end else if (prepare) begin
                prepare <= 1'b0;
            end else if (prepare_high) begin
                running <= 1'b1;
            end else if (running && (count == 5'd23)) begin
                running <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            single <= divisor;
            count <= '0;
            remainder <= 47'd1 << 12;
        end
        // Triple of the divisor, low half then high half
        if (prepare) begin
            {triple_carry, triple_low} <= {1'b0, single[23:0], 1'b0} + {1'b0, single[24:0]};
        end
        if (prepare_high) begin
            triple <= {24'({1'b0, single[46:24]} + {2'b00, single[46:25]} + 24'(triple_carry)), triple_low};
        end
        if (running) begin
            count <= count + 5'd1;
            if (!minus3[49]) begin
                remainder <= minus3[46:0];
                quotient <= {quotient[45:0], 2'd3};
            end else if (!minus2[49]) begin
                remainder <= minus2[46:0];
                quotient <= {quotient[45:0], 2'd2};
            end else if (!minus1[49]) begin
                remainder <= minus1[46:0];
                quotient <= {quotient[45:0], 2'd1};
            end else begin
                remainder <= shifted[46:0];
                quotient <= {quotient[45:0], 2'd0};
            end
        end
    end

endmodule
