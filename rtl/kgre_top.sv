// Kenema-GRE top level

module kgre_top #(
  parameter int NUM_TILES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // Channel stream
  input  logic         chan_tvalid,
  output logic         chan_tready,
  input  logic [127:0] chan_tdata,
  input  logic         chan_tlast,

  // Group stream
  input  logic         grp_tvalid,
  output logic         grp_tready,
  input  logic [63:0]  grp_tdata,

  // Result stream
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic [31:0]  res_tdata,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int TILE_BITS = $clog2(NUM_TILES);
  localparam int HUB_COLUMN = 3;

  // Floorplan column of each tile, nearest slot to the hub first
  // Column 3 is the hub's own. A build with fewer tiles leaves the last
  // entries, the farthest slots, empty.
  localparam int TILE_COLUMN [16] = '{3, 2, 4, 2, 4, 2, 4, 2, 4, 5, 1, 5, 1, 5, 1, 1};

  // Resets
  logic       core_rst;
  logic       fab_rst;
  logic       hub_reset;
  logic [5:1] column_reset;
  logic [5:1] tile_reset;

  // Channel store and builder
  logic         subband_complete;
  logic         frame_error;
  logic         read_done;
  logic         store_read;
  logic         store_select;
  logic [7:0]   store_address;
  logic [127:0] store_data;
  logic         build_go;
  logic         build_busy;
  logic         build_start;
  logic [14:0]  build_noise;
  logic         bank_write;
  logic [1:0]   bank_select;
  logic [7:0]   bank_address;
  logic [127:0] bank_data;
  logic         diag_write;
  logic [5:0]   diag_user;
  logic [15:0]  diag_value;
  logic         build_done;

  // Gram banks
  logic [3:0]        read_enable;
  logic [3:0][7:0]   read_address;
  logic [3:0][127:0] read_data;
  logic [5:0]        diag_read_user;
  logic [15:0]       diag_read_value;
  logic              gram_valid;
  logic [14:0]       gram_noise;

  // Configuration
  logic        cfg_grp_en;
  logic [4:0]  cfg_scale;
  logic [14:0] cfg_noise;
  logic [14:0] cfg_rate_cap;
  logic        reg_grp_en;
  logic [4:0]  reg_scale;
  logic [14:0] reg_noise;
  logic [14:0] reg_rate_cap;
  logic        config_write;
  logic [2:0]  error_clear;
  logic [3:0]  fab_status;
  logic [2:0]  fab_error;
  logic [31:0] fab_result_count;
  logic        repeated_user;
  logic        pivot_clamp;
  logic        result_accepted;

  // Broadcast bus, dispatch order and tile results
  logic [NUM_TILES-1:0]       bus_valid;
  logic                       bus_head;
  logic [127:0]               bus_data;
  logic                       dispatch_push;
  logic [TILE_BITS-1:0]       dispatch_tile;
  logic [NUM_TILES-1:0]       tile_credit;
  logic [NUM_TILES-1:0]       tile_toggle;
  logic [NUM_TILES-1:0][15:0] tile_tag;
  logic [NUM_TILES-1:0][15:0] tile_rate;
  logic [NUM_TILES-1:0]       tile_clamp;
  logic [NUM_TILES-1:0]       tile_ack;

  // Column stages of the bus
  logic [5:1][127:0]    column_data;
  logic [5:1]           column_head;
  logic [NUM_TILES-1:0] valid_stage1;

  // Synchronize both resets
  kgre_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_rst)
  );

  kgre_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .reset_n_in (fab_rst_n),
    .reset_out  (fab_rst)
  );

  // Pipeline the core reset out to the columns and on to the tiles
  always_ff @(posedge core_clk) begin
    hub_reset <= core_rst;
    column_reset <= {5{hub_reset}};
    tile_reset <= column_reset;
  end

  // Channel store
  kgre_chan_store u_chan_store (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .test_mode        (test_mode),
    .chan_tvalid      (chan_tvalid),
    .chan_tready      (chan_tready),
    .chan_tdata       (chan_tdata),
    .chan_tlast       (chan_tlast),
    .subband_complete (subband_complete),
    .frame_error      (frame_error),
    .read_done        (read_done),
    .store_read       (store_read),
    .store_select     (store_select),
    .store_address    (store_address),
    .store_data       (store_data)
  );

  // Correlation builder
  kgre_corr_builder u_builder (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_mode     (test_mode),
    .build_go      (build_go),
    .cfg_scale     (cfg_scale),
    .cfg_noise     (cfg_noise),
    .build_busy    (build_busy),
    .store_read    (store_read),
    .store_select  (store_select),
    .store_address (store_address),
    .store_data    (store_data),
    .read_done     (read_done),
    .build_start   (build_start),
    .build_noise   (build_noise),
    .bank_write    (bank_write),
    .bank_select   (bank_select),
    .bank_address  (bank_address),
    .bank_data     (bank_data),
    .diag_write    (diag_write),
    .diag_user     (diag_user),
    .diag_value    (diag_value),
    .build_done    (build_done)
  );

  // Gram banks
  kgre_gram_banks u_banks (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .build_start     (build_start),
    .build_noise     (build_noise),
    .bank_write      (bank_write),
    .bank_select     (bank_select),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .diag_write      (diag_write),
    .diag_user       (diag_user),
    .diag_value      (diag_value),
    .build_done      (build_done),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .diag_read_user  (diag_read_user),
    .diag_read_value (diag_read_value),
    .gram_valid      (gram_valid),
    .gram_noise      (gram_noise)
  );

  // Dispatch
  kgre_dispatch #(
    .NUM_TILES (NUM_TILES)
  ) u_dispatch (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .test_mode        (test_mode),
    .grp_tvalid       (grp_tvalid),
    .grp_tready       (grp_tready),
    .grp_tdata        (grp_tdata),
    .cfg_grp_en       (cfg_grp_en),
    .cfg_rate_cap     (cfg_rate_cap),
    .gram_valid       (gram_valid),
    .gram_noise       (gram_noise),
    .subband_complete (subband_complete),
    .build_go         (build_go),
    .build_done       (build_done),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .diag_read_user   (diag_read_user),
    .diag_read_value  (diag_read_value),
    .bus_valid        (bus_valid),
    .bus_head         (bus_head),
    .bus_data         (bus_data),
    .tile_credit      (tile_credit),
    .dispatch_push    (dispatch_push),
    .dispatch_tile    (dispatch_tile),
    .repeated_user    (repeated_user)
  );

  // Result collection
  kgre_result_collect #(
    .NUM_TILES (NUM_TILES)
  ) u_collect (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .test_mode       (test_mode),
    .dispatch_push   (dispatch_push),
    .dispatch_tile   (dispatch_tile),
    .tile_toggle     (tile_toggle),
    .tile_tag        (tile_tag),
    .tile_rate       (tile_rate),
    .tile_clamp      (tile_clamp),
    .tile_ack        (tile_ack),
    .res_tvalid      (res_tvalid),
    .res_tready      (res_tready),
    .res_tdata       (res_tdata),
    .pivot_clamp     (pivot_clamp),
    .result_accepted (result_accepted)
  );

  // AHB-Lite registers
  kgre_ahb_regs #(
    .NUM_TILES (NUM_TILES)
  ) u_regs (
    .fab_clk          (fab_clk),
    .fab_rst          (fab_rst),
    .test_mode        (test_mode),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .reg_grp_en       (reg_grp_en),
    .reg_scale        (reg_scale),
    .reg_noise        (reg_noise),
    .reg_rate_cap     (reg_rate_cap),
    .config_write     (config_write),
    .error_clear      (error_clear),
    .fab_status       (fab_status),
    .fab_error        (fab_error),
    .fab_result_count (fab_result_count)
  );

  // Configuration crossing
  kgre_cfg_cdc u_cdc (
    .fab_clk          (fab_clk),
    .fab_rst          (fab_rst),
    .reg_grp_en       (reg_grp_en),
    .reg_scale        (reg_scale),
    .reg_noise        (reg_noise),
    .reg_rate_cap     (reg_rate_cap),
    .config_write     (config_write),
    .error_clear      (error_clear),
    .fab_status       (fab_status),
    .fab_error        (fab_error),
    .fab_result_count (fab_result_count),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .test_mode        (test_mode),
    .gram_valid       (gram_valid),
    .build_busy       (build_busy),
    .frame_error      (frame_error),
    .repeated_user    (repeated_user),
    .pivot_clamp      (pivot_clamp),
    .result_accepted  (result_accepted),
    .cfg_grp_en       (cfg_grp_en),
    .cfg_scale        (cfg_scale),
    .cfg_noise        (cfg_noise),
    .cfg_rate_cap     (cfg_rate_cap)
  );

  // Drive the hub column from the dispatcher's own output register
  assign column_data[HUB_COLUMN] = bus_data;
  assign column_head[HUB_COLUMN] = bus_head;

  // Register the bus at each column on its way out from the hub
  // A column's data stage loads only for beats to its own tiles or those beyond.
  for (genvar c = 1; c <= 5; c++) begin : g_column
    if (c != HUB_COLUMN) begin : g_stage
      localparam int FEED = (c < HUB_COLUMN) ? c + 1 : c - 1;

      logic [NUM_TILES-1:0] served_tiles;
      logic                 load;
      logic                 data_clock;

      for (genvar k = 0; k < NUM_TILES; k++) begin : g_served
        localparam bit BEYOND = (c < HUB_COLUMN) ? (TILE_COLUMN[k] <= c) : (TILE_COLUMN[k] >= c);

        if (FEED == HUB_COLUMN) begin : g_from_hub
          assign served_tiles[k] = BEYOND & bus_valid[k];
        end else begin : g_from_column
          assign served_tiles[k] = BEYOND & valid_stage1[k];
        end
      end

      assign load = |served_tiles;

      kgre_clock_gate u_data_gate (
        .clk       (core_clk),
        .enable    (load),
        .reset     (column_reset[c]),
        .test_mode (test_mode),
        .gated_clk (data_clock)
      );

      always_ff @(posedge data_clock) begin
        if (column_reset[c]) begin
          column_data[c] <= '0;
        end else begin
          column_data[c] <= column_data[FEED];
        end
      end

      always_ff @(posedge core_clk) begin
        if (column_reset[c]) begin
          column_head[c] <= 1'b0;
        end else begin
          column_head[c] <= column_head[FEED];
        end
      end
    end
  end

  // Connect each tile through the register stages of its column
  for (genvar k = 0; k < NUM_TILES; k++) begin : g_tile
    localparam int COLUMN = TILE_COLUMN[k];
    localparam int DISTANCE = (COLUMN > HUB_COLUMN) ? COLUMN - HUB_COLUMN : HUB_COLUMN - COLUMN;
    localparam int RETURN_STAGES = (DISTANCE > 0) ? DISTANCE : 1;

    logic [DISTANCE:0]            valid_pipe;
    logic [DISTANCE:0]            ack_pipe;
    logic [RETURN_STAGES:0]       credit_pipe;
    logic [RETURN_STAGES:0]       toggle_pipe;
    logic [RETURN_STAGES:0][32:0] result_pipe;
    logic                         credit;
    logic                         toggle;
    logic [15:0]                  tag;
    logic [15:0]                  rate;
    logic                         clamp;
    logic                         scan_out_inner;
    logic [1:0]                   scan_out_tile;

    // Delay the valid line and the acknowledge as far as the tile's column
    assign valid_pipe[0] = bus_valid[k];
    assign ack_pipe[0] = tile_ack[k];

    for (genvar d = 1; d <= DISTANCE; d++) begin : g_out_stage
      localparam int STAGE_COLUMN = (COLUMN < HUB_COLUMN) ? HUB_COLUMN - d : HUB_COLUMN + d;

      always_ff @(posedge core_clk) begin
        if (column_reset[STAGE_COLUMN]) begin
          valid_pipe[d] <= 1'b0;
          ack_pipe[d] <= 1'b0;
        end else begin
          valid_pipe[d] <= valid_pipe[d-1];
          ack_pipe[d] <= ack_pipe[d-1];
        end
      end
    end

    if (DISTANCE >= 1) begin : g_stage1
      assign valid_stage1[k] = valid_pipe[1];
    end else begin : g_no_stage1
      assign valid_stage1[k] = 1'b0;
    end

    kgre_tile u_tile (
      .core_clk   (core_clk),
      .core_rst   (tile_reset[COLUMN]),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .scan_in    ({scan_out_inner, scan_in[k]}),
      .scan_out   (scan_out_tile),
      .in_valid   (valid_pipe[DISTANCE]),
      .in_head    (column_head[COLUMN]),
      .in_data    (column_data[COLUMN]),
      .in_credit  (credit),
      .res_toggle (toggle),
      .res_tag    (tag),
      .res_rate   (rate),
      .res_clamp  (clamp),
      .res_ack    (ack_pipe[DISTANCE])
    );

    // Chain the tile's second scan segment after its first
    assign scan_out_inner = scan_out_tile[0];

    // Register the results at the tile's column and on towards the hub
    // Each stage of tag, rate and clamp loads only when a new result arrives.
    assign credit_pipe[0] = credit;
    assign toggle_pipe[0] = toggle;
    assign result_pipe[0] = {clamp, tag, rate};

    for (genvar d = 1; d <= RETURN_STAGES; d++) begin : g_return_stage
      localparam int STAGE_COLUMN = (COLUMN < HUB_COLUMN) ? COLUMN + d - 1
                                  : (COLUMN > HUB_COLUMN) ? COLUMN - d + 1
                                  : HUB_COLUMN;

      logic        result_clock;
      logic [32:0] result;

      always_ff @(posedge core_clk) begin
        if (column_reset[STAGE_COLUMN]) begin
          credit_pipe[d] <= 1'b0;
          toggle_pipe[d] <= 1'b0;
        end else begin
          credit_pipe[d] <= credit_pipe[d-1];
          toggle_pipe[d] <= toggle_pipe[d-1];
        end
      end

      kgre_clock_gate u_result_gate (
        .clk       (core_clk),
        .enable    (toggle_pipe[d-1] ^ toggle_pipe[d]),
        .reset     (column_reset[STAGE_COLUMN]),
        .test_mode (test_mode),
        .gated_clk (result_clock)
      );

      always_ff @(posedge result_clock) begin
        if (column_reset[STAGE_COLUMN]) begin
          result <= '0;
        end else begin
          result <= result_pipe[d-1];
        end
      end

      assign result_pipe[d] = result;
    end

    assign tile_credit[k] = credit_pipe[RETURN_STAGES];
    assign tile_toggle[k] = toggle_pipe[RETURN_STAGES];
    assign tile_clamp[k] = result_pipe[RETURN_STAGES][32];
    assign tile_tag[k] = result_pipe[RETURN_STAGES][31:16];
    assign tile_rate[k] = result_pipe[RETURN_STAGES][15:0];
  end

  // Leave the scan outputs to the stitching after placement
  assign scan_out = '0;

endmodule
