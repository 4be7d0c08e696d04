// Reset synchronizer with asynchronous assertion and synchronous release.
`default_nettype none

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1_reg;
    reg stage2_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_reg <= 1'b0;
            stage2_reg <= 1'b0;
        end else begin
            stage1_reg <= 1'b1;
            stage2_reg <= stage1_reg;
        end
    end

    // Scan controls the reset directly from the pin
    assign rst_n_out = test_mode ? rst_n : stage2_reg;

endmodule

`default_nettype wire
