// Group dispatch

module kgre_dispatch #(
  parameter int NUM_TILES = 16,
  parameter int TILE_BITS = $clog2(NUM_TILES)
) (
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  test_mode,

  // Group stream
  input  logic                  grp_tvalid,
  output logic                  grp_tready,
  input  logic [63:0]           grp_tdata,

  // Configuration and Gram state
  input  logic                  cfg_grp_en,
  input  logic [14:0]           cfg_rate_cap,
  input  logic                  gram_valid,
  input  logic [14:0]           gram_noise,

  // Subband switch
  input  logic                  subband_complete,
  output logic                  build_go,
  input  logic                  build_done,

  // Bank reads
  output logic [3:0]            read_enable,
  output logic [3:0][7:0]       read_address,
  input  logic [3:0][127:0]     read_data,
  output logic [5:0]            diag_read_user,
  input  logic [15:0]           diag_read_value,

  // Broadcast bus
  output logic [NUM_TILES-1:0]  bus_valid,
  output logic                  bus_head,
  output logic [127:0]          bus_data,
  input  logic [NUM_TILES-1:0]  tile_credit,

  // Dispatch order and errors
  output logic                  dispatch_push,
  output logic [TILE_BITS-1:0]  dispatch_tile,
  output logic                  repeated_user
);

  localparam int FIFO_DEPTH = 8;
  localparam int STORE_DEPTH = FIFO_DEPTH - 1;
  localparam int PAIRS = 28;
  localparam int PORTS = 4;

  // Input register
  logic        accept;
  logic        input_valid;
  logic [63:0] input_group;
  logic        input_clock;

  // Group FIFO: a head register and the store behind it
  logic [STORE_DEPTH-1:0][63:0] store_group;
  logic [STORE_DEPTH-1:0]       store_clock;
  logic [2:0]                   store_write_pointer;
  logic [2:0]                   store_read_pointer;
  logic [2:0]                   store_count;
  logic                         store_push;
  logic                         store_pop;
  logic                         head_valid;
  logic                         head_free;
  logic                         head_load;
  logic                         head_clock;
  logic [63:0]                  head_group;
  logic [3:0]                   occupancy;
  logic                         ready_next;

  // Subband switch
  logic switch_request;
  logic build_running;
  logic drained;

  // Plan of the head group
  logic [7:0][5:0]       head_users;
  logic [PAIRS-1:0][7:0] plan_address;
  logic [PAIRS-1:0][1:0] plan_bank;
  logic [PAIRS-1:0]      plan_conjugate;
  logic                  plan_repeated;

  // Read stage
  logic                  start;
  logic [1:0]            open_groups;
  logic                  reading;
  logic                  done_now;
  logic                  read_clock;
  logic [7:0][5:0]       read_users;
  logic [15:0]           read_tag;
  logic [14:0]           read_noise;
  logic [14:0]           read_rate_cap;
  logic [PAIRS-1:0][7:0] read_pair_address;
  logic [PAIRS-1:0][1:0] read_pair_bank;
  logic [PAIRS-1:0]      read_pair_conjugate;
  logic [PAIRS-1:0]      pending;
  logic [3:0][PAIRS-1:0] candidate;
  logic [3:0][PAIRS-1:0] first;
  logic [3:0][7:0]       select_address;
  logic [3:0]            read_hit;
  logic [PAIRS-1:0]      served;
  logic [3:0]            read_again;
  logic [PAIRS-1:0]      served_new;
  logic                  diag_left;
  logic [2:0]            diag_index;

  // SRAM and capture stages
  logic                        start_delay1;
  logic                        start_delay2;
  logic                        start_delay3;
  logic                        rank_clock;
  logic [PAIRS-1:0][1:0]       rank_pair_bank;
  logic [PAIRS-1:0][1:0]       rank_pair_lane;
  logic [3:0][4:0]             bank_pair_count;
  logic [1:0]                  busiest_bank;
  logic [PAIRS-1:0]            busiest_pairs;
  logic [PAIRS-1:0]            served_read;
  logic [PORTS-1:0][PAIRS-1:0] port_first;
  logic [PAIRS-1:0]            taken;
  logic [PAIRS-1:0]            excess;
  logic [PORTS-1:0][1:0]       port_bank_next;
  logic [PORTS-1:0][1:0]       port_lane_next;
  logic [PAIRS-1:0]            capture_mask;
  logic [PAIRS-1:0][1:0]       capture_port;
  logic [PORTS-1:0][1:0]       port_bank;
  logic [PORTS-1:0][1:0]       port_lane;
  logic [PORTS-1:0][31:0]      port_value;
  logic                        diag_valid_read;
  logic                        diag_valid_capture;
  logic [2:0]                  diag_index_read;
  logic [2:0]                  diag_index_capture;
  logic [15:0]                 diag_value_capture;
  logic                        busy_read;
  logic                        busy_capture;
  logic                        done_read;
  logic                        done_capture;

  // Gather half of the staging buffer
  logic                   complete;
  logic [7:0][15:0]       gather_diag;
  logic [7:0]             gather_diag_clock;
  logic [PAIRS-1:0][31:0] gather_entry;
  logic [PAIRS-1:0]       gather_conjugate;
  logic [PAIRS-1:0]       gather_entry_clock;
  logic [15:0]            gather_tag;
  logic [14:0]            gather_noise;
  logic [14:0]            gather_rate_cap;
  logic                   gather_header_clock;

  // Send half of the staging buffer
  logic                   copy;
  logic                   send_clock;
  logic [7:0][15:0]       send_diag;
  logic [PAIRS-1:0][31:0] send_entry;
  logic [PAIRS-1:0]       send_conjugate;
  logic [15:0]            send_tag;
  logic [14:0]            send_noise;
  logic [14:0]            send_rate_cap;

  // Sender
  logic                 send_full;
  logic                 send_active;
  logic [8:0]           send_beat;
  logic                 send_last;
  logic                 send_soon_free;
  logic                 launch;
  logic [NUM_TILES-1:0] credit;
  logic [NUM_TILES-1:0] launch_target;
  logic [TILE_BITS-1:0] launch_index;
  logic [NUM_TILES-1:0] send_target;
  logic [3:0][31:0]     beat_entry;
  logic [3:0]           beat_conjugate;
  logic [127:0]         beat_data;
  logic [127:0]         header_data;
  logic                 bus_clock;

  // Capture each beat offered while ready
  assign accept = grp_tvalid & grp_tready;

  kgre_clock_gate u_input_gate (
    .clk       (core_clk),
    .enable    (grp_tvalid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (core_rst) begin
      input_group <= '0;
    end else begin
      input_group <= grp_tdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Queue groups in arrival order
  // The oldest group waits in a head register of its own, so that the gather
  // plan starts from flops.
  assign head_free = ~head_valid | start;
  assign store_pop = head_free & (store_count != 0);
  assign store_push = input_valid & ~(head_free & (store_count == 0));
  assign head_load = head_free & ((store_count != 0) | input_valid);

  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_store
    kgre_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (store_push & (store_write_pointer == k)),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (store_clock[k])
    );

    logic [63:0] group;

    always_ff @(posedge store_clock[k]) begin
      if (core_rst) begin
        group <= '0;
      end else begin
        group <= input_group;
      end
    end

    assign store_group[k] = group;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      store_write_pointer <= '0;
      store_read_pointer <= '0;
      store_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store_push) begin
        if (store_write_pointer == 3'(STORE_DEPTH - 1)) begin
          store_write_pointer <= '0;
        end else begin
          store_write_pointer <= store_write_pointer + 3'd1;
        end
      end
      if (store_pop) begin
        if (store_read_pointer == 3'(STORE_DEPTH - 1)) begin
          store_read_pointer <= '0;
        end else begin
          store_read_pointer <= store_read_pointer + 3'd1;
        end
      end
      store_count <= store_count + 3'(store_push) - 3'(store_pop);
      if (head_free) begin
        head_valid <= head_load;
      end
    end
  end

  kgre_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_load),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (core_rst) begin
      head_group <= '0;
    end else if (store_count != 0) begin
      head_group <= store_group[store_read_pointer];
    end else begin
      head_group <= input_group;
    end
  end

  // Offer room for one more group only if it fits beside those already taken
  // The count still holds a group that starts its gather in this cycle, so the ready flop
  // sees only registers and the stream inputs, which arrive late from the west edge. A
  // full FIFO therefore raises ready one cycle later than its pop would allow.
  assign occupancy = 4'(head_valid) + 4'(store_count) + 4'(input_valid);

  always_comb begin
    ready_next = gram_valid & cfg_grp_en & ~switch_request & ~build_running & ~subband_complete;
    if (accept) begin
      ready_next = ready_next & (occupancy <= 4'(FIFO_DEPTH - 2));
    end else begin
      ready_next = ready_next & (occupancy <= 4'(FIFO_DEPTH - 1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      grp_tready <= 1'b0;
    end else begin
      grp_tready <= ready_next;
    end
  end

  // Hold the build until every group taken with the old Gram is gathered
  assign drained = ~input_valid & ~head_valid & ~reading & ~busy_read & ~busy_capture;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      switch_request <= 1'b0;
      build_running <= 1'b0;
      build_go <= 1'b0;
    end else begin
      build_go <= 1'b0;
      if (subband_complete) begin
        switch_request <= 1'b1;
      end
      if (build_done) begin
        build_running <= 1'b0;
      end
      if (switch_request & drained & ~build_running) begin
        switch_request <= 1'b0;
        build_running <= 1'b1;
        build_go <= 1'b1;
      end
    end
  end

  // Plan the head group
  for (genvar k = 0; k < 8; k++) begin : g_head_user
    assign head_users[k] = head_group[6*k +: 6];
  end

  kgre_gather_plan u_plan (
    .users          (head_users),
    .pair_address   (plan_address),
    .pair_bank      (plan_bank),
    .pair_conjugate (plan_conjugate),
    .repeated       (plan_repeated)
  );

  // Start a group once the gather half is sure to be copied out before its first capture
  assign done_now = reading & (pending == '0) & (excess == '0) & (~diag_left | (diag_index == 3'd7));
  assign send_active = |send_beat;
  assign send_last = send_beat[8];
  assign send_soon_free = ~send_full | (|send_beat[8:5]);
  assign start = head_valid & (~reading | done_now)
               & ((open_groups == 2'd0) | ((open_groups == 2'd1) & send_soon_free));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      open_groups <= '0;
      reading <= 1'b0;
      diag_left <= 1'b0;
      diag_index <= '0;
      repeated_user <= 1'b0;
    end else begin
      open_groups <= open_groups + 2'(start) - 2'(copy);
      repeated_user <= start & plan_repeated;
      if (start) begin
        reading <= 1'b1;
        diag_left <= 1'b1;
        diag_index <= '0;
      end else begin
        if (done_now) begin
          reading <= 1'b0;
        end
        if (reading & diag_left) begin
          diag_index <= diag_index + 3'd1;
          if (diag_index == 3'd7) begin
            diag_left <= 1'b0;
          end
        end
      end
    end
  end

  // Load the read stage
  kgre_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (start),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (core_rst) begin
      read_users <= '0;
      read_tag <= '0;
      read_noise <= '0;
      read_rate_cap <= '0;
      read_pair_address <= '0;
      read_pair_bank <= '0;
      read_pair_conjugate <= '0;
    end else begin
      read_users <= head_users;
      read_tag <= head_group[63:48];
      read_noise <= gram_noise;
      read_rate_cap <= cfg_rate_cap;
      read_pair_address <= plan_address;
      read_pair_bank <= plan_bank;
      read_pair_conjugate <= plan_conjugate;
    end
  end

  // Pick the lowest pending pair of each bank
  for (genvar b = 0; b < 4; b++) begin : g_select
    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        candidate[b][p] = pending[p] & (read_pair_bank[p] == b);
        first[b][p] = candidate[b][p] & ~seen;
        seen = seen | candidate[b][p];
      end
    end

    always_comb begin
      select_address[b] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        select_address[b] = select_address[b] | ({8{first[b][p]}} & read_pair_address[p]);
      end
    end

    assign read_hit[b] = |candidate[b];
  end

  // Serve every pending pair that needs the word being read
  for (genvar p = 0; p < PAIRS; p++) begin : g_serve
    assign served[p] = pending[p] & (read_pair_address[p] == select_address[read_pair_bank[p]]);
  end

  // Read a word again in the cycle after some of its pairs found no capture port
  // Its bank serves no new pair in that cycle. Every bank thus reads a word in every cycle
  // until its pairs are captured, which bounds the gather's read time.
  for (genvar b = 0; b < 4; b++) begin : g_again
    always_comb begin
      read_again[b] = 1'b0;
      for (int p = 0; p < PAIRS; p++) begin
        read_again[b] = read_again[b] | (excess[p] & (rank_pair_bank[p] == b));
      end
    end
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_serve_new
    assign served_new[p] = served[p] & ~read_again[read_pair_bank[p]];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pending <= '0;
    end else if (start) begin
      pending <= '1;
    end else begin
      pending <= pending & ~served_new;
    end
  end

  // Issue the bank reads and one diagonal read a cycle
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_enable <= '0;
      read_address <= '0;
      served_read <= '0;
      diag_valid_read <= 1'b0;
      diag_index_read <= '0;
      diag_read_user <= '0;
      busy_read <= 1'b0;
      done_read <= 1'b0;
      start_delay1 <= 1'b0;
    end else begin
      read_enable <= read_hit | read_again;
      for (int b = 0; b < 4; b++) begin
        if (!read_again[b]) begin
          read_address[b] <= select_address[b];
        end
      end
      served_read <= served_new | excess;
      diag_valid_read <= reading & diag_left;
      diag_index_read <= diag_index;
      diag_read_user <= read_users[diag_index];
      busy_read <= reading;
      done_read <= done_now;
      start_delay1 <= start;
    end
  end

  // Keep the bank and lane of each pair for the ranking stage
  kgre_clock_gate u_rank_gate (
    .clk       (core_clk),
    .enable    (start_delay1),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (rank_clock)
  );

  for (genvar b = 0; b < 7; b++) begin : g_rank_column
    for (genvar a = b + 1; a < 8; a++) begin : g_rank_row
      localparam int P = b * (15 - b) / 2 + (a - b - 1);

      always_ff @(posedge rank_clock) begin
        if (core_rst) begin
          rank_pair_bank[P] <= '0;
          rank_pair_lane[P] <= '0;
        end else begin
          rank_pair_bank[P] <= read_pair_bank[P];
          rank_pair_lane[P] <= read_pair_conjugate[P] ? read_users[a][5:4] : read_users[b][5:4];
        end
      end
    end
  end

  // Find the bank that holds the most pairs
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_pair_count[b] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        bank_pair_count[b] = bank_pair_count[b] + 5'(read_pair_bank[p] == b);
      end
    end
    busiest_bank = 2'd0;
    for (int b = 1; b < 4; b++) begin
      if (bank_pair_count[b] > bank_pair_count[busiest_bank]) begin
        busiest_bank = 2'(b);
      end
    end
  end

  always_ff @(posedge rank_clock) begin
    if (core_rst) begin
      busiest_pairs <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        busiest_pairs[p] <= read_pair_bank[p] == busiest_bank;
      end
    end
  end

  // Give four served pairs a capture port each, those of the busiest bank first
  // Any other bank holds at most 14 of the 28 pairs, and the busiest one loses no read to
  // another bank's pairs, which bounds the read time.
  always_comb begin
    logic [2*PAIRS-1:0] left;
    logic [2*PAIRS-1:0] pick;
    left = {served_read & ~busiest_pairs, served_read & busiest_pairs};
    for (int k = 0; k < PORTS; k++) begin
      pick = left & (~left + 1'b1);
      port_first[k] = pick[PAIRS-1:0] | pick[2*PAIRS-1:PAIRS];
      left = left & ~pick;
    end
    excess = left[PAIRS-1:0] | left[2*PAIRS-1:PAIRS];
    taken = served_read & ~excess;
  end

  always_comb begin
    for (int k = 0; k < PORTS; k++) begin
      port_bank_next[k] = '0;
      port_lane_next[k] = '0;
      for (int p = 0; p < PAIRS; p++) begin
        port_bank_next[k] = port_bank_next[k] | ({2{port_first[k][p]}} & rank_pair_bank[p]);
        port_lane_next[k] = port_lane_next[k] | ({2{port_first[k][p]}} & rank_pair_lane[p]);
      end
    end
  end

  // Follow the reads to the cycle their data arrives
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      capture_mask <= '0;
      capture_port <= '0;
      port_bank <= '0;
      port_lane <= '0;
      diag_valid_capture <= 1'b0;
      diag_index_capture <= '0;
      diag_value_capture <= '0;
      busy_capture <= 1'b0;
      done_capture <= 1'b0;
      start_delay2 <= 1'b0;
      start_delay3 <= 1'b0;
    end else begin
      capture_mask <= taken;
      for (int p = 0; p < PAIRS; p++) begin
        capture_port[p] <= {port_first[2][p] | port_first[3][p], port_first[1][p] | port_first[3][p]};
      end
      port_bank <= port_bank_next;
      port_lane <= port_lane_next;
      diag_valid_capture <= diag_valid_read;
      diag_index_capture <= diag_index_read;
      diag_value_capture <= diag_read_value;
      busy_capture <= busy_read;
      done_capture <= done_read;
      start_delay2 <= start_delay1;
      start_delay3 <= start_delay2;
    end
  end

  // Route one lane of the banks to each port, zero in reset
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    assign port_value[k] = core_rst ? '0 : read_data[port_bank[k]][32*port_lane[k] +: 32];
  end

  // Capture the ported pairs into the gather half
  for (genvar p = 0; p < PAIRS; p++) begin : g_gather_entry
    kgre_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (capture_mask[p]),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (gather_entry_clock[p])
    );

    logic [31:0] entry;

    always_ff @(posedge gather_entry_clock[p]) begin
      if (core_rst) begin
        entry <= '0;
      end else begin
        entry <= port_value[capture_port[p]];
      end
    end

    assign gather_entry[p] = entry;
  end

  for (genvar k = 0; k < 8; k++) begin : g_gather_diag
    kgre_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (diag_valid_capture & (diag_index_capture == k)),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (gather_diag_clock[k])
    );

    logic [15:0] value;

    always_ff @(posedge gather_diag_clock[k]) begin
      if (core_rst) begin
        value <= '0;
      end else begin
        value <= diag_value_capture;
      end
    end

    assign gather_diag[k] = value;
  end

  kgre_clock_gate u_gather_header_gate (
    .clk       (core_clk),
    .enable    (start_delay3),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gather_header_clock)
  );

  always_ff @(posedge gather_header_clock) begin
    if (core_rst) begin
      gather_tag <= '0;
      gather_noise <= '0;
      gather_rate_cap <= '0;
      gather_conjugate <= '0;
    end else begin
      gather_tag <= read_tag;
      gather_noise <= read_noise;
      gather_rate_cap <= read_rate_cap;
      gather_conjugate <= read_pair_conjugate;
    end
  end

  // Mark the gather half complete after the last capture
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      complete <= 1'b0;
    end else if (done_capture) begin
      complete <= 1'b1;
    end else if (copy) begin
      complete <= 1'b0;
    end
  end

  // Copy a complete group into the send half as soon as it is free
  assign copy = complete & (~send_full | send_last);

  kgre_clock_gate u_send_gate (
    .clk       (core_clk),
    .enable    (copy),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (send_clock)
  );

  always_ff @(posedge send_clock) begin
    if (core_rst) begin
      send_diag <= '0;
      send_entry <= '0;
      send_conjugate <= '0;
      send_tag <= '0;
      send_noise <= '0;
      send_rate_cap <= '0;
    end else begin
      send_diag <= gather_diag;
      send_entry <= gather_entry;
      send_conjugate <= gather_conjugate;
      send_tag <= gather_tag;
      send_noise <= gather_noise;
      send_rate_cap <= gather_rate_cap;
    end
  end

  // Choose the lowest-numbered tile with a free shadow buffer
  always_comb begin
    logic seen;
    seen = 1'b0;
    launch_index = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      launch_target[k] = credit[k] & ~seen;
      if (launch_target[k]) begin
        launch_index = TILE_BITS'(k);
      end
      seen = seen | credit[k];
    end
  end

  assign launch = send_full & ~send_active & (|credit);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit <= '1;
      send_full <= 1'b0;
      send_beat <= '0;
      send_target <= '0;
      dispatch_push <= 1'b0;
      dispatch_tile <= '0;
    end else begin
      credit <= (credit & ~(launch ? launch_target : '0)) | tile_credit;
      dispatch_push <= launch;
      if (copy) begin
        send_full <= 1'b1;
      end else if (send_last) begin
        send_full <= 1'b0;
      end
      if (launch) begin
        send_beat <= 9'd1;
        send_target <= launch_target;
        dispatch_tile <= launch_index;
      end else begin
        send_beat <= {send_beat[7:0], 1'b0};
      end
    end
  end

  // Form the header and the data beats, conjugating where the other copy was read
  assign header_data = {81'b0, send_rate_cap, 1'b0, send_noise, send_tag};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      beat_entry[e] = '0;
      beat_conjugate[e] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        beat_entry[e] = beat_entry[e] | ({32{send_beat[k]}} & {16'b0, send_diag[4*k+e]});
      end
      for (int k = 2; k < 9; k++) begin
        beat_entry[e] = beat_entry[e] | ({32{send_beat[k]}} & send_entry[4*k+e-8]);
        beat_conjugate[e] = beat_conjugate[e] | (send_beat[k] & send_conjugate[4*k+e-8]);
      end
      if (beat_conjugate[e]) begin
        beat_data[32*e +: 32] = {16'(-beat_entry[e][31:16]), beat_entry[e][15:0]};
      end else begin
        beat_data[32*e +: 32] = beat_entry[e];
      end
    end
  end

  // Drive the bus from flops
  kgre_clock_gate u_bus_gate (
    .clk       (core_clk),
    .enable    (launch | send_active),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (bus_clock)
  );

  always_ff @(posedge bus_clock) begin
    if (core_rst) begin
      bus_data <= '0;
    end else if (launch) begin
      bus_data <= header_data;
    end else begin
      bus_data <= beat_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bus_valid <= '0;
      bus_head <= 1'b0;
    end else if (launch) begin
      bus_valid <= launch_target;
      bus_head <= 1'b1;
    end else if (send_active) begin
      bus_valid <= send_target;
      bus_head <= 1'b0;
    end else begin
      bus_valid <= '0;
      bus_head <= 1'b0;
    end
  end

endmodule
