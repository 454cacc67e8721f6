// Tile sequencer

module kgre_tile_seq (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       port_rst,
  input  logic       shadow_full,
  input  logic       result_finished,
  input  logic [1:0] result_held,
  input  logic       next_taken,
  input  logic       square_valid,
  input  logic       square_next,
  output logic       next_request,
  output logic       swap,
  output logic       in_credit,
  output logic       op_valid,
  output logic       a_from_w,
  output logic [4:0] a_index,
  output logic [1:0] b_source,
  output logic [4:0] b_index,
  output logic       b_conj,
  output logic       subtract,
  output logic       first,
  output logic       last,
  output logic [1:0] init_source,
  output logic [4:0] init_index,
  output logic [2:0] extract_kind,
  output logic [4:0] dest_index,
  output logic       rate_inject,
  output logic       rate_last
);

  // Track the next group's first rsqrt
  typedef enum logic [1:0] {
    ROOT_NONE,
    ROOT_BUSY,
    ROOT_READY
  } root_state_t;

  root_state_t root_state;

  assign next_request = shadow_full & (root_state == ROOT_NONE);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      root_state <= ROOT_NONE;
    end else if (swap) begin
      root_state <= ROOT_NONE;
    end else if (next_taken) begin
      root_state <= ROOT_BUSY;
    end else if (square_valid & square_next) begin
      root_state <= ROOT_READY;
    end
  end

  // Count the results still owed by started groups
  // A group starts only if its result will find room in the output register or behind it, so a
  // held acknowledge stops the tile at a group boundary and no result is ever dropped.
  logic [1:0] owed;
  logic       go;
  logic       room;

  assign room = ({1'b0, owed} + {1'b0, result_held}) <= 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      owed <= '0;
    end else if (go & ~result_finished) begin
      owed <= owed + 2'd1;
    end else if (result_finished & ~go) begin
      owed <= owed - 2'd1;
    end
  end

  // Step through the schedule and start the next group after the last step
  logic [8:0] step;
  logic       running;
  logic       final_step;

  assign go = shadow_full & (root_state == ROOT_READY) & room & (~running | final_step);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      step <= '0;
      running <= 1'b0;
      swap <= 1'b0;
    end else begin
      swap <= go;
      if (go) begin
        step <= '0;
        running <= 1'b1;
      end else if (running & final_step) begin
        running <= 1'b0;
      end else if (running) begin
        step <= step + 9'd1;
      end
    end
  end

  // Return the credit once the shadow buffer is free
  // The credit also clears on the reset port, a cycle before the registered reset, so it never
  // shows in a cycle of a reset.
  always_ff @(posedge core_clk) begin
    if (core_rst | port_rst) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= swap;
    end
  end

  // Register the control word of the step
  logic       table_op_valid;
  logic       table_a_from_w;
  logic [4:0] table_a_index;
  logic [1:0] table_b_source;
  logic [4:0] table_b_index;
  logic       table_b_conj;
  logic       table_subtract;
  logic       table_first;
  logic       table_last;
  logic [1:0] table_init_source;
  logic [4:0] table_init_index;
  logic [2:0] table_extract_kind;
  logic [4:0] table_dest_index;
  logic       table_rate_inject;
  logic       table_rate_last;

  kgre_tile_schedule u_schedule (
    .step         (step),
    .final_step   (final_step),
    .op_valid     (table_op_valid),
    .a_from_w     (table_a_from_w),
    .a_index      (table_a_index),
    .b_source     (table_b_source),
    .b_index      (table_b_index),
    .b_conj       (table_b_conj),
    .subtract     (table_subtract),
    .first        (table_first),
    .last         (table_last),
    .init_source  (table_init_source),
    .init_index   (table_init_index),
    .extract_kind (table_extract_kind),
    .dest_index   (table_dest_index),
    .rate_inject  (table_rate_inject),
    .rate_last    (table_rate_last)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst | ~running) begin
      op_valid <= 1'b0;
      a_from_w <= 1'b0;
      a_index <= '0;
      b_source <= '0;
      b_index <= '0;
      b_conj <= 1'b0;
      subtract <= 1'b0;
      first <= 1'b0;
      last <= 1'b0;
      init_source <= '0;
      init_index <= '0;
      extract_kind <= '0;
      dest_index <= '0;
      rate_inject <= 1'b0;
      rate_last <= 1'b0;
    end else begin
      op_valid <= table_op_valid;
      a_from_w <= table_a_from_w;
      a_index <= table_a_index;
      b_source <= table_b_source;
      b_index <= table_b_index;
      b_conj <= table_b_conj;
      subtract <= table_subtract;
      first <= table_first;
      last <= table_last;
      init_source <= table_init_source;
      init_index <= table_init_index;
      extract_kind <= table_extract_kind;
      dest_index <= table_dest_index;
      rate_inject <= table_rate_inject;
      rate_last <= table_rate_last;
    end
  end

endmodule
