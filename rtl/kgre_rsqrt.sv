// Reciprocal square root unit

module kgre_rsqrt (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               test_mode,
  input  logic               cell_valid,
  input  logic [2:0]         cell_index,
  input  logic signed [20:0] cell_pivot,
  input  logic               cell_low,
  input  logic [14:0]        cell_noise,
  input  logic               next_request,
  input  logic signed [20:0] next_pivot,
  input  logic               next_low,
  input  logic [14:0]        next_noise,
  output logic               next_taken,
  output logic               clamp_valid,
  output logic               clamp_next,
  output logic               clamp_flag,
  output logic               root_valid,
  output logic               root_next,
  output logic [2:0]         root_index,
  output logic [16:0]        root_value,
  output logic               square_valid,
  output logic               square_next,
  output logic [2:0]         square_index,
  output logic [33:0]        square_value
);

  localparam logic [16:0] PIVOT_MAX = 17'd131071;
  localparam logic [16:0] ROOT_MAX = 17'd131071;
  localparam logic [17:0] NEWTON_THREE = 18'd196608;

  // Take the cell's pivot first and the next group's first pivot in a free cycle
  logic               take_next;
  logic signed [20:0] pivot;
  logic [14:0]        noise;
  logic [3:0]         dest;

  assign take_next = next_request & ~cell_valid;
  assign next_taken = take_next;
  assign pivot = cell_valid ? cell_pivot : next_pivot;
  assign noise = cell_valid ? cell_noise : next_noise;
  assign dest = {take_next, cell_index};

  // Clamp the pivot to [4N, 2^17 - 1]
  // Each source compares its pivot with 4N a cycle ahead and sends the outcome along.
  logic        pivot_low;
  logic [16:0] clamped;

  assign pivot_low = cell_valid ? cell_low : next_low;

  always_comb begin
    if (pivot_low) begin
      clamped = {noise, 2'b00};
    end else if (pivot > $signed({4'd0, PIVOT_MAX})) begin
      clamped = PIVOT_MAX;
    end else begin
      clamped = pivot[16:0];
    end
  end

  // Normalize by powers of 4 into [2^16, 2^18)
  logic [2:0]  shift;
  logic [17:0] mantissa;

  always_comb begin
    if (clamped[16]) begin
      shift = 3'd0;
    end else if (clamped[15] | clamped[14]) begin
      shift = 3'd1;
    end else if (clamped[13] | clamped[12]) begin
      shift = 3'd2;
    end else if (clamped[11] | clamped[10]) begin
      shift = 3'd3;
    end else begin
      shift = 3'd4;
    end
  end

  assign mantissa = {1'b0, clamped} << (2 * shift);

  logic        s1_valid;
  logic [3:0]  s1_dest;
  logic        s1_clamp;
  logic [17:0] s1_mantissa;
  logic [2:0]  s1_shift;

  logic taken;
  logic gated_s1_clk;

  assign taken = cell_valid | take_next;

  kgre_clock_gate u_s1_gate (
    .clk       (core_clk),
    .enable    (taken),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_s1_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s1_valid <= 1'b0;
      s1_dest <= '0;
    end else begin
      s1_valid <= taken;
      s1_dest <= dest;
    end
  end

  always_ff @(posedge gated_s1_clk) begin
    if (core_rst) begin
      s1_clamp <= 1'b0;
      s1_mantissa <= '0;
      s1_shift <= '0;
    end else begin
      s1_clamp <= pivot_low;
      s1_mantissa <= mantissa;
      s1_shift <= shift;
    end
  end

  assign clamp_valid = s1_valid;
  assign clamp_next = s1_dest[3];
  assign clamp_flag = s1_clamp;

  // Look up the seed and its square
  logic [29:0] table_entry;
  logic [9:0]  seed;
  logic [19:0] seed_square;

  always_comb begin
    case (s1_mantissa[17:12])
      6'd16: table_entry = {10'd1008, 20'd1016064};
      6'd17: table_entry = {10'd979, 20'd958441};
      6'd18: table_entry = {10'd952, 20'd906304};
      6'd19: table_entry = {10'd928, 20'd861184};
      6'd20: table_entry = {10'd905, 20'd819025};
      6'd21: table_entry = {10'd883, 20'd779689};
      6'd22: table_entry = {10'd864, 20'd746496};
      6'd23: table_entry = {10'd845, 20'd714025};
      6'd24: table_entry = {10'd828, 20'd685584};
      6'd25: table_entry = {10'd811, 20'd657721};
      6'd26: table_entry = {10'd796, 20'd633616};
      6'd27: table_entry = {10'd781, 20'd609961};
      6'd28: table_entry = {10'd767, 20'd588289};
      6'd29: table_entry = {10'd754, 20'd568516};
      6'd30: table_entry = {10'd742, 20'd550564};
      6'd31: table_entry = {10'd730, 20'd532900};
      6'd32: table_entry = {10'd718, 20'd515524};
      6'd33: table_entry = {10'd708, 20'd501264};
      6'd34: table_entry = {10'd697, 20'd485809};
      6'd35: table_entry = {10'd687, 20'd471969};
      6'd36: table_entry = {10'd678, 20'd459684};
      6'd37: table_entry = {10'd669, 20'd447561};
      6'd38: table_entry = {10'd660, 20'd435600};
      6'd39: table_entry = {10'd652, 20'd425104};
      6'd40: table_entry = {10'd644, 20'd414736};
      6'd41: table_entry = {10'd636, 20'd404496};
      6'd42: table_entry = {10'd628, 20'd394384};
      6'd43: table_entry = {10'd621, 20'd385641};
      6'd44: table_entry = {10'd614, 20'd376996};
      6'd45: table_entry = {10'd607, 20'd368449};
      6'd46: table_entry = {10'd601, 20'd361201};
      6'd47: table_entry = {10'd594, 20'd352836};
      6'd48: table_entry = {10'd588, 20'd345744};
      6'd49: table_entry = {10'd582, 20'd338724};
      6'd50: table_entry = {10'd576, 20'd331776};
      6'd51: table_entry = {10'd571, 20'd326041};
      6'd52: table_entry = {10'd565, 20'd319225};
      6'd53: table_entry = {10'd560, 20'd313600};
      6'd54: table_entry = {10'd555, 20'd308025};
      6'd55: table_entry = {10'd550, 20'd302500};
      6'd56: table_entry = {10'd545, 20'd297025};
      6'd57: table_entry = {10'd540, 20'd291600};
      6'd58: table_entry = {10'd536, 20'd287296};
      6'd59: table_entry = {10'd531, 20'd281961};
      6'd60: table_entry = {10'd527, 20'd277729};
      6'd61: table_entry = {10'd522, 20'd272484};
      6'd62: table_entry = {10'd518, 20'd268324};
      6'd63: table_entry = {10'd514, 20'd264196};
      default: table_entry = {10'd1008, 20'd1016064};
    endcase
  end

  assign {seed, seed_square} = table_entry;

  // Multiply the mantissa by the squared seed in two halves
  // The low half's bottom 10 bits never reach t, and M times the upper half stays below 2^27 over
  // the whole seed table, so neither is kept.
  logic [27:0] square_low;
  logic [26:0] square_high;

  assign square_low = s1_mantissa * seed_square[9:0];
  assign square_high = 27'(s1_mantissa * seed_square[19:10]);

  logic        s2_valid;
  logic [3:0]  s2_dest;
  logic [2:0]  s2_shift;
  logic [9:0]  s2_seed;
  logic [17:0] s2_low;
  logic [26:0] s2_high;

  logic gated_s2_clk;

  kgre_clock_gate u_s2_gate (
    .clk       (core_clk),
    .enable    (s1_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_s2_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
      s2_dest <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_dest <= s1_dest;
    end
  end

  always_ff @(posedge gated_s2_clk) begin
    if (core_rst) begin
      s2_shift <= '0;
      s2_seed <= '0;
      s2_low <= '0;
      s2_high <= '0;
    end else begin
      s2_shift <= s1_shift;
      s2_seed <= seed;
      s2_low <= square_low[27:10];
      s2_high <= square_high;
    end
  end

  // Form the Newton factor u = 3 * 2^16 - floor(M y0^2 / 2^20)
  logic [27:0] scaled_square;
  logic [17:0] newton;

  assign scaled_square = {1'b0, s2_high} + {10'd0, s2_low};
  assign newton = NEWTON_THREE - scaled_square[27:10];

  logic        s3_valid;
  logic [3:0]  s3_dest;
  logic [2:0]  s3_shift;
  logic [9:0]  s3_seed;
  logic [17:0] s3_newton;

  logic gated_s3_clk;

  kgre_clock_gate u_s3_gate (
    .clk       (core_clk),
    .enable    (s2_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_s3_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s3_valid <= 1'b0;
      s3_dest <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_dest <= s2_dest;
    end
  end

  always_ff @(posedge gated_s3_clk) begin
    if (core_rst) begin
      s3_shift <= '0;
      s3_seed <= '0;
      s3_newton <= '0;
    end else begin
      s3_shift <= s2_shift;
      s3_seed <= s2_seed;
      s3_newton <= newton;
    end
  end

  // Multiply the seed by the Newton factor and add the rounding bit of 14 - k
  logic [27:0] refined;

  assign refined = s3_seed * s3_newton + (28'd1 << (5'd13 - {2'b00, s3_shift}));

  logic        s4_valid;
  logic [3:0]  s4_dest;
  logic [2:0]  s4_shift;
  logic [27:0] s4_refined;

  logic gated_s4_clk;

  kgre_clock_gate u_s4_gate (
    .clk       (core_clk),
    .enable    (s3_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_s4_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s4_valid <= 1'b0;
      s4_dest <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_dest <= s3_dest;
    end
  end

  always_ff @(posedge gated_s4_clk) begin
    if (core_rst) begin
      s4_shift <= '0;
      s4_refined <= '0;
    end else begin
      s4_shift <= s3_shift;
      s4_refined <= refined;
    end
  end

  // Shift by 14 - k and clamp to [1, 2^17 - 1]
  logic [27:0] rounded;

  assign rounded = s4_refined >> (5'd14 - {2'b00, s4_shift});

  always_comb begin
    if (rounded > {11'd0, ROOT_MAX}) begin
      root_value = ROOT_MAX;
    end else if (rounded == 28'd0) begin
      root_value = 17'd1;
    end else begin
      root_value = rounded[16:0];
    end
  end

  assign root_valid = s4_valid;
  assign root_next = s4_dest[3];
  assign root_index = s4_dest[2:0];

  logic        s5_valid;
  logic [3:0]  s5_dest;
  logic [16:0] s5_root;

  logic gated_s5_clk;

  kgre_clock_gate u_s5_gate (
    .clk       (core_clk),
    .enable    (s4_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_s5_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s5_valid <= 1'b0;
      s5_dest <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_dest <= s4_dest;
    end
  end

  always_ff @(posedge gated_s5_clk) begin
    if (core_rst) begin
      s5_root <= '0;
    end else begin
      s5_root <= root_value;
    end
  end

  // Square the root in two halves
  // Bit 1 of a square is always zero, so the low half is kept without it.
  logic [25:0] root_low;
  logic [24:0] root_high;

  assign root_low = s5_root * s5_root[8:0];
  assign root_high = s5_root * s5_root[16:9];

  logic        s6_valid;
  logic [3:0]  s6_dest;
  logic [24:0] s6_low;
  logic [24:0] s6_high;

  logic gated_s6_clk;

  kgre_clock_gate u_s6_gate (
    .clk       (core_clk),
    .enable    (s5_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_s6_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s6_valid <= 1'b0;
      s6_dest <= '0;
    end else begin
      s6_valid <= s5_valid;
      s6_dest <= s5_dest;
    end
  end

  always_ff @(posedge gated_s6_clk) begin
    if (core_rst) begin
      s6_low <= '0;
      s6_high <= '0;
    end else begin
      s6_low <= {root_low[25:2], root_low[0]};
      s6_high <= root_high;
    end
  end

  assign square_value = {s6_high, 9'd0} + {8'd0, s6_low[24:1], 1'b0, s6_low[0]};
  assign square_valid = s6_valid;
  assign square_next = s6_dest[3];
  assign square_index = s6_dest[2:0];

endmodule
