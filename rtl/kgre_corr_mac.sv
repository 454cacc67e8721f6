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

  // Split the plain operand into nibbles
  // Each 16x16 product is four 16x4 products in the first stage, their shifted sum in the
  // second and the complex sum in the third. Only the top nibble carries the sign.
  logic signed [15:0] conj_real;
  logic signed [15:0] conj_imag;
  logic signed [4:0]  real_nibble [4];
  logic signed [4:0]  imag_nibble [4];

  assign conj_real = conj_operand[15:0];
  assign conj_imag = conj_operand[31:16];

  for (genvar k = 0; k < 4; k++) begin : g_nibble
    if (k == 3) begin : g_signed
      assign real_nibble[k] = {plain_operand[15], plain_operand[15:12]};
      assign imag_nibble[k] = {plain_operand[31], plain_operand[31:28]};
    end else begin : g_unsigned
      assign real_nibble[k] = {1'b0, plain_operand[4*k +: 4]};
      assign imag_nibble[k] = {1'b0, plain_operand[16 + 4*k +: 4]};
    end
  end

  // Form the nibble products
  logic signed [19:0] rr_part [4];
  logic signed [19:0] ii_part [4];
  logic signed [19:0] ri_part [4];
  logic signed [19:0] ir_part [4];
  logic               first_part;

  always_ff @(posedge mac_clk) begin
    if (mac_reset) begin
      for (int k = 0; k < 4; k++) begin
        rr_part[k] <= '0;
        ii_part[k] <= '0;
        ri_part[k] <= '0;
        ir_part[k] <= '0;
      end
      first_part <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        rr_part[k] <= conj_real * real_nibble[k];
        ii_part[k] <= conj_imag * imag_nibble[k];
        ri_part[k] <= conj_real * imag_nibble[k];
        ir_part[k] <= conj_imag * real_nibble[k];
      end
      first_part <= first_operand;
    end
  end

  // Sum each product
  logic signed [31:0] rr_product;
  logic signed [31:0] ii_product;
  logic signed [31:0] ri_product;
  logic signed [31:0] ir_product;
  logic               first_sum;

  always_ff @(posedge mac_clk) begin
    if (mac_reset) begin
      rr_product <= '0;
      ii_product <= '0;
      ri_product <= '0;
      ir_product <= '0;
      first_sum <= 1'b0;
    end else begin
      rr_product <= nibble_sum(rr_part[3], rr_part[2], rr_part[1], rr_part[0]);
      ii_product <= nibble_sum(ii_part[3], ii_part[2], ii_part[1], ii_part[0]);
      ri_product <= nibble_sum(ri_part[3], ri_part[2], ri_part[1], ri_part[0]);
      ir_product <= nibble_sum(ir_part[3], ir_part[2], ir_part[1], ir_part[0]);
      first_sum <= first_part;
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
      product_real <= 33'(rr_product) + 33'(ii_product);
      product_imag <= 33'(ri_product) - 33'(ir_product);
      first_product <= first_sum;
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

  // Add the shifted nibble products
  function automatic logic signed [31:0] nibble_sum(
    input logic signed [19:0] part3,
    input logic signed [19:0] part2,
    input logic signed [19:0] part1,
    input logic signed [19:0] part0
  );
    return (32'(part3) <<< 12) + (32'(part2) <<< 8) + (32'(part1) <<< 4) + 32'(part0);
  endfunction

endmodule
