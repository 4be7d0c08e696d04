`timescale 1ns/1ps
`default_nettype none

module tb_ofdr_top_flow;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    always #3.65 clk = ~clk;
    always #25 reg_clk = ~reg_clk;

    reg         rst_n = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg         adc_valid = 1'b0;
    reg  [13:0] adc_data0 = 14'd0;
    reg  [13:0] adc_data1 = 14'd0;
    reg  [15:0] kclk_phase = 16'd0;
    reg         adc_sweep = 1'b0;
    reg         adc_state = 1'b0;
    reg         res_ready = 1'b1;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [7:0]  reg_addr = 8'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        res_valid;
    wire [31:0] res_data;
    wire        res_first;
    wire        res_last;
    wire [19:0] scan_out;

    ofdr_top dut (
        .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out),
        .adc_valid (adc_valid), .adc_data0 (adc_data0), .adc_data1 (adc_data1), .kclk_phase (kclk_phase),
        .adc_sweep (adc_sweep), .adc_state (adc_state),
        .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data), .res_first (res_first), .res_last (res_last),
        .reg_clk (reg_clk), .reg_rst_n (reg_rst_n), .reg_req (reg_req), .reg_write (reg_write),
        .reg_addr (reg_addr), .reg_wdata (reg_wdata), .reg_ack (reg_ack), .reg_rdata (reg_rdata)
    );

    integer errors = 0;

    // REGISTER PORT
    task reg_access(input write, input [7:0] addr, input [31:0] data, output [31:0] value);
        begin
            @(posedge reg_clk);
            #2;
            reg_req = 1'b1;
            reg_write = write;
            reg_addr = addr;
            reg_wdata = data;
            while (reg_ack !== 1'b1) @(posedge reg_clk);
            #1 value = reg_rdata;
            @(posedge reg_clk);
            #2 reg_req = 1'b0;
            while (reg_ack !== 1'b0) @(posedge reg_clk);
        end
    endtask

    reg [31:0] value;

    // MONITORS
    // Partition pins are logged so that a script can rebuild each record and bin.
    integer log_file;
    reg [3:0] bin_delay [0:3];
    reg [8:0] bin_addr_delay [0:3];
    integer k;

    always @(posedge clk) begin
        bin_delay[0] <= {3'd0, dut.bin_rd};
        bin_addr_delay[0] <= dut.bin_addr;
        for (k = 1; k < 4; k = k + 1) begin
            bin_delay[k] <= bin_delay[k-1];
            bin_addr_delay[k] <= bin_addr_delay[k-1];
        end
        // A core reset cancels the bin reads still in flight.
        if (dut.core_rst_n !== 1'b1)
            for (k = 0; k < 4; k = k + 1)
                bin_delay[k] <= 4'd0;
        else if (bin_delay[3][0])
            $fdisplay(log_file, "BIN %0d %08x %08x %08x %08x", bin_addr_delay[3],
                      dut.bin_data[31:0], dut.bin_data[63:32], dut.bin_data[95:64], dut.bin_data[127:96]);
        for (k = 0; k < 4; k = k + 1) begin
            if (dut.smp_valid[k] & dut.pos_valid[k]) begin
                $display("ERROR sample and position together");
                errors = errors + 1;
            end
        end
        if (res_valid & res_ready)
            $fdisplay(log_file, "RES %08x %0d %0d", res_data, res_first, res_last);
        if (dut.ctl_arm != 0) $fdisplay(log_file, "ARM %b %0t", dut.ctl_arm, $time);
        if (dut.ctl_abort != 0) $fdisplay(log_file, "ABORT %b %0t", dut.ctl_abort, $time);
        if (dut.ctl_release != 0) $fdisplay(log_file, "RELEASE %b %0t", dut.ctl_release, $time);
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_pins
            always @(posedge dut.feed_clk[g]) begin
                if (dut.smp_valid[g])
                    $fdisplay(log_file, "SMP %0d %0d", g, dut.smp_data[14*g +: 14]);
                if (dut.pos_valid[g])
                    $fdisplay(log_file, "POS %0d %0d %0d", g, dut.pos_frac[6*g +: 6], dut.pos_coef[16*g +: 16]);
            end
        end
    endgenerate

    // SINK
    // +ready_random=SEED runs, from each first result on, res_ready low for 6000
    // cycles, toggling every cycle for 200, random for 400, then high.
    integer ready_low;
    integer ready_seed;
    integer phase;

    initial begin
        if ($value$plusargs("ready_low=%d", ready_low)) begin
            res_ready = 1'b0;
            #(ready_low);
            res_ready = 1'b1;
        end
    end

    initial begin
        if ($value$plusargs("ready_random=%d", ready_seed)) begin
            forever begin
                while (!(res_valid & res_first)) @(posedge clk);
                #1 res_ready = 1'b0;
                repeat (6000) @(posedge clk);
                for (phase = 0; phase < 200; phase = phase + 1) begin
                    @(posedge clk);
                    #1 res_ready = ~res_ready;
                end
                for (phase = 0; phase < 400; phase = phase + 1) begin
                    @(posedge clk);
                    #1 res_ready = $random(ready_seed);
                end
                @(posedge clk);
                #1 res_ready = 1'b1;
                while (!(res_valid & res_ready & res_last)) @(posedge clk);
                @(posedge clk);
            end
        end
    end

    // STREAM PROTOCOL
    // A word offered without ready must stay, unchanged, until it transfers.
    reg        held_valid = 1'b0;
    reg [33:0] held_word = 34'd0;
    integer    segment = 0;
    integer    stream_run = 0;
    integer    longest_run = 0;

    always @(posedge clk) begin
        if (dut.core_rst_n !== 1'b1) begin
            if (res_valid !== 1'b0) begin
                $display("ERROR res_valid high in reset at %0t", $time);
                errors = errors + 1;
            end
            held_valid <= 1'b0;
            segment = 0;
            stream_run = 0;
        end else begin
            if (held_valid && (res_valid !== 1'b1 || {res_first, res_last, res_data} !== held_word)) begin
                $display("ERROR result withdrawn or changed while waiting at %0t", $time);
                errors = errors + 1;
            end
            held_valid <= res_valid & ~res_ready;
            held_word <= {res_first, res_last, res_data};
            if (res_valid & res_ready) begin
                segment = res_last ? 0 : segment + 1;
                stream_run = stream_run + 1;
                if (stream_run > longest_run)
                    longest_run = stream_run;
            end else begin
                stream_run = 0;
            end
        end
    end

    // OVERRUN
    // +error_at=T raises sts_error of u_chan0 for 50 ns at time T, as after a refused arm.
    integer error_at;

    initial begin
        if ($value$plusargs("error_at=%d", error_at)) begin
            #(error_at);
            force dut.sts_error = 4'b0001;
            $fdisplay(log_file, "FORCED_ERROR");
            #50;
            release dut.sts_error;
        end
    end

    // ADC
    reg [47:0] stim [0:2047];
    reg [15:0] window [0:255 * 2 + 1];
    reg [31:0] window_words [0:255];
    reg [15:0] params [0:1];
    reg [8*128-1:0] sweeps_arg;
    reg [8*256-1:0] case_dir;
    reg [8*300-1:0] path;
    integer sweep_count;
    integer sweep_list [0:15];
    integer i;
    integer s;
    integer cut;
    integer gap;
    integer close;
    reg     ignored = 1'b0;

    // ENGINE DISABLE
    // +disable_at=P clears CTRL.enable after pair P of the first sweep. The capture
    // must finish, the window must stay refused until its end and be writable after
    // it, and later sweeps must be ignored.
    integer disable_at;
    integer polls;
    reg     disable_done = 1'b1;
    event   disable_go;
    reg [31:0] status;

    initial begin
        if ($value$plusargs("disable_at=%d", disable_at)) begin
            disable_done = 1'b0;
            @(disable_go);
            reg_access(1'b1, 8'h01, 0, value);
            reg_access(1'b0, 8'h02, 0, status);
            if (status[0] !== 1'b1 || status[3] !== 1'b0) begin
                $display("ERROR STATUS %08x during the capture after disable", status);
                errors = errors + 1;
            end
            reg_access(1'b1, 8'h08, 7, value);
            reg_access(1'b1, 8'h09, 32'h0BAD0BAD, value);
            reg_access(1'b0, 8'h04, 0, value);
            if (value !== 32'h20) begin
                $display("ERROR window write during the capture not flagged %08x", value);
                errors = errors + 1;
            end
            reg_access(1'b0, 8'h08, 0, value);
            if (value !== 32'd8) begin
                $display("ERROR WIN_ADDR %0d after a refused write", value);
                errors = errors + 1;
            end
            reg_access(1'b1, 8'h04, 32'h20, value);
            polls = 0;
            status = 32'd0;
            while (status[3] !== 1'b1 && polls < 4000) begin
                reg_access(1'b0, 8'h02, 0, status);
                polls = polls + 1;
            end
            $fdisplay(log_file, "CAPTURE_END %0t", $time);
            if (status[3] !== 1'b1 || status[0] !== 1'b0) begin
                $display("ERROR STATUS %08x after the capture", status);
                errors = errors + 1;
            end
            reg_access(1'b1, 8'h08, 7, value);
            reg_access(1'b1, 8'h09, 32'h0BAD0BAD, value);
            reg_access(1'b1, 8'h08, 7, value);
            reg_access(1'b0, 8'h09, 0, value);
            if (value !== 32'h0BAD0BAD) begin
                $display("ERROR window write after the capture not taken %08x", value);
                errors = errors + 1;
            end
            reg_access(1'b1, 8'h08, 7, value);
            reg_access(1'b1, 8'h09, window_words[7], value);
            reg_access(1'b0, 8'h04, 0, value);
            if (value[5] !== 1'b0) begin
                $display("ERROR ERR_FLAGS %08x after accepted window accesses", value);
                errors = errors + 1;
            end
            disable_done = 1'b1;
        end
    end

    task send_sweep(input integer number, input integer length);
        begin
            $sformat(path, "%0s/sweep%0d_stim.hex", case_dir, number);
            stim[0] = 48'hx;
            $readmemh(path, stim);
            if (^stim[0] === 1'bx) begin
                $display("ERROR missing %0s", path);
                $finish;
            end
            for (i = 0; i < length; i = i + 1) begin
                @(posedge clk);
                #1;
                adc_valid = 1'b1;
                adc_data0 = stim[i][13:0];
                adc_data1 = stim[i][29:16];
                kclk_phase = stim[i][47:32];
                adc_sweep = (i == 0);
                adc_state = (i == 1024);
                @(posedge clk);
                #1;
                adc_valid = 1'b0;
                adc_sweep = 1'b0;
                adc_state = 1'b0;
                // The marker falls after the last position of the previous sweep
                // and before the first sample of this one at the partition pins.
                if (i == disable_at)
                    -> disable_go;
                if (i == 0) begin
                    repeat (6) @(posedge clk);
                    if (ignored)
                        #1 $fdisplay(log_file, "IGNORED %0d", number);
                    else
                        #1 $fdisplay(log_file, "SWEEP %0d", number);
                    repeat (2) @(posedge clk);
                end else if (i + 1 == close) begin
                    close = 4096;
                    repeat (3) @(posedge clk);
                end else begin
                    repeat (8) @(posedge clk);
                end
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", case_dir)) begin
            $display("ERROR no +cases");
            $finish;
        end
        log_file = $fopen("flow.log", "w");
        $sformat(path, "%0s/window.hex", case_dir);
        window_words[0] = 32'hx;
        $readmemh(path, window_words);
        $sformat(path, "%0s/params.hex", case_dir);
        $readmemh(path, params);
        if (^window_words[0] === 1'bx || ^params[0] === 1'bx) begin
            $display("ERROR case files not read");
            $finish;
        end

        #200 rst_n = 1'b1;
        reg_rst_n = 1'b1;
        repeat (10) @(posedge clk);

        reg_access(1'b0, 8'h00, 0, value);
        if (value !== 32'h4F464452) begin
            $display("ERROR ID %08x", value);
            errors = errors + 1;
        end
        reg_access(1'b1, 8'h03, params[0], value);
        reg_access(1'b1, 8'h08, 0, value);
        for (i = 0; i < 256; i = i + 1)
            reg_access(1'b1, 8'h09, window_words[i], value);
        reg_access(1'b1, 8'h08, 5, value);
        reg_access(1'b0, 8'h09, 0, value);
        if (value !== window_words[5]) begin
            $display("ERROR window read back %08x", value);
            errors = errors + 1;
        end
        reg_access(1'b1, 8'h01, 1, value);
        reg_access(1'b1, 8'h08, 0, value);
        reg_access(1'b1, 8'h09, 32'h1234, value);
        reg_access(1'b0, 8'h04, 0, value);
        if (value !== 32'h20) begin
            $display("ERROR refused window write not flagged %08x", value);
            errors = errors + 1;
        end
        reg_access(1'b1, 8'h04, 32'h7f, value);

        sweep_count = 0;
        if (!$value$plusargs("sweeps=%s", sweeps_arg))
            sweeps_arg = "0";
        for (s = 0; s < 16; s = s + 1) begin
            if (sweeps_arg[8*s +: 8] >= "0" && sweeps_arg[8*s +: 8] <= "9") begin
                sweep_list[sweep_count] = sweeps_arg[8*s +: 8] - "0";
                sweep_count = sweep_count + 1;
            end
        end
        // SCENARIOS
        // +ready_low=N holds res_ready low for N ns, +cut=P ends the first sweep
        // after P pairs with the next adc_sweep, +reset_stream resets the core
        // while results stream and then sends the first sweep again.
        if (!$value$plusargs("cut=%d", cut))
            cut = 2048;
        // +close=P sends pair P of the first sweep five cycles after pair P-1.
        if (!$value$plusargs("close=%d", close))
            close = 4096;
        if (!$value$plusargs("gap=%d", gap))
            gap = 0;
        if (!$value$plusargs("disable_at=%d", disable_at))
            disable_at = 4096;
        for (s = sweep_count - 1; s >= 0; s = s - 1) begin
            ignored = $test$plusargs("disable_at") && (s < sweep_count - 1);
            send_sweep(sweep_list[s], (s == sweep_count - 1) ? cut : 2048);
            disable_at = 4096;
            // Idle gap: every unit gate and feed gate must be closed at its end.
            if (gap > 0 && s > 0) begin
                repeat (gap) @(posedge clk);
                $fdisplay(log_file, "IDLE %b", {dut.feed_gate_enable, dut.front_gate_enable,
                                                dut.jones_gate_enable, dut.result_gate_enable});
            end
        end
        if ($test$plusargs("reset_stream")) begin
            while (!(res_valid & res_ready & (res_data != 0) & (segment >= 100)))
                @(posedge clk);
            #1 rst_n = 1'b0;
            $fdisplay(log_file, "RESET");
            #200 rst_n = 1'b1;
            reg_access(1'b1, 8'h03, params[0], value);
            reg_access(1'b1, 8'h01, 1, value);
            send_sweep(sweep_list[sweep_count - 1], 2048);
        end
        repeat (12000) @(posedge clk);
        if ($test$plusargs("ready_random"))
            repeat (10000) @(posedge clk);
        while (!disable_done) @(posedge clk);
        for (i = 4; i <= 10; i = i + 1) begin
            reg_access(1'b0, i, 0, value);
            $fdisplay(log_file, "REG %0d %0d", i, value);
        end
        $fdisplay(log_file, "STREAM_RUN %0d", longest_run);
        $fdisplay(log_file, "ERRORS %0d", errors);
        $fclose(log_file);
        $display("END errors=%0d", errors);
        $finish;
    end

endmodule

`default_nettype wire
