// Chain of registers that advance once per eight-cycle segment frame.
`default_nettype none

module frame_delay #(
    parameter WIDTH = 1,
    parameter STAGES = 1
) (
    input wire clk,
    input wire rst_n,
    input wire load,
    input wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] stage [0:STAGES-1];
  integer i;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < STAGES; i = i + 1)
        stage[i] <= {WIDTH{1'b0}};
    end else if (load) begin
      stage[0] <= d;
      for (i = 1; i < STAGES; i = i + 1)
        stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule

`default_nettype wire
