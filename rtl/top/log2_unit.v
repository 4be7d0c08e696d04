// Base-2 logarithm with 12 fraction bits from the leading one and an interpolated table.
`default_nettype none

module log2_unit (
    input wire clk,
    input wire rst_n,
    input wire [18:0] value,
    output reg [16:0] result              // four cycles later
);

  function [11:0] base;
    input [3:0] index;
    begin
      case (index)
        4'd0: base = 12'd0;
        4'd1: base = 12'd358;
        4'd2: base = 12'd696;
        4'd3: base = 12'd1016;
        4'd4: base = 12'd1319;
        4'd5: base = 12'd1607;
        4'd6: base = 12'd1882;
        4'd7: base = 12'd2145;
        4'd8: base = 12'd2396;
        4'd9: base = 12'd2637;
        4'd10: base = 12'd2869;
        4'd11: base = 12'd3092;
        4'd12: base = 12'd3307;
        4'd13: base = 12'd3514;
        4'd14: base = 12'd3715;
        default: base = 12'd3908;
      endcase
    end
  endfunction

  function [8:0] slope;
    input [3:0] index;
    begin
      case (index)
        4'd0: slope = 9'd358;
        4'd1: slope = 9'd338;
        4'd2: slope = 9'd320;
        4'd3: slope = 9'd303;
        4'd4: slope = 9'd288;
        4'd5: slope = 9'd275;
        4'd6: slope = 9'd263;
        4'd7: slope = 9'd251;
        4'd8: slope = 9'd241;
        4'd9: slope = 9'd232;
        4'd10: slope = 9'd223;
        4'd11: slope = 9'd215;
        4'd12: slope = 9'd207;
        4'd13: slope = 9'd201;
        4'd14: slope = 9'd193;
        default: slope = 9'd188;
      endcase
    end
  endfunction

  // LEADING ONE
  reg [18:0] leading;
  reg [4:0] position;
  integer b;
  integer k;

  always @(*) begin
    for (b = 0; b < 19; b = b + 1)
      leading[b] = value[b] & ~(|(value >> (b + 1)));
    position = 5'd0;
    for (k = 0; k < 5; k = k + 1)
      for (b = 0; b < 19; b = b + 1)
        if ((b >> k) & 1)
          position[k] = position[k] | leading[b];
  end

  wire [18:0] normalized = value << (5'd18 - position);

  reg [4:0] exponent_0;
  reg [11:0] fraction_0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_0 <= 5'd0;
      fraction_0 <= 12'd0;
    end else begin
      exponent_0 <= position;
      fraction_0 <= normalized[17:6];
    end
  end

  // TABLE
  reg [4:0] exponent_1;
  reg [11:0] base_1;
  reg [8:0] slope_1;
  reg [7:0] step_1;

  wire [11:0] base_next = base(fraction_0[11:8]);
  wire [8:0] slope_next = slope(fraction_0[11:8]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_1 <= 5'd0;
      base_1 <= 12'd0;
      slope_1 <= 9'd0;
      step_1 <= 8'd0;
    end else begin
      exponent_1 <= exponent_0;
      base_1 <= base_next;
      slope_1 <= slope_next;
      step_1 <= fraction_0[7:0];
    end
  end

  // INTERPOLATION PRODUCT
  reg [4:0] exponent_2;
  reg [11:0] base_2;
  reg [12:0] partial_low;
  reg [12:0] partial_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_2 <= 5'd0;
      base_2 <= 12'd0;
      partial_low <= 13'd0;
      partial_high <= 13'd0;
    end else begin
      exponent_2 <= exponent_1;
      base_2 <= base_1;
      partial_low <= slope_1 * step_1[3:0];
      partial_high <= slope_1 * step_1[7:4];
    end
  end

  // SUM
  wire [16:0] interpolated = ({4'd0, partial_high} << 4) + {4'd0, partial_low};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result <= 17'd0;
    else
      result <= {exponent_2, 12'd0} + {5'd0, base_2} + {8'd0, interpolated[16:8]};
  end

endmodule

`default_nettype wire
