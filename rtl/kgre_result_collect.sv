// Result collection

module kgre_result_collect #(
  parameter int NUM_TILES = 16,
  parameter int TILE_BITS = $clog2(NUM_TILES)
) (
  input  logic                        core_clk,
  input  logic                        core_rst,
  input  logic                        test_mode,

  // Dispatch order
  input  logic                        dispatch_push,
  input  logic [TILE_BITS-1:0]        dispatch_tile,

  // Tile output registers
  input  logic [NUM_TILES-1:0]        tile_toggle,
  input  logic [NUM_TILES-1:0][15:0]  tile_tag,
  input  logic [NUM_TILES-1:0][15:0]  tile_rate,
  input  logic [NUM_TILES-1:0]        tile_clamp,
  output logic [NUM_TILES-1:0]        tile_ack,

  // Result stream
  output logic                        res_tvalid,
  input  logic                        res_tready,
  output logic [31:0]                 res_tdata,

  // Events
  output logic                        pivot_clamp,
  output logic                        result_accepted
);

  // A tile holds at most three groups: its shadow buffer, its working slots and its output register
  localparam int ORDER_DEPTH = 3 * NUM_TILES - 1;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int STORE_DEPTH = 7;

  // Dispatch order queue: a head register and the queue behind it
  logic [ORDER_DEPTH-1:0][TILE_BITS-1:0] order_tile;
  logic [ORDER_BITS-1:0]                 order_write_pointer;
  logic [ORDER_BITS-1:0]                 order_read_pointer;
  logic [ORDER_BITS:0]                   order_count;
  logic                                  order_push;
  logic                                  order_pop;
  logic                                  head_valid;
  logic                                  head_free;
  logic [TILE_BITS-1:0]                  head_tile;

  // Collection
  logic [NUM_TILES-1:0] seen_toggle;
  logic [NUM_TILES-1:0] fresh;
  logic                 take;

  // Result store ahead of the output register
  logic [STORE_DEPTH-1:0][31:0] store_data;
  logic [STORE_DEPTH-1:0]       store_clock;
  logic [2:0]                   store_write_pointer;
  logic [2:0]                   store_read_pointer;
  logic [2:0]                   store_count;
  logic                         store_pop;
  logic                         output_clock;

  // Record the tile of every dispatched group
  // The oldest entry waits in a head register, so that a take starts from flops.
  assign head_free = ~head_valid | take;
  assign order_pop = head_free & (order_count != 0);
  assign order_push = dispatch_push & ~(head_free & (order_count == 0));

  for (genvar k = 0; k < ORDER_DEPTH; k++) begin : g_order
    logic [TILE_BITS-1:0] tile;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        tile <= '0;
      end else if (order_push & (order_write_pointer == k)) begin
        tile <= dispatch_tile;
      end
    end

    assign order_tile[k] = tile;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
      head_valid <= 1'b0;
      head_tile <= '0;
    end else begin
      if (order_push) begin
        if (order_write_pointer == ORDER_BITS'(ORDER_DEPTH - 1)) begin
          order_write_pointer <= '0;
        end else begin
          order_write_pointer <= order_write_pointer + 1'b1;
        end
      end
      if (order_pop) begin
        if (order_read_pointer == ORDER_BITS'(ORDER_DEPTH - 1)) begin
          order_read_pointer <= '0;
        end else begin
          order_read_pointer <= order_read_pointer + 1'b1;
        end
      end
      order_count <= order_count + (ORDER_BITS+1)'(order_push) - (ORDER_BITS+1)'(order_pop);
      if (head_free) begin
        head_valid <= (order_count != 0) | dispatch_push;
        if (order_count != 0) begin
          head_tile <= order_tile[order_read_pointer];
        end else begin
          head_tile <= dispatch_tile;
        end
      end
    end
  end

  // Take the next result in dispatch order once its tile has toggled
  assign fresh = tile_toggle ^ seen_toggle;
  assign take = head_valid & fresh[head_tile] & (store_count < 3'(STORE_DEPTH));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      seen_toggle <= '0;
      tile_ack <= '0;
      pivot_clamp <= 1'b0;
    end else begin
      tile_ack <= '0;
      pivot_clamp <= 1'b0;
      if (take) begin
        seen_toggle[head_tile] <= ~seen_toggle[head_tile];
        tile_ack[head_tile] <= 1'b1;
        pivot_clamp <= tile_clamp[head_tile];
      end
    end
  end

  // Store taken results
  for (genvar k = 0; k < STORE_DEPTH; k++) begin : g_store
    kgre_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (take & (store_write_pointer == k)),
      .reset     (core_rst),
      .test_mode (test_mode),
      .gated_clk (store_clock[k])
    );

    logic [31:0] result;

    always_ff @(posedge store_clock[k]) begin
      if (core_rst) begin
        result <= '0;
      end else begin
        result <= {tile_tag[head_tile], tile_rate[head_tile]};
      end
    end

    assign store_data[k] = result;
  end

  assign store_pop = (store_count != 0) & (~res_tvalid | res_tready);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      store_write_pointer <= '0;
      store_read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (take) begin
        if (store_write_pointer == 3'(STORE_DEPTH - 1)) begin
          store_write_pointer <= '0;
        end else begin
          store_write_pointer <= store_write_pointer + 3'd1;
        end
      end
      if (store_pop) begin
        if (store_read_pointer == 3'(STORE_DEPTH - 1)) begin
          store_read_pointer <= '0;
        end else begin
          store_read_pointer <= store_read_pointer + 3'd1;
        end
      end
      store_count <= store_count + 3'(take) - 3'(store_pop);
    end
  end

  // Drive the result stream from flops
  kgre_clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (store_pop),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (core_rst) begin
      res_tdata <= '0;
    end else begin
      res_tdata <= store_data[store_read_pointer];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      res_tvalid <= 1'b0;
      result_accepted <= 1'b0;
    end else begin
      result_accepted <= res_tvalid & res_tready;
      if (store_pop) begin
        res_tvalid <= 1'b1;
      end else if (res_tready) begin
        res_tvalid <= 1'b0;
      end
    end
  end

endmodule
