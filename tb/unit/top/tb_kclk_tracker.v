`timescale 1ns/1ps
`default_nettype none

module tb_kclk_tracker;

    parameter TAPS = 4;

    reg clk = 1'b0;
    always #3.65 clk = ~clk;

    reg         rst_n = 1'b0;
    reg  [15:0] step = 16'd64;
    reg         pair_valid = 1'b0;
    reg  [10:0] pair_index = 11'd0;
    reg  [15:0] pair_phase = 16'd0;
    reg         pair_parity = 1'b0;

    wire        pos_valid;
    wire [5:0]  pos_frac;
    wire [9:0]  pos_point;
    wire        pos_record;
    wire        ev_valid;
    wire        ev_parity;
    wire        ev_jump;
    wire        ev_short;
    wire        ev_d_valid;
    wire [9:0]  ev_d;
    wire [1:0]  ev_record_done;
    wire        ev_sweep_done;
    wire        busy;

    kclk_tracker #(.TAPS(TAPS)) dut (
        .clk (clk), .rst_n (rst_n), .step (step),
        .pair_valid (pair_valid), .pair_index (pair_index), .pair_phase (pair_phase), .pair_parity (pair_parity),
        .pos_valid (pos_valid), .pos_frac (pos_frac), .pos_point (pos_point), .pos_record (pos_record),
        .ev_valid (ev_valid), .ev_parity (ev_parity), .ev_jump (ev_jump), .ev_short (ev_short),
        .ev_d_valid (ev_d_valid), .ev_d (ev_d), .ev_record_done (ev_record_done),
        .ev_sweep_done (ev_sweep_done), .busy (busy)
    );

    // STIMULUS
    reg [15:0] phases [0:2047];
    integer    sweeps;
    integer    spacing;
    integer    s;
    integer    i;
    integer    last_pair = -1;
    integer    cycle = 0;
    reg [8*256-1:0] stim_file;

    always @(posedge clk) cycle <= cycle + 1;

    // Positions are logged with the last pair given to the tracker, to check
    // that each lands after the newest sample of its window.
    always @(posedge clk) begin
        if (pos_valid)
            $display("POS %0d %0d %0d %0d", pos_record, pos_point, pos_frac, last_pair);
        if (ev_valid & ev_jump)
            $display("JUMP %0d", last_pair);
        if (ev_valid & ev_short)
            $display("SHORT %0d", last_pair);
        if (ev_valid & ev_d_valid)
            $display("D %0d", ev_d);
        if (ev_record_done != 2'b00)
            $display("RECORD_DONE %0d", ev_record_done);
        if (ev_valid & ev_sweep_done)
            $display("SWEEP_DONE");
    end

    initial begin
        if (!$value$plusargs("stim=%s", stim_file)) begin
            $display("ERROR no +stim");
            $finish;
        end
        if (!$value$plusargs("step=%d", step))
            step = 16'd64;
        // Positions leave the tracker eleven cycles after their pair, so pairs come
        // every twelve cycles here and each position is logged with its own pair.
        if (!$value$plusargs("spacing=%d", spacing))
            spacing = 12;
        $readmemh(stim_file, phases);
        if (phases[0] === 16'hxxxx) begin
            $display("ERROR stimulus not read");
            $finish;
        end
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        for (i = 0; i < 2048; i = i + 1) begin
            pair_valid <= 1'b1;
            pair_index <= i;
            pair_phase <= phases[i];
            pair_parity <= 1'b1;
            last_pair = i;
            @(posedge clk);
            pair_valid <= 1'b0;
            repeat (spacing - 1) @(posedge clk);
        end
        repeat (40) @(posedge clk);
        if (busy)
            $display("ERROR still busy");
        $display("END");
        $finish;
    end

endmodule

`default_nettype wire
