// Pipelined integer square root of a 36-bit radicand whose low 16 bits are zero.
`default_nettype none

module isqrt (
    input wire clk,
    input wire rst_n,
    input wire [19:0] value,              // radicand = value * 2^16
    output wire [17:0] root               // floor(sqrt(value * 2^16)), 18 stages later
);

  localparam STAGES = 18;

  genvar j;
  generate
    for (j = 0; j < STAGES; j = j + 1) begin : stage
      // remainder stays below 2 * root + 1, so stage j needs j + 2 bits
      reg [j+1:0] remainder;
      reg [j:0] partial_root;
      reg [19:0] radicand;
      wire [1:0] pair;
      wire [j+2:0] widened;
      wire [j+2:0] trial;
      wire take;
      wire [j:0] root_next;
      wire [19:0] radicand_next;

      if (j == 0) begin : first
        assign pair = value[19:18];
        assign widened = {1'b0, pair};
        assign trial = 3'b001;
        assign root_next = take;
        assign radicand_next = {value[17:0], 2'b00};
      end else begin : later
        assign pair = (j < 10) ? stage[j-1].radicand[19:18] : 2'b00;
        assign widened = {stage[j-1].remainder, pair};
        assign trial = {stage[j-1].partial_root, 2'b01};
        assign root_next = {stage[j-1].partial_root, take};
        assign radicand_next = {stage[j-1].radicand[17:0], 2'b00};
      end

      assign take = widened >= trial;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          remainder <= {(j+2){1'b0}};
          partial_root <= {(j+1){1'b0}};
          radicand <= 20'd0;
        end else begin
          remainder <= take ? widened - trial : widened;
          partial_root <= root_next;
          radicand <= radicand_next;
        end
      end
    end
  endgenerate

  assign root = stage[STAGES-1].partial_root;

endmodule

`default_nettype wire
