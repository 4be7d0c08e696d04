`timescale 1ns/1ps

module ofdr_chan_tb;

localparam PAIRS   = 2048;
localparam POINTS  = 1024;
localparam BINS    = 512;
localparam NO_SPECTRUM = -1;

// CLOCK, RESET AND PORTS
real    period_ns;
integer seed;
integer seeded;
reg     clk = 1'b0;
reg  rst_n = 1'b0;

reg        smp_valid = 1'b0;
reg [13:0] smp_data = 14'd0;
reg        pos_valid = 1'b0;
reg [5:0]  pos_frac = 6'd0;
reg [15:0] pos_coef = 16'd0;
reg        ctl_arm = 1'b0;
reg        ctl_release = 1'b0;
reg        ctl_abort = 1'b0;
reg        bin_rd = 1'b0;
reg [8:0]  bin_addr = 9'd0;

wire [31:0] bin_data;
wire        sts_done;
wire        sts_ready;
wire        sts_error;
wire [3:0]  scan_out;

ofdr_chan dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .pos_valid   (pos_valid),
    .pos_frac    (pos_frac),
    .pos_coef    (pos_coef),
    .ctl_arm     (ctl_arm),
    .ctl_release (ctl_release),
    .ctl_abort   (ctl_abort),
    .bin_rd      (bin_rd),
    .bin_addr    (bin_addr),
    .bin_data    (bin_data),
    .sts_done    (sts_done),
    .sts_ready   (sts_ready),
    .sts_error   (sts_error)
);

initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 7.3;
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    forever #(period_ns / 2.0) clk = ~clk;
end

// VECTORS
// Records of sweep 0 as the top would feed them: state s, detector t goes to u_chan(2s+t).
reg [47:0] stim [0:PAIRS-1];
reg [31:0] positions [0:2*POINTS-1];
reg [31:0] spectrum_words [0:4*BINS-1];
reg [31:0] window [0:255];
reg [15:0] params [0:1];

initial begin
    $readmemh("tests/cases/sweep0_stim.hex", stim);
    $readmemh("tests/cases/sweep0_positions.hex", positions);
    $readmemh("tests/cases/sweep0_bins.hex", spectrum_words);
    $readmemh("tests/cases/window.hex", window);
    $readmemh("tests/cases/params.hex", params);
end

function [15:0] coefficient(input integer k);
    integer j;
    begin
        j = (k < 512) ? k : 1023 - k;
        coefficient = j[0] ? window[j >> 1][31:16] : window[j >> 1][15:0];
    end
endfunction

// ERRORS AND VERDICT
integer    errors = 0;
reg [31:0] cycle = 0;

always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
        $display("ERROR watchdog at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
    end
end

task automatic error_found;
    begin
        errors = errors + 1;
        if (errors >= 10) begin
            $display("BENCH FAIL after %0d errors", errors);
            $finish;
        end
    end
endtask

task automatic wait_cycles(input integer count);
    integer i;
    begin
        for (i = 0; i < count; i = i + 1)
            @(negedge clk);
    end
endtask

// BIN READ MONITOR
// A read taken at edge e must show on bin_data from edge e+3 until the next read lands.
integer    spectrum = NO_SPECTRUM;   // record whose bins the partition should hold
reg        pipe_valid [0:2];
reg [31:0] pipe_value [0:2];
reg        shown_known = 1'b0;
reg [31:0] shown_value = 32'd0;
integer    reads_checked = 0;

initial begin
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;
    pipe_valid[2] = 1'b0;
end

always @(posedge clk) begin
    if (!rst_n) begin
        pipe_valid[0] = 1'b0;
        pipe_valid[1] = 1'b0;
        pipe_valid[2] = 1'b0;
        shown_known = 1'b0;
    end else begin
        if (pipe_valid[2]) begin
            reads_checked = reads_checked + 1;
            shown_known = 1'b1;
            shown_value = pipe_value[2];
        end
        pipe_valid[2] = pipe_valid[1];
        pipe_value[2] = pipe_value[1];
        pipe_valid[1] = pipe_valid[0];
        pipe_value[1] = pipe_value[0];
        pipe_valid[0] = bin_rd;
        pipe_value[0] = (spectrum == NO_SPECTRUM) ? 32'd0 : spectrum_words[spectrum * BINS + bin_addr];
    end
end

always @(negedge clk) begin
    if (rst_n && shown_known && bin_data !== shown_value) begin
        $display("ERROR cycle %0d: bin_data %h, expected %h (record %0d)", cycle, bin_data, shown_value, spectrum);
        error_found;
    end
end

// DRIVERS
task automatic pulse(input integer which);
    begin
        @(negedge clk);
        ctl_arm = (which == 0);
        ctl_release = (which == 1);
        ctl_abort = (which == 2);
        @(negedge clk);
        ctl_arm = 1'b0;
        ctl_release = 1'b0;
        ctl_abort = 1'b0;
    end
endtask

task automatic arm;
    pulse(0);
endtask

task automatic release_spectrum;
    pulse(1);
endtask

task automatic abort_record;
    pulse(2);
endtask

// Samples of one state block, and the positions of its record after the sample of pair I+1.
// A record that must never reach a spectrum carries altered samples.
task automatic feed_record(input integer record, input integer limit, input poison);
    integer pair;
    integer point;
    integer sent;
    reg [47:0] word;
    begin
        point = 0;
        for (pair = 1024 * (record / 2); pair < 1024 * (record / 2) + 1024; pair = pair + 1) begin
            word = stim[pair];
            @(negedge clk);
            smp_valid = 1'b1;
            smp_data = (record % 2) ? word[29:16] : word[13:0];
            if (poison)
                smp_data = smp_data ^ 14'h2A5A;
            @(negedge clk);
            smp_valid = 1'b0;
            sent = 2;
            while (point < limit && positions[(record / 2) * POINTS + point][31:16] + 1 == pair) begin
                @(negedge clk);
                pos_valid = 1'b1;
                pos_frac = positions[(record / 2) * POINTS + point][5:0];
                pos_coef = coefficient(point);
                @(negedge clk);
                pos_valid = 1'b0;
                point = point + 1;
                sent = sent + 2;
            end
            if (sent < 10)
                wait_cycles(10 - sent);
        end
    end
endtask

task automatic expect_status(input done, input ready, input error, input [8*24-1:0] where);
    begin
        if (sts_done !== done || sts_ready !== ready || sts_error !== error) begin
            $display("ERROR cycle %0d: %0s: sts_done %b sts_ready %b sts_error %b, expected %b %b %b",
                     cycle, where, sts_done, sts_ready, sts_error, done, ready, error);
            error_found;
        end
    end
endtask

task automatic wait_ready(input integer timeout);
    integer waited;
    begin
        waited = 0;
        while (sts_ready !== 1'b1 && waited < timeout) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (sts_ready !== 1'b1) begin
            $display("ERROR cycle %0d: no sts_ready after %0d cycles", cycle, timeout);
            error_found;
        end
    end
endtask

task automatic read_bin(input [8:0] address);
    begin
        @(negedge clk);
        bin_rd = 1'b1;
        bin_addr = address;
        @(negedge clk);
        bin_rd = 1'b0;
        bin_addr = ~address;
    end
endtask

// All bins in a shuffled order: bursts of back-to-back reads and reads spaced like the Jones stage.
task automatic read_all_bins;
    integer n;
    integer i;
    begin
        for (i = 0; i < BINS; i = i + 1) begin
            n = (i * 205 + 17) % BINS;
            @(negedge clk);
            bin_rd = 1'b1;
            bin_addr = n;
            if ((i / 32) % 2 == 1) begin
                @(negedge clk);
                bin_rd = 1'b0;
                bin_addr = ~n;
                wait_cycles(($urandom % 8) + 1);
            end
        end
        @(negedge clk);
        bin_rd = 1'b0;
        wait_cycles(6);
    end
endtask

task automatic read_some_bins(input integer count);
    integer i;
    begin
        for (i = 0; i < count; i = i + 1)
            read_bin(i * 37 + 5);
        wait_cycles(6);
    end
endtask

// MAIN
initial begin
    #1;
    $display("ofdr_chan bench, seed %0d, period %0.3f ns", seed, period_ns);
    seeded = $urandom(seed);
    if (params[1] !== 16'd4) begin
        $display("ERROR tests/cases/params.hex gives TAPS %0d, the bench feeds TAPS 4", params[1]);
        $display("BENCH FAIL");
        $finish;
    end
    #200.0;
    rst_n = 1'b1;
    wait_cycles(4);
    expect_status(0, 0, 0, "after reset");

    // record 0, reads during its FFT return 0
    arm;
    feed_record(0, POINTS, 1'b0);
    wait_cycles(2);
    expect_status(1, 0, 0, "record 0 loading");
    wait_cycles(600);
    expect_status(0, 0, 0, "during the FFT");
    read_some_bins(12);
    wait_ready(6000);
    spectrum = 0;
    expect_status(0, 1, 0, "spectrum 0 held");
    read_all_bins;

    // second record waits behind the held spectrum; an arm meanwhile is refused
    arm;
    feed_record(1, POINTS, 1'b0);
    wait_cycles(4);
    expect_status(1, 1, 0, "record 1 waits");
    read_some_bins(8);
    arm;
    wait_cycles(4);
    expect_status(1, 1, 1, "arm refused");
    feed_record(3, 200, 1'b1);
    release_spectrum;
    spectrum = NO_SPECTRUM;
    wait_cycles(20);
    read_some_bins(4);
    wait_ready(6000);
    spectrum = 1;
    expect_status(0, 1, 1, "spectrum 1 held");
    read_all_bins;

    // abort during capture keeps the older spectrum
    arm;
    feed_record(2, 500, 1'b1);
    abort_record;
    wait_cycles(4);
    expect_status(0, 1, 0, "capture aborted");
    read_some_bins(8);

    // abort of a waiting record keeps the older spectrum
    arm;
    feed_record(3, POINTS, 1'b1);
    wait_cycles(4);
    expect_status(1, 1, 0, "record 3 waits");
    abort_record;
    wait_cycles(4);
    expect_status(0, 1, 0, "waiting record aborted");
    read_some_bins(8);

    // abort during the FFT
    release_spectrum;
    spectrum = NO_SPECTRUM;
    wait_cycles(4);
    expect_status(0, 0, 0, "released");
    read_some_bins(4);
    arm;
    feed_record(2, POINTS, 1'b1);
    wait_cycles(300 + $urandom % 2000);
    abort_record;
    wait_cycles(5000);
    expect_status(0, 0, 0, "FFT aborted");
    read_some_bins(4);

    // a clean record after the aborted FFT
    arm;
    feed_record(2, POINTS, 1'b0);
    wait_ready(6000);
    spectrum = 2;
    expect_status(0, 1, 0, "spectrum 2 held");
    read_all_bins;

    // abort of the latest record releases its own spectrum
    abort_record;
    spectrum = NO_SPECTRUM;
    wait_cycles(4);
    expect_status(0, 0, 0, "own spectrum aborted");
    read_some_bins(4);

    arm;
    feed_record(3, POINTS, 1'b0);
    wait_ready(6000);
    spectrum = 3;
    read_all_bins;

    // reset in mid-FFT, then a record from scratch
    release_spectrum;
    spectrum = NO_SPECTRUM;
    arm;
    feed_record(0, POINTS, 1'b1);
    wait_cycles(500 + $urandom % 1500);
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    wait_cycles(3);
    expect_status(0, 0, 0, "after a reset in the FFT");
    arm;
    feed_record(0, POINTS, 1'b0);
    wait_ready(6000);
    spectrum = 0;
    read_all_bins;

    $display("%0d bin reads checked", reads_checked);
    if (errors == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL (%0d errors)", errors);
    $finish;
end

endmodule
