`timescale 1ns/1ps

module ofdr_chan_scan_tb;

localparam CHAINS = 4;
localparam CHECKED_BITS = 256;

reg clk = 1'b0;
reg [CHAINS-1:0] scan_in = 0;
wire [CHAINS-1:0] scan_out;
wire [31:0] bin_data;
wire sts_done;
wire sts_ready;
wire sts_error;

ofdr_chan dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .smp_valid   (1'b0),
    .smp_data    (14'd0),
    .pos_valid   (1'b0),
    .pos_frac    (6'd0),
    .pos_coef    (16'd0),
    .ctl_arm     (1'b0),
    .ctl_release (1'b0),
    .ctl_abort   (1'b0),
    .bin_rd      (1'b0),
    .bin_addr    (9'd0),
    .bin_data    (bin_data),
    .sts_done    (sts_done),
    .sts_ready   (sts_ready),
    .sts_error   (sts_error)
);

always #20.0 clk = ~clk;

`include "scan_shift_core.vh"

endmodule
