// AHB-Lite control registers

module kgre_ahb_regs #(
  parameter int NUM_TILES = 16
) (
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        test_mode,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Registers to the crossing
  output logic        reg_grp_en,
  output logic [4:0]  reg_scale,
  output logic [14:0] reg_noise,
  output logic [14:0] reg_rate_cap,
  output logic        config_write,
  output logic [2:0]  error_clear,

  // Status from the crossing
  input  logic [3:0]  fab_status,
  input  logic [2:0]  fab_error,
  input  logic [31:0] fab_result_count
);

  localparam logic [31:0] ID_VALUE       = 32'h4B475245;
  localparam logic        RESET_GRP_EN   = 1'b1;
  localparam logic [4:0]  RESET_SCALE    = 5'd15;
  localparam logic [14:0] RESET_NOISE    = 15'd256;
  localparam logic [14:0] RESET_RATE_CAP = 15'h0F00;
  localparam logic [31:0] NOISE_FLOOR    = 32'd64;
  localparam logic [31:0] NOISE_CEILING  = 32'd16384;

  localparam logic [9:0] WORD_ID           = 10'd0;
  localparam logic [9:0] WORD_CTRL         = 10'd1;
  localparam logic [9:0] WORD_SCALE        = 10'd2;
  localparam logic [9:0] WORD_NOISE        = 10'd3;
  localparam logic [9:0] WORD_RATE_CAP     = 10'd4;
  localparam logic [9:0] WORD_STATUS       = 10'd5;
  localparam logic [9:0] WORD_ERROR        = 10'd6;
  localparam logic [9:0] WORD_RESULT_COUNT = 10'd7;
  localparam logic [9:0] WORD_TILES        = 10'd8;

  logic        address_phase;
  logic        word_write;
  logic [9:0]  word_index;
  logic        write_ctrl;
  logic        write_scale;
  logic        write_noise;
  logic        write_rate_cap;
  logic        write_error;
  logic        register_write;
  logic        register_clock;
  logic [14:0] noise_clamped;
  logic        grp_en_next;
  logic [4:0]  scale_next;
  logic [14:0] noise_next;
  logic [14:0] rate_cap_next;
  logic        read_enable;
  logic        read_clock;
  logic [31:0] read_value;

  // Decode the address phase
  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_write = address_phase & ahb_hwrite & (ahb_hsize == 3'd2);
  assign word_index = ahb_haddr[11:2];

  // Hold the write target for the data phase
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      write_ctrl     <= 1'b0;
      write_scale    <= 1'b0;
      write_noise    <= 1'b0;
      write_rate_cap <= 1'b0;
      write_error    <= 1'b0;
    end else begin
      write_ctrl     <= word_write & (word_index == WORD_CTRL);
      write_scale    <= word_write & (word_index == WORD_SCALE);
      write_noise    <= word_write & (word_index == WORD_NOISE);
      write_rate_cap <= word_write & (word_index == WORD_RATE_CAP);
      write_error    <= word_write & (word_index == WORD_ERROR);
    end
  end

  // Clamp the noise term
  always_comb begin
    if (ahb_hwdata < NOISE_FLOOR) begin
      noise_clamped = NOISE_FLOOR[14:0];
    end else if (ahb_hwdata > NOISE_CEILING) begin
      noise_clamped = NOISE_CEILING[14:0];
    end else begin
      noise_clamped = ahb_hwdata[14:0];
    end
  end

  // Apply the data phase
  assign grp_en_next   = write_ctrl ? ahb_hwdata[0] : reg_grp_en;
  assign scale_next    = write_scale ? ahb_hwdata[4:0] : reg_scale;
  assign noise_next    = write_noise ? noise_clamped : reg_noise;
  assign rate_cap_next = write_rate_cap ? ahb_hwdata[14:0] : reg_rate_cap;

  assign register_write = write_ctrl | write_scale | write_noise | write_rate_cap;
  assign config_write = register_write | write_error;
  assign error_clear = write_error ? ahb_hwdata[2:0] : 3'b000;

  kgre_clock_gate u_register_gate (
    .clk       (fab_clk),
    .enable    (register_write),
    .reset     (fab_rst),
    .test_mode (test_mode),
    .gated_clk (register_clock)
  );

  always_ff @(posedge register_clock) begin
    if (fab_rst) begin
      reg_grp_en   <= RESET_GRP_EN;
      reg_scale    <= RESET_SCALE;
      reg_noise    <= RESET_NOISE;
      reg_rate_cap <= RESET_RATE_CAP;
    end else begin
      reg_grp_en   <= grp_en_next;
      reg_scale    <= scale_next;
      reg_noise    <= noise_next;
      reg_rate_cap <= rate_cap_next;
    end
  end

  // Select the read data
  // A read in the data phase of a write sees that write, so the mux takes the next
  // register values, the clear and the busy flag of the write in progress.
  always_comb begin
    case (word_index)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        read_value = {31'd0, grp_en_next};
      end
      WORD_SCALE: begin
        read_value = {27'd0, scale_next};
      end
      WORD_NOISE: begin
        read_value = {17'd0, noise_next};
      end
      WORD_RATE_CAP: begin
        read_value = {17'd0, rate_cap_next};
      end
      WORD_STATUS: begin
        read_value = {28'd0, fab_status[3] | config_write, fab_status[2:0]};
      end
      WORD_ERROR: begin
        read_value = {29'd0, fab_error & ~error_clear};
      end
      WORD_RESULT_COUNT: begin
        read_value = fab_result_count;
      end
      WORD_TILES: begin
        read_value = 32'(NUM_TILES);
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  // Register the read data
  assign read_enable = address_phase & ~ahb_hwrite;

  kgre_clock_gate u_read_gate (
    .clk       (fab_clk),
    .enable    (read_enable),
    .reset     (fab_rst),
    .test_mode (test_mode),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (fab_rst) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_value;
    end
  end

  // Drive the response
  // The ready flop is cleared in reset and masked by the synchronized reset itself, so that
  // the port is low in every reset cycle and in the first cycle after release.
  logic response_ready;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= 1'b1;
    end
  end

  assign ahb_hreadyout = response_ready & ~fab_rst;

  assign ahb_hresp = 1'b0;

endmodule
