// Layer rate and sum rate unit

module kgre_rate (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  input  logic        layer_valid,
  input  logic        layer_first,
  input  logic        layer_last,
  input  logic [34:0] layer_value,
  input  logic [15:0] group_tag,
  input  logic [14:0] group_noise,
  input  logic [14:0] group_cap,
  input  logic        group_clamp,
  input  logic        res_ack,
  output logic        result_finished,
  output logic [1:0]  result_held,
  output logic        res_toggle,
  output logic [15:0] res_tag,
  output logic [15:0] res_rate,
  output logic        res_clamp
);

  localparam logic [17:0] SUM_MAX = 18'd32767;

  // Keep the group's header from its first layer on
  logic        take_header;
  logic        gated_header_clk;
  logic [15:0] kept_tag;
  logic [14:0] kept_noise;
  logic [14:0] kept_cap;
  logic        kept_clamp;

  assign take_header = layer_valid & layer_first;

  kgre_clock_gate u_header_gate (
    .clk       (core_clk),
    .enable    (take_header),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_header_clk)
  );

  always_ff @(posedge gated_header_clk) begin
    if (core_rst) begin
      kept_tag <= '0;
      kept_noise <= '0;
      kept_cap <= '0;
      kept_clamp <= 1'b0;
    end else begin
      kept_tag <= group_tag;
      kept_noise <= group_noise;
      kept_cap <= group_cap;
      kept_clamp <= group_clamp;
    end
  end

  // Register the layer
  logic        p0_valid;
  logic        p0_first;
  logic        p0_last;
  logic        gated_p0_clk;
  logic [34:0] p0_value;

  kgre_clock_gate u_p0_gate (
    .clk       (core_clk),
    .enable    (layer_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_p0_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p0_valid <= 1'b0;
      p0_first <= 1'b0;
      p0_last <= 1'b0;
    end else begin
      p0_valid <= layer_valid;
      p0_first <= layer_first;
      p0_last <= layer_last;
    end
  end

  always_ff @(posedge gated_p0_clk) begin
    if (core_rst) begin
      p0_value <= '0;
    end else begin
      p0_value <= layer_value;
    end
  end

  // Multiply N by Q in two halves
  logic [32:0] noise_low;
  logic [31:0] noise_high;

  assign noise_low = kept_noise * p0_value[17:0];
  assign noise_high = kept_noise * p0_value[34:18];

  logic        p1_valid;
  logic        p1_first;
  logic        p1_last;
  logic        gated_p1_clk;
  logic [32:0] p1_low;
  logic [31:0] p1_high;

  kgre_clock_gate u_p1_gate (
    .clk       (core_clk),
    .enable    (p0_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_p1_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p1_valid <= 1'b0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
      p1_first <= p0_first;
      p1_last <= p0_last;
    end
  end

  always_ff @(posedge gated_p1_clk) begin
    if (core_rst) begin
      p1_low <= '0;
      p1_high <= '0;
    end else begin
      p1_low <= noise_low;
      p1_high <= noise_high;
    end
  end

  // Sum the halves into P = N Q
  logic [49:0] product;

  assign product = 50'({p1_high, 18'd0} + {18'd0, p1_low});

  logic        p2_valid;
  logic        p2_first;
  logic        p2_last;
  logic        gated_p2_clk;
  logic [49:0] p2_product;

  kgre_clock_gate u_p2_gate (
    .clk       (core_clk),
    .enable    (p1_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_p2_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_last <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_first <= p1_first;
      p2_last <= p1_last;
    end
  end

  always_ff @(posedge gated_p2_clk) begin
    if (core_rst) begin
      p2_product <= '0;
    end else begin
      p2_product <= product;
    end
  end

  // Find the leading one of P
  logic [5:0] lead;

  always_comb begin
    lead = 6'd0;
    for (int i = 1; i < 50; i++) begin
      if (p2_product[i]) begin
        lead = 6'(i);
      end
    end
  end

  logic        p3_valid;
  logic        p3_first;
  logic        p3_last;
  logic        gated_p3_clk;
  logic [49:0] p3_product;
  logic [5:0]  p3_lead;
  logic        p3_zero;

  kgre_clock_gate u_p3_gate (
    .clk       (core_clk),
    .enable    (p2_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_p3_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p3_valid <= 1'b0;
      p3_first <= 1'b0;
      p3_last <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_first <= p2_first;
      p3_last <= p2_last;
    end
  end

  always_ff @(posedge gated_p3_clk) begin
    if (core_rst) begin
      p3_product <= '0;
      p3_lead <= '0;
      p3_zero <= 1'b0;
    end else begin
      p3_product <= p2_product;
      p3_lead <= lead;
      p3_zero <= (p2_product == 50'd0);
    end
  end

  // Take the seven bits below the leading one
  logic [56:0] aligned;
  logic [6:0]  fraction;

  assign aligned = {p3_product, 7'd0} >> p3_lead;
  assign fraction = aligned[6:0];

  logic        p4_valid;
  logic        p4_first;
  logic        p4_last;
  logic        gated_p4_clk;
  logic [6:0]  p4_fraction;
  logic [5:0]  p4_lead;
  logic        p4_zero;

  kgre_clock_gate u_p4_gate (
    .clk       (core_clk),
    .enable    (p3_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_p4_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p4_valid <= 1'b0;
      p4_first <= 1'b0;
      p4_last <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_first <= p3_first;
      p4_last <= p3_last;
    end
  end

  always_ff @(posedge gated_p4_clk) begin
    if (core_rst) begin
      p4_fraction <= '0;
      p4_lead <= '0;
      p4_zero <= 1'b0;
    end else begin
      p4_fraction <= fraction;
      p4_lead <= p3_lead;
      p4_zero <= p3_zero;
    end
  end

  // Look up 512 log2(1 + (x + 0.5) / 128)
  logic [8:0] log_value;

  always_comb begin
    case (p4_fraction)
      7'd0: log_value = 9'd3;
      7'd1: log_value = 9'd9;
      7'd2: log_value = 9'd14;
      7'd3: log_value = 9'd20;
      7'd4: log_value = 9'd26;
      7'd5: log_value = 9'd31;
      7'd6: log_value = 9'd37;
      7'd7: log_value = 9'd42;
      7'd8: log_value = 9'd47;
      7'd9: log_value = 9'd53;
      7'd10: log_value = 9'd58;
      7'd11: log_value = 9'd64;
      7'd12: log_value = 9'd69;
      7'd13: log_value = 9'd74;
      7'd14: log_value = 9'd79;
      7'd15: log_value = 9'd84;
      7'd16: log_value = 9'd90;
      7'd17: log_value = 9'd95;
      7'd18: log_value = 9'd100;
      7'd19: log_value = 9'd105;
      7'd20: log_value = 9'd110;
      7'd21: log_value = 9'd115;
      7'd22: log_value = 9'd120;
      7'd23: log_value = 9'd125;
      7'd24: log_value = 9'd129;
      7'd25: log_value = 9'd134;
      7'd26: log_value = 9'd139;
      7'd27: log_value = 9'd144;
      7'd28: log_value = 9'd148;
      7'd29: log_value = 9'd153;
      7'd30: log_value = 9'd158;
      7'd31: log_value = 9'd163;
      7'd32: log_value = 9'd167;
      7'd33: log_value = 9'd172;
      7'd34: log_value = 9'd176;
      7'd35: log_value = 9'd181;
      7'd36: log_value = 9'd185;
      7'd37: log_value = 9'd190;
      7'd38: log_value = 9'd194;
      7'd39: log_value = 9'd199;
      7'd40: log_value = 9'd203;
      7'd41: log_value = 9'd207;
      7'd42: log_value = 9'd212;
      7'd43: log_value = 9'd216;
      7'd44: log_value = 9'd220;
      7'd45: log_value = 9'd225;
      7'd46: log_value = 9'd229;
      7'd47: log_value = 9'd233;
      7'd48: log_value = 9'd237;
      7'd49: log_value = 9'd241;
      7'd50: log_value = 9'd246;
      7'd51: log_value = 9'd250;
      7'd52: log_value = 9'd254;
      7'd53: log_value = 9'd258;
      7'd54: log_value = 9'd262;
      7'd55: log_value = 9'd266;
      7'd56: log_value = 9'd270;
      7'd57: log_value = 9'd274;
      7'd58: log_value = 9'd278;
      7'd59: log_value = 9'd282;
      7'd60: log_value = 9'd286;
      7'd61: log_value = 9'd290;
      7'd62: log_value = 9'd294;
      7'd63: log_value = 9'd298;
      7'd64: log_value = 9'd301;
      7'd65: log_value = 9'd305;
      7'd66: log_value = 9'd309;
      7'd67: log_value = 9'd313;
      7'd68: log_value = 9'd317;
      7'd69: log_value = 9'd320;
      7'd70: log_value = 9'd324;
      7'd71: log_value = 9'd328;
      7'd72: log_value = 9'd331;
      7'd73: log_value = 9'd335;
      7'd74: log_value = 9'd339;
      7'd75: log_value = 9'd342;
      7'd76: log_value = 9'd346;
      7'd77: log_value = 9'd350;
      7'd78: log_value = 9'd353;
      7'd79: log_value = 9'd357;
      7'd80: log_value = 9'd360;
      7'd81: log_value = 9'd364;
      7'd82: log_value = 9'd367;
      7'd83: log_value = 9'd371;
      7'd84: log_value = 9'd374;
      7'd85: log_value = 9'd378;
      7'd86: log_value = 9'd381;
      7'd87: log_value = 9'd385;
      7'd88: log_value = 9'd388;
      7'd89: log_value = 9'd392;
      7'd90: log_value = 9'd395;
      7'd91: log_value = 9'd398;
      7'd92: log_value = 9'd402;
      7'd93: log_value = 9'd405;
      7'd94: log_value = 9'd408;
      7'd95: log_value = 9'd412;
      7'd96: log_value = 9'd415;
      7'd97: log_value = 9'd418;
      7'd98: log_value = 9'd422;
      7'd99: log_value = 9'd425;
      7'd100: log_value = 9'd428;
      7'd101: log_value = 9'd431;
      7'd102: log_value = 9'd434;
      7'd103: log_value = 9'd438;
      7'd104: log_value = 9'd441;
      7'd105: log_value = 9'd444;
      7'd106: log_value = 9'd447;
      7'd107: log_value = 9'd450;
      7'd108: log_value = 9'd453;
      7'd109: log_value = 9'd457;
      7'd110: log_value = 9'd460;
      7'd111: log_value = 9'd463;
      7'd112: log_value = 9'd466;
      7'd113: log_value = 9'd469;
      7'd114: log_value = 9'd472;
      7'd115: log_value = 9'd475;
      7'd116: log_value = 9'd478;
      7'd117: log_value = 9'd481;
      7'd118: log_value = 9'd484;
      7'd119: log_value = 9'd487;
      7'd120: log_value = 9'd490;
      7'd121: log_value = 9'd493;
      7'd122: log_value = 9'd496;
      7'd123: log_value = 9'd499;
      7'd124: log_value = 9'd502;
      7'd125: log_value = 9'd505;
      7'd126: log_value = 9'd508;
      7'd127: log_value = 9'd511;
      default: log_value = 9'd0;
    endcase
  end

  // Form (40 - e) 512 - LOG[x], which lies in [-5119, 20477]
  logic signed [15:0] raw_rate;

  assign raw_rate = 16'($signed({1'b0, 6'd40} - {1'b0, p4_lead}) * 16'sd512 - $signed({7'd0, log_value}));

  logic               p5_valid;
  logic               p5_first;
  logic               p5_last;
  logic               gated_p5_clk;
  logic signed [15:0] p5_raw;
  logic               p5_zero;

  kgre_clock_gate u_p5_gate (
    .clk       (core_clk),
    .enable    (p4_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_p5_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p5_valid <= 1'b0;
      p5_first <= 1'b0;
      p5_last <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
      p5_first <= p4_first;
      p5_last <= p4_last;
    end
  end

  always_ff @(posedge gated_p5_clk) begin
    if (core_rst) begin
      p5_raw <= '0;
      p5_zero <= 1'b0;
    end else begin
      p5_raw <= raw_rate;
      p5_zero <= p4_zero;
    end
  end

  // Clamp the layer rate to [0, cap]
  logic [14:0] layer_rate;

  always_comb begin
    if (p5_zero) begin
      layer_rate = kept_cap;
    end else if (p5_raw < 16'sd0) begin
      layer_rate = 15'd0;
    end else if (p5_raw > $signed({1'b0, kept_cap})) begin
      layer_rate = kept_cap;
    end else begin
      layer_rate = p5_raw[14:0];
    end
  end

  logic        p6_valid;
  logic        p6_first;
  logic        p6_last;
  logic        gated_p6_clk;
  logic [14:0] p6_rate;

  kgre_clock_gate u_p6_gate (
    .clk       (core_clk),
    .enable    (p5_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_p6_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      p6_valid <= 1'b0;
      p6_first <= 1'b0;
      p6_last <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
      p6_first <= p5_first;
      p6_last <= p5_last;
    end
  end

  always_ff @(posedge gated_p6_clk) begin
    if (core_rst) begin
      p6_rate <= '0;
    end else begin
      p6_rate <= layer_rate;
    end
  end

  // Sum the layer rates of the group
  logic        gated_sum_clk;
  logic [17:0] sum;

  kgre_clock_gate u_sum_gate (
    .clk       (core_clk),
    .enable    (p6_valid),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_sum_clk)
  );

  always_ff @(posedge gated_sum_clk) begin
    if (core_rst) begin
      sum <= '0;
    end else if (p6_first) begin
      sum <= {3'd0, p6_rate};
    end else begin
      sum <= sum + {3'd0, p6_rate};
    end
  end

  // Hold a finished sum until the output register is empty
  logic done;
  logic full;
  logic move;

  assign move = done & ~full;
  assign result_finished = p6_valid & p6_last;
  assign result_held = {1'b0, done} + {1'b0, full};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      done <= 1'b0;
    end else if (p6_valid & p6_last) begin
      done <= 1'b1;
    end else if (move) begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      full <= 1'b0;
    end else if (move) begin
      full <= 1'b1;
    end else if (res_ack) begin
      full <= 1'b0;
    end
  end

  // Write the output register
  // The sum saturates to 32,767, so the top bit of the rate is always zero.
  logic        gated_result_clk;
  logic [14:0] rate_held;

  assign res_rate = {1'b0, rate_held};

  kgre_clock_gate u_result_gate (
    .clk       (core_clk),
    .enable    (move),
    .reset     (core_rst),
    .test_mode (test_mode),
    .gated_clk (gated_result_clk)
  );

  always_ff @(posedge gated_result_clk) begin
    if (core_rst) begin
      res_toggle <= 1'b0;
      res_tag <= '0;
      rate_held <= '0;
      res_clamp <= 1'b0;
    end else begin
      res_toggle <= ~res_toggle;
      res_tag <= kept_tag;
      rate_held <= (sum > SUM_MAX) ? SUM_MAX[14:0] : sum[14:0];
      res_clamp <= kept_clamp;
    end
  end

endmodule
