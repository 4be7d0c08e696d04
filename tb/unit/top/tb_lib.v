`timescale 1ns/1ps
`default_nettype none

module tb_lib;

    reg clk = 1'b0;
    always #3.65 clk = ~clk;

    integer errors = 0;

    // DEVICES
    reg         rst_n = 1'b0;
    reg         test_mode = 1'b0;
    reg         gate_enable = 1'b0;
    wire        gclk;
    wire        rst_n_out;
    reg  [2:0]  sync_in = 3'd0;
    wire [2:0]  sync_out;

    clock_gate u_gate (.clk(clk), .enable(gate_enable), .test_mode(test_mode), .gclk(gclk));
    reset_sync u_rsync (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(rst_n_out));
    sync_2ff #(.WIDTH(3)) u_sync (.clk(clk), .rst_n(rst_n), .d(sync_in), .q(sync_out));

    reg         m64_enable = 1'b0, m64_write = 1'b0;
    reg  [7:0]  m64_addr = 8'd0;
    reg  [63:0] m64_wdata = 64'd0, m64_wmask = 64'd0;
    wire [63:0] m64_rdata;
    sram_1p_256x64 u_m64 (.clk(clk), .enable(m64_enable), .write(m64_write), .addr(m64_addr),
                          .wdata(m64_wdata), .wmask(m64_wmask), .rdata(m64_rdata));

    reg         m32_enable = 1'b0, m32_write = 1'b0;
    reg  [7:0]  m32_addr = 8'd0;
    reg  [31:0] m32_wdata = 32'd0, m32_wmask = 32'd0;
    wire [31:0] m32_rdata;
    sram_1p_256x32 u_m32 (.clk(clk), .enable(m32_enable), .write(m32_write), .addr(m32_addr),
                          .wdata(m32_wdata), .wmask(m32_wmask), .rdata(m32_rdata));

    reg         rd_enable = 1'b0, wr_enable = 1'b0;
    reg  [7:0]  rd_addr = 8'd0, wr_addr = 8'd0;
    reg  [31:0] wr_data = 32'd0;
    wire [31:0] rd_data;
    sram_2p_256x32 u_m2p (.clk(clk), .rd_enable(rd_enable), .rd_addr(rd_addr), .rd_data(rd_data),
                          .wr_enable(wr_enable), .wr_addr(wr_addr), .wr_data(wr_data));

    // GATED CLOCK EDGE COUNT
    integer gclk_edges = 0;
    always @(posedge gclk) gclk_edges = gclk_edges + 1;

    task check(input condition, input [255:0] what);
        begin
            if (!condition) begin
                errors = errors + 1;
                $display("FAIL %0s at %0t", what, $time);
            end
        end
    endtask

    integer i;
    initial begin
        // RESET SYNCHRONIZER
        repeat (3) @(posedge clk);
        #1 check(rst_n_out === 1'b0, "reset held");
        rst_n = 1'b1;
        @(posedge clk); #1 check(rst_n_out === 1'b0, "release after 1 edge");
        @(posedge clk); #1 check(rst_n_out === 1'b1, "release after 2 edges");
        #1 rst_n = 1'b0; #0.5 check(rst_n_out === 1'b0, "async assert");
        test_mode = 1'b1; rst_n = 1'b1; #0.5 check(rst_n_out === 1'b1, "test bypass");
        test_mode = 1'b0; repeat (2) @(posedge clk); #1;

        // SYNCHRONIZER
        sync_in = 3'b101;
        @(posedge clk); #1 check(sync_out === 3'b000, "sync stage 1");
        @(posedge clk); #1 check(sync_out === 3'b101, "sync stage 2");

        // CLOCK GATE
        @(negedge clk); gclk_edges = 0;
        repeat (4) @(negedge clk);
        check(gclk_edges == 0, "gate closed");
        gate_enable = 1'b1;
        repeat (4) @(negedge clk);
        check(gclk_edges == 4, "gate open");
        gate_enable = 1'b0; test_mode = 1'b1; gclk_edges = 0;
        repeat (4) @(negedge clk);
        check(gclk_edges == 4, "gate test mode");
        test_mode = 1'b0;

        // SINGLE PORT 64
        for (i = 0; i < 4; i = i + 1) begin
            @(negedge clk);
            m64_enable = 1'b1; m64_write = 1'b1; m64_addr = i; m64_wmask = {64{1'b1}};
            m64_wdata = {32'hA5A50000 + i, 32'h5A5A0000 + i};
        end
        @(negedge clk);
        m64_addr = 8'd2; m64_wmask = 64'h0000_0000_FFFF_0000; m64_wdata = 64'h1234_5678_9ABC_DEF0;
        @(negedge clk);
        m64_write = 1'b0; m64_addr = 8'd2;
        @(negedge clk);
        check(m64_rdata === 64'hA5A50002_9ABC0002, "1p64 masked write");
        m64_addr = 8'd3;
        @(negedge clk);
        check(m64_rdata === 64'hA5A50003_5A5A0003, "1p64 read");
        m64_enable = 1'b0; m64_addr = 8'd1;
        @(negedge clk);
        check(m64_rdata === 64'hA5A50003_5A5A0003, "1p64 hold");

        // SINGLE PORT 32
        @(negedge clk);
        m32_enable = 1'b1; m32_write = 1'b1; m32_addr = 8'd200; m32_wmask = {32{1'b1}}; m32_wdata = 32'hCAFEF00D;
        @(negedge clk);
        m32_write = 1'b0;
        @(negedge clk);
        check(m32_rdata === 32'hCAFEF00D, "1p32 read");
        m32_enable = 1'b0;

        // TWO PORT 32
        @(negedge clk);
        wr_enable = 1'b1; wr_addr = 8'd7; wr_data = 32'h0BADBEEF;
        @(negedge clk);
        wr_enable = 1'b0; rd_enable = 1'b1; rd_addr = 8'd7;
        @(negedge clk);
        rd_enable = 1'b0;
        check(rd_data === 32'h0BADBEEF, "2p read");

        if (errors == 0) $display("PASS tb_lib");
        else $display("FAIL tb_lib errors=%0d", errors);
        $finish;
    end

endmodule

`default_nettype wire
