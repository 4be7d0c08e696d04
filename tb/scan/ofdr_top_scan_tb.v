`timescale 1ns/1ps

module ofdr_top_scan_tb;

localparam CHAINS = 20;
localparam CHECKED_BITS = 256;

reg clk = 1'b0;
reg [CHAINS-1:0] scan_in = 0;
wire [CHAINS-1:0] scan_out;
wire [31:0] res_data;
wire [31:0] reg_rdata;
wire res_valid;
wire res_first;
wire res_last;
wire reg_ack;

// Both clocks shift together at the shift-mode period.
ofdr_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .adc_valid  (1'b0),
    .adc_data0  (14'd0),
    .adc_data1  (14'd0),
    .kclk_phase (16'd0),
    .adc_sweep  (1'b0),
    .adc_state  (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_last   (res_last),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
);

always #20.0 clk = ~clk;

`include "scan_shift_core.vh"

endmodule
