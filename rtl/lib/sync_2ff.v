// Two-flop synchronizer for quasi-static or handshake signals.
`default_nettype none

module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_stage1_reg;
    reg [WIDTH-1:0] sync_stage2_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_stage1_reg <= {WIDTH{1'b0}};
            sync_stage2_reg <= {WIDTH{1'b0}};
        end else begin
            sync_stage1_reg <= d;
            sync_stage2_reg <= sync_stage1_reg;
        end
    end

    assign q = sync_stage2_reg;

endmodule

`default_nettype wire
