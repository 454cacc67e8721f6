// Reset synchronizer

module kgre_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  // Both edges of the reset are taken on clk, so the flops behind it see a synchronous reset
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  assign reset_out = stage2;

endmodule
