// Configuration and status crossing

module kgre_cfg_cdc (
  // Fabric side
  input  logic        fab_clk,
  input  logic        fab_rst,
  input  logic        reg_grp_en,
  input  logic [4:0]  reg_scale,
  input  logic [14:0] reg_noise,
  input  logic [14:0] reg_rate_cap,
  input  logic        config_write,
  input  logic [2:0]  error_clear,
  output logic [3:0]  fab_status,
  output logic [2:0]  fab_error,
  output logic [31:0] fab_result_count,

  // Core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        gram_valid,
  input  logic        build_busy,
  input  logic        frame_error,
  input  logic        repeated_user,
  input  logic        pivot_clamp,
  input  logic        result_accepted,
  output logic        cfg_grp_en,
  output logic [4:0]  cfg_scale,
  output logic [14:0] cfg_noise,
  output logic [14:0] cfg_rate_cap
);

  localparam logic        RESET_GRP_EN   = 1'b1;
  localparam logic [4:0]  RESET_SCALE    = 5'd15;
  localparam logic [14:0] RESET_NOISE    = 15'd256;
  localparam logic [14:0] RESET_RATE_CAP = 15'h0F00;

  logic        core_running;
  logic        core_in_reset;
  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;

  logic        pending;
  logic [2:0]  clear_request;
  logic        idle;
  logic        start;
  logic        reset_load;
  logic        held_clock;
  logic        held_grp_en;
  logic [4:0]  held_scale;
  logic [14:0] held_noise;
  logic [14:0] held_rate_cap;
  logic [2:0]  held_clear;

  logic        capture;
  logic        config_clock;
  logic [2:0]  error_flags;
  logic [2:0]  error_events;
  logic [2:0]  error_cleared;
  logic        gram_valid_level;
  logic        build_busy_level;
  logic [31:0] result_gray;

  logic [1:0]  status_seen;
  logic [2:0]  error_seen;
  logic [2:0]  error_hidden;
  logic [31:0] result_gray_seen;

  // Synchronize the core state
  // The fabric copies of core state are cleared by the core reset as seen here,
  // not by the fabric reset, so they stay valid across a fabric reset.
  kgre_reset_sync u_core_reset_sync (
    .clk        (fab_clk),
    .reset_n_in (core_running),
    .reset_out  (core_in_reset)
  );

  kgre_sync u_acknowledge_sync (
    .clk      (fab_clk),
    .reset    (core_in_reset),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  kgre_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (fab_clk),
    .reset    (core_in_reset),
    .async_in ({build_busy_level, gram_valid_level}),
    .sync_out (status_seen)
  );

  kgre_sync #(
    .WIDTH (3)
  ) u_error_sync (
    .clk      (fab_clk),
    .reset    (core_in_reset),
    .async_in (error_flags),
    .sync_out (error_seen)
  );

  // The count can step in every core cycle, so the skew between its bits on the way
  // to this synchronizer must stay below one core_clk period.
  kgre_sync #(
    .WIDTH (32)
  ) u_count_sync (
    .clk      (fab_clk),
    .reset    (core_in_reset),
    .async_in (result_gray),
    .sync_out (result_gray_seen)
  );

  // Decide when to send
  assign idle = ~request & ~acknowledge_seen;
  assign start = idle & pending & ~core_in_reset & ~fab_rst;
  assign reset_load = idle & fab_rst;

  // Track what still has to be sent
  always_ff @(posedge fab_clk) begin
    if (fab_rst | core_in_reset) begin
      pending <= 1'b1;
    end else if (config_write) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      clear_request <= 3'b111;
    end else if (start) begin
      clear_request <= error_clear;
    end else begin
      clear_request <= clear_request | error_clear;
    end
  end

  // Drive the request
  // A request is withdrawn only after its acknowledge, or while the core is in reset,
  // so a fabric reset lets a transfer in flight finish with its held data. The minimum
  // core reset is long enough for a withdrawal to reach the core before it leaves reset.
  always_ff @(posedge fab_clk) begin
    if (core_in_reset) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Load the held data
  // Loads happen only while the handshake is idle, reset included, so the core never
  // captures a word that changes under it.
  kgre_clock_gate u_held_gate (
    .clk       (fab_clk),
    .enable    (start),
    .reset     (reset_load),
    .test_mode (test_mode),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    if (reset_load) begin
      held_grp_en   <= RESET_GRP_EN;
      held_scale    <= RESET_SCALE;
      held_noise    <= RESET_NOISE;
      held_rate_cap <= RESET_RATE_CAP;
      held_clear    <= 3'b111;
    end else begin
      held_grp_en   <= reg_grp_en;
      held_scale    <= reg_scale;
      held_noise    <= reg_noise;
      held_rate_cap <= reg_rate_cap;
      held_clear    <= clear_request;
    end
  end

  // Report status and errors
  // An error bit reads as clear from its clear request until the transfer carrying it
  // has completed, by which time the synchronized flag shows the core's cleared value.
  assign error_hidden = clear_request | (held_clear & {3{~idle}});
  assign fab_error = error_seen & ~error_hidden;
  assign fab_status = {pending | ~idle | core_in_reset, core_in_reset, status_seen};

  // Convert the result count to binary
  for (genvar k = 0; k < 32; k++) begin : g_count_bit
    assign fab_result_count[k] = ^result_gray_seen[31:k];
  end

  // Synchronize the request
  kgre_sync u_request_sync (
    .clk      (core_clk),
    .reset    (core_rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Acknowledge and flag the core reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_running <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      core_running <= 1'b1;
      acknowledge  <= request_seen;
    end
  end

  assign capture = request_seen & ~acknowledge;

  // Capture the configuration
  kgre_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (capture),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (core_rst) begin
      cfg_grp_en   <= RESET_GRP_EN;
      cfg_scale    <= RESET_SCALE;
      cfg_noise    <= RESET_NOISE;
      cfg_rate_cap <= RESET_RATE_CAP;
    end else begin
      cfg_grp_en   <= held_grp_en;
      cfg_scale    <= held_scale;
      cfg_noise    <= held_noise;
      cfg_rate_cap <= held_rate_cap;
    end
  end

  // Keep the error flags
  // An event in the cycle of its clear sets the flag.
  assign error_events = {pivot_clamp, repeated_user, frame_error};
  assign error_cleared = capture ? held_clear : 3'b000;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      error_flags <= 3'b000;
    end else begin
      error_flags <= (error_flags & ~error_cleared) | error_events;
    end
  end

  // Register the status levels before they cross
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      gram_valid_level <= 1'b0;
      build_busy_level <= 1'b0;
    end else begin
      gram_valid_level <= gram_valid;
      build_busy_level <= build_busy;
    end
  end

  // Count accepted results
  kgre_gray_counter #(
    .WIDTH (32)
  ) u_result_counter (
    .clk       (core_clk),
    .reset     (core_rst),
    .test_mode (test_mode),
    .increment (result_accepted),
    .count     (result_gray)
  );

endmodule
