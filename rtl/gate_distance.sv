// Conic distance weight

module gate_distance (
  input  logic         clk,
  input  logic         event_valid,
  input  logic [7:0]   event_x,
  input  logic [7:0]   event_y,
  input  logic         event_parity,
  input  logic [179:0] conic0,
  input  logic [179:0] conic1,
  input  logic [1:0]   conic_reset,
  input  logic [1:0]   slot_tracking,
  input  logic [4:0]   cfg_band_track,
  input  logic [4:0]   cfg_band_acquire,
  output logic         within_half,
  output logic         within_band,
  output logic         within_double
);

  // Radius-24 circle around (128, 96) in s3.26, {A, B, C, D, E, F}
  localparam logic [179:0] RESET_CONIC = {30'h0200_0000, 30'd0, 30'h0200_0000, 30'd0, 30'd0, 30'h3FEE_0000};

  function automatic logic [179:0] conic_of(input logic parity);
    if (parity) begin
      return conic_reset[1] ? RESET_CONIC : conic1;
    end
    return conic_reset[0] ? RESET_CONIC : conic0;
  endfunction

  // Rows of a signed product with an 8-bit coordinate, modulo the row width.
  // The sign row is inverted and its +1 is the last row.
  function automatic logic [8:0][39:0] product_rows(input logic [29:0] coefficient, input logic [7:0] factor);
    logic [39:0] wide;
    wide = 40'($signed(coefficient));
    for (int i = 0; i < 7; i++) begin
      product_rows[i] = factor[i] ? (wide << i) : 40'd0;
    end
    product_rows[7] = factor[7] ? ~(wide << 7) : 40'd0;
    product_rows[8] = {39'd0, factor[7]};
  endfunction

  function automatic logic [8:0][47:0] wide_product_rows(input logic [39:0] value, input logic [7:0] factor);
    logic [47:0] wide;
    wide = 48'($signed(value));
    for (int i = 0; i < 7; i++) begin
      wide_product_rows[i] = factor[i] ? (wide << i) : 48'd0;
    end
    wide_product_rows[7] = factor[7] ? ~(wide << 7) : 48'd0;
    wide_product_rows[8] = {47'd0, factor[7]};
  endfunction

  logic [8:1] parity;
  logic [6:1] valid;

  always_ff @(posedge clk) begin
    parity <= {parity[7:1], event_parity};
    valid <= {valid[5:1], event_valid};
  end

  // Centre the coordinates
  logic [7:0] x_centred;
  logic [7:0] y_centred;
  logic [7:0] xc [1:5];
  logic [7:0] yc [1:5];

  assign x_centred = {~event_x[7], event_x[6:0]};
  assign y_centred = event_y - 8'd96;

  always_ff @(posedge clk) begin
    xc[1] <= x_centred;
    yc[1] <= y_centred;
    for (int stage = 2; stage <= 5; stage++) begin
      xc[stage] <= xc[stage-1];
      yc[stage] <= yc[stage-1];
    end
  end

  // Compress the coordinate products to carry-save pairs. Events are at
  // least two cycles apart, so each compressor forms A xc and B yc in an
  // event's cycle 1 and C yc and B xc in its cycle 2. The operands are
  // chosen a cycle ahead, so that the arrays start on their own registers.
  logic [179:0] conic_c0;
  logic [179:0] conic_c1;
  logic [29:0]  first_coefficient;
  logic [7:0]   first_factor;
  logic [29:0]  second_coefficient;
  logic [7:0]   second_factor;
  logic [39:0]  first_sum;
  logic [39:0]  first_carry;
  logic [39:0]  second_sum;
  logic [39:0]  second_carry;

  assign conic_c0 = conic_of(event_parity);
  assign conic_c1 = conic_of(parity[1]);

  always_ff @(posedge clk) begin
    first_coefficient <= event_valid ? conic_c0[179:150] : conic_c1[119:90];
    first_factor <= event_valid ? x_centred : yc[1];
    second_coefficient <= event_valid ? conic_c0[149:120] : conic_c1[149:120];
    second_factor <= event_valid ? y_centred : xc[1];
  end

  gate_compress #(.WIDTH(40), .COUNT(9)) u_first (
    .rows  (product_rows(first_coefficient, first_factor)),
    .sum   (first_sum),
    .carry (first_carry)
  );

  gate_compress #(.WIDTH(40), .COUNT(9)) u_second (
    .rows  (product_rows(second_coefficient, second_factor)),
    .sum   (second_sum),
    .carry (second_carry)
  );

  logic [3:0][39:0] products;
  logic [3:0][39:0] products_held;

  always_ff @(posedge clk) begin
    products <= {second_carry, second_sum, first_carry, first_sum};
    products_held <= products;
  end

  // Collect A xc, B xc, B yc and C yc pairs in cycle 3
  logic [7:0][39:0] products3;

  assign products3 = {products[1], products[0], products_held[3], products_held[2],
                      products[3], products[2], products_held[1], products_held[0]};

  // Combine into U = A xc + B yc + 2^7 D, V = C yc + 2^7 E and the
  // gradient, so that Q = xc U + yc V + 2^14 F
  logic [179:0] conic_c2;
  logic [29:0]  d_coefficient;
  logic [29:0]  e_coefficient;
  logic [39:0]  d_term;
  logic [39:0]  e_term;
  logic [39:0]  u_sum;
  logic [39:0]  u_carry;
  logic [39:0]  v_sum;
  logic [39:0]  v_carry;
  logic [39:0]  gx_sum;
  logic [39:0]  gx_carry;
  logic [39:0]  gy_sum;
  logic [39:0]  gy_carry;

  assign conic_c2 = conic_of(parity[2]);

  always_ff @(posedge clk) begin
    d_coefficient <= conic_c2[89:60];
    e_coefficient <= conic_c2[59:30];
  end

  assign d_term = 40'($signed(d_coefficient)) << 7;
  assign e_term = 40'($signed(e_coefficient)) << 7;

  gate_compress #(.WIDTH(40), .COUNT(5)) u_u (
    .rows  ({products3[0], products3[1], products3[4], products3[5], d_term}),
    .sum   (u_sum),
    .carry (u_carry)
  );

  gate_compress #(.WIDTH(40), .COUNT(3)) u_v (
    .rows  ({products3[6], products3[7], e_term}),
    .sum   (v_sum),
    .carry (v_carry)
  );

  gate_compress #(.WIDTH(40), .COUNT(5)) u_gx (
    .rows  ({products3[0] << 1, products3[1] << 1, products3[4], products3[5], d_term}),
    .sum   (gx_sum),
    .carry (gx_carry)
  );

  gate_compress #(.WIDTH(40), .COUNT(5)) u_gy (
    .rows  ({products3[2], products3[3], products3[6] << 1, products3[7] << 1, e_term}),
    .sum   (gy_sum),
    .carry (gy_carry)
  );

  logic [7:0][39:0] pairs4;

  always_ff @(posedge clk) begin
    pairs4 <= {gy_carry, gy_sum, gx_carry, gx_sum, v_carry, v_sum, u_carry, u_sum};
  end

  // Resolve U, V and the gradient
  logic [39:0] u_value;
  logic [39:0] v_value;
  logic [39:0] gx_value;
  logic [39:0] gy_value;

  gate_adder #(.WIDTH(40)) u_u_add (.a(pairs4[0]), .b(pairs4[1]), .sum(u_value));
  gate_adder #(.WIDTH(40)) u_v_add (.a(pairs4[2]), .b(pairs4[3]), .sum(v_value));
  gate_adder #(.WIDTH(40)) u_gx_add (.a(pairs4[4]), .b(pairs4[5]), .sum(gx_value));
  gate_adder #(.WIDTH(40)) u_gy_add (.a(pairs4[6]), .b(pairs4[7]), .sum(gy_value));

  logic [39:0] u5;
  logic [39:0] v5;
  logic [39:0] gx5;
  logic [39:0] gy5;

  always_ff @(posedge clk) begin
    u5 <= u_value;
    v5 <= v_value;
    gx5 <= gx_value;
    gy5 <= gy_value;
  end

  // Clamp a value shifted by 20 to a magnitude of 2^17 - 1. The result is
  // m and a flag n with magnitude m + n, which avoids a negation.
  function automatic logic [17:0] gradient_clamp(input logic [39:0] value);
    logic        negative;
    logic [19:0] folded;
    logic        overflow;
    negative = value[39];
    folded = value[39:20] ^ {20{negative}};
    overflow = (folded[19:17] != 3'd0) | (negative & (&folded[16:0]));
    return overflow ? {1'b0, 17'h1FFFF} : {negative, folded[16:0]};
  endfunction

  // Compress Q and fold the gradient
  logic [179:0] conic_c4;
  logic [29:0]  f_coefficient;
  logic [47:0]  f_term;
  logic [47:0]  q_sum;
  logic [47:0]  q_carry;

  assign conic_c4 = conic_of(parity[4]);

  always_ff @(posedge clk) begin
    f_coefficient <= conic_c4[29:0];
  end

  assign f_term = 48'($signed(f_coefficient)) << 14;

  gate_compress #(.WIDTH(48), .COUNT(19)) u_q (
    .rows  ({wide_product_rows(u5, xc[5]), wide_product_rows(v5, yc[5]), f_term}),
    .sum   (q_sum),
    .carry (q_carry)
  );

  logic [47:0] q_sum6;
  logic [47:0] q_carry6;
  logic [17:0] gx6;
  logic [17:0] gy6;

  always_ff @(posedge clk) begin
    q_sum6 <= q_sum;
    q_carry6 <= q_carry;
    gx6 <= gradient_clamp(gx5);
    gy6 <= gradient_clamp(gy5);
  end

  // Rows of (m + n)^2 = m^2 + n (2 m + 1). Row i of m^2 holds m_i 2^2i and
  // the cross terms m_i m_j 2^(i+j+1) for j > i, which halves the array.
  function automatic logic [18:0][35:0] gradient_square_rows(input logic [17:0] folded);
    logic [35:0] magnitude;
    magnitude = 36'(folded[16:0]);
    for (int i = 0; i < 17; i++) begin
      gradient_square_rows[i] = folded[i] ? (((magnitude >> (i + 1)) << (2 * i + 2)) | (36'd1 << (2 * i))) : 36'd0;
    end
    gradient_square_rows[17] = folded[17] ? (magnitude << 1) : 36'd0;
    gradient_square_rows[18] = {35'd0, folded[17]};
  endfunction

  // Resolve Q. One array squares Gxs in cycle 6 and Gys in cycle 7.
  logic [47:0] q_value;
  logic [17:0] gy7;
  logic [17:0] square_input;
  logic [35:0] square_sum;
  logic [35:0] square_carry;

  gate_adder #(.WIDTH(48)) u_q_add (.a(q_sum6), .b(q_carry6), .sum(q_value));

  assign square_input = valid[6] ? gx6 : gy7;

  gate_compress #(.WIDTH(36), .COUNT(19)) u_square (
    .rows  (gradient_square_rows(square_input)),
    .sum   (square_sum),
    .carry (square_carry)
  );

  logic [47:0]      q7;
  logic [1:0][35:0] square_pair;
  logic [1:0][35:0] square_held;

  always_ff @(posedge clk) begin
    q7 <= q_value;
    gy7 <= gy6;
    square_pair <= {square_carry, square_sum};
    square_held <= square_pair;
  end

  // Clamp Q shifted by 20 to a magnitude of 2^23 - 1, folded the same way
  function automatic logic [23:0] distance_clamp(input logic [47:0] value);
    logic        negative;
    logic [27:0] folded;
    logic        overflow;
    negative = value[47];
    folded = value[47:20] ^ {28{negative}};
    overflow = (folded[27:23] != 5'd0) | (negative & (&folded[22:0]));
    return overflow ? {1'b0, 23'h7FFFFF} : {negative, folded[22:0]};
  endfunction

  logic [4:0] band;

  assign band = slot_tracking[parity[8]] ? cfg_band_track : cfg_band_acquire;

  logic [23:0] q8;
  logic [23:0] q9;
  logic [9:0]  band9;

  always_ff @(posedge clk) begin
    q8 <= distance_clamp(q7);
    q9 <= q8;
    band9 <= band * band;
  end

  // Add the two squares in carry-save form. The square rows are all
  // non-negative and sum below 2^36, so the pair is exact and can be
  // scaled by the band row by row.
  logic [35:0] gradient_sum;
  logic [35:0] gradient_carry;
  logic [35:0] gradient9 [2];

  gate_compress #(.WIDTH(36), .COUNT(4)) u_gradient (
    .rows  ({square_held, square_pair}),
    .sum   (gradient_sum),
    .carry (gradient_carry)
  );

  always_ff @(posedge clk) begin
    gradient9[0] <= gradient_sum;
    gradient9[1] <= gradient_carry;
  end

  // Compress L = Qs^2 and R = delta^2 (Gxs^2 + Gys^2)
  function automatic logic [24:0][49:0] distance_square_rows(input logic [23:0] folded);
    logic [49:0] magnitude;
    magnitude = 50'(folded[22:0]);
    for (int i = 0; i < 23; i++) begin
      distance_square_rows[i] = folded[i] ? (((magnitude >> (i + 1)) << (2 * i + 2)) | (50'd1 << (2 * i))) : 50'd0;
    end
    distance_square_rows[23] = folded[23] ? (magnitude << 1) : 50'd0;
    distance_square_rows[24] = {49'd0, folded[23]};
  endfunction

  function automatic logic [9:0][49:0] band_rows(input logic [35:0] gradient, input logic [9:0] band_square);
    for (int i = 0; i < 10; i++) begin
      band_rows[i] = band_square[i] ? (50'(gradient) << i) : 50'd0;
    end
  endfunction

  logic [49:0] left_sum;
  logic [49:0] left_carry;
  logic [49:0] right_sum;
  logic [49:0] right_carry;

  gate_compress #(.WIDTH(50), .COUNT(25)) u_left (
    .rows  (distance_square_rows(q9)),
    .sum   (left_sum),
    .carry (left_carry)
  );

  gate_compress #(.WIDTH(50), .COUNT(20)) u_right (
    .rows  ({band_rows(gradient9[0], band9), band_rows(gradient9[1], band9)}),
    .sum   (right_sum),
    .carry (right_carry)
  );

  logic [49:0] left10 [2];
  logic [49:0] right10 [2];

  always_ff @(posedge clk) begin
    left10[0] <= left_sum;
    left10[1] <= left_carry;
    right10[0] <= right_sum;
    right10[1] <= right_carry;
  end

  // Compare at the three distance steps by the sign of a difference, taken
  // modulo 2^50 from the carry-save pairs: y - x = y + ~x + 1
  function automatic logic [4:0][49:0] difference_rows(input logic [49:0] y_sum, input logic [49:0] y_carry,
                                                       input logic [49:0] x_sum, input logic [49:0] x_carry);
    return {y_sum, y_carry, ~x_sum, ~x_carry, 50'd2};
  endfunction

  logic [49:0] half_sum;
  logic [49:0] half_carry;
  logic [49:0] band_sum;
  logic [49:0] band_carry;
  logic [49:0] double_sum;
  logic [49:0] double_carry;
  logic [49:0] half_difference;
  logic [49:0] band_difference;
  logic [49:0] double_difference;

  gate_compress #(.WIDTH(50), .COUNT(5)) u_half (
    .rows  (difference_rows(right10[0], right10[1], left10[0] << 2, left10[1] << 2)),
    .sum   (half_sum),
    .carry (half_carry)
  );

  gate_compress #(.WIDTH(50), .COUNT(5)) u_band (
    .rows  (difference_rows(right10[0], right10[1], left10[0], left10[1])),
    .sum   (band_sum),
    .carry (band_carry)
  );

  gate_compress #(.WIDTH(50), .COUNT(5)) u_double (
    .rows  (difference_rows(right10[0] << 2, right10[1] << 2, left10[0], left10[1])),
    .sum   (double_sum),
    .carry (double_carry)
  );

  gate_adder #(.WIDTH(50)) u_half_add (.a(half_sum), .b(half_carry), .sum(half_difference));
  gate_adder #(.WIDTH(50)) u_band_add (.a(band_sum), .b(band_carry), .sum(band_difference));
  gate_adder #(.WIDTH(50)) u_double_add (.a(double_sum), .b(double_carry), .sum(double_difference));

  always_ff @(posedge clk) begin
    within_half <= ~half_difference[49];
    within_band <= ~band_difference[49];
    within_double <= ~double_difference[49];
  end

endmodule
