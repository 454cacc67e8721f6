// Clock gate wrapper

module kgre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_mode,
  output logic gated_clk
);

  // Open the gate in reset so that every gated flop sees its synchronous reset
  logic open_gate;
  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
