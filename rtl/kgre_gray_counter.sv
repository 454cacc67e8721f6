// Gray-coded event counter

module kgre_gray_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic             parity;
  logic [WIDTH-1:0] lowest_one;
  logic [WIDTH-1:0] flip;
  logic             count_clock;

  // Find the bit to flip
  // An even count flips bit 0. An odd count flips the bit above its lowest one,
  // except at the last code (only the top bit set), where flipping the top bit wraps to zero.
  assign parity = ^count;
  assign lowest_one[0] = count[0];

  for (genvar k = 1; k < WIDTH; k++) begin : g_lowest_one
    assign lowest_one[k] = count[k] & ~(|count[k-1:0]);
  end

  assign flip[0] = ~parity;
  assign flip[WIDTH-2:1] = parity ? lowest_one[WIDTH-3:0] : '0;
  assign flip[WIDTH-1] = parity & (lowest_one[WIDTH-2] | lowest_one[WIDTH-1]);

  // Count register
  kgre_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (increment),
    .reset     (reset),
    .test_mode (test_mode),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count ^ flip;
    end
  end

endmodule
