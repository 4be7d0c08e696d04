`timescale 1ns/1ps

module ofdr_top_reset_tb;

localparam RESET_NS = 200.0;
localparam CHECKED_CYCLES = 2000;

reg clk = 1'b0;
reg reg_clk = 1'b0;
reg rst_n = 1'b0;
reg reg_rst_n = 1'b0;
reg reg_req = 1'b0;
reg reg_write = 1'b0;
reg [7:0] reg_addr = 8'd0;
reg [31:0] reg_wdata = 32'd0;

wire res_valid;
wire res_first;
wire res_last;
wire [31:0] res_data;
wire reg_ack;
wire [31:0] reg_rdata;
wire [19:0] scan_out;

ofdr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .adc_valid  (1'b0),
    .adc_data0  (14'd0),
    .adc_data1  (14'd0),
    .kclk_phase (16'd0),
    .adc_sweep  (1'b0),
    .adc_state  (1'b0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .res_first  (res_first),
    .res_last   (res_last),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
);

always #3.65 clk = ~clk;

initial begin
    #1.3;
    forever #25.0 reg_clk = ~reg_clk;
end

// CONTROL OUTPUTS
wire [23:0] control = {res_valid, res_first, res_last, reg_ack, scan_out};
integer unknown = 0;
integer checked = 0;
integer cycle;

always @(negedge clk)
    if (rst_n) begin
        checked = checked + 1;
        if (^control === 1'bx) begin
            if (unknown < 10)
                $display("ERROR %0t ns: control outputs unknown: res_valid %b res_first %b res_last %b reg_ack %b scan_out %b",
                         $time, res_valid, res_first, res_last, reg_ack, scan_out);
            unknown = unknown + 1;
        end
    end

// REGISTER READ
// One read of the ID register makes reg_ack rise and fall once in the checked window.
task read_id;
    begin
        @(posedge reg_clk);
        reg_addr <= 8'h00;
        reg_write <= 1'b0;
        reg_req <= 1'b1;
        wait (reg_ack === 1'b1 || unknown > 0);
        @(posedge reg_clk);
        reg_req <= 1'b0;
        wait (reg_ack === 1'b0 || unknown > 0);
    end
endtask

initial begin
    #100000.0;
    $display("ERROR no register acknowledge within 100 us");
    $display("FOURSTATE FAIL: ofdr_top, timeout");
    $finish;
end

initial begin
    #(RESET_NS);
    @(posedge reg_clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (100) @(posedge clk);
    read_id;
    for (cycle = 0; cycle < CHECKED_CYCLES; cycle = cycle + 1)
        @(posedge clk);
    $display("FOURSTATE %0s: ofdr_top, %0d unknown of %0d checked cycles", unknown ? "FAIL" : "PASS", unknown, checked);
    $finish;
end

endmodule
