// Tile slots, inverse and shadow buffer

module kgre_tile_regs (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               bus_rst,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic               in_head,
  input  logic [127:0]       in_data,
  output logic               shadow_full,
  input  logic               swap,
  output logic signed [20:0] next_pivot,
  output logic               next_low,
  output logic [14:0]        next_noise,
  input  logic               clamp_valid,
  input  logic               clamp_next,
  input  logic               clamp_flag,
  input  logic               root_valid,
  input  logic               root_next,
  input  logic [2:0]         root_index,
  input  logic [16:0]        root_value,
  input  logic               square_valid,
  input  logic               square_next,
  input  logic [2:0]         square_index,
  input  logic [33:0]        square_value,
  output logic [15:0]        group_tag,
  output logic [14:0]        group_noise,
  output logic [14:0]        group_cap,
  output logic               group_clamp,
  output logic [33:0]        last_square,
  input  logic               op_valid,
  input  logic               a_from_w,
  input  logic [4:0]         a_index,
  input  logic [1:0]         b_source,
  input  logic [4:0]         b_index,
  input  logic               first,
  input  logic [1:0]         init_source,
  input  logic [4:0]         init_index,
  output logic signed [17:0] a_re,
  output logic signed [17:0] a_im,
  output logic signed [17:0] b_re,
  output logic signed [17:0] b_im,
  output logic signed [34:0] init_re,
  output logic signed [17:0] init_im,
  input  logic               write_valid,
  input  logic               write_to_w,
  input  logic [4:0]         write_index,
  input  logic signed [17:0] write_re,
  input  logic signed [17:0] write_im
);

  localparam int SIZE = 8;
  localparam int OFF_COUNT = 28;
  localparam int DATA_BEATS = 9;

  localparam logic [1:0] B_SLOT = 2'd0;
  localparam logic [1:0] B_W = 2'd1;
  localparam logic [1:0] INIT_SLOT = 2'd1;
  localparam logic [1:0] INIT_DIAG = 2'd2;
  localparam logic [1:0] INIT_SQUARE = 2'd3;

  // Register the bus beat
  // The bus stage leaves reset with the tile's reset port, a cycle before the registered reset
  // that the rest of the tile uses, so a beat in the first cycle after a reset is taken.
  logic         beat_valid;
  logic         beat_head;
  logic [127:0] beat_data;
  logic         gated_beat_clk;

  always_ff @(posedge core_clk) begin
    if (bus_rst) begin
      beat_valid <= 1'b0;
      beat_head <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_head <= in_head;
    end
  end

  kgre_clock_gate u_beat_gate (
    .clk       (core_clk),
    .enable    (in_valid),
    .reset     (bus_rst),
    .test_mode (test_mode),
    .gated_clk (gated_beat_clk)
  );

  always_ff @(posedge gated_beat_clk) begin
    if (bus_rst) begin
      beat_data <= '0;
    end else begin
      beat_data <= in_data;
    end
  end

  // Count the data beats of the group
  logic [3:0] beat_count;
  logic       data_beat;

  assign data_beat = beat_valid & ~beat_head;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_count <= '0;
    end else if (beat_valid & beat_head) begin
      beat_count <= '0;
    end else if (data_beat) begin
      beat_count <= beat_count + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      shadow_full <= 1'b0;
    end else if (data_beat & (beat_count == 4'(DATA_BEATS - 1))) begin
      shadow_full <= 1'b1;
    end else if (swap) begin
      shadow_full <= 1'b0;
    end
  end

  // Load the shadow header
  logic        gated_shadow_head_clk;
  logic [15:0] shadow_tag;
  logic [14:0] shadow_noise;
  logic [14:0] shadow_cap;

  kgre_clock_gate u_shadow_head_gate (
    .clk       (core_clk),
    .enable    (beat_valid & beat_head),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_shadow_head_clk)
  );

  always_ff @(posedge gated_shadow_head_clk) begin
    if (core_rst) begin
      shadow_tag <= '0;
      shadow_noise <= '0;
      shadow_cap <= '0;
    end else begin
      shadow_tag <= beat_data[15:0];
      shadow_noise <= beat_data[30:16];
      shadow_cap <= beat_data[46:32];
    end
  end

  // Load the shadow entries, one register group per beat
  logic [15:0] shadow_diag [SIZE];
  logic [31:0] shadow_off [OFF_COUNT];

  for (genvar k = 0; k < DATA_BEATS; k++) begin : g_shadow_beat
    logic gated_shadow_clk;

    kgre_clock_gate u_shadow_gate (
      .clk       (core_clk),
      .enable    (data_beat & (beat_count == 4'(k))),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (gated_shadow_clk)
    );

    for (genvar q = 0; q < 4; q++) begin : g_entry
      localparam int ENTRY = 4 * k + q;

      if (ENTRY < SIZE) begin : g_diag
        logic [15:0] value;

        always_ff @(posedge gated_shadow_clk) begin
          if (core_rst) begin
            value <= '0;
          end else begin
            value <= beat_data[32 * q +: 16];
          end
        end

        assign shadow_diag[ENTRY] = value;
      end else begin : g_off
        logic [31:0] value;

        always_ff @(posedge gated_shadow_clk) begin
          if (core_rst) begin
            value <= '0;
          end else begin
            value <= beat_data[32 * q +: 32];
          end
        end

        assign shadow_off[ENTRY - SIZE] = value;
      end
    end
  end

  // Offer the next group's first pivot to the rsqrt unit, compared with its floor 4N
  assign next_pivot = 21'($signed({shadow_diag[0], 2'b00}));
  assign next_noise = shadow_noise;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      next_low <= 1'b0;
    end else begin
      next_low <= $signed(shadow_diag[0]) < $signed({1'b0, shadow_noise});
    end
  end

  // Keep the next group's first root and its clamp flag
  logic [16:0] next_root;
  logic [32:0] next_square;
  logic        next_clamp;
  logic        gated_next_root_clk;
  logic        gated_next_square_clk;

  kgre_clock_gate u_next_root_gate (
    .clk       (core_clk),
    .enable    ((root_valid & root_next) | (clamp_valid & clamp_next)),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_next_root_clk)
  );

  always_ff @(posedge gated_next_root_clk) begin
    if (core_rst) begin
      next_root <= '0;
      next_clamp <= 1'b0;
    end else begin
      if (root_valid & root_next) begin
        next_root <= root_value;
      end
      if (clamp_valid & clamp_next) begin
        next_clamp <= clamp_flag;
      end
    end
  end

  kgre_clock_gate u_next_square_gate (
    .clk       (core_clk),
    .enable    (square_valid & square_next),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_next_square_clk)
  );

  always_ff @(posedge gated_next_square_clk) begin
    if (core_rst) begin
      next_square <= '0;
    end else begin
      next_square <= {square_value[33:2], square_value[0]};
    end
  end

  // Move the header into the working group
  logic gated_group_clk;

  kgre_clock_gate u_group_gate (
    .clk       (core_clk),
    .enable    (swap),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_group_clk)
  );

  always_ff @(posedge gated_group_clk) begin
    if (core_rst) begin
      group_tag <= '0;
      group_noise <= '0;
      group_cap <= '0;
    end else begin
      group_tag <= shadow_tag;
      group_noise <= shadow_noise;
      group_cap <= shadow_cap;
    end
  end

  // Collect the clamp flags of the working group
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      group_clamp <= 1'b0;
    end else if (swap) begin
      group_clamp <= next_clamp;
    end else if (clamp_valid & ~clamp_next & clamp_flag) begin
      group_clamp <= 1'b1;
    end
  end

  // Hold the diagonal slots as A, read as A times 4
  logic signed [15:0] diag [SIZE];

  for (genvar i = 0; i < SIZE; i++) begin : g_diag
    logic signed [15:0] value;

    always_ff @(posedge gated_group_clk) begin
      if (core_rst) begin
        value <= '0;
      end else begin
        value <= shadow_diag[i];
      end
    end

    assign diag[i] = value;
  end

  // Hold the off-diagonal slots, A times 4, then S, then L
  // Column 0 is read as S directly, so its -2^17 is saturated to -(2^17 - 1) as extraction would.
  logic signed [17:0] off_re [OFF_COUNT];
  logic signed [17:0] off_im [OFF_COUNT];

  for (genvar e = 0; e < OFF_COUNT; e++) begin : g_off
    logic               write_slot;
    logic               gated_slot_clk;
    logic signed [17:0] load_re;
    logic signed [17:0] load_im;

    assign write_slot = write_valid & ~write_to_w & (write_index == 5'(e));

    if (e < SIZE - 1) begin : g_column0
      assign load_re = (shadow_off[e][15:0] == 16'h8000) ? -18'sd131071 : {shadow_off[e][15:0], 2'b00};
      assign load_im = (shadow_off[e][31:16] == 16'h8000) ? -18'sd131071 : {shadow_off[e][31:16], 2'b00};
    end else begin : g_column
      assign load_re = {shadow_off[e][15:0], 2'b00};
      assign load_im = {shadow_off[e][31:16], 2'b00};
    end

    kgre_clock_gate u_slot_gate (
      .clk       (core_clk),
      .enable    (swap | write_slot),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (gated_slot_clk)
    );

    logic signed [17:0] value_re;
    logic signed [17:0] value_im;

    always_ff @(posedge gated_slot_clk) begin
      if (core_rst) begin
        value_re <= '0;
        value_im <= '0;
      end else if (swap) begin
        value_re <= load_re;
        value_im <= load_im;
      end else begin
        value_re <= write_re;
        value_im <= write_im;
      end
    end

    assign off_re[e] = value_re;
    assign off_im[e] = value_im;
  end

  // Hold the inverse, T then W
  logic signed [17:0] w_re [OFF_COUNT];
  logic signed [17:0] w_im [OFF_COUNT];

  for (genvar e = 0; e < OFF_COUNT; e++) begin : g_w
    logic gated_w_clk;

    kgre_clock_gate u_w_gate (
      .clk       (core_clk),
      .enable    (write_valid & write_to_w & (write_index == 5'(e))),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (gated_w_clk)
    );

    logic signed [17:0] value_re;
    logic signed [17:0] value_im;

    always_ff @(posedge gated_w_clk) begin
      if (core_rst) begin
        value_re <= '0;
        value_im <= '0;
      end else begin
        value_re <= write_re;
        value_im <= write_im;
      end
    end

    assign w_re[e] = value_re;
    assign w_im[e] = value_im;
  end

  // Hold R and R^2 of each pivot, the first taken from the next group's at the swap
  // Bit 1 of a square is always zero, so R^2 is held without it.
  logic [16:0] root [SIZE];
  logic [32:0] square [SIZE];

  for (genvar j = 0; j < SIZE; j++) begin : g_root
    logic gated_root_clk;
    logic gated_square_clk;
    logic write_root;
    logic write_square;

    if (j == 0) begin : g_first
      assign write_root = swap;
      assign write_square = swap;
    end else begin : g_later
      assign write_root = root_valid & ~root_next & (root_index == 3'(j));
      assign write_square = square_valid & ~square_next & (square_index == 3'(j));
    end

    kgre_clock_gate u_root_gate (
      .clk       (core_clk),
      .enable    (write_root),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (gated_root_clk)
    );

    kgre_clock_gate u_square_gate (
      .clk       (core_clk),
      .enable    (write_square),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (gated_square_clk)
    );

    logic [16:0] root_held;
    logic [32:0] square_held;

    always_ff @(posedge gated_root_clk) begin
      if (core_rst) begin
        root_held <= '0;
      end else if (j == 0) begin
        root_held <= next_root;
      end else begin
        root_held <= root_value;
      end
    end

    always_ff @(posedge gated_square_clk) begin
      if (core_rst) begin
        square_held <= '0;
      end else if (j == 0) begin
        square_held <= next_square;
      end else begin
        square_held <= {square_value[33:2], square_value[0]};
      end
    end

    assign root[j] = root_held;
    assign square[j] = square_held;
  end

  assign last_square = {square[SIZE - 1][32:1], 1'b0, square[SIZE - 1][0]};

  // Select the operands
  logic signed [17:0] select_a_re;
  logic signed [17:0] select_a_im;
  logic signed [17:0] select_b_re;
  logic signed [17:0] select_b_im;

  always_comb begin
    select_a_re = '0;
    select_a_im = '0;
    for (int e = 0; e < OFF_COUNT; e++) begin
      if (a_index == 5'(e)) begin
        select_a_re = a_from_w ? w_re[e] : off_re[e];
        select_a_im = a_from_w ? w_im[e] : off_im[e];
      end
    end
  end

  always_comb begin
    select_b_re = '0;
    select_b_im = '0;
    for (int e = 0; e < OFF_COUNT; e++) begin
      if (b_index == 5'(e)) begin
        case (b_source)
          B_SLOT: begin
            select_b_re = off_re[e];
            select_b_im = off_im[e];
          end
          B_W: begin
            select_b_re = w_re[e];
            select_b_im = w_im[e];
          end
          default: begin
            select_b_re = (e < SIZE) ? $signed({1'b0, root[e % SIZE]}) : 18'sd0;
            select_b_im = '0;
          end
        endcase
      end
    end
  end

  logic gated_operand_clk;

  kgre_clock_gate u_operand_gate (
    .clk       (core_clk),
    .enable    (op_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_operand_clk)
  );

  always_ff @(posedge gated_operand_clk) begin
    if (core_rst) begin
      a_re <= '0;
      a_im <= '0;
      b_re <= '0;
      b_im <= '0;
    end else begin
      a_re <= select_a_re;
      a_im <= select_a_im;
      b_re <= select_b_re;
      b_im <= select_b_im;
    end
  end

  // Read the start value of a run two cycles after its first term issues
  logic       init_take [2];
  logic [1:0] init_source_delay [2];
  logic [4:0] init_index_delay [2];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      init_take[0] <= 1'b0;
      init_take[1] <= 1'b0;
      init_source_delay[0] <= '0;
      init_source_delay[1] <= '0;
      init_index_delay[0] <= '0;
      init_index_delay[1] <= '0;
    end else begin
      init_take[0] <= op_valid & first;
      init_take[1] <= init_take[0];
      init_source_delay[0] <= init_source;
      init_source_delay[1] <= init_source_delay[0];
      init_index_delay[0] <= init_index;
      init_index_delay[1] <= init_index_delay[0];
    end
  end

  // The imaginary start value is a slot's imaginary part times 2^16, so only the slot is kept
  logic signed [34:0] select_init_re;
  logic signed [17:0] select_init_im;

  always_comb begin
    select_init_re = '0;
    select_init_im = '0;
    case (init_source_delay[1])
      INIT_SLOT: begin
        for (int e = 0; e < OFF_COUNT; e++) begin
          if (init_index_delay[1] == 5'(e)) begin
            select_init_re = 35'($signed({off_re[e], 16'd0}));
            select_init_im = off_im[e];
          end
        end
      end
      INIT_DIAG: begin
        for (int i = 0; i < SIZE; i++) begin
          if (init_index_delay[1] == 5'(i)) begin
            select_init_re = 35'($signed({diag[i], 18'd0}));
          end
        end
      end
      INIT_SQUARE: begin
        for (int i = 0; i < SIZE; i++) begin
          if (init_index_delay[1] == 5'(i)) begin
            select_init_re = {1'b0, square[i][32:1], 1'b0, square[i][0]};
          end
        end
      end
      default: begin
        select_init_re = '0;
      end
    endcase
  end

  logic gated_init_clk;

  kgre_clock_gate u_init_gate (
    .clk       (core_clk),
    .enable    (init_take[1]),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_init_clk)
  );

  // Bit 1 of every start value is zero, since slots come times 2^16 and squares have it clear
  logic [33:0] init_held;

  always_ff @(posedge gated_init_clk) begin
    if (core_rst) begin
      init_held <= '0;
      init_im <= '0;
    end else begin
      init_held <= {select_init_re[34:2], select_init_re[0]};
      init_im <= select_init_im;
    end
  end

  assign init_re = {init_held[33:1], 1'b0, init_held[0]};

endmodule
