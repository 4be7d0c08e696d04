`timescale 1ns/1ps
`default_nettype none

module tb_reg_port;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    always #3.65 clk = ~clk;
    initial begin
        #11.3;
        forever #25 reg_clk = ~reg_clk;
    end

    reg         rst_n = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    wire        core_rst_n;
    wire        core_valid;
    wire        core_write;
    wire [7:0]  core_addr;
    wire [31:0] core_wdata;
    wire        core_done;
    wire [31:0] core_rdata;
    wire        ctrl_enable;
    wire [15:0] step;
    wire        win_req;
    wire        win_write;
    wire [7:0]  win_addr;
    wire [31:0] win_wdata;
    wire        window_active;

    reset_sync u_core_reset (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

    reg_port u_port (
        .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .rst_n (rst_n), .test_mode (1'b0),
        .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata),
        .clk (clk), .core_rst_n (core_rst_n), .core_valid (core_valid), .core_write (core_write),
        .core_addr (core_addr), .core_wdata (core_wdata), .core_done (core_done), .core_rdata (core_rdata)
    );

    regs u_regs (
        .clk (clk), .rst_n (core_rst_n), .core_valid (core_valid), .core_write (core_write),
        .core_addr (core_addr), .core_wdata (core_wdata), .core_done (core_done), .core_rdata (core_rdata),
        .ev_written (1'b0), .ev_aborted (1'b0), .ev_dropped (1'b0), .ev_flags (7'd0),
        .engine_busy (1'b0), .jones_running (1'b0), .result_pending (1'b0),
        .last_d_valid (1'b0), .last_d (10'd0), .ctrl_enable (ctrl_enable), .step (step),
        .win_req (win_req), .win_write (win_write), .win_addr (win_addr), .win_wdata (win_wdata),
        .win_done (1'b0), .win_rdata (32'd0), .window_active (window_active)
    );

    integer errors = 0;
    integer checks = 0;

    // RESET WATCH
    // reg_ack must be low whenever the core is in reset, and from the first
    // reg_clk edge after reg_rst_n falls until it is released.
    reg reg_reset_seen = 1'b0;
    always @(posedge reg_clk) reg_reset_seen <= ~reg_rst_n;
    always @(posedge clk or posedge reg_clk) begin
        if ((~rst_n | ~core_rst_n | (reg_reset_seen & ~reg_rst_n)) & (reg_ack === 1'b1)) begin
            $display("ERROR reg_ack high in reset at %0t", $time);
            errors = errors + 1;
        end
    end

    // HOST
    task host_access(input write, input [7:0] addr, input [31:0] data, output [31:0] value, output ok);
        integer wait_cycles;
        begin
            @(posedge reg_clk);
            #2;
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = addr;
            reg_wdata = data;
            wait_cycles = 0;
            while (reg_ack !== 1'b1 && wait_cycles < 100) begin
                @(posedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
            ok = (reg_ack === 1'b1);
            #1 value = reg_rdata;
            @(posedge reg_clk);
            #2 reg_req = 1'b0;
            wait_cycles = 0;
            while (reg_ack !== 1'b0 && wait_cycles < 100) begin
                @(posedge reg_clk);
                wait_cycles = wait_cycles + 1;
            end
            ok = ok & (reg_ack === 1'b0);
        end
    endtask

    task expect_equal(input [31:0] got, input [31:0] want, input [8*40-1:0] what);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR %0s: %08x, expected %08x at %0t", what, got, want, $time);
            end
        end
    endtask

    reg [31:0] value;
    reg        ok;
    real       offset;
    integer    trial;

    initial begin
        #120 rst_n = 1'b1;
        reg_rst_n = 1'b1;
        #100;

        // PLAIN ACCESSES
        host_access(1'b0, 8'h00, 0, value, ok);
        expect_equal(value, 32'h4F464452, "ID");
        host_access(1'b1, 8'h03, 32'h1234, value, ok);
        expect_equal(value, 32'h0, "write rdata");
        host_access(1'b0, 8'h03, 0, value, ok);
        expect_equal(value, 32'h1234, "STEP");

        // CORE RESET IN EACH CYCLE OF A READ
        // The host keeps its request; after the reset the read is taken again and
        // must return the value after reset.
        for (trial = 0; trial < 90; trial = trial + 1) begin
            host_access(1'b1, 8'h03, 32'h00AA + trial, value, ok);
            offset = 2.0 + 7.3 * trial;
            fork
                host_access(1'b0, 8'h03, 0, value, ok);
                begin
                    @(posedge reg_clk);
                    #(offset);
                    rst_n = 1'b0;
                    #100 rst_n = 1'b1;
                end
            join
            checks = checks + 1;
            if (!ok || (value !== 32'h0040 && value !== 32'h00AA + trial)) begin
                errors = errors + 1;
                $display("ERROR core reset trial %0d: ok %0d value %08x", trial, ok, value);
            end
            // first access after the reset
            host_access(1'b0, 8'h00, 0, value, ok);
            expect_equal(value, 32'h4F464452, "ID after core reset");
        end

        // REGISTER PORT RESET IN EACH CYCLE OF A WRITE
        // The host is reset with the port and drops its request and fields at once.
        // STEP must hold either the old value or the new one, never another.
        for (trial = 0; trial < 90; trial = trial + 1) begin
            host_access(1'b1, 8'h03, 32'h0111, value, ok);
            offset = 2.0 + 7.3 * trial;
            fork
                begin
                    @(posedge reg_clk);
                    #2;
                    reg_req = 1'b1;
                    reg_write = 1'b1;
                    reg_addr = 8'h03;
                    reg_wdata = 32'h0222;
                end
                begin
                    @(posedge reg_clk);
                    #(offset);
                    reg_rst_n = 1'b0;
                    reg_req = 1'b0;
                    reg_addr = 8'h01;
                    reg_wdata = 32'hFFFF;
                    #100 reg_rst_n = 1'b1;
                end
            join
            // first access after the reset
            host_access(1'b0, 8'h03, 0, value, ok);
            checks = checks + 1;
            if (!ok || (value !== 32'h0111 && value !== 32'h0222)) begin
                errors = errors + 1;
                $display("ERROR port reset trial %0d: ok %0d STEP %08x", trial, ok, value);
            end
            host_access(1'b0, 8'h01, 0, value, ok);
            expect_equal(value, 32'h0, "CTRL untouched");
        end

        // BOTH RESETS TOGETHER
        for (trial = 0; trial < 30; trial = trial + 1) begin
            offset = 2.0 + 7.3 * trial;
            fork
                host_access(1'b1, 8'h03, 32'h0333, value, ok);
                begin
                    @(posedge reg_clk);
                    #(offset);
                    rst_n = 1'b0;
                    reg_rst_n = 1'b0;
                    #100;
                    rst_n = 1'b1;
                    reg_rst_n = 1'b1;
                end
            join
            host_access(1'b0, 8'h00, 0, value, ok);
            expect_equal(value, 32'h4F464452, "ID after both resets");
        end

        $display("%0s tb_reg_port checks=%0d errors=%0d", (errors == 0) ? "PASS" : "FAIL", checks, errors);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL tb_reg_port timeout");
        $finish;
    end

endmodule

`default_nettype wire
