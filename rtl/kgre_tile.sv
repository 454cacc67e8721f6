// Evaluator tile

module kgre_tile (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         in_valid,
  input  logic         in_head,
  input  logic [127:0] in_data,
  output logic         in_credit,
  output logic         res_toggle,
  output logic [15:0]  res_tag,
  output logic [15:0]  res_rate,
  output logic         res_clamp,
  input  logic         res_ack
);

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // Register the reset and the result acknowledge at the boundary
  logic reset;
  logic ack;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      reset <= 1'b1;
    end else begin
      reset <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ack <= 1'b0;
    end else begin
      ack <= res_ack;
    end
  end

  // Sequencer
  logic       shadow_full;
  logic       result_finished;
  logic [1:0] result_held;
  logic       next_taken;
  logic       next_request;
  logic       swap;
  logic       op_valid;
  logic       a_from_w;
  logic [4:0] a_index;
  logic [1:0] b_source;
  logic [4:0] b_index;
  logic       b_conj;
  logic       subtract;
  logic       first;
  logic       last;
  logic [1:0] init_source;
  logic [4:0] init_index;
  logic [2:0] extract_kind;
  logic [4:0] dest_index;
  logic       rate_inject;
  logic       rate_last;

  logic        square_valid;
  logic        square_next;
  logic [2:0]  square_index;
  logic [33:0] square_value;

  kgre_tile_seq u_seq (
    .core_clk        (core_clk),
    .core_rst        (reset),
    .port_rst        (core_rst),
    .shadow_full     (shadow_full),
    .result_finished (result_finished),
    .result_held     (result_held),
    .next_taken      (next_taken),
    .square_valid    (square_valid),
    .square_next     (square_next),
    .next_request    (next_request),
    .swap            (swap),
    .in_credit       (in_credit),
    .op_valid        (op_valid),
    .a_from_w        (a_from_w),
    .a_index         (a_index),
    .b_source        (b_source),
    .b_index         (b_index),
    .b_conj          (b_conj),
    .subtract        (subtract),
    .first           (first),
    .last            (last),
    .init_source     (init_source),
    .init_index      (init_index),
    .extract_kind    (extract_kind),
    .dest_index      (dest_index),
    .rate_inject     (rate_inject),
    .rate_last       (rate_last)
  );

  // Slots, inverse and shadow buffer
  logic signed [20:0] next_pivot;
  logic               next_low;
  logic [14:0]        next_noise;
  logic               clamp_valid;
  logic               clamp_next;
  logic               clamp_flag;
  logic               root_valid;
  logic               root_next;
  logic [2:0]         root_index;
  logic [16:0]        root_value;
  logic [15:0]        group_tag;
  logic [14:0]        group_noise;
  logic [14:0]        group_cap;
  logic               group_clamp;
  logic [33:0]        last_square;
  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  logic signed [34:0] init_re;
  logic signed [17:0] init_im;
  logic               write_valid;
  logic               write_to_w;
  logic [4:0]         write_index;
  logic signed [17:0] write_re;
  logic signed [17:0] write_im;

  kgre_tile_regs u_regs (
    .core_clk     (core_clk),
    .core_rst     (reset),
    .bus_rst      (core_rst),
    .test_mode    (test_mode),
    .in_valid     (in_valid),
    .in_head      (in_head),
    .in_data      (in_data),
    .shadow_full  (shadow_full),
    .swap         (swap),
    .next_pivot   (next_pivot),
    .next_low     (next_low),
    .next_noise   (next_noise),
    .clamp_valid  (clamp_valid),
    .clamp_next   (clamp_next),
    .clamp_flag   (clamp_flag),
    .root_valid   (root_valid),
    .root_next    (root_next),
    .root_index   (root_index),
    .root_value   (root_value),
    .square_valid (square_valid),
    .square_next  (square_next),
    .square_index (square_index),
    .square_value (square_value),
    .group_tag    (group_tag),
    .group_noise  (group_noise),
    .group_cap    (group_cap),
    .group_clamp  (group_clamp),
    .last_square  (last_square),
    .op_valid     (op_valid),
    .a_from_w     (a_from_w),
    .a_index      (a_index),
    .b_source     (b_source),
    .b_index      (b_index),
    .first        (first),
    .init_source  (init_source),
    .init_index   (init_index),
    .a_re         (a_re),
    .a_im         (a_im),
    .b_re         (b_re),
    .b_im         (b_im),
    .init_re      (init_re),
    .init_im      (init_im),
    .write_valid  (write_valid),
    .write_to_w   (write_to_w),
    .write_index  (write_index),
    .write_re     (write_re),
    .write_im     (write_im)
  );

  // Multiply-accumulate cell
  logic               pivot_valid;
  logic signed [20:0] pivot_value;
  logic               pivot_low;
  logic               layer_valid;
  logic               layer_inject;
  logic               layer_last;
  logic [34:0]        layer_value;

  kgre_cmac u_cmac (
    .core_clk          (core_clk),
    .core_rst          (reset),
    .test_mode         (test_mode),
    .issue_valid       (op_valid),
    .issue_conj        (b_conj),
    .issue_subtract    (subtract),
    .issue_first       (first),
    .issue_last        (last),
    .issue_kind        (extract_kind),
    .issue_dest        (dest_index),
    .issue_rate_inject (rate_inject),
    .issue_rate_last   (rate_last),
    .a_re              (a_re),
    .a_im              (a_im),
    .b_re              (b_re),
    .b_im              (b_im),
    .init_re           (init_re),
    .init_im           (init_im),
    .noise             (group_noise),
    .write_valid       (write_valid),
    .write_to_w        (write_to_w),
    .write_index       (write_index),
    .write_re          (write_re),
    .write_im          (write_im),
    .pivot_valid       (pivot_valid),
    .pivot_value       (pivot_value),
    .pivot_low         (pivot_low),
    .layer_valid       (layer_valid),
    .layer_inject      (layer_inject),
    .layer_last        (layer_last),
    .layer_value       (layer_value)
  );

  // Reciprocal square root unit
  kgre_rsqrt u_rsqrt (
    .core_clk     (core_clk),
    .core_rst     (reset),
    .test_mode    (test_mode),
    .cell_valid   (pivot_valid),
    .cell_index   (write_index[2:0]),
    .cell_pivot   (pivot_value),
    .cell_low     (pivot_low),
    .cell_noise   (group_noise),
    .next_request (next_request),
    .next_pivot   (next_pivot),
    .next_low     (next_low),
    .next_noise   (next_noise),
    .next_taken   (next_taken),
    .clamp_valid  (clamp_valid),
    .clamp_next   (clamp_next),
    .clamp_flag   (clamp_flag),
    .root_valid   (root_valid),
    .root_next    (root_next),
    .root_index   (root_index),
    .root_value   (root_value),
    .square_valid (square_valid),
    .square_next  (square_next),
    .square_index (square_index),
    .square_value (square_value)
  );

  // Rate unit and output register
  // Layer 7 comes straight from R7^2 and is always the group's first layer, which the schedule
  // generator checks, so the rate unit takes the group's header with it.
  logic [34:0] rate_value;

  assign rate_value = layer_inject ? {1'b0, last_square} : layer_value;

  kgre_rate u_rate (
    .core_clk        (core_clk),
    .core_rst        (reset),
    .test_mode       (test_mode),
    .layer_valid     (layer_valid),
    .layer_first     (layer_inject),
    .layer_last      (layer_last),
    .layer_value     (rate_value),
    .group_tag       (group_tag),
    .group_noise     (group_noise),
    .group_cap       (group_cap),
    .group_clamp     (group_clamp),
    .res_ack         (ack),
    .result_finished (result_finished),
    .result_held     (result_held),
    .res_toggle      (res_toggle),
    .res_tag         (res_tag),
    .res_rate        (res_rate),
    .res_clamp       (res_clamp)
  );

endmodule
