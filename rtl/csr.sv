// Configuration and status registers

module csr (
  input  logic        clk,
  input  logic        rst,
  input  logic        cross_req,
  input  logic        cross_we,
  input  logic [7:0]  cross_addr,
  input  logic [26:0] cross_wdata,
  output logic        cross_ack,
  output logic [31:0] cross_rdata,
  output logic        core_ready,
  input  logic        tracking,
  input  logic        init_active,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_pass,
  output logic [15:0] cfg_timebase,
  output logic [7:0]  cfg_increment_on,
  output logic [7:0]  cfg_increment_off,
  output logic [3:0]  cfg_tau,
  output logic [4:0]  cfg_band_track,
  output logic [4:0]  cfg_band_acquire,
  output logic [7:0]  cfg_min_fitted,
  output logic [2:0]  cfg_forget,
  output logic [3:0]  cfg_glint_radius,
  output logic [7:0]  cfg_glint_threshold,
  output logic [3:0]  cfg_glint_age,
  output logic [7:0]  cfg_acquire_radius,
  input  logic        count_event,
  input  logic        count_reject,
  input  logic        count_fitted,
  input  logic        count_dropped,
  input  logic        count_glinted,
  input  logic        count_batch,
  input  logic        count_lost
);

  localparam logic [7:0] ID       = 8'h00;
  localparam logic [7:0] STATUS   = 8'h01;
  localparam logic [7:0] TIMEBASE = 8'h02;
  localparam logic [7:0] SURFACE  = 8'h03;
  localparam logic [7:0] GATE     = 8'h04;
  localparam logic [7:0] GLINT    = 8'h05;
  localparam logic [7:0] ACQUIRE  = 8'h06;
  localparam logic [7:0] EVENTS   = 8'h08;

  localparam logic [31:0] ID_VALUE = 32'h5054_0001;
  localparam int COUNTERS = 7;

  logic                    req_sync;
  logic                    req_seen;
  logic                    access;
  logic                    write;
  logic [COUNTERS-1:0]     count_pulse;
  logic [COUNTERS-1:0]     count_write;
  logic [31:0]             counter [COUNTERS];
  logic [31:0]             read_value;

  // Report reset to the ring side
  always_ff @(posedge clk) begin
    core_ready <= !rst;
  end

  // Synchronize the request level
  sync_cell u_req_sync (
    .clk (clk),
    .d   (cross_req),
    .q   (req_sync)
  );

  // Follow the synchronizer in reset too, so a request held across reset is not taken
  always_ff @(posedge clk) begin
    req_seen <= req_sync;
  end

  assign access = req_sync && !req_seen && !rst;
  assign write = access && cross_we;

  // Raise the acknowledge after the access and drop it with the request
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_ack <= 1'b0;
    end else if (access) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_timebase <= 16'd1000;
      cfg_increment_on <= 8'd64;
      cfg_increment_off <= 8'd32;
      cfg_tau <= 4'd2;
      cfg_band_track <= 5'd3;
      cfg_band_acquire <= 5'd24;
      cfg_min_fitted <= 8'd32;
      cfg_forget <= 3'd1;
      cfg_glint_radius <= 4'd3;
      cfg_glint_threshold <= 8'd224;
      cfg_glint_age <= 4'd6;
      cfg_acquire_radius <= 8'd24;
    end else if (write) begin
      case (cross_addr)
        TIMEBASE: begin
          cfg_timebase <= cross_wdata[15:0];
        end
        SURFACE: begin
          cfg_increment_on <= cross_wdata[7:0];
          cfg_increment_off <= cross_wdata[15:8];
          cfg_tau <= cross_wdata[19:16];
        end
        GATE: begin
          cfg_band_track <= cross_wdata[4:0];
          cfg_band_acquire <= cross_wdata[12:8];
          cfg_min_fitted <= cross_wdata[23:16];
          cfg_forget <= cross_wdata[26:24];
        end
        GLINT: begin
          cfg_glint_radius <= cross_wdata[3:0];
          cfg_glint_threshold <= cross_wdata[15:8];
          cfg_glint_age <= cross_wdata[19:16];
        end
        ACQUIRE: begin
          cfg_acquire_radius <= cross_wdata[7:0];
        end
        default: ;
      endcase
    end
  end

  // Counters, where a write wins over the count of its cycle
  assign count_pulse = {count_lost, count_batch, count_glinted, count_dropped,
                        count_fitted, count_reject, count_event};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    assign count_write[index] = write && (cross_addr == EVENTS + 8'(index));

    always_ff @(posedge clk) begin
      if (rst || count_write[index]) begin
        counter[index] <= '0;
      end else if (count_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Read mux
  always_comb begin
    case (cross_addr)
      ID:       read_value = ID_VALUE;
      STATUS:   read_value = {27'd0, mbist_pass, mbist_done, mbist_running, init_active, tracking};
      TIMEBASE: read_value = {16'd0, cfg_timebase};
      SURFACE:  read_value = {12'd0, cfg_tau, cfg_increment_off, cfg_increment_on};
      GATE:     read_value = {5'd0, cfg_forget, cfg_min_fitted, 3'd0, cfg_band_acquire, 3'd0, cfg_band_track};
      GLINT:    read_value = {12'd0, cfg_glint_age, cfg_glint_threshold, 4'd0, cfg_glint_radius};
      ACQUIRE:  read_value = {24'd0, cfg_acquire_radius};
      8'h08:    read_value = counter[0];
      8'h09:    read_value = counter[1];
      8'h0A:    read_value = counter[2];
      8'h0B:    read_value = counter[3];
      8'h0C:    read_value = counter[4];
      8'h0D:    read_value = counter[5];
      8'h0E:    read_value = counter[6];
      default:  read_value = '0;
    endcase
  end

  // Hold the read data for the ring side while the acknowledge is up
  always_ff @(posedge clk) begin
    if (access) begin
      cross_rdata <= read_value;
    end
  end

endmodule
