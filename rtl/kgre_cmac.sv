// Complex multiply-accumulate cell

module kgre_cmac (
  input  logic               core_clk,
  input  logic               core_rst,
  input  logic               test_mode,
  input  logic               issue_valid,
  input  logic               issue_conj,
  input  logic               issue_subtract,
  input  logic               issue_first,
  input  logic               issue_last,
  input  logic [2:0]         issue_kind,
  input  logic [4:0]         issue_dest,
  input  logic               issue_rate_inject,
  input  logic               issue_rate_last,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic signed [34:0] init_re,
  input  logic signed [17:0] init_im,
  input  logic [14:0]        noise,
  output logic               write_valid,
  output logic               write_to_w,
  output logic [4:0]         write_index,
  output logic signed [17:0] write_re,
  output logic signed [17:0] write_im,
  output logic               pivot_valid,
  output logic signed [20:0] pivot_value,
  output logic               pivot_low,
  output logic               layer_valid,
  output logic               layer_inject,
  output logic               layer_last,
  output logic [34:0]        layer_value
);

  localparam logic [2:0] KIND_S = 3'd1;
  localparam logic [2:0] KIND_L = 3'd2;
  localparam logic [2:0] KIND_T = 3'd3;
  localparam logic [2:0] KIND_W = 3'd4;
  localparam logic [2:0] KIND_PIVOT = 3'd5;
  localparam logic [2:0] KIND_Q = 3'd6;

  localparam logic signed [37:0] ACC_MAX = 38'sd34359738367;
  localparam logic signed [25:0] OPERAND_MAX = 26'sd131071;

  // Stage controls
  logic       m1_valid;
  logic       m1_negate_real;
  logic       m1_negate_imag;
  logic       m1_first;
  logic       m1_last;
  logic [2:0] m1_kind;
  logic [4:0] m1_dest;
  logic [1:0] m1_rate;

  logic       m2_valid;
  logic       m2_negate_real;
  logic       m2_negate_imag;
  logic       m2_first;
  logic       m2_last;
  logic [2:0] m2_kind;
  logic [4:0] m2_dest;
  logic [1:0] m2_rate;

  logic       ac_valid;
  logic       ac_first;
  logic       ac_last;
  logic [2:0] ac_kind;
  logic [4:0] ac_dest;
  logic [1:0] ac_rate;

  logic       ex_valid;
  logic       ex_last;
  logic [2:0] ex_kind;
  logic [4:0] ex_dest;
  logic [1:0] ex_rate;

  // Negate b for a subtraction and conjugate it on request
  // The cell forms a * (s b) with s = -1 for a subtraction, which keeps the signs of the product sum
  // fixed. Each negated part of b is taken as its one's complement here, and the missing a is added
  // back in the product sum.
  logic negate_real;
  logic negate_imag;

  assign negate_real = issue_subtract;
  assign negate_imag = issue_subtract ^ issue_conj;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      m1_valid <= 1'b0;
      m1_negate_real <= 1'b0;
      m1_negate_imag <= 1'b0;
      m1_first <= 1'b0;
      m1_last <= 1'b0;
      m1_kind <= '0;
      m1_dest <= '0;
      m1_rate <= '0;
      m2_valid <= 1'b0;
      m2_negate_real <= 1'b0;
      m2_negate_imag <= 1'b0;
      m2_first <= 1'b0;
      m2_last <= 1'b0;
      m2_kind <= '0;
      m2_dest <= '0;
      m2_rate <= '0;
      ac_valid <= 1'b0;
      ac_first <= 1'b0;
      ac_last <= 1'b0;
      ac_kind <= '0;
      ac_dest <= '0;
      ac_rate <= '0;
      ex_valid <= 1'b0;
      ex_last <= 1'b0;
      ex_kind <= '0;
      ex_dest <= '0;
      ex_rate <= '0;
    end else begin
      m1_valid <= issue_valid;
      m1_negate_real <= negate_real;
      m1_negate_imag <= negate_imag;
      m1_first <= issue_first;
      m1_last <= issue_last;
      m1_kind <= issue_kind;
      m1_dest <= issue_dest;
      m1_rate <= {issue_rate_last, issue_rate_inject};
      m2_valid <= m1_valid;
      m2_negate_real <= m1_negate_real;
      m2_negate_imag <= m1_negate_imag;
      m2_first <= m1_first;
      m2_last <= m1_last;
      m2_kind <= m1_kind;
      m2_dest <= m1_dest;
      m2_rate <= m1_rate;
      ac_valid <= m2_valid;
      ac_first <= m2_first;
      ac_last <= m2_last;
      ac_kind <= m2_kind;
      ac_dest <= m2_dest;
      ac_rate <= m2_rate;
      ex_valid <= ac_valid;
      ex_last <= ac_last;
      ex_kind <= ac_kind;
      ex_dest <= ac_dest;
      ex_rate <= ac_rate;
    end
  end

  logic signed [17:0] flip_re;
  logic signed [17:0] flip_im;

  assign flip_re = b_re ^ {18{m1_negate_real}};
  assign flip_im = b_im ^ {18{m1_negate_imag}};

  // Form partial products on three 6-bit pieces of b
  logic signed [23:0] rr [3];
  logic signed [23:0] ii [3];
  logic signed [23:0] ri [3];
  logic signed [23:0] ir [3];

  for (genvar k = 0; k < 2; k++) begin : g_low_piece
    assign rr[k] = a_re * $signed({1'b0, flip_re[6 * k +: 6]});
    assign ii[k] = a_im * $signed({1'b0, flip_im[6 * k +: 6]});
    assign ri[k] = a_re * $signed({1'b0, flip_im[6 * k +: 6]});
    assign ir[k] = a_im * $signed({1'b0, flip_re[6 * k +: 6]});
  end

  assign rr[2] = a_re * $signed(flip_re[17:12]);
  assign ii[2] = a_im * $signed(flip_im[17:12]);
  assign ri[2] = a_re * $signed(flip_im[17:12]);
  assign ir[2] = a_im * $signed(flip_re[17:12]);

  logic gated_partial_clk;

  kgre_clock_gate u_partial_gate (
    .clk       (core_clk),
    .enable    (m1_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_partial_clk)
  );

  logic signed [23:0] m2_rr [3];
  logic signed [23:0] m2_ii [3];
  logic signed [23:0] m2_ri [3];
  logic signed [23:0] m2_ir [3];
  logic signed [17:0] m2_a_re;
  logic signed [17:0] m2_a_im;

  always_ff @(posedge gated_partial_clk) begin
    if (core_rst) begin
      m2_a_re <= '0;
      m2_a_im <= '0;
    end else begin
      m2_a_re <= a_re;
      m2_a_im <= a_im;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_partial
    always_ff @(posedge gated_partial_clk) begin
      if (core_rst) begin
        m2_rr[k] <= '0;
        m2_ii[k] <= '0;
        m2_ri[k] <= '0;
        m2_ir[k] <= '0;
      end else begin
        m2_rr[k] <= rr[k];
        m2_ii[k] <= ii[k];
        m2_ri[k] <= ri[k];
        m2_ir[k] <= ir[k];
      end
    end
  end

  // Sum the partial products and the one's complement corrections
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;
  logic signed [17:0] fix_re_re;
  logic signed [17:0] fix_im_im;
  logic signed [17:0] fix_re_im;
  logic signed [17:0] fix_im_re;

  assign fix_re_re = m2_negate_real ? m2_a_re : 18'sd0;
  assign fix_im_im = m2_negate_imag ? m2_a_im : 18'sd0;
  assign fix_re_im = m2_negate_imag ? m2_a_re : 18'sd0;
  assign fix_im_re = m2_negate_real ? m2_a_im : 18'sd0;

  assign product_re = 37'(m2_rr[2]) * 37'sd4096 + 37'(m2_rr[1]) * 37'sd64 + 37'(m2_rr[0]) + 37'(fix_re_re)
                    - 37'(m2_ii[2]) * 37'sd4096 - 37'(m2_ii[1]) * 37'sd64 - 37'(m2_ii[0]) - 37'(fix_im_im);
  assign product_im = 37'(m2_ri[2]) * 37'sd4096 + 37'(m2_ri[1]) * 37'sd64 + 37'(m2_ri[0]) + 37'(fix_re_im)
                    + 37'(m2_ir[2]) * 37'sd4096 + 37'(m2_ir[1]) * 37'sd64 + 37'(m2_ir[0]) + 37'(fix_im_re);

  logic gated_product_clk;

  kgre_clock_gate u_product_gate (
    .clk       (core_clk),
    .enable    (m2_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_product_clk)
  );

  logic signed [36:0] ac_product_re;
  logic signed [36:0] ac_product_im;

  always_ff @(posedge gated_product_clk) begin
    if (core_rst) begin
      ac_product_re <= '0;
      ac_product_im <= '0;
    end else begin
      ac_product_re <= product_re;
      ac_product_im <= product_im;
    end
  end

  // Accumulate with symmetric saturation
  // The first term of a run adds its product to the start value in an adder of its own, so the
  // choice between the two sums sits after the carry chains and off the accumulator's loop.
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;
  logic signed [37:0] start_re;
  logic signed [37:0] start_im;
  logic signed [35:0] next_re;
  logic signed [35:0] next_im;

  assign sum_re = 38'(acc_re) + 38'(ac_product_re);
  assign sum_im = 38'(acc_im) + 38'(ac_product_im);
  assign start_re = 38'(init_re) + 38'(ac_product_re);
  assign start_im = 38'($signed({init_im, 16'd0})) + 38'(ac_product_im);

  function automatic logic signed [35:0] saturate(input logic signed [37:0] value);
    if (value > ACC_MAX) begin
      saturate = ACC_MAX[35:0];
    end else if (value < -ACC_MAX) begin
      saturate = -ACC_MAX[35:0];
    end else begin
      saturate = value[35:0];
    end
  endfunction

  assign next_re = ac_first ? saturate(start_re) : saturate(sum_re);
  assign next_im = ac_first ? saturate(start_im) : saturate(sum_im);

  logic gated_acc_clk;

  kgre_clock_gate u_acc_gate (
    .clk       (core_clk),
    .enable    (ac_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_acc_clk)
  );

  always_ff @(posedge gated_acc_clk) begin
    if (core_rst) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
  end

  // Round half up at the extraction point
  logic signed [25:0] scaled_re;
  logic signed [25:0] scaled_im;

  always_comb begin
    case (ex_kind)
      KIND_L: begin
        scaled_re = 26'($signed(acc_re[35:12]));
        scaled_im = 26'($signed(acc_im[35:12]));
      end
      KIND_T: begin
        scaled_re = 26'($signed(acc_re[35:16]));
        scaled_im = 26'($signed(acc_im[35:16]));
      end
      KIND_W: begin
        scaled_re = 26'($signed(acc_re[35:11]));
        scaled_im = 26'($signed(acc_im[35:11]));
      end
      default: begin
        scaled_re = 26'($signed(acc_re[35:15]));
        scaled_im = 26'($signed(acc_im[35:15]));
      end
    endcase
  end

  logic signed [25:0] rounded_re;
  logic signed [25:0] rounded_im;

  assign rounded_re = (scaled_re + 26'sd1) >>> 1;
  assign rounded_im = (scaled_im + 26'sd1) >>> 1;

  // Saturate operands symmetrically to 18 bits
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;

  always_comb begin
    if (rounded_re > OPERAND_MAX) begin
      operand_re = OPERAND_MAX[17:0];
    end else if (rounded_re < -OPERAND_MAX) begin
      operand_re = -OPERAND_MAX[17:0];
    end else begin
      operand_re = rounded_re[17:0];
    end
    if (rounded_im > OPERAND_MAX) begin
      operand_im = OPERAND_MAX[17:0];
    end else if (rounded_im < -OPERAND_MAX) begin
      operand_im = -OPERAND_MAX[17:0];
    end else begin
      operand_im = rounded_im[17:0];
    end
  end

  // Compare the pivot with its floor 4N
  logic below_floor;

  assign below_floor = rounded_re < $signed({9'd0, noise, 2'b00});

  // Register the extracted results
  logic extract_write;
  logic extract_pivot;
  logic extract_layer;

  assign extract_write = ex_valid & ex_last & (ex_kind >= KIND_S) & (ex_kind <= KIND_W);
  assign extract_pivot = ex_valid & ex_last & (ex_kind == KIND_PIVOT);
  assign extract_layer = ex_valid & ex_last & (ex_kind == KIND_Q);

  logic gated_extract_clk;

  kgre_clock_gate u_extract_gate (
    .clk       (core_clk),
    .enable    (ex_valid & ex_last),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_extract_clk)
  );

  always_ff @(posedge gated_extract_clk) begin
    if (core_rst) begin
      write_re <= '0;
      write_im <= '0;
      pivot_value <= '0;
      pivot_low <= 1'b0;
      layer_value <= '0;
    end else begin
      write_re <= operand_re;
      write_im <= operand_im;
      pivot_value <= rounded_re[20:0];
      pivot_low <= below_floor;
      layer_value <= acc_re[35] ? 35'd0 : acc_re[34:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      write_to_w <= 1'b0;
      write_index <= '0;
      pivot_valid <= 1'b0;
      layer_valid <= 1'b0;
      layer_inject <= 1'b0;
      layer_last <= 1'b0;
    end else begin
      write_valid <= extract_write;
      write_to_w <= (ex_kind == KIND_T) | (ex_kind == KIND_W);
      write_index <= ex_dest;
      pivot_valid <= extract_pivot;
      layer_valid <= extract_layer | ex_rate[0];
      layer_inject <= ex_rate[0];
      layer_last <= ex_rate[1];
    end
  end

endmodule
