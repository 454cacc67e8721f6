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

  logic [8:0] beat_count;
  logic       discarding;
  logic       ready;
  logic       accept;
  logic       last_beat;
  logic       capture;

  // Accept beats only outside reset
  // The ready flop is set in reset and masked by the reset itself, so that the port is low in
  // every reset cycle and may take a beat in the first cycle after release.
  assign chan_tready = ready & ~core_rst;
  assign accept = chan_tvalid & chan_tready;
  assign last_beat = (beat_count == 9'd511);
  assign capture = accept & ~discarding;

  // Flag a complete subband
  assign subband_complete = accept & chan_tlast & last_beat;

  // Count beats
  logic count_clk;

  kgre_clock_gate u_count_gate (
    .clk       (core_clk),
    .enable    (accept),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_rst) begin
      beat_count <= '0;
      discarding <= 1'b0;
    end else begin
      if (discarding | chan_tlast | last_beat) begin
        beat_count <= '0;
      end else begin
        beat_count <= beat_count + 9'd1;
      end
      if (discarding) begin
        discarding <= ~chan_tlast;
      end else begin
        discarding <= last_beat & ~chan_tlast;
      end
    end
  end

  // Flag a discarded subband
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= capture & (chan_tlast ^ last_beat);
    end
  end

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
  logic         write_pending;
  logic         write_select;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  kgre_clock_gate u_beat_gate (
    .clk       (core_clk),
    .enable    (capture),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (core_rst) begin
      write_select <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_select <= beat_count[2];
      write_address <= {beat_count[8:3], beat_count[1:0]};
      write_data <= chan_tdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= capture;
    end
  end

  // Share the SRAM ports
  logic         enable_a;
  logic         enable_b;
  logic [7:0]   address;
  logic         read_select;
  logic [127:0] data_a;
  logic [127:0] data_b;

  assign enable_a = write_pending ? ~write_select : (store_read & ~store_select);
  assign enable_b = write_pending ? write_select : (store_read & store_select);
  assign address = write_pending ? write_address : store_address;

  kgre_sram_256x128 u_sram_a (
    .clk          (core_clk),
    .chip_enable  (enable_a),
    .write_enable (write_pending),
    .address      (address),
    .write_data   (write_data),
    .read_data    (data_a)
  );

  kgre_sram_256x128 u_sram_b (
    .clk          (core_clk),
    .chip_enable  (enable_b),
    .write_enable (write_pending),
    .address      (address),
    .write_data   (write_data),
    .read_data    (data_b)
  );

  // Return the read word
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_select <= 1'b0;
    end else begin
      read_select <= store_select;
    end
  end

  assign store_data = read_select ? data_b : data_a;

endmodule
