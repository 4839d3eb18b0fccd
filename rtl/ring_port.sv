// Register port, ring side

module ring_port (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_req,
  input  logic        ring_we,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic [31:0] ring_rdata,
  output logic        cross_req,
  output logic        cross_we,
  output logic [7:0]  cross_addr,
  output logic [26:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        core_ready
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;
  localparam logic [1:0] RETRY   = 2'd3;

  logic [1:0] state;
  logic       ack_pulse;
  logic       ack_sync;
  logic       ack_seen;
  logic       ack_rise;
  logic       ready_sync;

  // Synchronize the core's acknowledge and ready levels
  sync_cell u_ack_sync (
    .clk (ring_clk),
    .d   (cross_ack),
    .q   (ack_sync)
  );

  sync_cell u_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  // Follow the synchronizer in reset too, so a reset makes no edge
  always_ff @(posedge ring_clk) begin
    ack_seen <= ack_sync;
  end

  assign ack_rise = ack_sync && !ack_seen;

  // Hold the access for the core while the request level is up
  always_ff @(posedge ring_clk) begin
    if (state == IDLE) begin
      cross_we <= ring_we;
      cross_addr <= ring_addr;
      cross_wdata <= ring_wdata[26:0];
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      cross_req <= 1'b0;
      ack_pulse <= 1'b0;
    end else begin
      ack_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (ring_req && ready_sync && !ack_sync) begin
            cross_req <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!ready_sync) begin
            cross_req <= 1'b0;
            state <= RETRY;
          end else if (ack_rise) begin
            cross_req <= 1'b0;
            ack_pulse <= 1'b1;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          // An acknowledge that rises here was raised before the core reset and seen late, so the
          // access is done, although the reset may have erased its write
          if (ack_rise) begin
            ack_pulse <= 1'b1;
            state <= RELEASE;
          end else if (ready_sync && !ack_sync) begin
            cross_req <= 1'b1;
            state <= REQUEST;
          end
        end
      endcase
    end
  end

  // Take the read data that the acknowledge qualifies
  always_ff @(posedge ring_clk) begin
    if (state != IDLE && state != RELEASE && ack_rise) begin
      ring_rdata <= cross_rdata;
    end
  end

  assign ring_ack = ack_pulse;

endmodule
