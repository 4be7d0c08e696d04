`timescale 1ns/1ps

module ofdr_tb;

// REGISTER MAP
localparam [7:0] ADDR_ID       = 8'h00;
localparam [7:0] ADDR_CTRL     = 8'h01;
localparam [7:0] ADDR_STATUS   = 8'h02;
localparam [7:0] ADDR_STEP     = 8'h03;
localparam [7:0] ADDR_ERR      = 8'h04;
localparam [7:0] ADDR_SWEEPS   = 8'h05;
localparam [7:0] ADDR_ABORTS   = 8'h06;
localparam [7:0] ADDR_DROPS    = 8'h07;
localparam [7:0] ADDR_WIN_ADDR = 8'h08;
localparam [7:0] ADDR_WIN_DATA = 8'h09;
localparam [7:0] ADDR_LAST_D   = 8'h0A;

localparam [31:0] ID_VALUE = 32'h4F464452;

localparam [31:0] ERR_FRAMING = 32'h01;
localparam [31:0] ERR_SHORT   = 32'h02;
localparam [31:0] ERR_JUMP    = 32'h04;
localparam [31:0] ERR_SPACING = 32'h08;
localparam [31:0] ERR_REFUSED = 32'h20;
localparam [31:0] ERR_EXTRA   = 32'h40;

// SWEEP KINDS
localparam GOOD          = 0;
localparam CUT           = 1;   // stop before pair arg, next sweep follows at once
localparam STATE_EARLY   = 2;   // adc_state on pair arg
localparam STATE_MISSING = 3;   // no adc_state on pair 1024
localparam SHORT_RECORD  = 4;   // phase frozen from pair arg on
localparam CLOSE_PAIRS   = 5;   // pair arg 5 cycles after pair arg-1
localparam EXTRA_PAIRS   = 6;   // arg pairs after pair 2047
localparam PHASE_JUMP    = 7;   // phase three STEP ahead from pair arg on

localparam PAIRS        = 2048;
localparam SEGMENTS     = 512;
localparam PAIR_CYCLES  = 10;
localparam SWEEP_CYCLES = PAIRS * PAIR_CYCLES;

`ifdef OFDR_TAPS
localparam TAPS = `OFDR_TAPS;
`else
localparam TAPS = 4;
`endif

// CLOCKS, RESETS AND PORTS
real    period_ns;
real    reg_offset_ns;
integer seed;
reg [8*16-1:0] test;

reg clk = 1'b0;
reg reg_clk = 1'b0;
reg clk_running = 1'b1;
reg reg_clk_running = 1'b1;
reg rst_n = 1'b0;
reg reg_rst_n = 1'b0;

reg        adc_valid = 1'b0;
reg [13:0] adc_data0 = 14'd0;
reg [13:0] adc_data1 = 14'd0;
reg [15:0] kclk_phase = 16'd0;
reg        adc_sweep = 1'b0;
reg        adc_state = 1'b0;
reg        res_ready = 1'b0;
reg        reg_req = 1'b0;
reg        reg_write = 1'b0;
reg [7:0]  reg_addr = 8'd0;
reg [31:0] reg_wdata = 32'd0;

wire        res_valid;
wire [31:0] res_data;
wire        res_first;
wire        res_last;
wire        reg_ack;
wire [31:0] reg_rdata;
wire [19:0] scan_out;

ofdr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .adc_valid  (adc_valid),
    .adc_data0  (adc_data0),
    .adc_data1  (adc_data1),
    .kclk_phase (kclk_phase),
    .adc_sweep  (adc_sweep),
    .adc_state  (adc_state),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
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

initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 7.3;
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    if (!$value$plusargs("test=%s", test))
        test = "workload";
    reg_offset_ns = 3.1 + (seed % 41);
    forever begin
        #(period_ns / 2.0);
        if (clk_running || clk)
            clk = ~clk;
    end
end

// A stopped clock halts low, on its own grid, so it restarts in the same phase.
initial begin
    #(reg_offset_ns);
    forever begin
        #25.0;
        if (reg_clk_running || reg_clk)
            reg_clk = ~reg_clk;
    end
end

// VECTORS
// The slot after the files takes a sweep that the bench builds itself.
localparam SWEEP_FILES = 8;
localparam FAST_SWEEP  = SWEEP_FILES;
localparam SWEEP_SLOTS = SWEEP_FILES + 1;

reg [47:0] stim [0:SWEEP_SLOTS*PAIRS-1];
reg [31:0] expect_word [0:SWEEP_FILES*SEGMENTS-1];
reg [31:0] window [0:255];
reg [15:0] params [0:1];
reg [15:0] step;
reg [9:0]  sweep_d [0:SWEEP_SLOTS-1];
reg        sweep_good [0:SWEEP_SLOTS-1];
reg [47:0] file_pairs [0:PAIRS-1];
reg [31:0] file_words [0:SEGMENTS-1];

task automatic read_sweep_files(input integer id);
    integer file;
    integer count;
    integer d;
    reg [8*32-1:0] kind;
    reg [8*8-1:0]  outcome;
    string         name;
    integer i;
    begin
        name = $sformatf("tests/cases/sweep%0d_info.txt", id);
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("ERROR %0s not found", name);
            $display("BENCH FAIL");
            $finish;
        end
        count = $fscanf(file, "%s %d %s", kind, d, outcome);
        $fclose(file);
        sweep_d[id] = d;
        sweep_good[id] = (count == 3 && outcome == "good");
        name = $sformatf("tests/cases/sweep%0d_stim.hex", id);
        $readmemh(name, file_pairs);
        for (i = 0; i < PAIRS; i = i + 1)
            stim[id * PAIRS + i] = file_pairs[i];
        if (sweep_good[id]) begin
            name = $sformatf("tests/cases/sweep%0d_expect.hex", id);
            $readmemh(name, file_words);
            for (i = 0; i < SEGMENTS; i = i + 1)
                expect_word[id * SEGMENTS + i] = file_words[i];
        end
    end
endtask

// The case files hold the model's results at TAPS 4 and, for sweep 0 alone, at the other
// sizes. Another TAPS therefore expects no results of the other files.
task automatic read_taps_expect;
    integer file;
    integer i;
    string  name;
    begin
        name = $sformatf("tests/cases/sweep0_expect_taps%0d.hex", TAPS);
        file = $fopen(name, "r");
        if (file == 0) begin
            $display("ERROR %0s not found", name);
            $display("BENCH FAIL");
            $finish;
        end
        $fclose(file);
        $readmemh(name, file_words);
        for (i = 0; i < SEGMENTS; i = i + 1)
            expect_word[i] = file_words[i];
        for (i = 1; i < SWEEP_FILES; i = i + 1)
            sweep_good[i] = 1'b0;
    end
endtask

integer file_index;

initial begin
    $readmemh("tests/cases/window.hex", window);
    $readmemh("tests/cases/params.hex", params);
    step = params[0];
    for (file_index = 0; file_index < SWEEP_FILES; file_index = file_index + 1)
        read_sweep_files(file_index);
    if (params[1] !== 16'd4 || !sweep_good[0] || sweep_good[5] || sweep_good[6]) begin
        $display("ERROR tests/cases does not hold the expected sweep set (TAPS %0d)", params[1]);
        $display("BENCH FAIL");
        $finish;
    end
    sweep_good[FAST_SWEEP] = 1'b0;
    if (TAPS != 4)
        read_taps_expect;
end

// ERRORS AND VERDICT
integer errors = 0;
reg [31:0] cycle = 0;
reg [31:0] watchdog_cycles = 32'd600000;

always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
        $display("ERROR watchdog: test %0s still running at cycle %0d", test, cycle);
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

task automatic finish_bench;
    begin
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end
endtask

task automatic wait_cycles(input integer count);
    integer i;
    begin
        for (i = 0; i < count; i = i + 1)
            @(negedge clk);
    end
endtask

// EXPECTED SWEEPS
// A sweep joins the queue once its last pair is sent; a core reset empties it.
integer expected_id [0:63];
integer expected_head = 0;
integer expected_tail = 0;

task automatic expect_results(input integer id);
    begin
        expected_id[expected_tail % 64] = id;
        expected_tail = expected_tail + 1;
    end
endtask

// SINK
localparam SINK_READY  = 0;
localparam SINK_RANDOM = 1;
localparam SINK_STALL  = 2;
localparam SINK_SLOW   = 3;

integer sink_mode = SINK_READY;

// RESULT CHECKER AND STREAM MONITOR
reg         started = 1'b0;
integer     core_resets = 0;
integer     core_resets_seen = 0;
integer     segment = 0;
integer     sweeps_out = 0;
integer     cut_sweeps = 0;
integer     current_id = 0;
reg [31:0]  first_cycle = 0;
reg [31:0]  sweep_cycles = 0;
reg         last_valid = 1'b0;
reg         last_ready = 1'b0;
reg [31:0]  last_data = 0;
reg         last_first = 1'b0;
reg         last_last = 1'b0;

always @(negedge rst_n)
    core_resets = core_resets + 1;

// Inputs change and outputs are sampled on the falling clock edge, clear of the edge the design uses.
always @(negedge clk) begin
    case (sink_mode)
        SINK_READY:  res_ready = 1'b1;
        SINK_RANDOM: res_ready = $urandom % 2;
        SINK_STALL:  res_ready = 1'b0;
        default:     res_ready = ($urandom % 12) == 0;
    endcase

    if (started && !rst_n && res_valid !== 1'b0) begin
        $display("ERROR cycle %0d: res_valid %b while rst_n is low", cycle, res_valid);
        error_found;
    end

    if (!rst_n || core_resets != core_resets_seen) begin
        if (segment != 0)
            cut_sweeps = cut_sweeps + 1;
        segment = 0;
        expected_head = expected_tail;
        last_valid = 1'b0;
        core_resets_seen = core_resets;
    end else if (started) begin
        if (last_valid && !last_ready) begin
            if (res_valid !== 1'b1) begin
                $display("ERROR cycle %0d: res_valid fell without a transfer (segment %0d)", cycle, segment);
                error_found;
            end else if (res_data !== last_data || res_first !== last_first || res_last !== last_last) begin
                $display("ERROR cycle %0d: stream changed while stalled: %h %b %b, was %h %b %b",
                         cycle, res_data, res_first, res_last, last_data, last_first, last_last);
                error_found;
            end
        end

        if (res_valid === 1'b1 && res_ready) begin
            if (segment == 0) begin
                if (expected_head == expected_tail) begin
                    $display("ERROR cycle %0d: result word %h with no sweep expected", cycle, res_data);
                    error_found;
                    current_id = -1;
                end else begin
                    current_id = expected_id[expected_head % 64];
                    expected_head = expected_head + 1;
                end
                if (sweeps_out > 0)
                    sweep_cycles = cycle - first_cycle;
                first_cycle = cycle;
            end
            if (current_id >= 0 && res_data !== expect_word[current_id * SEGMENTS + segment]) begin
                $display("ERROR cycle %0d: sweep file %0d segment %0d res_data %h, expected %h",
                         cycle, current_id, segment, res_data, expect_word[current_id * SEGMENTS + segment]);
                error_found;
            end
            if (res_first !== (segment == 0) || res_last !== (segment == SEGMENTS - 1)) begin
                $display("ERROR cycle %0d: segment %0d res_first %b res_last %b", cycle, segment, res_first, res_last);
                error_found;
            end
            segment = segment + 1;
            if (segment == SEGMENTS) begin
                segment = 0;
                sweeps_out = sweeps_out + 1;
            end
        end else if (res_valid !== 1'b1 && res_valid !== 1'b0) begin
            $display("ERROR cycle %0d: res_valid is %b", cycle, res_valid);
            error_found;
        end

        last_valid = (res_valid === 1'b1);
        last_ready = res_ready;
        last_data = res_data;
        last_first = res_first;
        last_last = res_last;
    end
end

task automatic wait_sweeps(input integer count, input integer timeout);
    integer waited;
    begin
        waited = 0;
        while (sweeps_out < count && waited < timeout) begin
            @(negedge clk);
            waited = waited + 1;
        end
        if (sweeps_out < count) begin
            $display("ERROR cycle %0d: %0d sweeps of results after %0d cycles, expected %0d (segment %0d)",
                     cycle, sweeps_out, timeout, count, segment);
            error_found;
        end
    end
endtask

task automatic expect_sweeps(input integer count);
    begin
        if (sweeps_out != count || segment != 0 || expected_head != expected_tail) begin
            $display("ERROR cycle %0d: %0d sweeps and %0d words out, %0d sweeps still expected; expected %0d sweeps",
                     cycle, sweeps_out, segment, expected_tail - expected_head, count);
            error_found;
        end
    end
endtask

// REGISTER PORT MONITOR
integer    port_resets = 0;
integer    port_resets_seen = 0;
reg        last_ack = 1'b0;
reg        last_req = 1'b0;
reg [31:0] last_rdata = 0;

always @(negedge rst_n or negedge reg_rst_n)
    port_resets = port_resets + 1;

// As after rst_n, reg_ack must be low 0.5 ns after reg_rst_n falls and stay low until both
// resets are high. It is checked on its own changes rather than on reg_clk, because reg_clk
// may be stopped through a reset or fall in the same step as one.
always @(negedge reg_rst_n) begin
    #0.5;
    if (started && reg_ack !== 1'b0) begin
        $display("ERROR cycle %0d: reg_ack %b just after reg_rst_n fell", cycle, reg_ack);
        error_found;
    end
end

always @(reg_ack) begin
    if (started && (!rst_n || !reg_rst_n) && reg_ack !== 1'b0) begin
        $display("ERROR cycle %0d: reg_ack went to %b with rst_n %b and reg_rst_n %b",
                 cycle, reg_ack, rst_n, reg_rst_n);
        error_found;
    end
end

always @(negedge reg_clk) begin
    if (started) begin
        if (port_resets == port_resets_seen && rst_n && reg_rst_n) begin
            if (reg_ack === 1'b1 && !last_ack && !last_req) begin
                $display("ERROR cycle %0d: reg_ack rose without reg_req", cycle);
                error_found;
            end
            if (reg_ack === 1'b0 && last_ack && last_req && reg_req === 1'b1) begin
                $display("ERROR cycle %0d: reg_ack fell while reg_req was high", cycle);
                error_found;
            end
            if (reg_ack === 1'b1 && last_ack && reg_rdata !== last_rdata) begin
                $display("ERROR cycle %0d: reg_rdata changed from %h to %h while reg_ack was high", cycle, last_rdata, reg_rdata);
                error_found;
            end
        end
        if (reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
            $display("ERROR cycle %0d: reg_ack is %b", cycle, reg_ack);
            error_found;
        end
    end
    last_ack = (reg_ack === 1'b1);
    last_req = reg_req;
    last_rdata = reg_rdata;
    port_resets_seen = port_resets;
end

// REGISTER ACCESS
realtime ack_time = 0;
realtime core_reset_time = 0;

task automatic reg_access(input write, input [7:0] addr, input [31:0] wdata, output [31:0] rdata, output done);
    integer waited;
    begin
        done = 1'b0;
        rdata = 32'd0;
        waited = 0;
        @(negedge reg_clk);
        while (reg_ack !== 1'b0 && waited < 400) begin
            @(negedge reg_clk);
            waited = waited + 1;
        end
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        @(negedge reg_clk);
        while (reg_ack !== 1'b1 && reg_rst_n && waited < 400) begin
            @(negedge reg_clk);
            waited = waited + 1;
        end
        if (!reg_rst_n) begin
            reg_req = 1'b0;
        end else if (reg_ack !== 1'b1) begin
            $display("ERROR cycle %0d: no reg_ack for %s of address %h", cycle, write ? "write" : "read", addr);
            error_found;
            reg_req = 1'b0;
        end else begin
            rdata = reg_rdata;
            done = 1'b1;
            ack_time = $realtime;
            if (write && reg_rdata !== 32'd0) begin
                $display("ERROR cycle %0d: reg_rdata %h after a write, expected 0", cycle, reg_rdata);
                error_found;
            end
            reg_req = 1'b0;
            @(negedge reg_clk);
            while (reg_ack !== 1'b0 && waited < 400) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b0) begin
                $display("ERROR cycle %0d: reg_ack stays high at address %h", cycle, addr);
                error_found;
            end
        end
    end
endtask

task automatic reg_write_word(input [7:0] addr, input [31:0] data);
    reg [31:0] unused;
    reg        done;
    begin
        reg_access(1'b1, addr, data, unused, done);
    end
endtask

task automatic reg_read_word(input [7:0] addr, output [31:0] data);
    reg done;
    begin
        reg_access(1'b0, addr, 32'd0, data, done);
    end
endtask

task automatic reg_expect(input [7:0] addr, input [31:0] value);
    reg [31:0] data;
    begin
        reg_read_word(addr, data);
        if (data !== value) begin
            $display("ERROR cycle %0d: register %h reads %h, expected %h", cycle, addr, data, value);
            error_found;
        end
    end
endtask

task automatic expect_counters(input [15:0] sweeps, input [15:0] aborts, input [15:0] drops);
    begin
        reg_expect(ADDR_SWEEPS, {16'd0, sweeps});
        reg_expect(ADDR_ABORTS, {16'd0, aborts});
        reg_expect(ADDR_DROPS, {16'd0, drops});
    end
endtask

task automatic expect_errors(input [31:0] value);
    begin
        reg_expect(ADDR_ERR, value);
        reg_write_word(ADDR_ERR, 32'hFFFFFFFF);
        reg_expect(ADDR_ERR, 32'd0);
    end
endtask

task automatic load_window;
    integer j;
    begin
        reg_write_word(ADDR_WIN_ADDR, 32'd0);
        for (j = 0; j < 256; j = j + 1)
            reg_write_word(ADDR_WIN_DATA, window[j]);
    end
endtask

task automatic configure_engine;
    begin
        reg_write_word(ADDR_STEP, {16'd0, step});
        reg_write_word(ADDR_CTRL, 32'd1);
    end
endtask

// RESETS
localparam RESET_PORT = 0;
localparam RESET_CORE = 1;
localparam RESET_BOTH = 2;

task automatic core_reset_pulse;
    begin
        core_reset_time = $realtime;
        rst_n = 1'b0;
        #100.0;
        rst_n = 1'b1;
    end
endtask

task automatic reg_reset_pulse;
    begin
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #100.0;
        reg_rst_n = 1'b1;
    end
endtask

task automatic both_reset_pulse;
    begin
        core_reset_time = $realtime;
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #100.0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
    end
endtask

always @(negedge rst_n) begin
    #0.5;
    if (started && reg_ack !== 1'b0) begin
        $display("ERROR cycle %0d: reg_ack %b just after rst_n fell", cycle, reg_ack);
        error_found;
    end
    if (started && res_valid !== 1'b0) begin
        $display("ERROR cycle %0d: res_valid %b just after rst_n fell", cycle, res_valid);
        error_found;
    end
end

task automatic start_up;
    begin
        rst_n = 1'b0;
        reg_rst_n = 1'b0;
        #200.0;
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        wait_cycles(4);
        started = 1'b1;
    end
endtask

// A read of STEP is acknowledged and reg_req is still high when the reset falls, 5 ns
// after a falling reg_clk edge. With stop set, reg_clk stays low from that edge until
// 40 ns after the reset ends. A request that rst_n alone cuts is still pending and
// completes again on the reset value, otherwise its acknowledge is discarded.
task automatic reset_during_ack(input integer kind, input stop, input [31:0] written);
    integer    waited;
    reg [31:0] expected;
    begin
        reg_write_word(ADDR_STEP, written);
        expected = (kind == RESET_PORT) ? written : 32'h40;
        waited = 0;
        @(negedge reg_clk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_STEP;
        reg_wdata = 32'd0;
        @(negedge reg_clk);
        while (reg_ack !== 1'b1 && waited < 40) begin
            @(negedge reg_clk);
            waited = waited + 1;
        end
        if (reg_ack !== 1'b1 || reg_rdata !== written) begin
            $display("ERROR cycle %0d: read of STEP before the reset gave reg_ack %b reg_rdata %h, expected %h",
                     cycle, reg_ack, reg_rdata, written);
            error_found;
        end

        // reset with reg_ack high
        reg_clk_running = !stop;
        #5.0;
        case (kind)
            RESET_PORT: reg_reset_pulse;
            RESET_CORE: core_reset_pulse;
            default:    both_reset_pulse;
        endcase
        #40.0;
        reg_clk_running = 1'b1;

        // outcome of the cut read
        waited = 0;
        if (kind == RESET_CORE) begin
            while (reg_ack !== 1'b1 && waited < 40) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b1 || reg_rdata !== expected) begin
                $display("ERROR cycle %0d: read pending across rst_n with reg_clk %0s gave reg_ack %b reg_rdata %h, expected %h",
                         cycle, stop ? "stopped" : "running", reg_ack, reg_rdata, expected);
                error_found;
            end
            reg_req = 1'b0;
        end else begin
            @(negedge reg_clk);
            while (reg_ack === 1'b0 && waited < 10) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b0) begin
                $display("ERROR cycle %0d: acknowledge of a read cut by %0s with reg_clk %0s reached reg_ack",
                         cycle, kind == RESET_PORT ? "reg_rst_n" : "both resets", stop ? "stopped" : "running");
                error_found;
            end
        end
        reg_expect(ADDR_STEP, expected);
    end
endtask

// ADC DRIVER
integer pair_index = 0;
reg     stop_traffic = 1'b0;
reg [31:0] sweep_start_cycle = 0;

task automatic adc_pair(input [13:0] data0, input [13:0] data1, input [15:0] phase, input sweep, input state);
    begin
        @(negedge clk);
        adc_valid = 1'b1;
        adc_data0 = data0;
        adc_data1 = data1;
        kclk_phase = phase;
        adc_sweep = sweep;
        adc_state = state;
        @(negedge clk);
        adc_valid = 1'b0;
        adc_sweep = 1'b0;
        adc_state = 1'b0;
    end
endtask

// One sweep of file id; a GOOD or EXTRA_PAIRS sweep is expected at the stream once its last pair is sent.
task automatic drive_sweep(input integer kind, input integer arg, input integer id);
    integer i;
    integer last;
    reg [47:0] word;
    reg [15:0] phase;
    reg        state;
    begin
        last = PAIRS - 1;
        if (kind == CUT || kind == CLOSE_PAIRS || kind == STATE_EARLY)
            last = arg;
        if (kind == STATE_MISSING)
            last = 1024;
        for (i = 0; i <= last && !stop_traffic; i = i + 1) begin
            if (!(kind == CUT && i == last)) begin
                pair_index = i;
                if (i == 0)
                    sweep_start_cycle = cycle;
                word = stim[id * PAIRS + i];
                phase = word[47:32];
                state = (i == 1024);
                if (kind == STATE_EARLY && i == arg)
                    state = 1'b1;
                if (kind == STATE_MISSING && i == 1024)
                    state = 1'b0;
                if (kind == SHORT_RECORD && i >= arg)
                    phase = stim[id * PAIRS + arg][47:32];
                if (kind == PHASE_JUMP && i >= arg)
                    phase = phase + 3 * step;
                adc_pair(word[13:0], word[29:16], phase, i == 0, state);
                if (kind == CLOSE_PAIRS && i == arg - 1)
                    wait_cycles(3);
                else if (i != last)
                    wait_cycles(PAIR_CYCLES - 2);
            end
        end
        if (kind != CUT && !stop_traffic)
            wait_cycles(PAIR_CYCLES - 2);
        if (kind == EXTRA_PAIRS) begin
            for (i = 0; i < arg; i = i + 1) begin
                word = stim[id * PAIRS + PAIRS - 1];
                adc_pair(word[13:0], word[29:16], word[47:32] + (i + 1) * step, 1'b0, 1'b0);
                wait_cycles(PAIR_CYCLES - 2);
            end
        end
        if ((kind == GOOD || kind == EXTRA_PAIRS) && !stop_traffic && sweep_good[id])
            expect_results(id);
    end
endtask

// Sweeps that are lost to a reset or a drop are driven without joining the queue.
task automatic drive_lost_sweep(input integer id);
    begin
        drive_sweep(CUT, PAIRS, id);
    end
endtask

// GRID CROSSINGS
// The tracker's grid rule, applied to the phases of a slot. The phase is unwrapped from
// pair 0 and grid lines are counted from there. A record takes the first 1,024 crossings
// of its block in intervals that end on local pairs RECORD_FIRST to RECORD_LAST.
localparam AFTER        = TAPS - TAPS / 2 - 1;    // taps after the crossing interval
localparam RECORD_FIRST = TAPS / 2;
localparam RECORD_LAST  = 1023 - AFTER;

integer crossing_count [0:PAIRS-1];    // crossings of interval (i-1, i)
integer record_end [0:1];              // pair that completes the state's record, -1 if none
integer record_line [0:1];             // grid line of the record's first point

task automatic count_crossings(input integer id);
    integer i;
    integer state;
    integer local_pair;
    integer unwrapped;
    integer next_line;
    integer lines;
    integer grid_step;
    integer points [0:1];
    reg [15:0] delta;
    begin
        grid_step = (step == 16'd0) ? 1 : step;
        unwrapped = 0;
        next_line = grid_step;
        lines = 0;
        for (state = 0; state < 2; state = state + 1) begin
            points[state] = 0;
            record_end[state] = -1;
            record_line[state] = -1;
        end
        crossing_count[0] = 0;

        for (i = 1; i < PAIRS; i = i + 1) begin
            delta = stim[id * PAIRS + i][47:32] - stim[id * PAIRS + i - 1][47:32];
            unwrapped = unwrapped + $signed(delta);
            state = i / 1024;
            local_pair = i % 1024;
            crossing_count[i] = 0;
            while (next_line < unwrapped) begin
                crossing_count[i] = crossing_count[i] + 1;
                lines = lines + 1;
                next_line = next_line + grid_step;
                if (local_pair >= RECORD_FIRST && local_pair <= RECORD_LAST && points[state] < 1024) begin
                    if (points[state] == 0)
                        record_line[state] = lines;
                    points[state] = points[state] + 1;
                    if (points[state] == 1024)
                        record_end[state] = i;
                end
            end
        end
    end
endtask

// Sweep 0's samples with the k-clock advancing 1.625 to 1.94 STEP a pair, so that both
// records complete with more than an FFT budget left in their blocks.
task automatic build_fast_sweep;
    integer i;
    reg [15:0] phase;
    begin
        phase = stim[0][47:32];
        for (i = 0; i < PAIRS; i = i + 1) begin
            if (i > 0)
                phase = phase + step + (step * (40 + (i * 13) % 21)) / 64;
            stim[FAST_SWEEP * PAIRS + i] = {phase, stim[i][31:0]};
        end
    end
endtask

// WORKLOAD
task automatic test_workload;
    reg [31:0] value;
    begin
        watchdog_cycles = 130000;
        start_up;
        load_window;
        configure_engine;
        sink_mode = SINK_READY;

        // steady state is measured between the last two, which carry the same vector
        drive_sweep(GOOD, 0, 4);
        drive_sweep(GOOD, 0, 0);
        drive_sweep(GOOD, 0, 0);
        wait_sweeps(3, 12000);
        wait_cycles(200);
        expect_sweeps(3);

        $display("FIGURE sweep_cycles %0d", sweep_cycles);
        if (sweep_cycles > SWEEP_CYCLES || sweep_cycles == 0) begin
            $display("ERROR sweep_cycles %0d, expected at most %0d", sweep_cycles, SWEEP_CYCLES);
            error_found;
        end
        reg_read_word(ADDR_SWEEPS, value);
        $display("sweep_count %0d", value);
        reg_read_word(ADDR_ABORTS, value);
        $display("abort_count %0d", value);
        reg_read_word(ADDR_DROPS, value);
        $display("drop_count %0d", value);
        expect_counters(3, 0, 0);
        reg_expect(ADDR_ERR, 32'd0);
        reg_expect(ADDR_LAST_D, {22'd0, sweep_d[0]});
        $display("FIGURE cycles %0d", cycle);
    end
endtask

// IDLE GAP
task automatic test_idle;
    begin
        watchdog_cycles = 100000;
        start_up;
        load_window;
        configure_engine;
        sink_mode = SINK_READY;

        drive_sweep(GOOD, 0, 1);
        wait_sweeps(1, 12000);
        wait_cycles(1000);
        $display("FIGURE idle_start_ns %0d", $rtoi($realtime));
        wait_cycles(20000);
        $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
        if (res_valid !== 1'b0 || sweeps_out != 1 || segment != 0) begin
            $display("ERROR cycle %0d: results inside the idle window", cycle);
            error_found;
        end
        wait_cycles(500);

        drive_sweep(GOOD, 0, 2);
        wait_sweeps(2, 12000);
        wait_cycles(200);
        expect_sweeps(2);
        expect_counters(2, 0, 0);
        reg_expect(ADDR_ERR, 32'd0);
        reg_expect(ADDR_LAST_D, {22'd0, sweep_d[2]});
    end
endtask

// BACKPRESSURE AND DROP
task automatic hold_sink_until_drop;
    reg [31:0] value;
    reg [31:0] deadline;
    begin
        wait_cycles(20);
        deadline = sweep_start_cycle + SWEEP_CYCLES + 4096 + 1000;
        value = 0;
        while (value == 0 && cycle < deadline)
            reg_read_word(ADDR_DROPS, value);
        if (value != 1) begin
            $display("ERROR cycle %0d: DROP_COUNT %0d with the result buffer held, expected 1", cycle, value);
            error_found;
        end
        sink_mode = SINK_READY;
    end
endtask

task automatic test_backpressure;
    begin
        watchdog_cycles = 150000;
        start_up;
        load_window;
        configure_engine;
        sink_mode = SINK_RANDOM;

        drive_sweep(GOOD, 0, 3);
        fork
            drive_sweep(GOOD, 0, 0);
            begin
                wait_sweeps(1, 40000);
                sink_mode = SINK_SLOW;
                while (segment < 100)
                    @(negedge clk);
                sink_mode = SINK_STALL;
            end
        join
        fork
            drive_lost_sweep(1);
            hold_sink_until_drop;
        join
        sink_mode = SINK_RANDOM;
        drive_sweep(GOOD, 0, 2);
        wait_sweeps(3, 12000);
        sink_mode = SINK_READY;
        wait_cycles(300);
        expect_sweeps(3);
        expect_counters(3, 0, 1);
        reg_expect(ADDR_ERR, 32'd0);
    end
endtask

// MALFORMED SWEEPS
// Pairs that follow an abort inside the same vector may add the framing or extra-pairs flag.
task automatic check_abort(input [15:0] aborts, input [31:0] flags, input [31:0] free);
    reg [31:0] value;
    begin
        wait_cycles(300);
        reg_expect(ADDR_ABORTS, {16'd0, aborts});
        reg_read_word(ADDR_ERR, value);
        if ((value & ~free) !== flags) begin
            $display("ERROR cycle %0d: ERR_FLAGS %h, expected %h", cycle, value, flags);
            error_found;
        end
        reg_write_word(ADDR_ERR, 32'hFFFFFFFF);
        reg_expect(ADDR_ERR, 32'd0);
    end
endtask

task automatic test_malformed;
    reg [31:0] value;
    begin
        watchdog_cycles = 340000;
        start_up;
        load_window;
        configure_engine;
        sink_mode = SINK_READY;

        // extra adc_sweep while the state 0 FFT runs
        drive_sweep(GOOD, 0, 0);
        drive_sweep(CUT, 1100, 1);
        fork
            drive_sweep(GOOD, 0, 2);
            check_abort(1, ERR_FRAMING, 0);
        join

        // extra adc_sweep while the state 0 spectra are held
        drive_sweep(CUT, 1900, 3);
        fork
            drive_sweep(GOOD, 0, 4);
            check_abort(2, ERR_FRAMING, 0);
        join

        // adc_state early, during the Jones pass of the sweep before
        drive_sweep(STATE_EARLY, 600, 7);
        wait_cycles(200);
        fork
            drive_sweep(GOOD, 0, 0);
            check_abort(3, ERR_FRAMING, 0);
        join

        drive_sweep(STATE_MISSING, 0, 1);
        wait_cycles(200);
        fork
            drive_sweep(GOOD, 0, 2);
            check_abort(4, ERR_FRAMING, 0);
        join

        // phase jump and short state 0 record, whole vectors as the model gives them
        drive_lost_sweep(6);
        wait_cycles(200);
        fork
            drive_sweep(GOOD, 0, 3);
            check_abort(5, ERR_JUMP, ERR_FRAMING | ERR_EXTRA);
        join

        drive_lost_sweep(5);
        wait_cycles(200);
        fork
            drive_sweep(GOOD, 0, 4);
            check_abort(6, ERR_SHORT, ERR_FRAMING | ERR_EXTRA);
        join

        // short state 1 record while the state 0 spectra are held
        drive_sweep(SHORT_RECORD, 1800, 0);
        wait_cycles(200);
        fork
            drive_sweep(GOOD, 0, 7);
            check_abort(7, ERR_SHORT, ERR_FRAMING | ERR_EXTRA);
        join

        drive_sweep(CLOSE_PAIRS, 700, 1);
        wait_cycles(200);
        fork
            drive_sweep(EXTRA_PAIRS, 3, 2);
            check_abort(8, ERR_SPACING, 0);
        join

        // extra pairs are flagged without an abort
        wait_cycles(300);
        reg_read_word(ADDR_ERR, value);
        if (value[6] !== 1'b1 || value[5:1] !== 5'd0) begin
            $display("ERROR cycle %0d: ERR_FLAGS %h after extra pairs, expected bit 6", cycle, value);
            error_found;
        end
        wait_sweeps(9, 12000);
        wait_cycles(200);
        expect_sweeps(9);
        expect_counters(9, 8, 0);
        reg_expect(ADDR_LAST_D, {22'd0, sweep_d[2]});
    end
endtask

// REGISTERS
task automatic test_regs;
    integer j;
    reg [31:0] value;
    begin
        watchdog_cycles = 150000;
        start_up;
        sink_mode = SINK_READY;

        // reset values
        reg_expect(ADDR_ID, ID_VALUE);
        reg_expect(ADDR_CTRL, 32'd0);
        reg_expect(ADDR_STATUS, 32'h8);
        reg_expect(ADDR_STEP, 32'h40);
        reg_expect(ADDR_ERR, 32'd0);
        expect_counters(0, 0, 0);
        reg_expect(ADDR_WIN_ADDR, 32'd0);
        reg_expect(ADDR_LAST_D, 32'd0);

        // read-write fields
        reg_write_word(ADDR_CTRL, 32'hFFFFFFFE);
        reg_expect(ADDR_CTRL, 32'd0);
        reg_write_word(ADDR_STEP, 32'hABCD5A3C);
        reg_expect(ADDR_STEP, 32'h5A3C);
        reg_write_word(ADDR_STEP, 32'h0000A5C3);
        reg_expect(ADDR_STEP, 32'hA5C3);
        reg_write_word(ADDR_WIN_ADDR, 32'hFFFFFF5A);
        reg_expect(ADDR_WIN_ADDR, 32'h5A);
        reg_write_word(ADDR_WIN_ADDR, 32'h000000A5);
        reg_expect(ADDR_WIN_ADDR, 32'hA5);

        // read-only and unmapped
        reg_write_word(ADDR_ID, 32'h0);
        reg_write_word(ADDR_STATUS, 32'hFFFFFFFF);
        reg_write_word(ADDR_SWEEPS, 32'hFFFFFFFF);
        reg_write_word(ADDR_ABORTS, 32'hFFFFFFFF);
        reg_write_word(ADDR_DROPS, 32'hFFFFFFFF);
        reg_write_word(ADDR_LAST_D, 32'hFFFFFFFF);
        reg_write_word(ADDR_ERR, 32'hFFFFFFFF);
        reg_write_word(8'h0B, 32'hFFFFFFFF);
        reg_write_word(8'h81, 32'hFFFFFFFF);
        reg_write_word(8'h43, 32'h00001111);
        reg_write_word(8'h13, 32'h00002222);
        reg_write_word(8'h88, 32'hFFFFFFFF);
        reg_write_word(8'h18, 32'h00000011);
        reg_write_word(8'hFF, 32'hFFFFFFFF);
        reg_expect(ADDR_ID, ID_VALUE);
        reg_expect(ADDR_CTRL, 32'd0);
        reg_expect(ADDR_STATUS, 32'h8);
        reg_expect(ADDR_STEP, 32'hA5C3);
        reg_expect(ADDR_ERR, 32'd0);
        expect_counters(0, 0, 0);
        reg_expect(ADDR_WIN_ADDR, 32'hA5);
        reg_expect(ADDR_LAST_D, 32'd0);
        reg_expect(8'h0B, 32'd0);
        reg_expect(8'h0C, 32'd0);
        reg_expect(8'h0F, 32'd0);
        reg_expect(8'h10, 32'd0);
        reg_expect(8'h20, 32'd0);
        reg_expect(8'h40, 32'd0);
        reg_expect(8'h80, 32'd0);
        reg_expect(8'h81, 32'd0);
        reg_expect(8'hFF, 32'd0);

        // window table: a pattern read back, then the real table
        reg_write_word(ADDR_WIN_ADDR, 32'd0);
        for (j = 0; j < 256; j = j + 1)
            reg_write_word(ADDR_WIN_DATA, {j[7:0], ~j[7:0], 8'h5A ^ j[7:0], j[7:0]});
        reg_expect(ADDR_WIN_ADDR, 32'd0);
        for (j = 0; j < 256; j = j + 1)
            reg_expect(ADDR_WIN_DATA, {j[7:0], ~j[7:0], 8'h5A ^ j[7:0], j[7:0]});
        load_window;
        reg_write_word(ADDR_WIN_ADDR, 32'd200);
        for (j = 200; j < 216; j = j + 1)
            reg_expect(ADDR_WIN_DATA, window[j]);
        reg_expect(ADDR_WIN_ADDR, 32'd216);
        reg_expect(ADDR_ERR, 32'd0);

        // access refused while enabled
        configure_engine;
        reg_expect(ADDR_STATUS, 32'h0);
        reg_write_word(ADDR_WIN_ADDR, 32'd7);
        reg_write_word(ADDR_WIN_DATA, 32'h12345678);
        reg_expect(ADDR_WIN_ADDR, 32'd8);
        reg_expect(ADDR_ERR, ERR_REFUSED);
        reg_write_word(ADDR_ERR, 32'h0);
        reg_expect(ADDR_ERR, ERR_REFUSED);
        reg_write_word(ADDR_ERR, ~ERR_REFUSED);
        reg_expect(ADDR_ERR, ERR_REFUSED);
        reg_write_word(ADDR_ERR, ERR_REFUSED);
        reg_expect(ADDR_ERR, 32'd0);
        reg_write_word(ADDR_WIN_ADDR, 32'd7);
        reg_expect(ADDR_WIN_DATA, 32'd0);
        reg_expect(ADDR_ERR, ERR_REFUSED);
        reg_write_word(ADDR_ERR, ERR_REFUSED);

        // status through a sweep; disabling in mid-capture lets the sweep finish
        sink_mode = SINK_STALL;
        fork
            drive_sweep(GOOD, 0, 0);
            begin
                wait_cycles(3000);
                reg_expect(ADDR_STATUS, 32'h1);
                reg_write_word(ADDR_CTRL, 32'd0);
                reg_expect(ADDR_STATUS, 32'h1);
                reg_write_word(ADDR_WIN_ADDR, 32'd7);
                reg_write_word(ADDR_WIN_DATA, ~window[7]);
                reg_expect(ADDR_ERR, ERR_REFUSED);
                reg_expect(ADDR_WIN_DATA, 32'd0);
                reg_expect(ADDR_WIN_ADDR, 32'd9);
                reg_write_word(ADDR_ERR, ERR_REFUSED);
            end
        join
        wait_cycles(4500);
        reg_expect(ADDR_STATUS, 32'hE);
        wait_cycles(5000);
        reg_expect(ADDR_STATUS, 32'hC);
        reg_expect(ADDR_SWEEPS, 32'd1);
        reg_expect(ADDR_LAST_D, {22'd0, sweep_d[0]});
        reg_write_word(ADDR_WIN_ADDR, 32'd7);
        reg_expect(ADDR_WIN_DATA, window[7]);
        reg_expect(ADDR_ERR, 32'd0);
        sink_mode = SINK_READY;
        wait_sweeps(1, 2000);
        wait_cycles(20);
        reg_expect(ADDR_STATUS, 32'h8);
        expect_sweeps(1);

        // pairs while disabled are ignored, then a sweep after enable
        drive_lost_sweep(4);
        reg_write_word(ADDR_CTRL, 32'd1);
        reg_expect(ADDR_STATUS, 32'h0);
        drive_sweep(GOOD, 0, 1);
        wait_sweeps(2, 12000);
        expect_counters(2, 0, 0);
        reg_expect(ADDR_LAST_D, {22'd0, sweep_d[1]});

        // core reset returns every register to its reset value
        reg_write_word(ADDR_WIN_ADDR, 32'd99);
        reg_write_word(ADDR_WIN_DATA, 32'd0);
        core_reset_pulse;
        reg_expect(ADDR_CTRL, 32'd0);
        reg_expect(ADDR_STATUS, 32'h8);
        reg_expect(ADDR_STEP, 32'h40);
        reg_expect(ADDR_ERR, 32'd0);
        expect_counters(0, 0, 0);
        reg_expect(ADDR_WIN_ADDR, 32'd0);
        reg_expect(ADDR_LAST_D, 32'd0);
        expect_sweeps(2);
    end
endtask

// CORE RESET
task automatic reset_and_restart;
    begin
        #(($urandom % 70) / 10.0);
        core_reset_pulse;
        configure_engine;
        reg_expect(ADDR_STEP, {16'd0, step});
    end
endtask

// Core reset with both clocks stopped. A write is taken by the port register just before
// reg_clk stops, rst_n pulses, and reg_rst_n falls 25 ns after the first reg_clk edge that
// follows. With tail set, the port comes from an acknowledged read whose acknowledge is
// still in the reg_clk synchronizer, because clk stopped before the core saw reg_req fall.
// rst_n clears that synchronizer, so the outcome must not depend on the tail.
task automatic stopped_clock_reset(input tail, input [31:0] written, output [31:0] outcome);
    integer waited;
    begin
        waited = 0;
        @(negedge reg_clk);
        if (tail) begin
            reg_req = 1'b1;
            reg_write = 1'b0;
            reg_addr = ADDR_ID;
            reg_wdata = 32'd0;
            @(negedge reg_clk);
            while (reg_ack !== 1'b1 && waited < 40) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) begin
                $display("ERROR cycle %0d: read of ID before the stopped clocks gave reg_ack %b reg_rdata %h",
                         cycle, reg_ack, reg_rdata);
                error_found;
            end
        end
        clk_running = 1'b0;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0 && waited < 40) begin
            @(negedge reg_clk);
            waited = waited + 1;
        end

        // write taken by the port register, then reg_clk halts
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDR_STEP;
        reg_wdata = written;
        @(negedge reg_clk);
        reg_clk_running = 1'b0;

        #5.0;
        core_reset_time = $realtime;
        rst_n = 1'b0;
        #0.5;
        if (reg_ack !== 1'b0 || res_valid !== 1'b0) begin
            $display("ERROR cycle %0d: reg_ack %b res_valid %b with rst_n low and the clocks stopped",
                     cycle, reg_ack, res_valid);
            error_found;
        end
        #9.5;
        clk_running = 1'b1;
        #90.0;
        rst_n = 1'b1;
        wait_cycles(20);

        // reg_rst_n half a cycle after the first reg_clk edge
        reg_clk_running = 1'b1;
        @(posedge reg_clk);
        @(negedge reg_clk);
        reg_reset_pulse;
        reg_read_word(ADDR_STEP, outcome);
    end
endtask

task automatic test_core_reset;
    integer k;
    integer target;
    reg [31:0] value;
    reg [31:0] baseline;
    reg [31:0] written;
    reg        done;
    begin
        watchdog_cycles = 260000;
        start_up;
        load_window;
        configure_engine;
        sink_mode = SINK_READY;

        // mid-capture; pairs keep coming through the reset
        target = 20 + $urandom % 2020;
        fork
            drive_lost_sweep(1);
            begin
                while (pair_index < target)
                    @(negedge clk);
                reset_and_restart;
            end
        join
        drive_sweep(GOOD, 0, 0);

        // mid-FFT of state 1
        fork
            drive_lost_sweep(2);
            begin
                wait_sweeps(1, 40000);
                expect_counters(1, 0, 0);
                while (pair_index < PAIRS - 1)
                    @(negedge clk);
                wait_cycles(200 + $urandom % 2800);
                reset_and_restart;
            end
        join
        expect_sweeps(1);

        // mid-stream; the next sweep starts with res_first
        drive_sweep(GOOD, 0, 3);
        fork
            drive_sweep(GOOD, 0, 4);
            begin
                wait_sweeps(2, 30000);
                expect_counters(1, 0, 0);
                sink_mode = SINK_RANDOM;
                target = 1 + $urandom % 510;
                while (segment < target)
                    @(negedge clk);
                reset_and_restart;
                sink_mode = SINK_READY;
            end
        join
        if (cut_sweeps != 1) begin
            $display("ERROR cycle %0d: %0d cut sweeps, expected 1", cycle, cut_sweeps);
            error_found;
        end
        expect_sweeps(2);

        // each reg_clk cycle of a read
        for (k = 0; k < 12; k = k + 1) begin
            reg_write_word(ADDR_STEP, 32'h1000 + k);
            core_reset_time = 0;
            fork
                reg_access(1'b0, ADDR_STEP, 32'd0, value, done);
                begin
                    @(negedge reg_clk);
                    #(k * 50.0 + ($urandom % 480) / 10.0);
                    core_reset_pulse;
                end
            join
            if (!done) begin
                $display("ERROR cycle %0d: read across a core reset in cycle %0d did not complete", cycle, k);
                error_found;
            end else if (value !== (ack_time < core_reset_time ? 32'h1000 + k : 32'h40)) begin
                $display("ERROR cycle %0d: STEP read across a core reset in cycle %0d gave %h", cycle, k, value);
                error_found;
            end
            reg_expect(ADDR_STEP, 32'h40);
        end
        configure_engine;
        drive_sweep(GOOD, 0, 7);
        wait_sweeps(3, 12000);
        wait_cycles(200);
        expect_sweeps(3);
        expect_counters(1, 0, 0);
        reg_expect(ADDR_LAST_D, {22'd0, sweep_d[7]});

        // clocks stopped through the reset, from an idle port and from an acknowledge tail
        written = 32'h5000;
        written[11:0] = $urandom % 4096;
        stopped_clock_reset(1'b0, written, baseline);
        stopped_clock_reset(1'b1, written, value);
        $display("stopped clocks: STEP %h from an idle port, %h after an acknowledge tail", baseline, value);
        if (baseline !== written) begin
            $display("ERROR cycle %0d: write taken before the stopped clocks reads back %h, expected %h",
                     cycle, baseline, written);
            error_found;
        end
        if (value !== baseline) begin
            $display("ERROR cycle %0d: write after an acknowledge tail reads back %h, from an idle port %h",
                     cycle, value, baseline);
            error_found;
        end

        // rst_n with reg_ack high
        reset_during_ack(RESET_CORE, 1'b0, 32'h3C5A);
        reset_during_ack(RESET_CORE, 1'b1, 32'hC3A5);
    end
endtask

// REGISTER PORT RESET
// A read of ID raised at a falling reg_clk edge with the port idle, timed in reg_clk cycles to its reg_ack.
task automatic timed_read(output integer latency);
    begin
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_ID;
        reg_wdata = 32'd0;
        latency = 0;
        while (reg_ack !== 1'b1 && latency < 40) begin
            @(negedge reg_clk);
            latency = latency + 1;
        end
        if (reg_ack !== 1'b1 || reg_rdata !== ID_VALUE) begin
            $display("ERROR cycle %0d: timed read of ID gave reg_ack %b reg_rdata %h", cycle, reg_ack, reg_rdata);
            error_found;
        end
        reg_req = 1'b0;
        repeat (10) @(negedge reg_clk);
    end
endtask

// The request flag leaves reset through its synchronizer, two reg_clk edges after
// reg_rst_n rises. A request raised at the release is therefore acknowledged at least
// one cycle later than the slowest ordinary one, whose spread from the core crossing
// is one cycle.
task automatic check_request_release;
    integer k;
    integer latency;
    integer slowest;
    begin
        @(negedge reg_clk);
        repeat (10) @(negedge reg_clk);
        slowest = 0;
        for (k = 0; k < 8; k = k + 1) begin
            timed_read(latency);
            if (latency > slowest)
                slowest = latency;
            repeat (k % 3) @(negedge reg_clk);
        end
        for (k = 0; k < 4; k = k + 1) begin
            reg_rst_n = 1'b0;
            reg_req = 1'b0;
            repeat (2) @(negedge reg_clk);
            reg_rst_n = 1'b1;
            timed_read(latency);
            if (latency <= slowest) begin
                $display("ERROR cycle %0d: request raised as reg_rst_n rose acknowledged after %0d cycles, ordinary ones after up to %0d",
                         cycle, latency, slowest);
                error_found;
            end
            repeat (k % 3) @(negedge reg_clk);
        end
        $display("request release: ordinary reads up to %0d reg_clk cycles, after reg_rst_n %0d", slowest, latency);
    end
endtask

task automatic test_reg_reset;
    integer k;
    reg [31:0] previous;
    reg [31:0] written;
    reg [31:0] value;
    reg        done;
    begin
        watchdog_cycles = 80000;
        start_up;
        load_window;
        configure_engine;
        sink_mode = SINK_READY;
        previous = {16'd0, step};

        // each reg_clk cycle of a write, with sweeps running
        fork
            drive_sweep(GOOD, 0, 0);
            begin
                wait_cycles(200 + $urandom % 2000);
                for (k = 0; k < 12; k = k + 1) begin
                    written = {16'd0, k[3:0] ^ 4'h9, 12'd0};
                    written[11:0] = $urandom % 4096;
                    fork
                        reg_access(1'b1, ADDR_STEP, written, value, done);
                        begin
                            @(negedge reg_clk);
                            #(k * 50.0 + ($urandom % 480) / 10.0);
                            reg_reset_pulse;
                        end
                    join
                    reg_read_word(ADDR_STEP, value);
                    if (value !== written && value !== previous) begin
                        $display("ERROR cycle %0d: STEP %h after a write of %h cut by reg_rst_n in cycle %0d, before %h",
                                 cycle, value, written, k, previous);
                        error_found;
                    end
                    if (done && value !== written) begin
                        $display("ERROR cycle %0d: acknowledged write of STEP %h lost, reads %h", cycle, written, value);
                        error_found;
                    end
                    reg_expect(ADDR_STEP, value);
                    previous = value;
                end
                reg_write_word(ADDR_STEP, {16'd0, step});
                reg_expect(ADDR_STEP, {16'd0, step});
            end
        join
        drive_sweep(GOOD, 0, 1);
        wait_sweeps(2, 12000);
        wait_cycles(200);
        expect_sweeps(2);
        expect_counters(2, 0, 0);
        reg_expect(ADDR_ID, ID_VALUE);

        // an access in the first cycle after reg_rst_n
        check_request_release;
        reg_expect(ADDR_STEP, {16'd0, step});

        // reg_rst_n with reg_ack high
        reset_during_ack(RESET_PORT, 1'b0, 32'h5A3C);
        reset_during_ack(RESET_PORT, 1'b1, 32'hA5C3);
    end
endtask

// BOTH RESETS
// The reset falls offset clk periods after reg_req rises for a write or read of STEP, and
// STEP is read back by a request raised in the first reg_clk cycle after the reset ends.
// A request that rst_n alone interrupts is still pending at the release and goes first.
// last is set once the reset fell after the access had ended.
task automatic reset_in_access(input integer kind, input write, input integer offset, output last);
    reg [31:0] previous;
    reg [31:0] written;
    reg [31:0] value;
    reg [31:0] after;
    reg [31:0] expected;
    reg        done;
    reg        after_done;
    reg        released;
    realtime   reset_time;
    realtime   access_ack;
    realtime   access_end;
    begin
        previous = 32'hA000 + offset;
        written = 32'h5000 + offset;
        reg_write_word(ADDR_STEP, previous);
        released = 1'b0;
        reset_time = 0;
        fork
            begin
                wait (reg_req === 1'b1);
                #(offset * period_ns);
                reset_time = $realtime;
                case (kind)
                    RESET_PORT: reg_reset_pulse;
                    RESET_CORE: core_reset_pulse;
                    default:    both_reset_pulse;
                endcase
                released = 1'b1;
            end
            begin
                reg_access(write, ADDR_STEP, written, value, done);
                access_ack = ack_time;
                access_end = $realtime;
                wait (released);
                reg_access(1'b0, ADDR_STEP, 32'd0, after, after_done);
            end
        join
        last = (reset_time > access_end);

        // outcome
        expected = (kind == RESET_PORT) ? previous : 32'h40;
        if (write && kind == RESET_PORT && (done || after === written))
            expected = written;
        if (write && kind == RESET_CORE && access_ack > reset_time)
            expected = written;
        if (!after_done || after !== expected) begin
            $display("ERROR cycle %0d: %0s cut by %0s %0d cycles after reg_req: STEP reads %h (done %b), expected %h",
                     cycle, write ? "write" : "read", kind == RESET_PORT ? "reg_rst_n" : kind == RESET_CORE ? "rst_n" : "both resets",
                     offset, after, after_done, expected);
            error_found;
        end
        if (kind == RESET_CORE && !done) begin
            $display("ERROR cycle %0d: %0s pending across rst_n %0d cycles after reg_req did not complete",
                     cycle, write ? "write" : "read", offset);
            error_found;
        end
        if (!write && done && value !== ((kind == RESET_PORT || access_ack < reset_time) ? previous : 32'h40)) begin
            $display("ERROR cycle %0d: read cut by %0s %0d cycles after reg_req gave %h, STEP was %h",
                     cycle, kind == RESET_PORT ? "reg_rst_n" : kind == RESET_CORE ? "rst_n" : "both resets",
                     offset, value, previous);
            error_found;
        end
    end
endtask

task automatic step_resets_through_access;
    integer kind;
    integer access;
    integer offset;
    integer steps;
    reg     last;
    begin
        steps = 0;
        for (kind = RESET_PORT; kind <= RESET_BOTH; kind = kind + 1) begin
            for (access = 0; access < 2; access = access + 1) begin
                last = 1'b0;
                for (offset = 0; !last && offset < 120; offset = offset + 1) begin
                    reset_in_access(kind, access == 0, offset, last);
                    steps = steps + 1;
                end
                if (!last) begin
                    $display("ERROR cycle %0d: reset steps did not pass the end of the access", cycle);
                    error_found;
                end
            end
        end
        $display("reset steps: %0d", steps);
    end
endtask

task automatic test_both_resets;
    integer k;
    reg [31:0] value;
    reg        traffic_done;
    begin
        watchdog_cycles = 330000;
        start_up;
        load_window;
        configure_engine;
        sink_mode = SINK_RANDOM;

        for (k = 0; k < 2; k = k + 1) begin
            stop_traffic = 1'b0;
            traffic_done = 1'b0;
            fork
                begin
                    drive_lost_sweep(1 + 2 * k);
                    drive_lost_sweep(2 + 2 * k);
                    traffic_done = 1'b1;
                end
                begin
                    while (!traffic_done && !stop_traffic)
                        reg_read_word(ADDR_STATUS, value);
                end
                begin
                    wait_cycles(100 + $urandom % 22000);
                    #(($urandom % 500) / 10.0);
                    stop_traffic = 1'b1;
                    both_reset_pulse;
                    configure_engine;
                end
            join
            stop_traffic = 1'b0;
            drive_sweep(GOOD, 0, k == 0 ? 0 : 7);
            wait_sweeps(k + 1, 12000);
            expect_counters(1, 0, 0);
            reg_expect(ADDR_ID, ID_VALUE);
        end
        wait_cycles(200);
        expect_sweeps(2);

        // each clk cycle of a write and of a read, under each reset
        step_resets_through_access;

        // each reset with reg_ack high, reg_clk running and stopped
        for (k = RESET_PORT; k <= RESET_BOTH; k = k + 1) begin
            reset_during_ack(k, 1'b0, 32'h6000 + k);
            reset_during_ack(k, 1'b1, 32'h7000 + k);
        end
        configure_engine;
        drive_sweep(GOOD, 0, 1);
        wait_sweeps(3, 12000);
        wait_cycles(200);
        expect_sweeps(3);
        expect_counters(1, 0, 0);
    end
endtask

// LATE ABORTS AND AN EARLY ADC_SWEEP
// The late aborts come on pairs 2,043 to 2,047 of the fast sweep, after its spectra are
// all held. The early adc_sweep comes on the first pair p from 20 on for which interval
// (p-2-AFTER, p-1-AFTER) holds two crossings; their positions are still in the tracker
// when pair p arrives.
localparam LATE_PAIR   = 2043;
localparam LATE_SETTLE = 5000;         // longer than a Jones pass and its stream
localparam HELD_PAIRS  = 4096 / PAIR_CYCLES + 20;   // FFT budget and status path
localparam EARLY_FIRST = 20;
localparam EARLY_LAST  = 600;

integer early_pair;
integer sweep0_d;
integer fast_d;
integer fast_freeze;

task automatic plan_abort_sweeps;
    integer p;
    begin
        count_crossings(0);
        sweep0_d = (record_line[1] - record_line[0]) & 1023;
        if (TAPS == 4 && sweep0_d != sweep_d[0]) begin
            $display("ERROR the grid rule gives d %0d for sweep file 0, the model %0d", sweep0_d, sweep_d[0]);
            error_found;
        end
        early_pair = -1;
        for (p = EARLY_FIRST; p <= EARLY_LAST && early_pair < 0; p = p + 1)
            if (crossing_count[p - 1 - AFTER] == 2)
                early_pair = p;

        build_fast_sweep;
        count_crossings(FAST_SWEEP);
        fast_d = (record_line[1] - record_line[0]) & 1023;
        fast_freeze = (1024 + record_end[1]) / 2;
        $display("TAPS %0d: early adc_sweep on pair %0d, fast sweep records complete on pairs %0d and %0d",
                 TAPS, early_pair, record_end[0], record_end[1]);
        if (early_pair < 0 || record_end[0] < 0 || record_end[1] < 0 ||
            record_end[1] + HELD_PAIRS > LATE_PAIR) begin
            $display("ERROR the abort sweeps cannot be planned for STEP %0d", step);
            $display("BENCH FAIL");
            $finish;
        end
    end
endtask

task automatic start_abort_sweeps;
    begin
        start_up;
        load_window;
        configure_engine;
        sink_mode = SINK_READY;
        plan_abort_sweeps;
    end
endtask

// A late abort puts no word on the stream and counts no sweep or drop.
task automatic check_late_abort(input [15:0] sweeps, input [15:0] aborts, input [31:0] flags);
    begin
        check_abort(aborts, flags, 0);
        wait_cycles(LATE_SETTLE);
        expect_sweeps(sweeps);
        expect_counters(sweeps, aborts, 0);
    end
endtask

// Ends with three sweeps written and five aborted.
task automatic late_abort_sweeps;
    begin
        // a good sweep 0, then one whose results the stalled sink holds
        drive_sweep(GOOD, 0, 0);
        fork
            drive_sweep(GOOD, 0, 0);
            begin
                wait_sweeps(1, 40000);
                sink_mode = SINK_STALL;
            end
        join

        // late abort with the result buffer full: no drop, and the held results follow
        drive_sweep(CLOSE_PAIRS, LATE_PAIR, FAST_SWEEP);
        check_abort(1, ERR_SPACING, 0);
        wait_cycles(LATE_SETTLE);
        expect_counters(2, 1, 0);
        sink_mode = SINK_READY;
        wait_sweeps(2, 2000);
        wait_cycles(200);
        expect_sweeps(2);

        // late abort for each cause, with the sink ready
        drive_sweep(CLOSE_PAIRS, LATE_PAIR, FAST_SWEEP);
        check_late_abort(2, 2, ERR_SPACING);
        drive_sweep(STATE_EARLY, PAIRS - 2, FAST_SWEEP);
        check_late_abort(2, 3, ERR_FRAMING);
        drive_sweep(PHASE_JUMP, PAIRS - 1, FAST_SWEEP);
        check_late_abort(2, 4, ERR_JUMP);
        drive_sweep(CUT, PAIRS - 1, FAST_SWEEP);
        fork
            drive_sweep(GOOD, 0, 0);
            check_abort(5, ERR_FRAMING, 0);
        join
    end
endtask

// Sweep 0 cut at full rate by an adc_sweep that starts it again.
task automatic cut_by_early_sweep(input [15:0] sweeps, input [15:0] aborts);
    begin
        drive_sweep(CUT, early_pair, 0);
        fork
            drive_sweep(GOOD, 0, 0);
            check_abort(aborts + 1, ERR_FRAMING, 0);
        join
        wait_sweeps(sweeps + 1, 12000);
        wait_cycles(200);
        expect_sweeps(sweeps + 1);
        expect_counters(sweeps + 1, aborts + 1, 0);
        reg_expect(ADDR_ERR, 32'd0);
        reg_expect(ADDR_LAST_D, {22'd0, sweep0_d[9:0]});
    end
endtask

task automatic test_late_abort;
    begin
        watchdog_cycles = 260000;
        start_abort_sweeps;
        late_abort_sweeps;
        wait_sweeps(3, 12000);
        wait_cycles(200);
        expect_sweeps(3);
        expect_counters(3, 5, 0);
        reg_expect(ADDR_ERR, 32'd0);
        reg_expect(ADDR_LAST_D, {22'd0, sweep0_d[9:0]});
    end
endtask

task automatic test_early_sweep;
    begin
        watchdog_cycles = 60000;
        start_abort_sweeps;
        cut_by_early_sweep(0, 0);
    end
endtask

// A good sweep 0, then the fast sweep with its phase frozen from a state 1 pair before
// its record completes, so that the record is short on the state's last eligible pair
// (pair 2,047 at TAPS 2). The abort leaves LAST_D at sweep 0's d.
task automatic test_short_end;
    begin
        watchdog_cycles = 80000;
        start_abort_sweeps;
        $display("TAPS %0d: d %0d for sweep 0, %0d for the fast sweep, frozen from pair %0d",
                 TAPS, sweep0_d, fast_d, fast_freeze);
        if (fast_d == sweep0_d || fast_freeze <= 1024) begin
            $display("ERROR the short-end sweep cannot be planned for STEP %0d", step);
            $display("BENCH FAIL");
            $finish;
        end
        drive_sweep(GOOD, 0, 0);
        drive_sweep(SHORT_RECORD, fast_freeze, FAST_SWEEP);
        wait_cycles(200);
        reg_expect(ADDR_LAST_D, {22'd0, sweep0_d[9:0]});
        check_abort(1, ERR_SHORT, 0);
        wait_sweeps(1, 12000);
        wait_cycles(200);
        expect_sweeps(1);
        expect_counters(1, 1, 0);
        reg_expect(ADDR_LAST_D, {22'd0, sweep0_d[9:0]});
    end
endtask

task automatic test_aborts;
    begin
        watchdog_cycles = 280000;
        start_abort_sweeps;
        late_abort_sweeps;
        cut_by_early_sweep(3, 5);
    end
endtask

// MAIN
integer seeded;

initial begin
    #1;
    $display("test %0s seed %0d period %0.3f ns", test, seed, period_ns);
    seeded = $urandom(seed);
    if (test == "workload")
        test_workload;
    else if (test == "idle")
        test_idle;
    else if (test == "backpressure")
        test_backpressure;
    else if (test == "malformed")
        test_malformed;
    else if (test == "regs")
        test_regs;
    else if (test == "core_reset")
        test_core_reset;
    else if (test == "reg_reset")
        test_reg_reset;
    else if (test == "both_resets")
        test_both_resets;
    else if (test == "late_abort")
        test_late_abort;
    else if (test == "early_sweep")
        test_early_sweep;
    else if (test == "aborts")
        test_aborts;
    else if (test == "short_end")
        test_short_end;
    else begin
        $display("ERROR unknown test %0s", test);
        error_found;
    end
    finish_bench;
end

endmodule
