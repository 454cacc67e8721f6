// Correlation builder

module kgre_corr_builder (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         build_go,
  input  logic [4:0]   cfg_scale,
  input  logic [14:0]  cfg_noise,
  output logic         build_busy,
  output logic         store_read,
  output logic         store_select,
  output logic [7:0]   store_address,
  input  logic [127:0] store_data,
  output logic         read_done,
  output logic         build_start,
  output logic [14:0]  build_noise,
  output logic         bank_write,
  output logic [1:0]   bank_select,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_data,
  output logic         diag_write,
  output logic [5:0]   diag_user,
  output logic [15:0]  diag_value,
  output logic         build_done
);

  // Register a local reset
  logic builder_reset;

  always_ff @(posedge core_clk) begin
    builder_reset <= core_rst;
  end

  logic start;
  logic fetching;
  logic [1:0] beat;
  logic window_end;
  logic last_pair_written;

  assign start = build_go & ~build_busy;
  assign window_end = (beat == 2'd3);

  // Run the build
  always_ff @(posedge core_clk) begin
    if (builder_reset) begin
      build_busy <= 1'b0;
      build_start <= 1'b0;
      build_done <= 1'b0;
      beat <= '0;
    end else begin
      build_start <= start;
      build_done <= last_pair_written;
      if (start) begin
        build_busy <= 1'b1;
      end else if (last_pair_written) begin
        build_busy <= 1'b0;
      end
      if (start) begin
        beat <= '0;
      end else if (build_busy) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // Sample the configuration
  logic       config_clk;
  logic [4:0] scale;

  kgre_clock_gate u_config_gate (
    .clk       (core_clk),
    .enable    (start),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (builder_reset) begin
      scale <= '0;
      build_noise <= '0;
    end else begin
      scale <= cfg_scale;
      build_noise <= cfg_noise;
    end
  end

  // Step through blocks, pairs and beam groups
  // A diagonal block, where both classes are equal, starts lane b at lane a, so that each
  // pair of users is taken once.
  logic       sequence_clk;
  logic       advance;
  logic [3:0] class_low;
  logic [3:0] class_high;
  logic [1:0] lane_a;
  logic [1:0] lane_b;
  logic [2:0] group;
  logic       diagonal_block;
  logic       last_group;
  logic       last_pair;
  logic       last_block;

  assign advance = fetching & window_end;
  assign diagonal_block = (class_low == class_high);
  assign last_group = (group == 3'd7);
  assign last_pair = (lane_a == 2'd3) & (lane_b == 2'd3);
  assign last_block = (class_low == 4'd15) & (class_high == 4'd15);

  kgre_clock_gate u_sequence_gate (
    .clk       (core_clk),
    .enable    (start | advance),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (builder_reset | start) begin
      class_low <= '0;
      class_high <= '0;
      lane_a <= '0;
      lane_b <= '0;
      group <= '0;
    end else begin
      group <= group + 3'd1;
      if (last_group) begin
        if (lane_b != 2'd3) begin
          lane_b <= lane_b + 2'd1;
        end else if (lane_a != 2'd3) begin
          lane_a <= lane_a + 2'd1;
          lane_b <= diagonal_block ? lane_a + 2'd1 : 2'd0;
        end else begin
          lane_a <= '0;
          lane_b <= '0;
          if (class_high == 4'd15) begin
            class_low <= class_low + 4'd1;
            class_high <= class_low + 4'd1;
          end else begin
            class_high <= class_high + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (builder_reset) begin
      fetching <= 1'b0;
    end else if (start) begin
      fetching <= 1'b1;
    end else if (advance & last_group & last_pair & last_block) begin
      fetching <= 1'b0;
    end
  end

  // Read both users' words
  logic [5:0] user_a;
  logic [5:0] user_b;
  logic       swap;
  logic [5:0] conj_user;
  logic [5:0] plain_user;
  logic       capture_conj;
  logic       capture_plain;

  assign user_a = {lane_a, class_low};
  assign user_b = {lane_b, class_high};
  assign swap = (lane_a > lane_b);
  assign conj_user = swap ? user_b : user_a;
  assign plain_user = swap ? user_a : user_b;

  always_ff @(posedge core_clk) begin
    if (builder_reset) begin
      store_read <= 1'b0;
      store_select <= 1'b0;
      store_address <= '0;
      read_done <= 1'b0;
      capture_conj <= 1'b0;
      capture_plain <= 1'b0;
    end else begin
      store_read <= fetching & (beat[1] == 1'b0);
      store_select <= group[2];
      store_address <= {(beat[0] ? plain_user : conj_user), group[1:0]};
      read_done <= fetching & (beat == 2'd1) & last_group & last_pair & last_block;
      capture_conj <= store_read & (beat == 2'd1);
      capture_plain <= store_read & (beat == 2'd2);
    end
  end

  // Capture the words
  logic         conj_clk;
  logic         plain_clk;
  logic [127:0] conj_word;
  logic [127:0] plain_word;

  kgre_clock_gate u_conj_gate (
    .clk       (core_clk),
    .enable    (capture_conj),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (conj_clk)
  );

  kgre_clock_gate u_plain_gate (
    .clk       (core_clk),
    .enable    (capture_plain),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (plain_clk)
  );

  always_ff @(posedge conj_clk) begin
    if (builder_reset) begin
      conj_word <= '0;
    end else begin
      conj_word <= store_data;
    end
  end

  always_ff @(posedge plain_clk) begin
    if (builder_reset) begin
      plain_word <= '0;
    end else begin
      plain_word <= store_data;
    end
  end

  // Mark the multiply window
  logic mac_active;
  logic mac_first_group;
  logic mac_last_group;

  always_ff @(posedge core_clk) begin
    if (builder_reset) begin
      mac_active <= 1'b0;
      mac_first_group <= 1'b0;
      mac_last_group <= 1'b0;
    end else if (window_end) begin
      mac_active <= fetching;
      mac_first_group <= (group == 3'd0);
      mac_last_group <= last_group;
    end
  end

  // Select one beam a cycle
  // The conjugated lane is selected one cycle early and delayed, because its word arrives
  // one cycle before the other user's word from the same SRAM.
  logic        early_clk;
  logic [1:0]  early_beat;
  logic [31:0] conj_early;
  logic        first_select;
  logic        last_select;

  assign early_beat = beat + 2'd1;
  assign first_select = mac_active & mac_first_group & (beat == 2'd0);
  assign last_select = mac_active & mac_last_group & (beat == 2'd3);

  kgre_clock_gate u_early_gate (
    .clk       (core_clk),
    .enable    (build_busy),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (early_clk)
  );

  always_ff @(posedge early_clk) begin
    if (builder_reset) begin
      conj_early <= '0;
    end else begin
      conj_early <= conj_word[32*early_beat +: 32];
    end
  end

  // Multiply and accumulate
  logic signed [37:0] sum_real;
  logic signed [37:0] sum_imag;

  kgre_corr_mac u_mac (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .test_mode   (test_mode),
    .enable      (build_busy),
    .conj_entry  (conj_early),
    .plain_entry (plain_word[32*beat +: 32]),
    .first       (first_select),
    .sum_real    (sum_real),
    .sum_imag    (sum_imag)
  );

  // Delay the pair end
  logic [3:0] last_delay;
  logic       sum_ready;

  always_ff @(posedge core_clk) begin
    if (builder_reset) begin
      last_delay <= '0;
    end else begin
      last_delay <= {last_delay[2:0], last_select};
    end
  end

  assign sum_ready = last_delay[3];

  // Hold the finishing pair
  // The pair is taken when its last group is read and holds for 32 cycles, which covers
  // its 13-cycle tail through rounding and both word writes.
  logic       pair_clk;
  logic [3:0] pair_class_low;
  logic [3:0] pair_class_high;
  logic [1:0] pair_a;
  logic [1:0] pair_b;
  logic       pair_diagonal_block;
  logic       pair_swap;
  logic       pair_on_diagonal;
  logic       pair_row_word;
  logic       pair_column_word;
  logic       pair_last;

  kgre_clock_gate u_pair_gate (
    .clk       (core_clk),
    .enable    (advance & last_group),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (builder_reset) begin
      pair_class_low <= '0;
      pair_class_high <= '0;
      pair_a <= '0;
      pair_b <= '0;
    end else begin
      pair_class_low <= class_low;
      pair_class_high <= class_high;
      pair_a <= lane_a;
      pair_b <= lane_b;
    end
  end

  assign pair_diagonal_block = (pair_class_low == pair_class_high);
  assign pair_swap = (pair_a > pair_b);
  assign pair_on_diagonal = pair_diagonal_block & (pair_a == pair_b);
  assign pair_row_word = (pair_b == 2'd3);
  assign pair_column_word = ~pair_diagonal_block & (pair_a == 2'd3);
  assign pair_last = pair_row_word & (pair_a == 2'd3) & (pair_class_low == 4'd15) & pair_diagonal_block;

  // Shift with a guard bit
  // Shifting {sum, 0} right by the scale leaves the bit below the rounding point, so that
  // round half up is the shifted value without that bit, plus that bit, at every scale.
  logic               shift_clk;
  logic               shift_valid;
  logic signed [38:0] shifted_real;
  logic signed [38:0] shifted_imag;

  kgre_clock_gate u_shift_gate (
    .clk       (core_clk),
    .enable    (sum_ready),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (builder_reset) begin
      shifted_real <= '0;
      shifted_imag <= '0;
    end else begin
      shifted_real <= $signed({sum_real, 1'b0}) >>> scale;
      shifted_imag <= $signed({sum_imag, 1'b0}) >>> scale;
    end
  end

  // Round, add the noise, saturate
  logic               round_clk;
  logic               round_valid;
  logic [14:0]        noise_term;
  logic signed [37:0] rounded_real;
  logic signed [37:0] rounded_imag;
  logic [15:0]        entry_real;
  logic [15:0]        entry_imag;

  assign noise_term = pair_on_diagonal ? build_noise : 15'd0;
  assign rounded_real = $signed(shifted_real[38:1]) + $signed({23'd0, noise_term}) + $signed({37'd0, shifted_real[0]});
  assign rounded_imag = $signed(shifted_imag[38:1]) + $signed({37'd0, shifted_imag[0]});

  kgre_clock_gate u_round_gate (
    .clk       (core_clk),
    .enable    (shift_valid),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    if (builder_reset) begin
      entry_real <= '0;
      entry_imag <= '0;
    end else begin
      entry_real <= saturate(rounded_real);
      entry_imag <= saturate(rounded_imag);
    end
  end

  always_ff @(posedge core_clk) begin
    if (builder_reset) begin
      shift_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      shift_valid <= sum_ready;
      round_valid <= shift_valid;
    end
  end

  // Form both stored copies
  logic [15:0] negated_imag;
  logic [31:0] row_entry;
  logic [31:0] column_entry;

  assign negated_imag = -entry_imag;
  assign row_entry = {(pair_swap ? negated_imag : entry_imag), entry_real};
  assign column_entry = {(pair_swap ? entry_imag : negated_imag), entry_real};

  // Collect the block's words
  logic [31:0] row_buffer [4];
  logic [31:0] column_buffer [4][4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_row
    logic        row_clk;
    logic [31:0] stored;

    kgre_clock_gate u_row_gate (
      .clk       (core_clk),
      .enable    (round_valid & (pair_b == lane)),
      .reset     (builder_reset),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (builder_reset) begin
        stored <= '0;
      end else begin
        stored <= row_entry;
      end
    end

    assign row_buffer[lane] = stored;
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic        column_clk;
      logic [31:0] stored;

      kgre_clock_gate u_column_gate (
        .clk       (core_clk),
        .enable    (round_valid & (pair_b == column) & (pair_a == lane)),
        .reset     (builder_reset),
        .test_mode (test_mode),
        .gated_clk (column_clk)
      );

      always_ff @(posedge column_clk) begin
        if (builder_reset) begin
          stored <= '0;
        end else begin
          stored <= column_entry;
        end
      end

      assign column_buffer[column][lane] = stored;
    end
  end

  // Write the diagonal
  logic diag_clk;

  kgre_clock_gate u_diag_gate (
    .clk       (core_clk),
    .enable    (round_valid & pair_on_diagonal),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (diag_clk)
  );

  always_ff @(posedge diag_clk) begin
    if (builder_reset) begin
      diag_user <= '0;
      diag_value <= '0;
    end else begin
      diag_user <= {pair_a, pair_class_low};
      diag_value <= entry_real;
    end
  end

  // Sequence the word writes
  logic entry_written;
  logic row_turn;
  logic column_turn;
  logic word_turn;

  assign word_turn = row_turn | column_turn;

  always_ff @(posedge core_clk) begin
    if (builder_reset) begin
      diag_write <= 1'b0;
      entry_written <= 1'b0;
      row_turn <= 1'b0;
      column_turn <= 1'b0;
      bank_write <= 1'b0;
      last_pair_written <= 1'b0;
    end else begin
      diag_write <= round_valid & pair_on_diagonal;
      entry_written <= round_valid;
      row_turn <= round_valid & pair_row_word;
      column_turn <= entry_written & pair_column_word;
      bank_write <= word_turn;
      last_pair_written <= row_turn & pair_last;
    end
  end

  // Choose the word
  // A diagonal block's row word a takes lanes below a from column buffer a, which holds the
  // conjugates of the entries computed in the earlier rows.
  logic [1:0]   word_index;
  logic [127:0] word;
  logic [5:0]   word_user;
  logic [3:0]   word_class;

  assign word_index = row_turn ? pair_a : pair_b;
  assign word_user = row_turn ? {pair_a, pair_class_low} : {pair_b, pair_class_high};
  assign word_class = row_turn ? pair_class_high : pair_class_low;

  for (genvar lane = 0; lane < 4; lane++) begin : g_word
    logic from_column;

    assign from_column = ~row_turn | (pair_diagonal_block & (lane < pair_a));
    assign word[32*lane +: 32] = from_column ? column_buffer[word_index][lane] : row_buffer[lane];
  end

  logic bank_clk;

  kgre_clock_gate u_bank_gate (
    .clk       (core_clk),
    .enable    (word_turn),
    .reset     (builder_reset),
    .test_mode (test_mode),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (builder_reset) begin
      bank_select <= '0;
      bank_address <= '0;
      bank_data <= '0;
    end else begin
      bank_select <= word_user[1:0] + word_class[3:2];
      bank_address <= {word_user, word_class[1:0]};
      bank_data <= word;
    end
  end

  // Saturate symmetrically to 16 bits
  function automatic logic [15:0] saturate(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sd32767;
    end else if (value < -38'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
