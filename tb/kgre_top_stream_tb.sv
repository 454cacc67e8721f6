// Sustained group stream testbench

module kgre_top_stream_tb #(
  parameter int NUM_TILES = 16
);

  // Register map
  localparam logic [11:0] ADDR_SCALE        = 12'h008;
  localparam logic [11:0] ADDR_NOISE        = 12'h00C;
  localparam logic [11:0] ADDR_RATE_CAP     = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h014;
  localparam logic [11:0] ADDR_ERROR        = 12'h018;
  localparam logic [11:0] ADDR_RESULT_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_TILES        = 12'h020;
  localparam int          STATUS_CFG_BUSY   = 3;
  localparam logic [31:0] RATE_CAP_VALUE    = 32'h0000_7FFF;

  // Run sizes
  localparam int     CORE_RESET_CYCLES = 16;
  localparam int     FAB_RESET_CYCLES  = 4;
  localparam int     SUBBAND_BEATS     = 512;
  localparam int     GROUPS            = 480;
  localparam int     FIRST_STEADY      = 49;
  localparam int     LAST_WINDOW       = 96;
  localparam int     QUIET_CYCLES      = 400;
  localparam longint BUILD_LIMIT       = 70000;
  localparam longint DRAIN_LIMIT       = 5000;
  localparam longint WATCHDOG_CYCLES   = 120000;
  localparam real    FAB_PERIOD_PS     = 2500.0;

  // Ports of the block
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fab_clk = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         chan_tvalid = 1'b0;
  logic         chan_tready;
  logic [127:0] chan_tdata = '0;
  logic         chan_tlast = 1'b0;
  logic         grp_tvalid = 1'b0;
  logic         grp_tready;
  logic [63:0]  grp_tdata = '0;
  logic         res_tvalid;
  logic         res_tready = 1'b1;
  logic [31:0]  res_tdata;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [16:0]  scan_out;

  // Close the bus with the only slave
  assign ahb_hready = ahb_hreadyout;

  kgre_top #(
    .NUM_TILES (NUM_TILES)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .chan_tvalid   (chan_tvalid),
    .chan_tready   (chan_tready),
    .chan_tdata    (chan_tdata),
    .chan_tlast    (chan_tlast),
    .grp_tvalid    (grp_tvalid),
    .grp_tready    (grp_tready),
    .grp_tdata     (grp_tdata),
    .res_tvalid    (res_tvalid),
    .res_tready    (res_tready),
    .res_tdata     (res_tdata),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'h0),
    .scan_out      (scan_out)
  );

  // Case files
  logic [31:0]  meta [0:4];
  logic [127:0] channel [0:SUBBAND_BEATS-1];
  logic [63:0]  groups [0:GROUPS-1];
  logic [31:0]  results [0:GROUPS-1];

  // Run state
  real    core_period_ps = 943.0;
  int     seed = 1;
  int     error_count = 0;
  longint core_cycle = 0;
  bit     checks_on = 1'b0;
  longint last_beat_cycle = 0;
  longint group_cycle [GROUPS];
  longint result_cycle [GROUPS];
  int     groups_accepted = 0;
  int     results_seen = 0;

  // Report and count a failed check
  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.3f ns (core cycle %0d): %s", $realtime / 1ns, core_cycle, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: too many errors");
      $error("stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // Generate the clocks
  task automatic run_core_clock();
    real high_ps;
    real low_ps;
    high_ps = $floor(core_period_ps / 2.0);
    low_ps = core_period_ps - high_ps;
    forever begin
      #(low_ps * 1ps) core_clk = 1'b1;
      #(high_ps * 1ps) core_clk = 1'b0;
    end
  endtask

  task automatic run_fab_clock(input real offset_ps);
    #(offset_ps * 1ps);
    forever begin
      #(FAB_PERIOD_PS / 2.0 * 1ps) fab_clk = 1'b1;
      #(FAB_PERIOD_PS / 2.0 * 1ps) fab_clk = 1'b0;
    end
  endtask

  // Take the handshakes of each core edge
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (checks_on) begin
      if ($isunknown({chan_tready, grp_tready, res_tvalid})) begin
        fail($sformatf("unknown stream control: chan_tready %b grp_tready %b res_tvalid %b", chan_tready,
                       grp_tready, res_tvalid));
      end

      // Channel beats
      if (chan_tvalid && chan_tready === 1'b1 && chan_tlast) begin
        last_beat_cycle = core_cycle;
      end

      // Groups
      if (grp_tvalid && grp_tready === 1'b1) begin
        if (groups_accepted < GROUPS) begin
          group_cycle[groups_accepted] = core_cycle;
        end
        groups_accepted = groups_accepted + 1;
      end

      // Results, in the order of their groups
      if (res_tvalid === 1'b1 && res_tready) begin
        if ($isunknown(res_tdata)) begin
          fail("unknown res_tdata with res_tvalid high");
        end else if (results_seen >= groups_accepted || results_seen >= GROUPS) begin
          fail($sformatf("result %08h with no group outstanding", res_tdata));
        end else begin
          if (res_tdata[31:16] !== groups[results_seen][63:48]) begin
            fail($sformatf("result %0d carries tag %04h, expected %04h", results_seen, res_tdata[31:16],
                           groups[results_seen][63:48]));
          end else if (res_tdata !== results[results_seen]) begin
            fail($sformatf("result %0d is %08h, expected %08h", results_seen, res_tdata, results[results_seen]));
          end
          result_cycle[results_seen] = core_cycle;
        end
        results_seen = results_seen + 1;
      end
    end
  end

  // Stop a run that hangs
  always @(posedge core_clk) begin
    if (core_cycle == WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog after %0d core cycles, %0d groups accepted, %0d results", core_cycle,
               groups_accepted, results_seen);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  // AHB-Lite master
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fab_clk);
    end

    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge fab_clk);
    end
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("ahb_hresp %b at address %03h", ahb_hresp, address));
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_transfer(1'b0, address, '0, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", what, data, expected));
    end
  endtask

  // Wait until the registers have reached the core
  task automatic wait_config_idle();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      ahb_transfer(1'b0, ADDR_STATUS, '0, status);
      if (status[STATUS_CFG_BUSY] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("STATUS.CFG_BUSY still set, STATUS %08h", status));
  endtask

  // Load the case and check that it matches the run
  task automatic load_case();
    string folder;
    folder = "tests/cases/stream/";
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "channel.hex"}, channel);
    $readmemh({folder, "groups.hex"}, groups);
    $readmemh({folder, "results.hex"}, results);
    if (meta[0] !== GROUPS || meta[3] !== RATE_CAP_VALUE || meta[4] !== 32'h0) begin
      $display("ERROR: case stream holds %0h groups, cap %0h and error flags %0h", meta[0], meta[3], meta[4]);
      $display("BENCH FAIL");
      $error("wrong case");
      $finish;
    end
    if ($isunknown(groups[GROUPS-1]) || $isunknown(results[GROUPS-1]) || $isunknown(channel[SUBBAND_BEATS-1])) begin
      $display("ERROR: case stream is short of groups, results or channel beats");
      $display("BENCH FAIL");
      $error("short case");
      $finish;
    end
    $display("case stream: %0d groups, scale %0d, noise %0d, cap 0x%04h", meta[0], meta[1], meta[2], meta[3]);
  endtask

  // Release both resets after their minimum lengths
  task automatic reset_block();
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        checks_on = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    repeat (10) @(posedge core_clk);
    $display("[%0d] both resets released", core_cycle);
  endtask

  // Send one subband on the channel stream
  task automatic send_subband();
    for (int n = 0; n < SUBBAND_BEATS; n++) begin
      @(negedge core_clk);
      chan_tvalid = 1'b1;
      chan_tdata = channel[n];
      chan_tlast = n == SUBBAND_BEATS - 1;
      @(posedge core_clk);
      while (chan_tready !== 1'b1) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    chan_tvalid = 1'b0;
    chan_tlast = 1'b0;
    $display("[%0d] subband loaded, build running", core_cycle);
  endtask

  // Wait for the build to end
  task automatic wait_gram_valid();
    longint start;
    start = core_cycle;
    @(posedge core_clk);
    while (grp_tready !== 1'b1) begin
      if (core_cycle - start > BUILD_LIMIT) begin
        fail($sformatf("grp_tready still low %0d cycles after the subband", core_cycle - start));
        return;
      end
      @(posedge core_clk);
    end
    $display("[%0d] grp_tready high %0d cycles after chan_tlast", core_cycle, core_cycle - last_beat_cycle);
  endtask

  // Send every group back to back
  task automatic send_groups();
    int sent;
    bit moved;
    sent = 0;
    @(negedge core_clk);
    grp_tvalid = 1'b1;
    grp_tdata = groups[0];
    while (sent < GROUPS) begin
      @(posedge core_clk);
      moved = grp_tready === 1'b1;
      @(negedge core_clk);
      if (moved) begin
        sent = sent + 1;
        if (sent < GROUPS) begin
          grp_tdata = groups[sent];
        end else begin
          grp_tvalid = 1'b0;
          grp_tdata = '0;
        end
      end
      if (sent % 96 == 0 && moved) begin
        $display("[%0d] %0d groups accepted, %0d results", core_cycle, sent, results_seen);
      end
    end
  endtask

  // Wait for the last result, then for any result too many
  task automatic drain_results();
    longint start;
    start = core_cycle;
    while (results_seen < GROUPS && core_cycle - start < DRAIN_LIMIT) begin
      @(posedge core_clk);
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (results_seen != GROUPS) begin
      fail($sformatf("%0d results for %0d groups", results_seen, GROUPS));
    end
    $display("[%0d] %0d results in order", core_cycle, results_seen);
  endtask

  // Report the steady intervals and hold them to the limit
  task automatic measure();
    int first;
    int last;
    longint gap;
    longint shortest;
    longint longest;
    real group_interval;
    real result_interval;
    real last_interval;
    real limit;
    first = FIRST_STEADY - 1;
    last = GROUPS - 1;
    limit = 288.0 / real'(NUM_TILES);
    if (groups_accepted < GROUPS || results_seen < GROUPS) begin
      fail("too few groups or results to measure");
      return;
    end
    shortest = group_cycle[first + 1] - group_cycle[first];
    longest = shortest;
    for (int i = first + 1; i <= last; i++) begin
      gap = group_cycle[i] - group_cycle[i - 1];
      shortest = gap < shortest ? gap : shortest;
      longest = gap > longest ? gap : longest;
    end
    group_interval = real'(group_cycle[last] - group_cycle[first]) / real'(last - first);
    result_interval = real'(result_cycle[last] - result_cycle[first]) / real'(last - first);
    last_interval = real'(group_cycle[last] - group_cycle[last - LAST_WINDOW]) / real'(LAST_WINDOW);
    $display("FIGURE tiles %0d", NUM_TILES);
    $display("FIGURE stream_group_interval_cycles %0.3f", group_interval);
    $display("FIGURE stream_result_interval_cycles %0.3f", result_interval);
    $display("groups %0d to %0d: accepted every %0.3f cycles (%0d to %0d apart), results every %0.3f cycles, limit %0.3f at %0d tiles",
             FIRST_STEADY, GROUPS, group_interval, shortest, longest, result_interval, limit, NUM_TILES);
    $display("last %0d groups: accepted every %0.3f cycles", LAST_WINDOW, last_interval);
    if (group_interval > limit) begin
      fail($sformatf("groups accepted every %0.3f cycles, above the limit of %0.3f", group_interval, limit));
    end
    if (result_interval > limit) begin
      fail($sformatf("results every %0.3f cycles, above the limit of %0.3f", result_interval, limit));
    end
  endtask

  // Run the stream
  initial begin
    real fab_offset_ps;
    if ($value$plusargs("period_ns=%f", core_period_ps)) begin
      core_period_ps = core_period_ps * 1000.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fab_offset_ps = 100.0 + real'($urandom(seed) % 2000);
    $display("stream bench, %0d tiles, core_clk %0.0f ps, fab_clk %0.0f ps", NUM_TILES, core_period_ps, FAB_PERIOD_PS);
    load_case();
    fork
      run_core_clock();
      run_fab_clock(fab_offset_ps);
    join_none

    reset_block();

    // Set the rate cap and check the registers
    ahb_write(ADDR_RATE_CAP, RATE_CAP_VALUE);
    wait_config_idle();
    ahb_expect(ADDR_RATE_CAP, RATE_CAP_VALUE, "RATE_CAP");
    ahb_expect(ADDR_SCALE, meta[1], "SCALE");
    ahb_expect(ADDR_NOISE, meta[2], "NOISE");
    ahb_expect(ADDR_TILES, NUM_TILES, "TILES");
    $display("[%0d] RATE_CAP set to 0x%04h, registers as expected", core_cycle, RATE_CAP_VALUE);

    send_subband();
    wait_gram_valid();
    send_groups();
    drain_results();
    measure();

    // Check the counters once the block is idle
    ahb_expect(ADDR_RESULT_COUNT, GROUPS, "RESULT_COUNT");
    ahb_expect(ADDR_ERROR, meta[4], "ERROR");
    ahb_expect(ADDR_STATUS, 32'h1, "STATUS");

    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d groups, %0d results", error_count, groups_accepted, results_seen);
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
