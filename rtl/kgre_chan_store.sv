// Channel store

module kgre_chan_store (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         chan_tvalid,
  output logic         chan_tready,
  input  logic [127:0] chan_tdata,
  input  logic         chan_tlast,
  output logic         subband_complete,
  output logic         frame_error,
  input  logic         read_done,
  input  logic         store_read,
  input  logic         store_select,
  input  logic [7:0]   store_address,
  output logic [127:0] store_data
);

  // Register a local reset for the counting and the SRAM ports
  // Each stage after the beat registers leaves reset one cycle after them, in step with
  // the beat it takes from them.
  logic store_reset;

  always_ff @(posedge core_clk) begin
    store_reset <= core_rst;
  end

  logic       ready;
  logic       accept;
  logic       armed;
  logic       beat_valid;
  logic       beat_last;
  logic [8:0] beat_count;
  logic       discarding;
  logic       last_position;

  // Accept beats only outside reset
  // The ready flop is set in reset and masked by the reset itself, so that the port is low in
  // every reset cycle and may take a beat in the first cycle after release.
  assign chan_tready = ready & ~core_rst;
  assign accept = chan_tvalid & chan_tready;

  // Flag a complete subband
  // The armed flop says that the next beat is the 512th of a subband being kept. The
  // reset is left out because every register that the flag reaches is held in reset
  // anyway, and its tree would otherwise lie on the path to grp_tready.
  assign subband_complete = chan_tvalid & chan_tlast & ready & armed;

  // Hold the stream during reads
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready <= 1'b1;
    end else if (subband_complete) begin
      ready <= 1'b0;
    end else if (read_done) begin
      ready <= 1'b1;
    end
  end

  // Register each beat
  logic         beat_clk;
  logic [127:0] beat_data;

  kgre_clock_gate u_beat_gate (
    .clk       (core_clk),
    .enable    (accept),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (core_rst) begin
      beat_last <= 1'b0;
      beat_data <= '0;
    end else begin
      beat_last <= chan_tlast;
      beat_data <= chan_tdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Arm for the 512th beat
  // A beat taken now is the 511th of a kept subband when the registered beat, or failing
  // one the count itself, puts it there.
  logic taking_511th;

  always_comb begin
    if (beat_valid) begin
      taking_511th = ~discarding & ~beat_last & (beat_count == 9'd509);
    end else begin
      taking_511th = ~discarding & (beat_count == 9'd510);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= taking_511th & ~chan_tlast;
    end
  end

  // Count the registered beats
  logic count_clk;

  assign last_position = (beat_count == 9'd511);

  kgre_clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (beat_valid),
    .reset     (store_reset),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (store_reset) begin
      beat_count <= '0;
      discarding <= 1'b0;
    end else begin
      if (discarding | beat_last | last_position) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 9'd1;
      end
      if (discarding) begin
        discarding <= ~beat_last;
      end else begin
        discarding <= last_position & ~beat_last;
      end
    end
  end

  // Flag a discarded subband
  always_ff @(posedge core_clk) begin
    if (store_reset) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= beat_valid & ~discarding & (beat_last ^ last_position);
    end
  end

  // Share the SRAM ports
  // A kept beat is written in the cycle after it is taken. Reads come only while the
  // stream is held, so the write never meets a read.
  logic         write;
  logic         write_select;
  logic [7:0]   write_address;
  logic         enable_a;
  logic         enable_b;
  logic [7:0]   address;
  logic         read_select;
  logic [127:0] data_a;
  logic [127:0] data_b;

  assign write = beat_valid & ~discarding;
  assign write_select = beat_count[2];
  assign write_address = {beat_count[8:3], beat_count[1:0]};

  assign enable_a = write ? ~write_select : (store_read & ~store_select);
  assign enable_b = write ? write_select : (store_read & store_select);
  assign address = write ? write_address : store_address;

  kgre_sram_256x128 u_sram_a (
    .clk          (core_clk),
    .chip_enable  (enable_a),
    .write_enable (write),
    .address      (address),
    .write_data   (beat_data),
    .read_data    (data_a)
  );

  kgre_sram_256x128 u_sram_b (
    .clk          (core_clk),
    .chip_enable  (enable_b),
    .write_enable (write),
    .address      (address),
    .write_data   (beat_data),
    .read_data    (data_b)
  );

  // Return the read word
  always_ff @(posedge core_clk) begin
    if (store_reset) begin
      read_select <= 1'b0;
    end else begin
      read_select <= store_select;
    end
  end

  assign store_data = read_select ? data_b : data_a;

endmodule
