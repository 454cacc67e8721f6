// Gram banks

module kgre_gram_banks (
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                test_mode,

  // Builder write port
  input  logic                build_start,
  input  logic [14:0]         build_noise,
  input  logic                bank_write,
  input  logic [1:0]          bank_select,
  input  logic [7:0]          bank_address,
  input  logic [127:0]        bank_data,
  input  logic                diag_write,
  input  logic [5:0]          diag_user,
  input  logic [15:0]         diag_value,
  input  logic                build_done,

  // Dispatch read port
  input  logic [3:0]          read_enable,
  input  logic [3:0][7:0]     read_address,
  output logic [3:0][127:0]   read_data,
  input  logic [5:0]          diag_read_user,
  output logic [15:0]         diag_read_value,

  output logic                gram_valid,
  output logic [14:0]         gram_noise
);

  logic [63:0][15:0] diag;
  logic [63:0]       diag_clock;
  logic              noise_clock;

  // Share each bank between builder writes and dispatch reads
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write_here;
    logic [7:0] address;

    assign write_here = bank_write & (bank_select == b);
    assign address = write_here ? bank_address : read_address[b];

    kgre_sram_256x128 u_sram (
      .clk          (core_clk),
      .chip_enable  (write_here | read_enable[b]),
      .write_enable (write_here),
      .address      (address),
      .write_data   (bank_data),
      .read_data    (read_data[b])
    );
  end

  // Keep the diagonal real parts in flops
  for (genvar u = 0; u < 64; u++) begin : g_diag
    kgre_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (diag_write & (diag_user == u)),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (diag_clock[u])
    );

    logic [15:0] value;

    always_ff @(posedge diag_clock[u]) begin
      if (core_rst) begin
        value <= '0;
      end else begin
        value <= diag_value;
      end
    end

    assign diag[u] = value;
  end

  assign diag_read_value = diag[diag_read_user];

  // Keep the build's noise with the Gram
  kgre_clock_gate u_noise_gate (
    .clk       (core_clk),
    .enable    (build_done),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (noise_clock)
  );

  always_ff @(posedge noise_clock) begin
    if (core_rst) begin
      gram_noise <= '0;
    end else begin
      gram_noise <= build_noise;
    end
  end

  // Track a complete Gram
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      gram_valid <= 1'b0;
    end else if (build_start) begin
      gram_valid <= 1'b0;
    end else if (build_done) begin
      gram_valid <= 1'b1;
    end
  end

endmodule
