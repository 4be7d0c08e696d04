// Signed multiplier in two pipeline stages, partial products first and their sum second.
`default_nettype none

module pipelined_multiplier #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16,
    parameter SPLIT_A = 0                 // 1: four partial products instead of two
) (
    input wire clk,
    input wire rst_n,
    input wire signed [A_WIDTH-1:0] a,
    input wire signed [B_WIDTH-1:0] b,
    output reg signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam LOW = B_WIDTH / 2;
  localparam HIGH = B_WIDTH - LOW;
  localparam A_LOW = A_WIDTH / 2;
  localparam A_HIGH = A_WIDTH - A_LOW;

  wire signed [LOW:0] b_low = {1'b0, b[LOW-1:0]};
  wire signed [HIGH-1:0] b_high = b[B_WIDTH-1:LOW];

  generate
    if (SPLIT_A) begin : four
      wire signed [A_LOW:0] a_low = {1'b0, a[A_LOW-1:0]};
      wire signed [A_HIGH-1:0] a_high = a[A_WIDTH-1:A_LOW];
      reg signed [A_LOW+LOW+1:0] partial_low_low;
      reg signed [A_LOW+HIGH:0] partial_low_high;
      reg signed [A_HIGH+LOW:0] partial_high_low;
      reg signed [A_HIGH+HIGH-1:0] partial_high_high;

      // PARTIAL PRODUCTS
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          partial_low_low <= {(A_LOW+LOW+2){1'b0}};
          partial_low_high <= {(A_LOW+HIGH+1){1'b0}};
          partial_high_low <= {(A_HIGH+LOW+1){1'b0}};
          partial_high_high <= {(A_HIGH+HIGH){1'b0}};
        end else begin
          partial_low_low <= a_low * b_low;
          partial_low_high <= a_low * b_high;
          partial_high_low <= a_high * b_low;
          partial_high_high <= a_high * b_high;
        end
      end

      // SUM
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          product <= {(A_WIDTH+B_WIDTH){1'b0}};
        else
          product <= (partial_high_high <<< (A_LOW + LOW)) + (partial_high_low <<< A_LOW)
                     + (partial_low_high <<< LOW) + partial_low_low;
      end
    end else begin : two
      reg signed [A_WIDTH+LOW:0] partial_low;
      reg signed [A_WIDTH+HIGH-1:0] partial_high;

      // PARTIAL PRODUCTS
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          partial_low <= {(A_WIDTH+LOW+1){1'b0}};
          partial_high <= {(A_WIDTH+HIGH){1'b0}};
        end else begin
          partial_low <= a * b_low;
          partial_high <= a * b_high;
        end
      end

      // SUM
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          product <= {(A_WIDTH+B_WIDTH){1'b0}};
        else
          product <= (partial_high <<< LOW) + partial_low;
      end
    end
  endgenerate

endmodule

`default_nettype wire
