// Window origin and slot times

module gate_slots (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_valid,
  input  logic        event_first,
  input  logic [7:0]  event_x,
  input  logic [7:0]  event_y,
  input  logic [12:0] event_code,
  input  logic [7:0]  next_origin_x,
  input  logic [7:0]  next_origin_y,
  input  logic [12:0] now_code,
  output logic        in_window,
  output logic        column_valid,
  output logic [12:0] column_time,
  output logic        row_valid,
  output logic [12:0] row_time
);

  localparam int COLUMNS = 128;
  localparam int ROWS = 64;

  logic [7:0]         origin_x;
  logic [7:0]         origin_y;
  logic [COLUMNS-1:0] column_live;
  logic [12:0]        column_stamp [COLUMNS];
  logic [ROWS-1:0]    row_live;
  logic [12:0]        row_stamp [ROWS];

  // Decode the move in the event's cycle 1. The origin may change here,
  // because the next event reaches cycle 1 at least two cycles later.
  logic       move;
  logic [7:0] window_x;
  logic [7:0] window_y;

  assign move = event_valid & event_first;
  assign window_x = move ? next_origin_x : origin_x;
  assign window_y = move ? next_origin_y : origin_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      origin_x <= 8'd64;
      origin_y <= 8'd64;
    end else if (move) begin
      origin_x <= next_origin_x;
      origin_y <= next_origin_y;
    end
  end

  // Find the slots whose column or row changes. With the origin at most 128,
  // slot c holds column 128 * page + c, and slot r holds row 64 * page + r.
  function automatic logic column_page(input logic [6:0] slot, input logic [7:0] origin);
    return origin[7] | (slot < origin[6:0]);
  endfunction

  function automatic logic [1:0] row_page(input logic [5:0] slot, input logic [7:0] origin);
    return origin[7:6] + 2'(slot < origin[5:0]);
  endfunction

  logic [COLUMNS-1:0] column_move_early;
  logic [ROWS-1:0]    row_move_early;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      column_move_early[c] = move & (column_page(7'(c), origin_x) != column_page(7'(c), next_origin_x));
    end
    for (int r = 0; r < ROWS; r++) begin
      row_move_early[r] = move & (row_page(6'(r), origin_y) != row_page(6'(r), next_origin_y));
    end
  end

  // Register the slot enables and the event's own move for cycle 2
  logic [COLUMNS-1:0] column_move;
  logic [ROWS-1:0]    row_move;
  logic               own_column_move;
  logic               own_row_move;
  logic [12:0]        own_column_code;
  logic [12:0]        own_row_code;
  logic [12:0]        stamp_code;
  logic               window_early;
  logic               window_late;
  logic [8:0]         offset_x;
  logic [8:0]         offset_y;
  logic               own_column_early;
  logic               own_row_early;

  assign offset_x = {1'b0, event_x} - {1'b0, window_x};
  assign offset_y = {1'b0, event_y} - {1'b0, window_y};
  assign window_early = (offset_x[8:7] == 2'b00) & (offset_y[8:6] == 3'b000);
  assign own_column_early = move & (column_page(event_x[6:0], origin_x) != column_page(event_x[6:0], next_origin_x));
  assign own_row_early = move & (row_page(event_y[5:0], origin_y) != row_page(event_y[5:0], next_origin_y));

  always_ff @(posedge clk) begin
    if (rst) begin
      column_move <= '0;
      row_move <= '0;
      own_column_move <= 1'b0;
      own_row_move <= 1'b0;
    end else begin
      column_move <= column_move_early;
      row_move <= row_move_early;
      own_column_move <= own_column_early;
      own_row_move <= own_row_early;
    end
    // Masked copies of the code feed the lookups, so that they stay
    // separate from the stamp register that drives all 192 slots
    own_column_code <= {13{own_column_early}} & event_code;
    own_row_code <= {13{own_row_early}} & event_code;
    stamp_code <= event_code;
    window_late <= window_early;
  end

  // Share the slot read ports between events and the aging scan. The read
  // index is registered a cycle ahead from the scan counter's next value.
  logic        lookup_valid;
  logic [6:0]  scan_column;
  logic [5:0]  scan_row;
  logic [6:0]  read_column;
  logic [5:0]  read_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      scan_column <= '0;
      scan_row <= '0;
      read_column <= '0;
      read_row <= '0;
    end else begin
      lookup_valid <= event_valid;
      if (~lookup_valid) begin
        scan_column <= scan_column + 7'd1;
        scan_row <= scan_row + 6'd1;
      end
      if (event_valid) begin
        read_column <= event_x[6:0];
        read_row <= event_y[5:0];
      end else if (lookup_valid) begin
        read_column <= scan_column;
        read_row <= scan_row;
      end else begin
        read_column <= scan_column + 7'd1;
        read_row <= scan_row + 6'd1;
      end
    end
  end

  // Register the looked-up slots, with the event's own move applied
  logic        scan_check;
  logic [6:0]  check_column;
  logic [5:0]  check_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_check <= 1'b0;
    end else begin
      scan_check <= ~lookup_valid;
    end
    check_column <= read_column;
    check_row <= read_row;
    in_window <= window_late;
    column_valid <= own_column_move | column_live[read_column];
    column_time <= own_column_move ? own_column_code : column_stamp[read_column];
    row_valid <= own_row_move | row_live[read_row];
    row_time <= own_row_move ? own_row_code : row_stamp[read_row];
  end

  // Retire slots 4,096 codes or more behind the time base
  logic [12:0] column_age;
  logic [12:0] row_age;
  logic        column_expired;
  logic        row_expired;

  assign column_age = now_code - column_time;
  assign row_age = now_code - row_time;
  assign column_expired = scan_check & column_age[12];
  assign row_expired = scan_check & row_age[12];

  // Update slot times; a move wins over the scan
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (rst) begin
        column_live[c] <= 1'b0;
      end else if (column_move[c]) begin
        column_live[c] <= 1'b1;
      end else if (column_expired & (check_column == 7'(c))) begin
        column_live[c] <= 1'b0;
      end
      if (column_move[c]) begin
        column_stamp[c] <= stamp_code;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (rst) begin
        row_live[r] <= 1'b0;
      end else if (row_move[r]) begin
        row_live[r] <= 1'b1;
      end else if (row_expired & (check_row == 6'(r))) begin
        row_live[r] <= 1'b0;
      end
      if (row_move[r]) begin
        row_stamp[r] <= stamp_code;
      end
    end
  end

endmodule
