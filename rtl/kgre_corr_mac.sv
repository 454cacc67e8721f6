// Correlation multiply-accumulate

module kgre_corr_mac (
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                test_mode,
  input  logic                enable,
  input  logic [31:0]         conj_entry,
  input  logic [31:0]         plain_entry,
  input  logic                first,
  output logic signed [37:0]  sum_real,
  output logic signed [37:0]  sum_imag
);

  // Register a local reset
  logic mac_reset;

  always_ff @(posedge core_clk) begin
    mac_reset <= core_rst;
  end

  logic mac_clk;

  kgre_clock_gate u_mac_gate (
    .clk       (core_clk),
    .enable    (enable),
    .reset     (mac_reset),
    .test_mode (test_mode),
    .gated_clk (mac_clk)
  );

  // Register the beam's entries
  logic [31:0] conj_operand;
  logic [31:0] plain_operand;
  logic        first_operand;

  always_ff @(posedge mac_clk) begin
    if (mac_reset) begin
      conj_operand <= '0;
      plain_operand <= '0;
      first_operand <= 1'b0;
    end else begin
      conj_operand <= conj_entry;
      plain_operand <= plain_entry;
      first_operand <= first;
    end
  end

  // Split the operands
  // The plain operand is cut into a signed high byte and an unsigned low byte, so that each
  // 16x16 product is two 16x8 products in the first stage and their sum in the second.
  logic signed [15:0] conj_real;
  logic signed [15:0] conj_imag;
  logic signed [7:0]  plain_real_high;
  logic signed [8:0]  plain_real_low;
  logic signed [7:0]  plain_imag_high;
  logic signed [8:0]  plain_imag_low;

  assign conj_real = conj_operand[15:0];
  assign conj_imag = conj_operand[31:16];
  assign plain_real_high = plain_operand[15:8];
  assign plain_real_low = {1'b0, plain_operand[7:0]};
  assign plain_imag_high = plain_operand[31:24];
  assign plain_imag_low = {1'b0, plain_operand[23:16]};

  // Form the partial products
  logic signed [23:0] rr_high;
  logic signed [23:0] rr_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] ri_high;
  logic signed [23:0] ri_low;
  logic signed [23:0] ir_high;
  logic signed [23:0] ir_low;
  logic               first_partial;

  always_ff @(posedge mac_clk) begin
    if (mac_reset) begin
      rr_high <= '0;
      rr_low <= '0;
      ii_high <= '0;
      ii_low <= '0;
      ri_high <= '0;
      ri_low <= '0;
      ir_high <= '0;
      ir_low <= '0;
      first_partial <= 1'b0;
    end else begin
      rr_high <= conj_real * plain_real_high;
      rr_low <= conj_real * plain_real_low;
      ii_high <= conj_imag * plain_imag_high;
      ii_low <= conj_imag * plain_imag_low;
      ri_high <= conj_real * plain_imag_high;
      ri_low <= conj_real * plain_imag_low;
      ir_high <= conj_imag * plain_real_high;
      ir_low <= conj_imag * plain_real_low;
      first_partial <= first_operand;
    end
  end

  // Sum the complex product
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;
  logic               first_product;

  always_ff @(posedge mac_clk) begin
    if (mac_reset) begin
      product_real <= '0;
      product_imag <= '0;
      first_product <= 1'b0;
    end else begin
      product_real <= (33'(rr_high) <<< 8) + 33'(rr_low) + (33'(ii_high) <<< 8) + 33'(ii_low);
      product_imag <= (33'(ri_high) <<< 8) + 33'(ri_low) - (33'(ir_high) <<< 8) - 33'(ir_low);
      first_product <= first_partial;
    end
  end

  // Accumulate over the pair
  logic signed [37:0] base_real;
  logic signed [37:0] base_imag;

  assign base_real = first_product ? 38'sd0 : sum_real;
  assign base_imag = first_product ? 38'sd0 : sum_imag;

  always_ff @(posedge mac_clk) begin
    if (mac_reset) begin
      sum_real <= '0;
      sum_imag <= '0;
    end else begin
      sum_real <= base_real + 38'(product_real);
      sum_imag <= base_imag + 38'(product_imag);
    end
  end

endmodule
