`timescale 1ns/1ps

module ofdr_chan_reset_tb;

localparam RESET_NS = 200.0;
localparam CHECKED_CYCLES = 2000;

reg clk = 1'b0;
reg rst_n = 1'b0;
reg bin_rd = 1'b0;

wire [3:0] scan_out;
wire [31:0] bin_data;
wire sts_done;
wire sts_ready;
wire sts_error;

ofdr_chan dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .smp_valid   (1'b0),
    .smp_data    (14'd0),
    .pos_valid   (1'b0),
    .pos_frac    (6'd0),
    .pos_coef    (16'd0),
    .ctl_arm     (1'b0),
    .ctl_release (1'b0),
    .ctl_abort   (1'b0),
    .bin_rd      (bin_rd),
    .bin_addr    (9'd5),
    .bin_data    (bin_data),
    .sts_done    (sts_done),
    .sts_ready   (sts_ready),
    .sts_error   (sts_error)
);

always #3.65 clk = ~clk;

// CONTROL OUTPUTS
wire [38:0] control = {sts_done, sts_ready, sts_error, bin_data, scan_out};
integer unknown = 0;
integer checked = 0;
integer cycle;

always @(negedge clk)
    if (rst_n) begin
        checked = checked + 1;
        if (^control === 1'bx) begin
            if (unknown < 10)
                $display("ERROR %0t ns: outputs unknown: sts_done %b sts_ready %b sts_error %b bin_data %h scan_out %b",
                         $time, sts_done, sts_ready, sts_error, bin_data, scan_out);
            unknown = unknown + 1;
        end
    end

// A bin read with no spectrum held must return a known zero.
initial begin
    #(RESET_NS);
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    bin_rd <= 1'b1;
    @(posedge clk);
    bin_rd <= 1'b0;
    for (cycle = 0; cycle < CHECKED_CYCLES; cycle = cycle + 1)
        @(posedge clk);
    $display("FOURSTATE %0s: ofdr_chan, %0d unknown of %0d checked cycles", unknown ? "FAIL" : "PASS", unknown, checked);
    $finish;
end

endmodule
