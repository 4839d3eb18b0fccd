// Test access port controller

module tap (
  input  logic         tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  output logic         tap_tdo_en,
  output logic         tap_bsr_capture,
  output logic         tap_bsr_shift,
  output logic         tap_bsr_update,
  output logic         tap_bsr_extest,
  input  logic         tap_bsr_tdo,
  output logic         mbist_start,
  output logic         mbist_order,
  output logic         mbist_clear,
  input  logic [169:0] mbist_status,
  input  logic         mbist_done
);

  localparam logic [3:0] EXIT2_DR   = 4'h0;
  localparam logic [3:0] EXIT1_DR   = 4'h1;
  localparam logic [3:0] SHIFT_DR   = 4'h2;
  localparam logic [3:0] PAUSE_DR   = 4'h3;
  localparam logic [3:0] SELECT_IR  = 4'h4;
  localparam logic [3:0] UPDATE_DR  = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR  = 4'h7;
  localparam logic [3:0] EXIT2_IR   = 4'h8;
  localparam logic [3:0] EXIT1_IR   = 4'h9;
  localparam logic [3:0] SHIFT_IR   = 4'hA;
  localparam logic [3:0] PAUSE_IR   = 4'hB;
  localparam logic [3:0] IDLE       = 4'hC;
  localparam logic [3:0] UPDATE_IR  = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET      = 4'hF;

  localparam logic [3:0] EXTEST       = 4'b0000;
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] SAMPLE       = 4'b0010;
  localparam logic [3:0] MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h10EA_7001;
  localparam int STATUS_BITS = 170;

  logic [3:0]             state;
  logic [3:0]             state_next;
  logic [3:0]             tms_history;
  logic                   force_reset;
  logic [3:0]             ir;
  logic [3:0]             ir_shift;
  logic [STATUS_BITS-1:0] dr_shift;
  logic [2:0]             ctrl;
  logic                   done_sync;
  logic                   select_bsr;
  logic                   serial_out;

  // Track the last four TMS values, so five ones force Test-Logic-Reset from any state
  always_ff @(posedge tck) begin
    tms_history <= {tms_history[2:0], tap_tms};
  end

  assign force_reset = &{tms_history, tap_tms};

  // Step the controller
  always_comb begin
    case (state)
      RESET:      state_next = tap_tms ? RESET     : IDLE;
      IDLE:       state_next = tap_tms ? SELECT_DR : IDLE;
      SELECT_DR:  state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tap_tms ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   state_next = tap_tms ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   state_next = tap_tms ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  state_next = tap_tms ? SELECT_DR : IDLE;
      SELECT_IR:  state_next = tap_tms ? RESET     : CAPTURE_IR;
      CAPTURE_IR: state_next = tap_tms ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   state_next = tap_tms ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   state_next = tap_tms ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
      default:    state_next = tap_tms ? SELECT_DR : IDLE;
    endcase
    if (force_reset) begin
      state_next = RESET;
    end
  end

  always_ff @(posedge tck) begin
    state <= state_next;
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    if (state_next == RESET) begin
      ir <= IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // Synchronize the BIST done level, which qualifies the held status
  sync_cell u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  // Share one shift register between the data registers, entered at the selected length.
  // Bits above the selected length are don't-care, so every capture loads the gated status.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= done_sync ? mbist_status : '0;
      case (ir)
        IDCODE:       dr_shift[31:0] <= IDCODE_VALUE;
        MBIST_CTRL:   dr_shift[2:0] <= ctrl;
        MBIST_STATUS: ;
        default:      dr_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= {tap_tdi, dr_shift[STATUS_BITS-1:1]};
      case (ir)
        IDCODE:       dr_shift[31] <= tap_tdi;
        MBIST_CTRL:   dr_shift[2] <= tap_tdi;
        MBIST_STATUS: ;
        default:      dr_shift[0] <= tap_tdi;
      endcase
    end
  end

  // Hold the BIST controls until rewritten or reset. An update that leaves
  // Update-DR with TMS high waits for the next TMS low and is dropped in
  // Test-Logic-Reset, so five TMS-high cycles from any DR state change nothing.
  logic ctrl_pending;

  always_ff @(posedge tck) begin
    if (state_next == RESET) begin
      ctrl <= '0;
      ctrl_pending <= 1'b0;
    end else if (state == UPDATE_DR && ir == MBIST_CTRL) begin
      if (tap_tms) begin
        ctrl_pending <= 1'b1;
      end else begin
        ctrl <= dr_shift[2:0];
      end
    end else if (ctrl_pending && !tap_tms) begin
      ctrl <= dr_shift[2:0];
      ctrl_pending <= 1'b0;
    end
  end

  assign mbist_start = ctrl[0];
  assign mbist_order = ctrl[1];
  assign mbist_clear = ctrl[2];

  // Register the boundary register controls on the falling edge, so that
  // the pads never see a decode transient while the state or IR changes
  assign select_bsr = (ir == EXTEST) || (ir == SAMPLE);

  always_ff @(negedge tck) begin
    tap_bsr_capture <= select_bsr && (state == CAPTURE_DR);
    tap_bsr_shift <= select_bsr && (state == SHIFT_DR);
    tap_bsr_update <= select_bsr && (state == UPDATE_DR);
    tap_bsr_extest <= (ir == EXTEST);
  end

  // Drive TDO from the falling edge, and low outside the shift states
  always_comb begin
    if (state == SHIFT_IR) begin
      serial_out = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      serial_out = select_bsr ? tap_bsr_tdo : dr_shift[0];
    end else begin
      serial_out = 1'b0;
    end
  end

  always_ff @(negedge tck) begin
    tap_tdo <= serial_out;
    tap_tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
  end

endmodule
