// Normal matrix accumulator
module normal_acc #(
    parameter int MULTIPLIERS = 7
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         fit_valid,
    input  logic [6:0]   fit_weight,
    input  logic [7:0]   fit_x,
    input  logic [7:0]   fit_y,
    input  logic [12:0]  fit_code,
    input  logic         fit_last,
    input  logic [2:0]   cfg_forget,
    output logic         snap_valid,
    output logic [672:0] snap_moments,
    output logic [15:0]  snap_batch,
    output logic [8:0]   snap_fitted,
    output logic [8:0]   snap_dropped,
    output logic [7:0]   snap_mean_x,
    output logic [7:0]   snap_mean_y,
    output logic [12:0]  snap_code,
    output logic         count_dropped,
    output logic         count_batch
);

    // The product schedule below is written for exactly seven multipliers.
    // Any other value instantiates a module that does not exist, so that
    // elaboration stops.
    if (MULTIPLIERS != 7) begin : multipliers_check
        acc_multipliers_must_be_7 unsupported_multipliers ();
    end

    // Moment order 00 10 01 20 11 02 30 21 12 03 40 31 22 13 04
    localparam int MOMENTS = 15;
    localparam int DEGREE [MOMENTS] = '{0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 4};
    localparam int FRACTION [MOMENTS] = '{16, 16, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    localparam int OFFSET [MOMENTS] = '{0, 39, 85, 131, 168, 205, 242, 286, 330, 374, 418, 469, 520, 571, 622};

    // Input registers
    logic        in_valid;
    logic [6:0]  in_weight;
    logic [7:0]  in_x;
    logic [7:0]  in_y;
    logic [12:0] in_code;
    logic        in_last;
    logic [2:0]  forget;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= fit_valid;
        end
        in_weight <= fit_weight;
        in_x <= fit_x;
        in_y <= fit_y;
        in_code <= fit_code;
        in_last <= fit_last;
        forget <= cfg_forget;
    end

    // Batch counters and scalar snapshot
    logic       in_fitted;
    logic       drop;
    logic [15:0] sum_x;
    logic [15:0] sum_y;
    logic [15:0] sum_x_next;
    logic [15:0] sum_y_next;
    logic [8:0]  fitted_count;
    logic [8:0]  dropped_count;
    logic [8:0]  fitted_next;
    logic [8:0]  dropped_next;

    assign in_fitted = in_valid & (in_weight != 7'd0);
    assign sum_x_next = sum_x + 16'(in_x);
    assign sum_y_next = sum_y + 16'(in_y);
    assign fitted_next = fitted_count + 9'(in_fitted);
    assign dropped_next = dropped_count + 9'(drop);

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_x <= '0;
            sum_y <= '0;
            fitted_count <= '0;
            dropped_count <= '0;
        end else if (in_valid && in_last) begin
            sum_x <= '0;
            sum_y <= '0;
            fitted_count <= '0;
            dropped_count <= '0;
        end else if (in_valid) begin
            sum_x <= sum_x_next;
            sum_y <= sum_y_next;
            fitted_count <= fitted_next;
            dropped_count <= dropped_next;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid && in_last) begin
            snap_mean_x <= sum_x_next[15:8];
            snap_mean_y <= sum_y_next[15:8];
            snap_fitted <= fitted_next;
            snap_dropped <= dropped_next;
            snap_code <= in_code;
        end
    end

    assign count_dropped = drop;

    // Issue phase, one event every two cycles
    // Each multiplier has its own copy of the phase to keep the fanout of
    // the operand select low.
    logic       odd;
    logic [6:0] odd_copy;

    always_ff @(posedge clk) begin
        if (rst) begin
            odd <= 1'b0;
            odd_copy <= '0;
        end else begin
            odd <= ~odd;
            odd_copy <= ~odd_copy;
        end
    end

    // Holding register
    // The last event of a batch always enters the products, with weight 0
    // when it is not fitted, because its tag closes every moment sum.
    logic             arrive;
    logic [6:0]       arrive_weight;
    logic signed [7:0] arrive_xc;
    logic signed [7:0] arrive_yc;
    logic             hold_valid;
    logic [6:0]       hold_weight;
    logic signed [7:0] hold_xc;
    logic signed [7:0] hold_yc;
    logic             hold_last;
    logic             issue;
    logic [6:0]       issue_weight;
    logic signed [7:0] issue_xc;
    logic signed [7:0] issue_yc;
    logic             issue_last;

    assign arrive = in_valid & (in_fitted | in_last);
    assign arrive_weight = in_fitted ? in_weight : 7'd0;
    assign arrive_xc = {~in_x[7], in_x[6:0]};
    assign arrive_yc = in_y - 8'd96;
    assign drop = odd & hold_valid & arrive & in_fitted;

    assign issue = ~odd & (hold_valid | arrive);
    assign issue_weight = hold_valid ? hold_weight : arrive_weight;
    assign issue_xc = hold_valid ? hold_xc : arrive_xc;
    assign issue_yc = hold_valid ? hold_yc : arrive_yc;
    assign issue_last = hold_valid ? hold_last : in_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else if (~odd) begin
            hold_valid <= hold_valid & arrive;
        end else if (arrive) begin
            hold_valid <= 1'b1;
        end
    end

    // Load the holding register
    // A last event that is dropped passes its tag to the held event, which
    // belongs to the same batch, so the batch still closes.
    always_ff @(posedge clk) begin
        if ((~odd && hold_valid) || (odd && !hold_valid)) begin
            hold_weight <= arrive_weight;
            hold_xc <= arrive_xc;
            hold_yc <= arrive_yc;
            hold_last <= in_last;
        end else if (odd && arrive && in_last) begin
            hold_last <= 1'b1;
        end
    end

    // Event stages, each valid for two cycles
    logic [4:0]        stage_valid;
    logic [4:0]        stage_last;
    logic signed [7:0] stage_xc [4];
    logic signed [7:0] stage_yc [4];
    logic [6:0]        stage_weight;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else if (~odd) begin
            stage_valid <= {stage_valid[3:0], issue};
        end
    end

    always_ff @(posedge clk) begin
        if (~odd) begin
            stage_last <= {stage_last[3:0], issue_last};
            stage_weight <= issue_weight;
            stage_xc[0] <= issue_xc;
            stage_yc[0] <= issue_yc;
            for (int s = 1; s < 4; s++) begin
                stage_xc[s] <= stage_xc[s-1];
                stage_yc[s] <= stage_yc[s-1];
            end
        end
    end

    // Multipliers, odd slot then even slot
    // The products and their cycles after the issue are: 0 w xc (1) and
    // w yc (2), 1 w xc^2 (3) and w yc^2 (4), 2 w xc yc (3) and w xc^2 yc (6),
    // 3 w xc^3 (5) and w yc^3 (6), 4 w xc yc^2 (5) and w xc^2 yc^2 (8),
    // 5 w xc^4 (7) and w yc^4 (8), 6 w xc^3 yc (7) and w xc yc^3 (8).
    // Each result is ready two cycles later, and w xc^2 is held one cycle
    // for multiplier 2.
    logic signed [14:0] product0;
    logic signed [21:0] product1;
    logic signed [28:0] product2;
    logic signed [28:0] product3;
    logic signed [35:0] product4;
    logic signed [35:0] product5;
    logic signed [35:0] product6;
    logic signed [21:0] held_xx;
    logic signed [21:0] operand2;
    logic signed [7:0]  factor6;

    always_ff @(posedge clk) begin
        if (odd) begin
            held_xx <= product1;
        end
    end

    assign operand2 = odd_copy[2] ? 22'(product0) : held_xx;
    assign factor6 = odd_copy[6] ? stage_yc[3] : stage_xc[3];

    acc_product #(.OPERAND_WIDTH(8), .PRODUCT_WIDTH(15)) u_product0 (
        .clk(clk),
        .multiplicand({1'b0, stage_weight}),
        .multiplier(odd_copy[0] ? stage_xc[0] : stage_yc[0]),
        .product(product0)
    );

    acc_product #(.OPERAND_WIDTH(15), .PRODUCT_WIDTH(22)) u_product1 (
        .clk(clk),
        .multiplicand(product0),
        .multiplier(odd_copy[1] ? stage_xc[1] : stage_yc[1]),
        .product(product1)
    );

    acc_product #(.OPERAND_WIDTH(22), .PRODUCT_WIDTH(29)) u_product2 (
        .clk(clk),
        .multiplicand(operand2),
        .multiplier(odd_copy[2] ? stage_yc[1] : stage_yc[2]),
        .product(product2)
    );

    acc_product #(.OPERAND_WIDTH(22), .PRODUCT_WIDTH(29)) u_product3 (
        .clk(clk),
        .multiplicand(product1),
        .multiplier(odd_copy[3] ? stage_xc[2] : stage_yc[2]),
        .product(product3)
    );

    acc_product #(.OPERAND_WIDTH(29), .PRODUCT_WIDTH(36)) u_product4 (
        .clk(clk),
        .multiplicand(product2),
        .multiplier(odd_copy[4] ? stage_yc[2] : stage_yc[3]),
        .product(product4)
    );

    acc_product #(.OPERAND_WIDTH(29), .PRODUCT_WIDTH(36)) u_product5 (
        .clk(clk),
        .multiplicand(product3),
        .multiplier(odd_copy[5] ? stage_xc[3] : stage_yc[3]),
        .product(product5)
    );

    acc_product #(.OPERAND_WIDTH(29), .PRODUCT_WIDTH(36)) u_product6 (
        .clk(clk),
        .multiplicand(product3),
        .multiplier(factor6),
        .product(product6)
    );

    // Route each product to its moment
    logic [50:0]        term [MOMENTS];
    logic [MOMENTS-1:0] term_add;
    logic [MOMENTS-1:0] term_last;

    always_comb begin
        term[0] = 51'(stage_weight);
        term[1] = 51'(product0);
        term[2] = 51'(product0);
        term[3] = 51'(product1);
        term[4] = 51'(product2);
        term[5] = 51'(product1);
        term[6] = 51'(product3);
        term[7] = 51'(product2);
        term[8] = 51'(product4);
        term[9] = 51'(product3);
        term[10] = 51'(product5);
        term[11] = 51'(product6);
        term[12] = 51'(product4);
        term[13] = 51'(product6);
        term[14] = 51'(product5);
    end

    // Select the cycle of each moment within its stage
    // A moment of degree d is summed from stage d, in the odd or the even
    // cycle of that stage as the multiplier schedule above gives it.
    localparam logic [MOMENTS-1:0] ODD_SLOT = 15'b000_1101_0101_1011;

    always_comb begin
        for (int m = 0; m < MOMENTS; m++) begin
            term_add[m] = stage_valid[DEGREE[m]] & (ODD_SLOT[m] ? odd : ~odd);
            term_last[m] = stage_last[DEGREE[m]];
        end
    end

    // Moment sums and forgetting
    // Each sum and each total is kept in a low and a high half, and a carry
    // between them is registered. A product adds its low half in the cycle
    // of term_add and its high half in the next; the next product of the same
    // moment comes two cycles later at the earliest. A batch close then folds
    // the sum into the total over three cycles: the low half of T + B and the
    // decay, the high half of T + B and the low half of the difference, then
    // the high half of the difference.
    // A total of degree 0 or 1 carries F fraction bits below its sum. Its sum
    // is split F bits lower than the total, so each half of B << f still
    // comes from one sum half in its own fold cycle.
    logic [MOMENTS-1:0] close;
    logic [MOMENTS-1:0] fold;
    logic [MOMENTS-1:0] fold_high;
    logic [MOMENTS-1:0] fold_end;
    logic [MOMENTS-1:0] add_high;
    logic [MOMENTS-1:0] sum_empty;
    logic [MOMENTS-1:0] high_empty;
    logic [MOMENTS-1:0] total_empty;
    logic [2:0]         shift;

    assign shift = (forget == 3'd0) ? 3'd1 : forget;

    always_ff @(posedge clk) begin
        if (rst) begin
            close <= '0;
            fold <= '0;
            fold_high <= '0;
            fold_end <= '0;
            add_high <= '0;
            sum_empty <= '1;
            high_empty <= '1;
            total_empty <= '1;
        end else begin
            close <= term_add & term_last;
            fold <= close;
            fold_high <= fold;
            fold_end <= fold_high;
            add_high <= term_add;
            sum_empty <= (sum_empty | close) & ~term_add;
            high_empty <= sum_empty;
            total_empty <= total_empty & ~fold_end;
        end
    end

    for (genvar m = 0; m < MOMENTS; m++) begin : moment
        localparam int W = 23 + 7 * DEGREE[m];
        localparam int F = FRACTION[m];
        localparam int TW = W + F;
        localparam int L = TW / 2;
        localparam int H = TW - L;
        localparam int SL = L - F;
        logic [SL-1:0] sum_low;
        logic [H-1:0] sum_high;
        logic [H-1:0] term_high;
        logic         sum_carry;
        logic [SL:0]  low_next;
        logic [L-1:0] aligned_low;
        logic [L-1:0] total_low;
        logic [H-1:0] total_high;
        logic [L-1:0] mid_low;
        logic [H-1:0] mid_high;
        logic         mid_carry;
        logic [L:0]   mid_next;
        logic [L:0]   difference_low;
        logic         borrow;
        logic signed [TW-1:0] total;
        logic signed [TW-1:0] kept;
        logic signed [TW-1:0] decay;
        logic [SL-1:0] batch_low;
        logic [H-1:0] batch_high;
        logic [2:0]   moment_shift;

        // Sample the shift at the closing product of this moment, so that
        // each moment has its own copy to drive its decay shifter
        always_ff @(posedge clk) begin
            if (term_add[m] && term_last[m]) begin
                moment_shift <= shift;
            end
        end

        assign total = {total_high, total_low};
        assign kept = total_empty[m] ? '0 : total;
        assign batch_low = sum_empty[m] ? '0 : sum_low;
        assign batch_high = high_empty[m] ? '0 : sum_high;

        // Batch sum, low half then high half
        assign low_next = {1'b0, batch_low} + {1'b0, term[m][SL-1:0]};

        always_ff @(posedge clk) begin
            if (term_add[m]) begin
                sum_low <= low_next[SL-1:0];
                sum_carry <= low_next[SL];
                term_high <= term[m][W-1:SL];
            end
            if (add_high[m]) begin
                sum_high <= batch_high + term_high + H'(sum_carry);
            end
        end

        // Forgetting update T - (T >>> k) + (B << f)
        assign aligned_low = L'(sum_low) << F;
        assign mid_next = {1'b0, kept[L-1:0]} + {1'b0, aligned_low};
        assign difference_low = {1'b0, mid_low} - {1'b0, decay[L-1:0]};

        always_ff @(posedge clk) begin
            if (fold[m]) begin
                mid_low <= mid_next[L-1:0];
                mid_carry <= mid_next[L];
                decay <= kept >>> moment_shift;
            end
            if (fold_high[m]) begin
                mid_high <= kept[TW-1:L] + sum_high + H'(mid_carry);
                total_low <= difference_low[L-1:0];
                borrow <= difference_low[L];
            end
            if (fold_end[m]) begin
                total_high <= mid_high - decay[TW-1:L] - H'(borrow);
            end
        end

        assign snap_moments[OFFSET[m] +: TW] = total;
    end

    // Snapshot pulse and batch index
    always_ff @(posedge clk) begin
        if (rst) begin
            snap_valid <= 1'b0;
            snap_batch <= '0;
        end else begin
            snap_valid <= fold_end[MOMENTS-1];
            if (snap_valid) begin
                snap_batch <= snap_batch + 16'd1;
            end
        end
    end

    assign count_batch = snap_valid;

endmodule
