// Signed multiplier with registered operands and a registered product, two cycles in all.
`default_nettype none

module pipelined_multiplier #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16
) (
    input wire clk,
    input wire rst_n,
    input wire signed [A_WIDTH-1:0] a,
    input wire signed [B_WIDTH-1:0] b,
    output reg signed [A_WIDTH+B_WIDTH-1:0] product
);

  // OPERANDS
  reg signed [A_WIDTH-1:0] a_held;
  reg signed [B_WIDTH-1:0] b_held;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_held <= {A_WIDTH{1'b0}};
      b_held <= {B_WIDTH{1'b0}};
    end else begin
      a_held <= a;
      b_held <= b;
    end
  end

  // PRODUCT
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product <= {(A_WIDTH+B_WIDTH){1'b0}};
    else
      product <= a_held * b_held;
  end

endmodule

`default_nettype wire
