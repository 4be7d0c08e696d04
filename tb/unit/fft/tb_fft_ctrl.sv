`timescale 1ns/1ps
`default_nettype none

module tb_fft_ctrl;

    reg clk = 1'b0;
    always #3.65 clk = ~clk;

    integer errors = 0;
    string cases;

    // DEVICE
    reg         rst_n = 1'b0;
    reg         start = 1'b0;
    reg         cancel = 1'b0;
    wire        busy;
    wire        loaded;
    wire        done;
    wire        cap_rd;
    wire [7:0]  cap_addr;
    reg  [63:0] cap_rdata = 64'd0;
    wire        bank0_rd, bank0_wr, bank1_rd, bank1_wr;
    wire [7:0]  bank0_rd_addr, bank0_wr_addr, bank1_rd_addr, bank1_wr_addr;
    wire [31:0] bank0_rd_data;
    wire [31:0] bank1_rd_data;
    reg  [31:0] bank0_model_data = 32'd0;
    reg  [31:0] bank1_model_data = 32'd0;
    reg         bank0_model_read = 1'b0;
    reg         bank1_model_read = 1'b0;
    wire [31:0] bank0_wr_data, bank1_wr_data;

    fft_ctrl u_fft (
        .clk(clk), .rst_n(rst_n), .start(start), .cancel(cancel),
        .busy(busy), .loaded(loaded), .done(done),
        .cap_rd(cap_rd), .cap_addr(cap_addr), .cap_rdata(cap_rdata),
        .bank0_rd(bank0_rd), .bank0_rd_addr(bank0_rd_addr), .bank0_rd_data(bank0_rd_data),
        .bank0_wr(bank0_wr), .bank0_wr_addr(bank0_wr_addr), .bank0_wr_data(bank0_wr_data),
        .bank1_rd(bank1_rd), .bank1_rd_addr(bank1_rd_addr), .bank1_rd_data(bank1_rd_data),
        .bank1_wr(bank1_wr), .bank1_wr_addr(bank1_wr_addr), .bank1_wr_data(bank1_wr_data)
    );

    // MEMORIES
    // The banks are the kit macros behind their wrappers. A model of each bank runs beside
    // them, holds the images that are checked, and must return the same word on every read.
    sram_2p_256x32 u_bank0 (
        .clk(clk), .rd_enable(bank0_rd), .rd_addr(bank0_rd_addr), .rd_data(bank0_rd_data),
        .wr_enable(bank0_wr), .wr_addr(bank0_wr_addr), .wr_data(bank0_wr_data)
    );

    sram_2p_256x32 u_bank1 (
        .clk(clk), .rd_enable(bank1_rd), .rd_addr(bank1_rd_addr), .rd_data(bank1_rd_data),
        .wr_enable(bank1_wr), .wr_addr(bank1_wr_addr), .wr_data(bank1_wr_data)
    );

    always @(negedge clk) begin
        if ((bank0_model_read && bank0_rd_data !== bank0_model_data) ||
            (bank1_model_read && bank1_rd_data !== bank1_model_data)) begin
            $display("ERROR macro and model read data differ at %0t", $time);
            errors = errors + 1;
        end
    end

    reg [63:0] capture [0:255];
    reg [31:0] bank0 [0:255];
    reg [31:0] bank1 [0:255];

    always @(posedge clk) begin
        if (cap_rd)
            cap_rdata <= capture[cap_addr];
        bank0_model_read <= bank0_rd;
        bank1_model_read <= bank1_rd;
        if (bank0_rd)
            bank0_model_data <= bank0[bank0_rd_addr];
        if (bank1_rd)
            bank1_model_data <= bank1[bank1_rd_addr];
        if (bank0_wr)
            bank0[bank0_wr_addr] <= bank0_wr_data;
        if (bank1_wr)
            bank1[bank1_wr_addr] <= bank1_wr_data;
    end

    // EXPECTED IMAGES
    // Image 0 is the bank content after the load, image 1 + s after pass s, image 10 after the split.
    reg [63:0] record_words [0:255];
    reg [31:0] image0 [0:10][0:255];
    reg [31:0] image1 [0:10][0:255];
    reg [31:0] expected_bins [0:511];
    reg [31:0] file_words [0:255];

    function automatic integer parity9(input integer value);
        parity9 = ^value[8:0];
    endfunction

    function automatic integer bitrev9(input integer value);
        integer i;
        bitrev9 = 0;
        for (i = 0; i < 9; i = i + 1)
            bitrev9 = bitrev9 | (((value >> i) & 1) << (8 - i));
    endfunction

    task automatic read_words(input string name, input integer lines, input integer image, input integer bank);
        integer fd;
        integer i;
        fd = $fopen(name, "r");
        if (fd == 0)
            $fatal(1, "missing vector file %s", name);
        $fclose(fd);
        for (i = 0; i < 256; i = i + 1)
            file_words[i] = 32'hxxxxxxxx;
        $readmemh(name, file_words);
        for (i = 0; i < 256; i = i + 1) begin
            if ($isunknown(file_words[i]))
                $fatal(1, "short vector file %s", name);
            if (bank == 0)
                image0[image][i] = file_words[i];
            else
                image1[image][i] = file_words[i];
        end
    endtask

    task automatic load_vectors;
        integer fd;
        integer w;
        integer s;
        integer n;
        reg [31:0] even_word;
        reg [31:0] odd_word;
        fd = $fopen({cases, "/fft_in.hex"}, "r");
        if (fd == 0)
            $fatal(1, "missing vector file %s/fft_in.hex", cases);
        $fclose(fd);
        $readmemh({cases, "/fft_in.hex"}, record_words);
        for (w = 0; w < 256; w = w + 1) begin
            if ($isunknown(record_words[w]))
                $fatal(1, "short vector file fft_in.hex");
            even_word = {record_words[w][15:0], record_words[w][31:16]};
            odd_word = {record_words[w][47:32], record_words[w][63:48]};
            if (parity9(2 * w)) begin
                image1[0][w] = even_word;
                image0[0][w] = odd_word;
            end else begin
                image0[0][w] = even_word;
                image1[0][w] = odd_word;
            end
        end
        for (s = 0; s < 9; s = s + 1) begin
            read_words($sformatf("%s/fft_pass%0d_bank0.hex", cases, s), 256, s + 1, 0);
            read_words($sformatf("%s/fft_pass%0d_bank1.hex", cases, s), 256, s + 1, 1);
        end
        read_words({cases, "/fft_out_bank0.hex"}, 256, 10, 0);
        read_words({cases, "/fft_out_bank1.hex"}, 256, 10, 1);
        fd = $fopen({cases, "/bins.hex"}, "r");
        if (fd == 0)
            $fatal(1, "missing vector file %s/bins.hex", cases);
        $fclose(fd);
        $readmemh({cases, "/bins.hex"}, expected_bins);
        for (n = 0; n < 512; n = n + 1)
            if ($isunknown(expected_bins[n]))
                $fatal(1, "short vector file bins.hex");
    endtask

    // CHECKERS
    integer phase = 0;            // images checked so far in this run
    integer idle_reads = 1000;
    integer read_count0 [0:255];
    integer read_count1 [0:255];
    integer write_count0 [0:255];
    integer write_count1 [0:255];
    integer capture_reads = 0;
    reg     checking = 1'b0;
    reg     after_loaded = 1'b0;
    integer done_pulses = 0;
    integer loaded_pulses = 0;

    task automatic clear_counts;
        integer i;
        for (i = 0; i < 256; i = i + 1) begin
            read_count0[i] = 0;
            read_count1[i] = 0;
            write_count0[i] = 0;
            write_count1[i] = 0;
        end
    endtask

    task automatic check_counts(input integer reads_expected);
        integer i;
        for (i = 0; i < 256; i = i + 1) begin
            if (read_count0[i] != reads_expected || read_count1[i] != reads_expected ||
                write_count0[i] != 1 || write_count1[i] != 1) begin
                if (errors < 20)
                    $display("ERROR phase %0d word %0d: reads %0d/%0d writes %0d/%0d", phase, i,
                             read_count0[i], read_count1[i], write_count0[i], write_count1[i]);
                errors = errors + 1;
            end
        end
    endtask

    task automatic check_image(input integer image);
        integer i;
        integer bad;
        bad = 0;
        for (i = 0; i < 256; i = i + 1) begin
            if (bank0[i] !== image0[image][i] || bank1[i] !== image1[image][i]) begin
                if (bad < 5)
                    $display("ERROR image %0d word %0d: bank0 %h expected %h, bank1 %h expected %h",
                             image, i, bank0[i], image0[image][i], bank1[i], image1[image][i]);
                bad = bad + 1;
            end
        end
        if (bad != 0)
            errors = errors + 1;
        else
            $display("image %0d matches", image);
    endtask

    // Bank port rules of design review R7, and the access pattern of every phase
    always @(posedge clk) begin
        if (rst_n) begin
            if ($isunknown({busy, loaded, done, cap_rd, bank0_rd, bank0_wr, bank1_rd, bank1_wr})) begin
                $display("ERROR unknown control output at %0t", $time);
                errors = errors + 1;
            end
            if (bank0_rd && bank0_wr && bank0_rd_addr == bank0_wr_addr) begin
                $display("ERROR bank 0 read meets write of word %0d at %0t", bank0_rd_addr, $time);
                errors = errors + 1;
            end
            if (bank1_rd && bank1_wr && bank1_rd_addr == bank1_wr_addr) begin
                $display("ERROR bank 1 read meets write of word %0d at %0t", bank1_rd_addr, $time);
                errors = errors + 1;
            end
            if ((bank0_rd || bank1_rd || bank0_wr || bank1_wr || cap_rd) && !busy) begin
                $display("ERROR memory access while not busy at %0t", $time);
                errors = errors + 1;
            end
            if (cap_rd && (bank0_rd || bank1_rd)) begin
                $display("ERROR capture read during bank reads at %0t", $time);
                errors = errors + 1;
            end
        end

        if (checking) begin
            if (cap_rd) begin
                if (after_loaded || cap_addr != capture_reads[7:0]) begin
                    $display("ERROR capture read of word %0d out of order at %0t", cap_addr, $time);
                    errors = errors + 1;
                end
                capture_reads = capture_reads + 1;
            end
            if (loaded) begin
                loaded_pulses = loaded_pulses + 1;
                if (capture_reads != 256) begin
                    $display("ERROR loaded after %0d capture reads", capture_reads);
                    errors = errors + 1;
                end
                after_loaded = 1'b1;
            end
            if ((bank0_rd || bank1_rd) && idle_reads >= 3) begin
                check_counts(phase == 0 ? 0 : 1);
                clear_counts();
                check_image(phase);
                phase = phase + 1;
            end
            idle_reads = (bank0_rd || bank1_rd) ? 0 : idle_reads + 1;
            if (bank0_rd)
                read_count0[bank0_rd_addr] = read_count0[bank0_rd_addr] + 1;
            if (bank1_rd)
                read_count1[bank1_rd_addr] = read_count1[bank1_rd_addr] + 1;
            if (bank0_wr)
                write_count0[bank0_wr_addr] = write_count0[bank0_wr_addr] + 1;
            if (bank1_wr)
                write_count1[bank1_wr_addr] = write_count1[bank1_wr_addr] + 1;
            if (done)
                done_pulses = done_pulses + 1;
        end
    end

    // SEQUENCES
    task automatic fill_memories;
        integer i;
        for (i = 0; i < 256; i = i + 1) begin
            capture[i] = record_words[i];
            bank0[i] = $urandom;
            bank1[i] = $urandom;
        end
    endtask

    task automatic pulse_start;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
    endtask

    // One complete transform, checked image by image; returns the cycles from start to done
    task automatic run_transform(output integer cycles);
        integer i;
        integer n;
        integer location;
        reg [31:0] word;
        phase = 0;
        idle_reads = 1000;
        capture_reads = 0;
        after_loaded = 1'b0;
        done_pulses = 0;
        loaded_pulses = 0;
        clear_counts();
        checking = 1'b1;
        @(negedge clk);
        start = 1'b1;
        cycles = 0;
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        if (!busy) begin
            $display("ERROR busy not set after start");
            errors = errors + 1;
        end
        while (!done && cycles < 5000) begin
            if (!busy) begin
                $display("ERROR busy fell before done");
                errors = errors + 1;
            end
            if (after_loaded && capture[0] !== ~record_words[0]) begin
                // The capture buffer is free: overwrite it to prove it is no longer read.
                for (i = 0; i < 256; i = i + 1)
                    capture[i] = ~record_words[i];
            end
            @(negedge clk);
            cycles = cycles + 1;
        end
        if (!done) begin
            $display("ERROR no done within 5000 cycles");
            errors = errors + 1;
        end
        if (busy) begin
            $display("ERROR busy high together with done");
            errors = errors + 1;
        end
        @(negedge clk);
        checking = 1'b0;
        if (done || busy) begin
            $display("ERROR done or busy after the done pulse");
            errors = errors + 1;
        end
        check_counts(1);
        check_image(10);
        if (phase != 10) begin
            $display("ERROR %0d phase boundaries seen, 10 expected", phase);
            errors = errors + 1;
        end
        if (done_pulses != 1 || loaded_pulses != 1) begin
            $display("ERROR done pulses %0d, loaded pulses %0d", done_pulses, loaded_pulses);
            errors = errors + 1;
        end
        for (n = 0; n < 512; n = n + 1) begin
            location = bitrev9(n);
            word = parity9(location) ? bank1[location >> 1] : bank0[location >> 1];
            if (word !== expected_bins[n]) begin
                if (errors < 20)
                    $display("ERROR bin %0d: %h expected %h", n, word, expected_bins[n]);
                errors = errors + 1;
            end
        end
        for (i = 0; i < 256; i = i + 1)
            capture[i] = record_words[i];
    endtask

    // Cancel after a given number of cycles; busy must fall and every access stop at once
    task automatic run_cancel(input integer delay);
        integer i;
        pulse_start();
        for (i = 0; i < delay; i = i + 1)
            @(negedge clk);
        cancel = 1'b1;
        @(negedge clk);
        cancel = 1'b0;
        for (i = 0; i < 12; i = i + 1) begin
            if (busy || done || loaded || cap_rd || bank0_rd || bank1_rd || bank0_wr || bank1_wr) begin
                $display("ERROR activity %0d cycles after cancel at %0d", i + 1, delay);
                errors = errors + 1;
            end
            @(negedge clk);
        end
    endtask

    initial begin
        integer cycles;
        integer runs;
        if (!$value$plusargs("cases=%s", cases))
            $fatal(1, "no +cases=DIR given");
        load_vectors();
        fill_memories();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        run_transform(cycles);
        $display("FIGURE fft_cycles %0d", cycles);
        if (cycles > 4096) begin
            $display("ERROR %0d cycles exceed the budget of 4096", cycles);
            errors = errors + 1;
        end

        // Cancel in the load, in a pass, in the split and at the last write, then run again
        run_cancel(20);
        run_cancel(1000);
        run_cancel(2900);
        run_cancel(cycles - 2);
        for (runs = 0; runs < 256; runs = runs + 1) begin
            bank0[runs] = $urandom;
            bank1[runs] = $urandom;
        end
        run_transform(cycles);

        // Start while busy is ignored; a start right after done is taken
        pulse_start();
        repeat (5) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        while (!done)
            @(negedge clk);
        @(negedge clk);
        run_transform(cycles);

        if (errors == 0)
            $display("PASS %s", cases);
        else
            $display("FAIL %s: %0d errors", cases, errors);
        $finish;
    end

    initial begin
        #(7.3 * 40000);
        $fatal(1, "timeout");
    end

endmodule

`default_nettype wire
