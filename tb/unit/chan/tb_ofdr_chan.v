`timescale 1ns / 1ps

module tb_ofdr_chan;

    parameter TAPS = 4;
    parameter RECORDS = 3;
    parameter TIMEOUT = 20000;

    // CLOCK AND RESET
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #3.65 clk = ~clk;

    // DUT
    reg         smp_valid = 1'b0;
    reg  [13:0] smp_data = 14'd0;
    reg         pos_valid = 1'b0;
    reg  [5:0]  pos_frac = 6'd0;
    reg  [15:0] pos_coef = 16'd0;
    reg         ctl_arm = 1'b0;
    reg         ctl_release = 1'b0;
    reg         ctl_abort = 1'b0;
    reg         bin_rd = 1'b0;
    reg  [8:0]  bin_addr = 9'd0;
    wire [31:0] bin_data;
    wire        sts_done;
    wire        sts_ready;
    wire        sts_error;
    wire [3:0]  scan_out;

    ofdr_chan #(
        .TAPS (TAPS)
    ) dut (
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

    // VECTORS
    reg [31:0] events [0:RECORDS*4096-1];
    reg [31:0] bin_words [0:RECORDS*512-1];
    reg [31:0] point_words [0:RECORDS*1024-1];
    integer errors = 0;
    integer checked = 0;
    integer r;

    initial begin
        for (r = 0; r < RECORDS*4096; r = r + 1) begin
            events[r] = 32'hxxxxxxxx;
        end
        $readmemh({`VECTORS, "/events0.hex"}, events, 0, 4095);
        $readmemh({`VECTORS, "/events1.hex"}, events, 4096, 8191);
        $readmemh({`VECTORS, "/events2.hex"}, events, 8192, 12287);
        $readmemh({`VECTORS, "/bins0.hex"}, bin_words, 0, 511);
        $readmemh({`VECTORS, "/bins1.hex"}, bin_words, 512, 1023);
        $readmemh({`VECTORS, "/bins2.hex"}, bin_words, 1024, 1535);
        $readmemh({`VECTORS, "/points0.hex"}, point_words, 0, 1023);
        $readmemh({`VECTORS, "/points1.hex"}, point_words, 1024, 2047);
        $readmemh({`VECTORS, "/points2.hex"}, point_words, 2048, 3071);
        for (r = 0; r < RECORDS; r = r + 1) begin
            if (^events[4096*r] === 1'bx || ^bin_words[512*r+511] === 1'bx || ^point_words[1024*r+1023] === 1'bx) begin
                $display("FATAL vectors of record %0d missing in %s", r, `VECTORS);
                $finish;
            end
        end
    end

    // BIN READ MONITOR
    // A read taken by the pin register at edge e must show on bin_data from edge e+3 on,
    // and bin_data must not change without a read.
    reg        pipe_rd [0:3];
    reg [8:0]  pipe_addr [0:3];
    integer    pipe_record [0:3];
    integer    expect_record = -1;      // -1: reads return zero
    reg [31:0] last_data = 32'd0;
    reg [31:0] expected;
    integer    s;

    always @(posedge clk) begin
        pipe_rd[0] <= bin_rd;
        pipe_addr[0] <= bin_addr;
        pipe_record[0] <= expect_record;
        for (s = 1; s < 4; s = s + 1) begin
            pipe_rd[s] <= pipe_rd[s-1];
            pipe_addr[s] <= pipe_addr[s-1];
            pipe_record[s] <= pipe_record[s-1];
        end
    end

    always @(negedge clk) begin
        if (rst_n && pipe_rd[3] === 1'b1) begin
            expected = (pipe_record[3] < 0) ? 32'd0 : bin_words[512*pipe_record[3] + pipe_addr[3]];
            checked = checked + 1;
            assert (bin_data === expected) else begin
                errors = errors + 1;
                if (errors < 20) begin
                    $display("ERROR %0t bin %0d of record %0d: got %08h expected %08h",
                             $time, pipe_addr[3], pipe_record[3], bin_data, expected);
                end
            end
        end else if (rst_n && pipe_rd[3] === 1'b0) begin
            assert (bin_data === last_data) else begin
                errors = errors + 1;
                $display("ERROR %0t bin_data changed without a read", $time);
            end
        end
        last_data = bin_data;
    end

    initial begin
        for (s = 0; s < 4; s = s + 1) begin
            pipe_rd[s] = 1'b0;
            pipe_addr[s] = 9'd0;
            pipe_record[s] = -1;
        end
    end

    // DRIVERS
    task cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(negedge clk);
            end
        end
    endtask

    task pulse_arm;
        begin
            @(negedge clk);
            ctl_arm = 1'b1;
            @(negedge clk);
            ctl_arm = 1'b0;
        end
    endtask

    task pulse_release;
        begin
            @(negedge clk);
            ctl_release = 1'b1;
            @(negedge clk);
            ctl_release = 1'b0;
        end
    endtask

    task pulse_abort;
        begin
            @(negedge clk);
            ctl_abort = 1'b1;
            @(negedge clk);
            ctl_abort = 1'b0;
        end
    endtask

    // Sample pairs every 10 cycles, positions 3 and 6 cycles after their sample.
    task feed;
        input integer record;
        input integer limit;
        integer index;
        integer points;
        integer phase;
        reg [31:0] event_word;
        begin
            index = 4096 * record;
            points = 0;
            phase = 0;
            event_word = events[index];
            while (event_word[31:30] != 2'd3 && points < limit) begin
                if (event_word[31:30] == 2'd1) begin
                    cycles(10 - phase);
                    phase = 0;
                    smp_valid = 1'b1;
                    smp_data = event_word[13:0];
                    @(negedge clk);
                    smp_valid = 1'b0;
                    smp_data = $random;
                    phase = 1;
                end else begin
                    cycles(2);
                    pos_valid = 1'b1;
                    pos_frac = event_word[21:16];
                    pos_coef = event_word[15:0];
                    @(negedge clk);
                    pos_valid = 1'b0;
                    pos_frac = $random;
                    pos_coef = $random;
                    phase = phase + 3;
                    points = points + 1;
                end
                index = index + 1;
                event_word = events[index];
            end
        end
    endtask

    // Back-to-back reads of every bin in a scrambled order, then one isolated read.
    task read_all;
        input integer record;
        integer n;
        begin
            @(negedge clk);
            expect_record = record;
            for (n = 0; n < 512; n = n + 1) begin
                bin_rd = 1'b1;
                bin_addr = (n * 173 + 29) % 512;
                @(negedge clk);
                if (n % 97 == 0) begin
                    bin_rd = 1'b0;
                    bin_addr = $random;
                    cycles(n % 5);
                end
            end
            bin_rd = 1'b0;
            bin_addr = $random;
            cycles(4);
        end
    endtask

    task read_some;
        input integer record;
        input integer count;
        integer n;
        begin
            @(negedge clk);
            expect_record = record;
            for (n = 0; n < count; n = n + 1) begin
                bin_rd = 1'b1;
                bin_addr = $random;
                @(negedge clk);
            end
            bin_rd = 1'b0;
            cycles(4);
        end
    endtask

    // Capture buffer contents against the model's record points, through the kit SRAM model.
    task check_capture;
        input integer record;
        integer k;
        reg [63:0] word;
        begin
            for (k = 0; k < 1024; k = k + 1) begin
                word = dut.u_capture.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k >> 2];
                if (word[16*(k%4) +: 16] !== point_words[1024*record + k][15:0]) begin
                    errors = errors + 1;
                    if (errors < 20) begin
                        $display("ERROR %0t point %0d of record %0d: got %04h expected %04h", $time, k,
                                 record, word[16*(k%4) +: 16], point_words[1024*record + k][15:0]);
                    end
                end
            end
        end
    endtask

    task wait_level;
        input integer which;      // 0 done, 1 ready
        input reg     level;
        input integer timeout;
        input [8*24-1:0] what;
        integer i;
        reg seen;
        begin
            i = 0;
            seen = (which == 0) ? sts_done : sts_ready;
            while (seen !== level && i < timeout) begin
                @(negedge clk);
                seen = (which == 0) ? sts_done : sts_ready;
                i = i + 1;
            end
            if (seen !== level) begin
                errors = errors + 1;
                $display("ERROR %0t timeout waiting for %0s", $time, what);
            end
        end
    endtask

    task expect_status;
        input reg done;
        input reg ready;
        input reg error;
        input [8*24-1:0] what;
        begin
            if (sts_done !== done || sts_ready !== ready || sts_error !== error) begin
                errors = errors + 1;
                $display("ERROR %0t %0s: status done %b ready %b error %b, expected %b %b %b",
                         $time, what, sts_done, sts_ready, sts_error, done, ready, error);
            end
        end
    endtask

    // SEQUENCE
    initial begin
        cycles(20);
        rst_n = 1'b1;
        cycles(5);
        expect_status(0, 0, 0, "after reset");

        $display("INFO read before any spectrum");
        read_some(-1, 8);

        $display("INFO record 0 captured, transformed and read");
        pulse_arm;
        feed(0, 1024);
        cycles(2);
        expect_status(1, 0, 0, "record 0 complete");
        cycles(12);
        check_capture(0);
        wait_level(1, 1'b1, TIMEOUT, "spectrum 0");
        expect_status(0, 1, 0, "spectrum 0 held");
        read_all(0);

        $display("INFO record 1 waits behind the held spectrum, second arm refused");
        pulse_arm;
        feed(1, 1024);
        wait_level(0, 1'b1, 10, "record 1 complete");
        cycles(200);
        check_capture(1);
        expect_status(1, 1, 0, "record 1 waits");
        read_some(0, 40);
        pulse_arm;
        cycles(3);
        expect_status(1, 1, 1, "arm refused");

        $display("INFO release starts the FFT of record 1");
        pulse_release;
        cycles(3);
        expect_status(1, 0, 1, "released");
        read_some(-1, 6);
        wait_level(0, 1'b0, TIMEOUT, "record 1 loaded");
        wait_level(1, 1'b1, TIMEOUT, "spectrum 1");
        expect_status(0, 1, 1, "spectrum 1 held");
        read_all(1);

        $display("INFO abort drops the spectrum of the latest record and clears the error");
        pulse_abort;
        cycles(3);
        expect_status(0, 0, 0, "after abort");
        read_some(-1, 5);

        $display("INFO abort during capture");
        pulse_arm;
        feed(2, 500);
        pulse_abort;
        feed(2, 1024);
        cycles(TIMEOUT / 2);
        expect_status(0, 0, 0, "capture aborted");

        $display("INFO abort while the FFT loads the record");
        pulse_arm;
        feed(2, 1024);
        cycles(60);
        expect_status(1, 0, 0, "record 2 loading");
        pulse_abort;
        cycles(TIMEOUT / 2);
        expect_status(0, 0, 0, "load aborted");

        $display("INFO abort during the FFT passes");
        pulse_arm;
        feed(2, 1024);
        wait_level(0, 1'b1, 10, "record 2 complete");
        wait_level(0, 1'b0, TIMEOUT, "record 2 loaded");
        cycles(400);
        pulse_abort;
        cycles(TIMEOUT / 2);
        expect_status(0, 0, 0, "FFT aborted");

        $display("INFO record 2 transformed after the aborts");
        pulse_arm;
        feed(2, 1024);
        wait_level(0, 1'b1, 10, "record 2 complete");
        cycles(12);
        check_capture(2);
        wait_level(0, 1'b0, TIMEOUT, "record 2 loaded");

        $display("INFO new record armed during the FFT, then aborted: older spectrum stays");
        pulse_arm;
        feed(0, 300);
        wait_level(1, 1'b1, TIMEOUT, "spectrum 2");
        pulse_abort;
        cycles(3);
        expect_status(0, 1, 0, "older spectrum kept");
        read_all(2);
        pulse_release;
        cycles(3);
        expect_status(0, 0, 0, "released");
        read_some(-1, 5);

        $display("INFO record 0 again");
        pulse_arm;
        feed(0, 1024);
        wait_level(1, 1'b1, TIMEOUT, "spectrum 0 again");
        read_all(0);
        pulse_release;
        cycles(10);

        if (checked < 4 * 512) begin
            errors = errors + 1;
            $display("ERROR only %0d bin reads checked", checked);
        end
        if (errors == 0) begin
            $display("TEST PASSED taps %0d, %0d bin reads checked", TAPS, checked);
        end else begin
            $display("TEST FAILED taps %0d, %0d errors", TAPS, errors);
        end
        $finish;
    end

    initial begin
        #50000000;
        $display("TEST FAILED global timeout");
        $finish;
    end

endmodule
