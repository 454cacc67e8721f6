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
  input  logic               issue_rate_first,
  input  logic               issue_rate_last,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic signed [35:0] init_re,
  input  logic signed [35:0] init_im,
  output logic               write_valid,
  output logic               write_to_w,
  output logic [4:0]         write_index,
  output logic signed [17:0] write_re,
  output logic signed [17:0] write_im,
  output logic               pivot_valid,
  output logic [2:0]         pivot_index,
  output logic signed [20:0] pivot_value,
  output logic               layer_valid,
  output logic               layer_inject,
  output logic               layer_first,
  output logic               layer_last,
  output logic [35:0]        layer_value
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
  logic       m1_negate_cross;
  logic       m1_first;
  logic       m1_last;
  logic [2:0] m1_kind;
  logic [4:0] m1_dest;
  logic [2:0] m1_rate;

  logic       m2_valid;
  logic       m2_negate_real;
  logic       m2_negate_imag;
  logic       m2_negate_cross;
  logic       m2_first;
  logic       m2_last;
  logic [2:0] m2_kind;
  logic [4:0] m2_dest;
  logic [2:0] m2_rate;

  logic       ac_valid;
  logic       ac_first;
  logic       ac_last;
  logic [2:0] ac_kind;
  logic [4:0] ac_dest;
  logic [2:0] ac_rate;

  logic       ex_valid;
  logic       ex_last;
  logic [2:0] ex_kind;
  logic [4:0] ex_dest;
  logic [2:0] ex_rate;

  // Sign of each product term
  // A product a * b adds re(a) re(b) - im(a) im(b) and re(a) im(b) + im(a) re(b); a conjugated b
  // flips the im(b) terms, and a subtraction flips every term.
  logic negate_real;
  logic negate_imag;
  logic negate_cross;

  assign negate_real = issue_subtract;
  assign negate_imag = issue_subtract ^ ~issue_conj;
  assign negate_cross = issue_subtract ^ issue_conj;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      m1_valid <= 1'b0;
      m1_negate_real <= 1'b0;
      m1_negate_imag <= 1'b0;
      m1_negate_cross <= 1'b0;
      m1_first <= 1'b0;
      m1_last <= 1'b0;
      m1_kind <= '0;
      m1_dest <= '0;
      m1_rate <= '0;
      m2_valid <= 1'b0;
      m2_negate_real <= 1'b0;
      m2_negate_imag <= 1'b0;
      m2_negate_cross <= 1'b0;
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
      m1_negate_cross <= negate_cross;
      m1_first <= issue_first;
      m1_last <= issue_last;
      m1_kind <= issue_kind;
      m1_dest <= issue_dest;
      m1_rate <= {issue_rate_last, issue_rate_first, issue_rate_inject};
      m2_valid <= m1_valid;
      m2_negate_real <= m1_negate_real;
      m2_negate_imag <= m1_negate_imag;
      m2_negate_cross <= m1_negate_cross;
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

  // Form partial products on each half of the b operand
  logic signed [26:0] rr_low;
  logic signed [26:0] rr_high;
  logic signed [26:0] ii_low;
  logic signed [26:0] ii_high;
  logic signed [26:0] ri_low;
  logic signed [26:0] ri_high;
  logic signed [26:0] ir_low;
  logic signed [26:0] ir_high;

  assign rr_low = a_re * $signed({1'b0, b_re[8:0]});
  assign rr_high = a_re * $signed(b_re[17:9]);
  assign ii_low = a_im * $signed({1'b0, b_im[8:0]});
  assign ii_high = a_im * $signed(b_im[17:9]);
  assign ri_low = a_re * $signed({1'b0, b_im[8:0]});
  assign ri_high = a_re * $signed(b_im[17:9]);
  assign ir_low = a_im * $signed({1'b0, b_re[8:0]});
  assign ir_high = a_im * $signed(b_re[17:9]);

  logic gated_partial_clk;

  kgre_clock_gate u_partial_gate (
    .clk       (core_clk),
    .enable    (m1_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_partial_clk)
  );

  logic signed [26:0] m2_rr_low;
  logic signed [26:0] m2_rr_high;
  logic signed [26:0] m2_ii_low;
  logic signed [26:0] m2_ii_high;
  logic signed [26:0] m2_ri_low;
  logic signed [26:0] m2_ri_high;
  logic signed [26:0] m2_ir_low;
  logic signed [26:0] m2_ir_high;

  always_ff @(posedge gated_partial_clk) begin
    if (core_rst) begin
      m2_rr_low <= '0;
      m2_rr_high <= '0;
      m2_ii_low <= '0;
      m2_ii_high <= '0;
      m2_ri_low <= '0;
      m2_ri_high <= '0;
      m2_ir_low <= '0;
      m2_ir_high <= '0;
    end else begin
      m2_rr_low <= rr_low;
      m2_rr_high <= rr_high;
      m2_ii_low <= ii_low;
      m2_ii_high <= ii_high;
      m2_ri_low <= ri_low;
      m2_ri_high <= ri_high;
      m2_ir_low <= ir_low;
      m2_ir_high <= ir_high;
    end
  end

  // Sum the partial products with their signs
  logic signed [1:0] sign_real;
  logic signed [1:0] sign_imag;
  logic signed [1:0] sign_cross;
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;

  assign sign_real = m2_negate_real ? -2'sd1 : 2'sd1;
  assign sign_imag = m2_negate_imag ? -2'sd1 : 2'sd1;
  assign sign_cross = m2_negate_cross ? -2'sd1 : 2'sd1;

  assign product_re = (m2_rr_high * sign_real) * 37'sd512 + m2_rr_low * sign_real
                    + (m2_ii_high * sign_imag) * 37'sd512 + m2_ii_low * sign_imag;
  assign product_im = (m2_ir_high * sign_real) * 37'sd512 + m2_ir_low * sign_real
                    + (m2_ri_high * sign_cross) * 37'sd512 + m2_ri_low * sign_cross;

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
  logic signed [35:0] acc_re;
  logic signed [35:0] acc_im;
  logic signed [35:0] base_re;
  logic signed [35:0] base_im;
  logic signed [37:0] sum_re;
  logic signed [37:0] sum_im;
  logic signed [35:0] next_re;
  logic signed [35:0] next_im;

  assign base_re = ac_first ? init_re : acc_re;
  assign base_im = ac_first ? init_im : acc_im;
  assign sum_re = 38'(base_re) + 38'(ac_product_re);
  assign sum_im = 38'(base_im) + 38'(ac_product_im);

  always_comb begin
    if (sum_re > ACC_MAX) begin
      next_re = ACC_MAX[35:0];
    end else if (sum_re < -ACC_MAX) begin
      next_re = -ACC_MAX[35:0];
    end else begin
      next_re = sum_re[35:0];
    end
    if (sum_im > ACC_MAX) begin
      next_im = ACC_MAX[35:0];
    end else if (sum_im < -ACC_MAX) begin
      next_im = -ACC_MAX[35:0];
    end else begin
      next_im = sum_im[35:0];
    end
  end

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
      layer_value <= '0;
    end else begin
      write_re <= operand_re;
      write_im <= operand_im;
      pivot_value <= rounded_re[20:0];
      layer_value <= acc_re[35] ? 36'd0 : acc_re;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      write_to_w <= 1'b0;
      write_index <= '0;
      pivot_valid <= 1'b0;
      pivot_index <= '0;
      layer_valid <= 1'b0;
      layer_inject <= 1'b0;
      layer_first <= 1'b0;
      layer_last <= 1'b0;
    end else begin
      write_valid <= extract_write;
      write_to_w <= (ex_kind == KIND_T) | (ex_kind == KIND_W);
      write_index <= ex_dest;
      pivot_valid <= extract_pivot;
      pivot_index <= ex_dest[2:0];
      layer_valid <= extract_layer | ex_rate[0];
      layer_inject <= ex_rate[0];
      layer_first <= ex_rate[1];
      layer_last <= ex_rate[2];
    end
  end

endmodule
