// Conic solver
module conic_solver (
    input  logic         clk,
    input  logic         rst,
    input  logic         snap_valid,
    input  logic [672:0] snap_moments,
    input  logic [15:0]  snap_batch,
    input  logic [8:0]   snap_fitted,
    input  logic [8:0]   snap_dropped,
    input  logic [7:0]   snap_mean_x,
    input  logic [7:0]   snap_mean_y,
    input  logic [12:0]  snap_code,
    input  logic [7:0]   cfg_min_fitted,
    input  logic [7:0]   cfg_acquire_radius,
    output logic         solve_done,
    output logic         next_valid,
    output logic         next_slot,
    output logic         next_tracking,
    output logic         next_settled,
    output logic [179:0] next_conic,
    output logic [7:0]   next_wx0,
    output logic [7:0]   next_wy0,
    output logic         result_valid,
    output logic [59:0]  result_header,
    output logic [179:0] result_conic,
    output logic [31:0]  result_centre
);

    localparam int MOMENTS = 15;
    localparam int DEGREE [MOMENTS] = '{0, 1, 1, 2, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4, 4};
    localparam int FRACTION [MOMENTS] = '{16, 16, 16, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    localparam int OFFSET [MOMENTS] = '{0, 39, 85, 131, 168, 205, 242, 286, 330, 374, 418, 469, 520, 571, 622};
    localparam logic signed [47:0] MAXIMUM = {1'b0, {47{1'b1}}};
    localparam logic signed [47:0] MINIMUM = {1'b1, {47{1'b0}}};
    localparam logic signed [47:0] ONE = 48'sd1 << 30;
    localparam logic signed [47:0] HALF = 48'sd1 << 29;

    // Register file entries
    // Entry 6i + j holds a[i][j]. After the elimination the diagonal holds
    // phi_i, and the dead lower triangle and column 5 hold the check
    // temporaries.
    localparam logic [4:0] ENTRY_C = 5'd6;
    localparam logic [4:0] ENTRY_T1 = 5'd12;
    localparam logic [4:0] ENTRY_T2 = 5'd13;
    localparam logic [4:0] ENTRY_X0 = 5'd18;
    localparam logic [4:0] ENTRY_Y0 = 5'd19;
    localparam logic [4:0] ENTRY_TQ = 5'd20;
    localparam logic [4:0] ENTRY_A = 5'd0;
    localparam logic [4:0] ENTRY_B = 5'd7;
    localparam logic [4:0] ENTRY_D = 5'd14;
    localparam logic [4:0] ENTRY_E = 5'd21;
    localparam logic [4:0] ENTRY_F = 5'd28;
    localparam logic [4:0] ENTRY_ACROSS = 5'd23;
    localparam logic [4:0] ENTRY_M00 = 5'd24;
    localparam logic [4:0] ENTRY_M00_SQUARED = 5'd25;
    localparam logic [4:0] ENTRY_DX = 5'd26;
    localparam logic [4:0] ENTRY_DY = 5'd27;
    localparam logic [4:0] ENTRY_CDY = 5'd29;

    // Moments read again in CENTRE, and the inverse slot that takes the depth
    localparam logic [3:0] MOMENT_00 = 4'd0;
    localparam logic [3:0] MOMENT_10 = 4'd1;
    localparam logic [3:0] MOMENT_01 = 4'd2;
    localparam logic [2:0] DEPTH_SLOT = 3'd0;

    // Reset conic, radius 24 around (128, 96)
    localparam logic [179:0] RESET_CONIC = {30'sd33554432, 30'sd0, 30'sd33554432, 30'sd0, 30'sd0, -30'sd1179648};
    localparam logic [31:0]  RESET_CENTRE = {16'd32768, 16'd24576};

    typedef enum logic [1:0] {A_FILE, A_LOW, A_NORM} a_source_t;
    typedef enum logic [1:0] {B_FILE, B_INVERSE, B_ONE, B_HALF} b_source_t;
    typedef enum logic [1:0] {BASE_ZERO, BASE_OLD, BASE_ACC, BASE_ONE} base_t;

    typedef struct packed {
        logic       valid;
        logic [4:0] read_a;
        logic [4:0] read_b;
        a_source_t  a_source;
        logic [1:0] low_index;
        b_source_t  b_source;
        logic [2:0] inverse_index;
        logic [1:0] shift;
        base_t      base;
        logic       subtract;
        logic       write_file;
        logic [4:0] write_address;
        logic       mirror;
        logic [4:0] mirror_address;
        logic       write_low;
        logic       pivot;
        logic [2:0] pivot_slot;
        logic       take_x0;
        logic       take_y0;
        logic       take_q;
        logic       take_scale;
        logic       take_spread;
    } op_t;

    typedef struct packed {
        logic       valid;
        base_t      base;
        logic       subtract;
        logic       write_file;
        logic [4:0] write_address;
        logic       mirror;
        logic [4:0] mirror_address;
        logic       write_low;
        logic [1:0] low_index;
        logic       pivot;
        logic [2:0] pivot_slot;
        logic       take_x0;
        logic       take_y0;
        logic       take_q;
        logic       take_scale;
        logic       take_spread;
    } stage_t;

    typedef struct packed {
        logic [3:0] moment;
        logic [4:0] target;
        logic       mirror;
        logic [4:0] mirror_target;
        logic       combine;
        logic       subtract;
        logic       shift;
        logic       pivot;
    } form_t;

    typedef enum logic [3:0] {
        IDLE, START, FORM, PIVOT, LOWER, UPDATE, BACK, CHECK, DISC, CENTRE, FINISH, CONVERT, OUTPUT
    } state_t;

    function automatic logic [4:0] entry(logic [2:0] row, logic [2:0] column);
        return 5'(row * 6 + column);
    endfunction

    // Formation of S and r from the normalized moments
    // Columns: moment, entry, mirror, mirror entry, combine with the old
    // entry, subtract, double the moment, start the first division.
    localparam int FORM_STEPS = 27;
    localparam form_t FORM_TABLE [FORM_STEPS] = '{
        '{4'd10, 5'd0, 1'b0, 5'd0, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd11, 5'd1, 1'b1, 5'd6, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd6, 5'd2, 1'b1, 5'd12, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd7, 5'd3, 1'b1, 5'd18, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd3, 5'd4, 1'b1, 5'd24, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd14, 5'd5, 1'b0, 5'd0, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd12, 5'd7, 1'b0, 5'd0, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd7, 5'd8, 1'b1, 5'd13, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd8, 5'd9, 1'b1, 5'd19, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd4, 5'd10, 1'b1, 5'd25, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd13, 5'd11, 1'b0, 5'd0, 1'b0, 1'b1, 1'b0, 1'b0},
        '{4'd3, 5'd14, 1'b0, 5'd0, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd4, 5'd15, 1'b1, 5'd20, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd1, 5'd16, 1'b1, 5'd26, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd8, 5'd17, 1'b0, 5'd0, 1'b0, 1'b1, 1'b0, 1'b0},
        '{4'd5, 5'd21, 1'b0, 5'd0, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd2, 5'd22, 1'b1, 5'd27, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd9, 5'd23, 1'b0, 5'd0, 1'b0, 1'b1, 1'b0, 1'b0},
        '{4'd0, 5'd28, 1'b0, 5'd0, 1'b0, 1'b0, 1'b0, 1'b0},
        '{4'd5, 5'd29, 1'b0, 5'd0, 1'b0, 1'b1, 1'b0, 1'b0},
        '{4'd12, 5'd0, 1'b0, 5'd0, 1'b1, 1'b1, 1'b1, 1'b0},
        '{4'd13, 5'd1, 1'b1, 5'd6, 1'b1, 1'b1, 1'b0, 1'b0},
        '{4'd8, 5'd2, 1'b1, 5'd12, 1'b1, 1'b1, 1'b0, 1'b0},
        '{4'd9, 5'd3, 1'b1, 5'd18, 1'b1, 1'b1, 1'b0, 1'b0},
        '{4'd5, 5'd4, 1'b1, 5'd24, 1'b1, 1'b1, 1'b0, 1'b0},
        '{4'd12, 5'd5, 1'b0, 5'd0, 1'b1, 1'b1, 1'b0, 1'b0},
        '{4'd14, 5'd0, 1'b0, 5'd0, 1'b1, 1'b0, 1'b0, 1'b1}
    };

    function automatic form_t form_step(logic [4:0] index);
        if (index < 5'(FORM_STEPS)) begin
            return FORM_TABLE[index];
        end
        return '0;
    endfunction

    function automatic logic signed [47:0] saturate(logic signed [48:0] value);
        if (value[48] != value[47]) begin
            return value[48] ? MINIMUM : MAXIMUM;
        end
        return value[47:0];
    endfunction

    function automatic logic [29:0] coefficient(logic signed [47:0] value);
        logic signed [43:0] scaled;
        scaled = 44'(value >>> 4);
        if (scaled > 44'sd536870911) begin
            return 30'sd536870911;
        end
        if (scaled < -44'sd536870911) begin
            return -30'sd536870911;
        end
        return scaled[29:0];
    endfunction

    function automatic logic [7:0] window_origin(logic [7:0] position, logic [7:0] margin);
        logic signed [9:0] origin;
        origin = $signed({2'b00, position}) - $signed({2'b00, margin});
        if (origin < 0) begin
            return 8'd0;
        end
        if (origin > 10'sd128) begin
            return 8'd128;
        end
        return origin[7:0];
    endfunction

    // Input registers
    logic [15:0] batch;
    logic [8:0]  fitted;
    logic [8:0]  dropped;
    logic [7:0]  mean_x;
    logic [7:0]  mean_y;
    logic [12:0] last_code;
    logic [5:0]  exponent;
    logic [7:0]  min_fitted;
    logic [7:0]  radius;
    logic [5:0]  total_length;
    state_t      state;

    always_comb begin
        total_length = 6'd1;
        for (int i = 1; i < 39; i++) begin
            if (snap_moments[i]) begin
                total_length = 6'(i + 1);
            end
        end
    end

    always_ff @(posedge clk) begin
        min_fitted <= cfg_min_fitted;
        radius <= cfg_acquire_radius;
        if (snap_valid && state == IDLE) begin
            batch <= snap_batch;
            fitted <= snap_fitted;
            dropped <= snap_dropped;
            mean_x <= snap_mean_x;
            mean_y <= snap_mean_y;
            last_code <= snap_code;
            exponent <= total_length;
        end
    end

    // Normalizer, four stages ahead of the operand read
    // The shifter places a moment NORM_LEFT bits up, its largest left shift,
    // and shifts it right by NORM_LEFT - (NORM_BASE - 7d - e). It keeps only
    // the low 80 bits, because every moment at its largest left shift fits in
    // 76 bits and the dropped bits repeat the sign.
    localparam int NORM_BASE [MOMENTS] = '{38, 38, 38, 54, 54, 54, 54, 54, 54, 54, 54, 54, 54, 54, 54};
    localparam int NORM_LEFT = 39;
    logic signed [50:0] moment_value [MOMENTS];
    logic signed [50:0] norm_value;
    logic [5:0]         norm_amount;
    logic signed [79:0] norm_shifted;
    logic signed [79:0] shifted_value;
    logic signed [47:0] norm_out;
    logic [3:0]         norm_select;
    logic [3:0]         select_early;

    for (genvar m = 0; m < MOMENTS; m++) begin : moment
        localparam int W = 23 + 7 * DEGREE[m] + FRACTION[m];
        assign moment_value[m] = 51'($signed(snap_moments[OFFSET[m] +: W]));
    end

    assign norm_shifted = 80'($signed({norm_value, {NORM_LEFT{1'b0}}}) >>> norm_amount);

    // Register the moment select first
    always_ff @(posedge clk) begin
        select_early <= norm_select;
        norm_value <= moment_value[select_early];
        norm_amount <= 6'(7 * DEGREE[select_early] + NORM_LEFT - NORM_BASE[select_early]) + exponent;
        shifted_value <= norm_shifted;
        if ((shifted_value[79:47] != {33{1'b0}}) && (shifted_value[79:47] != {33{1'b1}})) begin
            norm_out <= shifted_value[79] ? MINIMUM : MAXIMUM;
        end else begin
            norm_out <= shifted_value[47:0];
        end
    end

    // Sequencer state
    logic [4:0] step;
    logic [2:0] pivot_index;
    logic [2:0] row;
    logic [2:0] column;
    logic [2:0] outcome;
    logic       inverse_pending;
    logic       pivot_low;
    logic       disc_low;
    logic       mean_far;
    logic       centre_outside;
    logic       q_nonnegative;
    op_t        op;
    form_t      form_issue;
    logic [2:0] back_last;

    assign form_issue = form_step(step - 5'd2);
    // The normalizer selects one step ahead, the first moment in START
    // In CENTRE it selects three steps ahead of the read of m00, m10 or m01.
    // The totals still hold this batch then, because the next batch close
    // comes at least 512 cycles after this one.
    always_comb begin
        case (state)
            FORM: norm_select = form_step(step + 5'd1).moment;
            CENTRE: norm_select = (step == 5'd5) ? MOMENT_01 : (step == 5'd7) ? MOMENT_10 : MOMENT_00;
            default: norm_select = form_step(5'd0).moment;
        endcase
    end
    assign back_last = 3'd4 - row;

    // Build the operation of this cycle
    // A result can be read six cycles after its operation issues, and the
    // step numbers below keep that distance between dependent operations.
    // A base of the accumulator takes the result of the operation issued in
    // the cycle before. Moves go through the multiplier with 2^30 as the
    // second operand, and 2^29 gives the floor of half a value.
    always_comb begin
        op = '0;
        case (state)
            FORM: begin
                if (step >= 5'd2) begin
                    op.valid = 1'b1;
                    op.read_a = form_issue.target;
                    op.a_source = A_NORM;
                    op.b_source = B_ONE;
                    op.shift = {1'b0, form_issue.shift};
                    op.base = form_issue.combine ? BASE_OLD : BASE_ZERO;
                    op.subtract = form_issue.subtract;
                    op.write_file = 1'b1;
                    op.write_address = form_issue.target;
                    op.mirror = form_issue.mirror;
                    op.mirror_address = form_issue.mirror_target;
                    op.pivot = form_issue.pivot;
                end
            end
            LOWER: begin
                if (step < 5'(3'd4 - pivot_index)) begin
                    op.valid = 1'b1;
                    op.read_a = entry(pivot_index + 3'd1 + step[2:0], pivot_index);
                    op.b_source = B_INVERSE;
                    op.inverse_index = pivot_index;
                    op.write_low = 1'b1;
                    op.low_index = 2'(pivot_index + step[2:0]);
                end
            end
            UPDATE: begin
                op.valid = 1'b1;
                op.read_a = entry(row, column);
                op.read_b = entry(pivot_index, column);
                op.a_source = A_LOW;
                op.low_index = 2'(row - 3'd1);
                op.base = BASE_OLD;
                op.subtract = 1'b1;
                op.write_file = 1'b1;
                op.write_address = entry(row, column);
                op.pivot = (row == pivot_index + 3'd1) && (column == pivot_index + 3'd1);
                op.pivot_slot = pivot_index + 3'd1;
            end
            BACK: begin
                if (step == 5'd0) begin
                    op.valid = 1'b1;
                    op.read_a = entry(row, 3'd5);
                    op.b_source = B_ONE;
                    op.write_file = 1'b1;
                    op.write_address = entry(row, 3'd5);
                end else if (step <= 5'(back_last)) begin
                    op.valid = 1'b1;
                    op.read_a = entry(row, row + step[2:0]);
                    op.read_b = entry(row + step[2:0], row + step[2:0]);
                    op.base = BASE_ACC;
                    op.subtract = 1'b1;
                    op.write_file = 1'b1;
                    op.write_address = entry(row, 3'd5);
                end else if (step == 5'(back_last) + 5'd6) begin
                    op.valid = 1'b1;
                    op.read_a = entry(row, 3'd5);
                    op.b_source = B_INVERSE;
                    op.inverse_index = row;
                    op.write_file = 1'b1;
                    op.write_address = entry(row, row);
                end
            end
            CHECK: begin
                case (step)
                    5'd0: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_A;
                        op.b_source = B_ONE;
                        op.base = BASE_ONE;
                        op.subtract = 1'b1;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_C;
                    end
                    5'd1: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_B;
                        op.read_b = ENTRY_D;
                    end
                    5'd2: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_A;
                        op.read_b = ENTRY_E;
                        op.shift = 2'd1;
                        op.base = BASE_ACC;
                        op.subtract = 1'b1;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_T2;
                    end
                    5'd6: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_A;
                        op.read_b = ENTRY_C;
                        op.shift = 2'd2;
                    end
                    5'd7: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_B;
                        op.read_b = ENTRY_B;
                        op.base = BASE_ACC;
                        op.subtract = 1'b1;
                        op.pivot = 1'b1;
                        op.pivot_slot = 3'd5;
                    end
                    5'd8: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_B;
                        op.read_b = ENTRY_E;
                    end
                    5'd9: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_C;
                        op.read_b = ENTRY_D;
                        op.shift = 2'd1;
                        op.base = BASE_ACC;
                        op.subtract = 1'b1;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_T1;
                    end
                    default: op = '0;
                endcase
            end
            CENTRE: begin
                case (step)
                    5'd0: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_T1;
                        op.b_source = B_INVERSE;
                        op.inverse_index = 3'd5;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_X0;
                        op.take_x0 = 1'b1;
                    end
                    5'd1: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_T2;
                        op.b_source = B_INVERSE;
                        op.inverse_index = 3'd5;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_Y0;
                        op.take_y0 = 1'b1;
                    end

                    // Move m00 into the file for its square
                    5'd4: begin
                        op.valid = 1'b1;
                        op.a_source = A_NORM;
                        op.b_source = B_ONE;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_M00;
                    end

                    // Sum of D x0 and E y0
                    5'd6: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_D;
                        op.read_b = ENTRY_X0;
                    end
                    5'd7: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_E;
                        op.read_b = ENTRY_Y0;
                        op.base = BASE_ACC;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_TQ;
                    end

                    // Offsets of the mean, dy first
                    5'd8, 5'd10: begin
                        op.valid = 1'b1;
                        op.a_source = A_NORM;
                        op.b_source = B_ONE;
                    end
                    5'd9: begin
                        op.valid = 1'b1;
                        op.read_b = ENTRY_Y0;
                        op.a_source = A_NORM;
                        op.base = BASE_ACC;
                        op.subtract = 1'b1;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_DY;
                    end
                    5'd11: begin
                        op.valid = 1'b1;
                        op.read_b = ENTRY_X0;
                        op.a_source = A_NORM;
                        op.base = BASE_ACC;
                        op.subtract = 1'b1;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_DX;
                    end

                    // Conic value at the centre, kept as the depth
                    5'd12: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_F;
                        op.b_source = B_ONE;
                    end
                    5'd13: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_TQ;
                        op.b_source = B_HALF;
                        op.base = BASE_ACC;
                        op.take_q = 1'b1;
                    end

                    // Mean offset in the conic's metric against the depth
                    5'd14: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_M00;
                        op.read_b = ENTRY_M00;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_M00_SQUARED;
                    end
                    5'd15: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_C;
                        op.read_b = ENTRY_DY;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_CDY;
                    end
                    5'd16: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_B;
                        op.read_b = ENTRY_DY;
                    end
                    5'd17: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_A;
                        op.read_b = ENTRY_DX;
                        op.base = BASE_ACC;
                        op.write_file = 1'b1;
                        op.write_address = ENTRY_ACROSS;
                    end
                    5'd21: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_M00_SQUARED;
                        op.b_source = B_INVERSE;
                        op.inverse_index = DEPTH_SLOT;
                        op.take_scale = 1'b1;
                    end
                    5'd22: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_DY;
                        op.read_b = ENTRY_CDY;
                    end
                    5'd23: begin
                        op.valid = 1'b1;
                        op.read_a = ENTRY_DX;
                        op.read_b = ENTRY_ACROSS;
                        op.base = BASE_ACC;
                        op.take_spread = 1'b1;
                    end
                    default: op = '0;
                endcase
            end
            CONVERT: begin
                case (step)
                    5'd0: begin
                        op.read_a = ENTRY_A;
                        op.read_b = ENTRY_B;
                    end
                    5'd1: begin
                        op.read_a = ENTRY_C;
                        op.read_b = ENTRY_D;
                    end
                    default: begin
                        op.read_a = ENTRY_E;
                        op.read_b = ENTRY_F;
                    end
                endcase
            end
            default: op = '0;
        endcase
    end

    // Register file and operand selection
    logic signed [47:0] file [30];
    logic signed [47:0] written;
    logic [29:0]        file_enable;
    logic [3:0]         low_enable;
    logic signed [47:0] low [4];
    logic [47:0]        inverse [6];
    logic signed [47:0] port_a;
    logic signed [47:0] port_b;
    logic signed [47:0] operand_a;
    logic signed [47:0] operand_b;
    op_t                read_op;
    logic               read_valid;

    // Register the operation before the read
    // Every operation reaches the file one cycle after the sequencer builds
    // it, so the distances between dependent steps stay as they are.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= op.valid;
        end
        read_op <= op;
    end

    // Bypass flags for a read in the cycle of the write
    logic bypass_a;
    logic bypass_b;
    logic bypass_low;

    always_ff @(posedge clk) begin
        bypass_a <= file_enable[op.read_a];
        bypass_b <= file_enable[op.read_b];
        bypass_low <= low_enable[op.low_index];
    end

    assign port_a = bypass_a ? written : file[read_op.read_a];
    assign port_b = bypass_b ? written : file[read_op.read_b];

    always_comb begin
        case (read_op.a_source)
            A_LOW: operand_a = bypass_low ? written : low[read_op.low_index];
            A_NORM: operand_a = norm_out;
            default: operand_a = port_a;
        endcase
        case (read_op.b_source)
            B_INVERSE: operand_b = inverse[read_op.inverse_index];
            B_ONE: operand_b = ONE;
            B_HALF: operand_b = HALF;
            default: operand_b = port_b;
        endcase
    end

    // Operation pipeline, five stages to the adder
    stage_t             issued [5];
    logic [4:0]         issued_valid;
    stage_t             issue_stage;
    logic [1:0]         issue_shift;
    logic               issue_invert;
    logic signed [47:0] old [4];
    logic signed [47:0] multiplier_a;
    logic signed [47:0] multiplier_b;
    logic signed [47:0] product;

    assign issue_stage = '{
        valid: read_valid,
        base: read_op.base,
        subtract: read_op.subtract,
        write_file: read_op.write_file,
        write_address: read_op.write_address,
        mirror: read_op.mirror,
        mirror_address: read_op.mirror_address,
        write_low: read_op.write_low,
        low_index: read_op.low_index,
        pivot: read_op.pivot,
        pivot_slot: read_op.pivot_slot,
        take_x0: read_op.take_x0,
        take_y0: read_op.take_y0,
        take_q: read_op.take_q,
        take_scale: read_op.take_scale,
        take_spread: read_op.take_spread
    };

    // Keep the valid bits in a pipeline of their own, so that only they take the reset
    always_ff @(posedge clk) begin
        if (rst) begin
            issued_valid <= '0;
        end else begin
            issued_valid <= {issued_valid[3:0], issue_stage.valid};
        end
    end

    always_ff @(posedge clk) begin
        issued[0] <= issue_stage;
        for (int s = 1; s < 5; s++) begin
            issued[s] <= issued[s-1];
        end
        issue_shift <= read_op.shift;
        issue_invert <= read_op.subtract;
        multiplier_a <= operand_a;
        multiplier_b <= operand_b;
        old[0] <= port_a;
        for (int s = 1; s < 4; s++) begin
            old[s] <= old[s-1];
        end
    end

    solver_multiplier u_multiplier (
        .clk(clk),
        .a(multiplier_a),
        .b(multiplier_b),
        .shift(issue_shift),
        .invert(issue_invert),
        .product(product)
    );

    // Saturating adder after the multiplier
    stage_t             done_op;
    logic signed [47:0] base_value;
    logic signed [48:0] sum;
    logic [49:0]        sum_carry;
    logic signed [47:0] result;

    always_comb begin
        done_op = issued[4];
        done_op.valid = issued_valid[4];
    end

    // Select the base one stage early
    // An operation on the accumulator always follows a valid operation in
    // the cycle before, so its base is that operation's result.
    always_ff @(posedge clk) begin
        case (issued[3].base)
            BASE_OLD: base_value <= old[3];
            BASE_ACC: base_value <= result;
            BASE_ONE: base_value <= ONE;
            default: base_value <= '0;
        endcase
    end

    // Decode the write enables one stage early
    always_ff @(posedge clk) begin
        for (int e = 0; e < 30; e++) begin
            file_enable[e] <= issued_valid[3] && issued[3].write_file && (issued[3].write_address == 5'(e) || (issued[3].mirror && issued[3].mirror_address == 5'(e)));
        end
        for (int l = 0; l < 4; l++) begin
            low_enable[l] <= issued_valid[3] && issued[3].write_low && issued[3].low_index == 2'(l);
        end
    end

    // The product comes inverted for a subtraction, which adds its carry-in
    // through a spare low bit.
    assign sum_carry = {base_value[47], base_value, 1'b1} + {product[47], product, done_op.subtract};
    assign sum = sum_carry[49:1];

    always_comb begin
        result = saturate(sum);
    end

    // Write stage
    // The file takes a result one cycle after the adder. An operand read in
    // that cycle takes the result from the bypass instead.
    logic [29:0]        file_write;
    logic [3:0]         low_write;
    logic               written_x0;
    logic               written_y0;
    logic               written_q;
    logic               written_scale;
    logic               written_spread;

    always_ff @(posedge clk) begin
        written <= result;
        file_write <= file_enable;
        low_write <= low_enable;
        written_x0 <= done_op.valid & done_op.take_x0;
        written_y0 <= done_op.valid & done_op.take_y0;
        written_q <= done_op.valid & done_op.take_q;
        written_scale <= done_op.valid & done_op.take_scale;
        written_spread <= done_op.valid & done_op.take_spread;
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 30; e++) begin
            if (file_write[e]) begin
                file[e] <= written;
            end
        end
        for (int l = 0; l < 4; l++) begin
            if (low_write[l]) begin
                low[l] <= written;
            end
        end
    end

    // Divider for pivots and the discriminant
    logic        divide_start;
    logic        divide_done;
    logic [47:0] quotient;
    logic [2:0]  divide_slot;
    logic        divide_late;
    logic [47:0] pivot_value;
    logic [46:0] depth;
    logic        depth_late;

    assign divide_start = done_op.valid & done_op.pivot;

    // The divider takes the divisor from the write stage
    always_ff @(posedge clk) begin
        if (rst) begin
            divide_late <= 1'b0;
        end else begin
            divide_late <= divide_start;
        end
    end

    solver_divider u_divider (
        .clk(clk),
        .rst(rst),
        .start(divide_late),
        .divisor(written[46:0]),
        .done(divide_done),
        .quotient(quotient)
    );

    // Check the pivot or the discriminant from the registered divisor
    assign pivot_low = pivot_value[47] | (pivot_value[46:14] == '0);
    assign disc_low = pivot_value[47] | (pivot_value[46:28] == '0);

    always_ff @(posedge clk) begin
        if (divide_start) begin
            divide_slot <= done_op.pivot_slot;
        end
        if (divide_late) begin
            pivot_value <= written;
        end
        if (divide_done) begin
            inverse[divide_slot] <= quotient;
        end
        if (depth_late) begin
            inverse[DEPTH_SLOT] <= {1'b0, depth};
        end
    end

    // Centre and conic value at the centre
    logic signed [47:0] x0;
    logic signed [47:0] y0;
    logic signed [33:0] centre_x;
    logic signed [33:0] centre_y;
    logic               take_x0_late;
    logic               take_y0_late;

    always_ff @(posedge clk) begin
        if (written_x0) begin
            x0 <= written;
        end
        if (written_y0) begin
            y0 <= written;
        end
        if (written_q) begin
            q_nonnegative <= ~written[47];
        end
        take_x0_late <= written_x0;
        take_y0_late <= written_y0;
        if (take_x0_late) begin
            centre_x <= 34'sd32768 + 34'(x0 >>> 15);
        end
        if (take_y0_late) begin
            centre_y <= 34'sd24576 + 34'(y0 >>> 15);
        end
    end

    assign centre_outside = (centre_x[33:16] != '0) || (centre_y[33:16] != '0) || (centre_y[15:0] > 16'd49151);

    // Depth and the one-sided arc check
    // The depth goes to the spare inverse slot, so that the product with
    // mul(m00, m00) takes it as its second operand.
    logic signed [47:0] scale_limit;

    always_ff @(posedge clk) begin
        if (written_q) begin
            depth <= (written == MINIMUM) ? MAXIMUM[46:0] : 47'(-written);
        end
        depth_late <= written_q;
        if (written_scale) begin
            scale_limit <= (written >>> 2) + (written >>> 3);
        end
        if (written_spread) begin
            mean_far <= written > scale_limit;
        end
    end

    // Sequencer
    logic accepted;
    logic has_fit;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            step <= '0;
            inverse_pending <= 1'b0;
        end else begin
            if (op.valid && op.pivot) begin
                inverse_pending <= 1'b1;
            end else if (divide_done) begin
                inverse_pending <= 1'b0;
            end
            step <= step + 5'd1;
            case (state)
                IDLE: begin
                    // Take a snapshot only here, so one that arrives during a
                    // solve is ignored and gets no outcome
                    step <= '0;
                    if (snap_valid) begin
                        state <= START;
                    end
                end
                START: begin
                    step <= '0;
                    pivot_index <= '0;
                    if (fitted < 9'(min_fitted)) begin
                        outcome <= 3'd1;
                        state <= OUTPUT;
                    end else begin
                        state <= FORM;
                    end
                end
                FORM: begin
                    if (step == 5'd28) begin
                        state <= PIVOT;
                    end
                end
                PIVOT: begin
                    step <= '0;
                    if (!inverse_pending) begin
                        if (pivot_low) begin
                            outcome <= 3'd2;
                            state <= OUTPUT;
                        end else if (pivot_index == 3'd4) begin
                            row <= 3'd4;
                            state <= BACK;
                        end else begin
                            state <= LOWER;
                        end
                    end
                end
                LOWER: begin
                    if (step == 5'd5) begin
                        row <= pivot_index + 3'd1;
                        column <= pivot_index + 3'd1;
                        state <= UPDATE;
                    end
                end
                UPDATE: begin
                    if (column == 3'd5) begin
                        column <= pivot_index + 3'd1;
                        row <= row + 3'd1;
                        if (row == 3'd4) begin
                            pivot_index <= pivot_index + 3'd1;
                            state <= PIVOT;
                        end
                    end else begin
                        column <= column + 3'd1;
                    end
                end
                BACK: begin
                    if (row != 3'd0 && step == 5'(back_last) + 5'd10) begin
                        row <= row - 3'd1;
                        step <= '0;
                    end else if (row == 3'd0 && step == 5'(back_last) + 5'd11) begin
                        step <= '0;
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (step == 5'd9) begin
                        state <= DISC;
                    end
                end
                DISC: begin
                    step <= '0;
                    if (!inverse_pending) begin
                        if (disc_low) begin
                            outcome <= 3'd3;
                            state <= OUTPUT;
                        end else begin
                            state <= CENTRE;
                        end
                    end
                end
                CENTRE: begin
                    if (step == 5'd30) begin
                        state <= FINISH;
                    end
                end
                FINISH: begin
                    step <= '0;
                    if (centre_outside) begin
                        outcome <= 3'd4;
                        state <= OUTPUT;
                    end else if (q_nonnegative) begin
                        outcome <= 3'd5;
                        state <= OUTPUT;
                    end else if (mean_far) begin
                        outcome <= 3'd6;
                        state <= OUTPUT;
                    end else begin
                        outcome <= 3'd0;
                        state <= CONVERT;
                    end
                end
                CONVERT: begin
                    if (step == 5'd2) begin
                        step <= '0;
                        state <= OUTPUT;
                    end
                end
                OUTPUT: begin
                    if (step == 5'd3) begin
                        state <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // Accepted conic and centre
    logic [179:0] saved_conic;
    logic [31:0]  saved_centre;
    logic         convert_read;
    logic         convert_late;
    logic [1:0]   convert_step;
    logic [1:0]   convert_step_late;

    assign accepted = (outcome == 3'd0);

    // Follow the registered read one cycle after the conversion steps
    always_ff @(posedge clk) begin
        if (rst) begin
            convert_read <= 1'b0;
            convert_late <= 1'b0;
        end else begin
            convert_read <= (state == CONVERT);
            convert_late <= convert_read;
        end
        convert_step <= step[1:0];
        convert_step_late <= convert_step;
    end

    // The conversion takes both file reads from the multiplier's operand
    // registers, one cycle after the read.
    always_ff @(posedge clk) begin
        if (convert_late) begin
            case (convert_step_late)
                2'd0: saved_conic[179:120] <= {coefficient(multiplier_a), coefficient(multiplier_b)};
                2'd1: saved_conic[119:60] <= {coefficient(multiplier_a), coefficient(multiplier_b)};
                default: saved_conic[59:0] <= {coefficient(multiplier_a), coefficient(multiplier_b)};
            endcase
            saved_centre <= {centre_x[15:0], centre_y[15:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            has_fit <= 1'b0;
        end else if (convert_late && convert_step_late == 2'd2) begin
            has_fit <= 1'b1;
        end
    end

    // Window origin and acquisition circle
    logic signed [7:0]  offset_x;
    logic signed [7:0]  offset_y;
    logic [12:0]        square_x;
    logic [12:0]        square_y;
    logic [15:0]        square_r;
    logic [12:0]        wide_x;
    logic [12:0]        wide_y;
    logic [12:0]        part_x_low;
    logic [5:0]         part_x_high;
    logic [12:0]        part_y_low;
    logic [5:0]         part_y_high;
    logic [15:0]        part_r_low;
    logic [11:0]        part_r_high;
    logic signed [29:0] circle_f;
    logic signed [29:0] circle_d;
    logic signed [29:0] circle_e;

    assign offset_x = $signed(next_wx0) - 8'sd64;
    assign offset_y = $signed(next_wy0) - 8'sd64;
    assign circle_d = -(30'(offset_x) <<< 19);
    assign circle_e = -(30'(offset_y) <<< 19);
    assign wide_x = 13'(offset_x);
    assign wide_y = 13'(offset_y);

    // Settled fit
    // Two accepted fits in a row settle when their depths differ by at most
    // a sixteenth of the earlier one.
    logic [46:0]        depth_previous;
    logic               previous_valid;
    logic signed [47:0] depth_change;
    logic               depth_close;

    always_ff @(posedge clk) begin
        depth_change <= $signed({1'b0, depth}) - $signed({1'b0, depth_previous});
        depth_close <= (depth_change <= $signed(48'(depth_previous >> 4))) && (depth_change + $signed(48'(depth_previous >> 4)) >= 0);
        if (state == OUTPUT && step == 5'd0 && accepted) begin
            depth_previous <= depth;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            next_tracking <= 1'b0;
            next_settled <= 1'b0;
            previous_valid <= 1'b0;
        end else if (state == OUTPUT && step == 5'd0) begin
            next_tracking <= accepted;
            next_settled <= accepted & previous_valid & depth_close;
            previous_valid <= accepted;
        end
    end

    always_ff @(posedge clk) begin
        if (state == OUTPUT && step == 5'd0) begin
            if (accepted) begin
                next_wx0 <= window_origin(centre_x[15:8], 8'd64);
                next_wy0 <= window_origin(centre_y[15:8], 8'd32);
            end else begin
                next_wx0 <= window_origin(mean_x, 8'd64);
                next_wy0 <= window_origin(mean_y, 8'd32);
            end
        end
        // Squares in two steps, split at a bit of the second factor
        if (state == OUTPUT && step == 5'd1) begin
            part_x_low <= 13'(wide_x * 13'(wide_x[6:0]));
            part_x_high <= 6'(wide_x[5:0] * wide_x[12:7]);
            part_y_low <= 13'(wide_y * 13'(wide_y[6:0]));
            part_y_high <= 6'(wide_y[5:0] * wide_y[12:7]);
            part_r_low <= 16'(radius * radius[3:0]);
            part_r_high <= 12'(radius * radius[7:4]);
        end
        if (state == OUTPUT && step == 5'd2) begin
            square_x <= part_x_low + {part_x_high, 7'b0};
            square_y <= part_y_low + {part_y_high, 7'b0};
            square_r <= part_r_low + {part_r_high, 4'b0};
        end
        if (state == OUTPUT && step == 5'd3) begin
            circle_f <= (30'(square_x) + 30'(square_y) - 30'(square_r)) <<< 11;
        end
    end

    // Outputs
    logic finish;

    assign finish = (state == OUTPUT) && (step == 5'd3);

    always_ff @(posedge clk) begin
        if (rst) begin
            solve_done <= 1'b0;
            next_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            solve_done <= finish;
            next_valid <= finish;
            result_valid <= finish;
        end
    end

    assign next_slot = batch[0];
    assign next_conic = next_tracking ? saved_conic : {30'sd33554432, 30'sd0, 30'sd33554432, circle_d, circle_e, circle_f};
    assign result_header = {batch, fitted, dropped, accepted, accepted, outcome, 8'd0, last_code};
    assign result_conic = has_fit ? saved_conic : RESET_CONIC;
    assign result_centre = has_fit ? saved_centre : RESET_CENTRE;

endmodule
