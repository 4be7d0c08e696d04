// Ardmore-OFDR top level with the front end, four channel partitions, Jones stage and result stream.
`default_nettype none

// TAPS for the whole design, set for every level's synthesis and simulation at once.
`ifndef OFDR_TAPS
`define OFDR_TAPS 4
`endif

module ofdr_top (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out,
    input  wire        adc_valid,
    input  wire [13:0] adc_data0,
    input  wire [13:0] adc_data1,
    input  wire [15:0] kclk_phase,
    input  wire        adc_sweep,
    input  wire        adc_state,
    output wire        res_valid,
    input  wire        res_ready,
    output wire [31:0] res_data,
    output wire        res_first,
    output wire        res_last,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata
);

    // The partitions are hardened blocks and take no parameter, so the top cannot pass
    // TAPS down. Both levels read it from the same macro instead.
    localparam TAPS = `OFDR_TAPS;

    // CORE RESET
    wire core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // PARTITION RESETS
    // Each partition's reset is registered again next to the root, so that its long wire
    // starts from a flop of its own rather than from the core reset tree. The partitions
    // leave reset two cycles after the top's core logic.
    wire [3:0] chan_rst_n;

    genvar chan_index;
    generate
        for (chan_index = 0; chan_index < 4; chan_index = chan_index + 1) begin : g_chan_reset
            reset_sync u_reset (
                .clk       (clk),
                .rst_n     (core_rst_n),
                .test_mode (test_mode),
                .rst_n_out (chan_rst_n[chan_index])
            );
        end
    endgenerate

    // CLOCK GATES
    wire [3:0] feed_gate_enable;
    wire       front_gate_enable;
    wire       jones_gate_enable;
    wire       result_gate_enable;
    wire [3:0] feed_clk;
    wire       front_clk;
    wire       jones_clk;
    wire       result_clk;

    clock_gate u_feed_gate0 (.clk(clk), .enable(feed_gate_enable[0]), .test_mode(test_mode), .gclk(feed_clk[0]));
    clock_gate u_feed_gate1 (.clk(clk), .enable(feed_gate_enable[1]), .test_mode(test_mode), .gclk(feed_clk[1]));
    clock_gate u_feed_gate2 (.clk(clk), .enable(feed_gate_enable[2]), .test_mode(test_mode), .gclk(feed_clk[2]));
    clock_gate u_feed_gate3 (.clk(clk), .enable(feed_gate_enable[3]), .test_mode(test_mode), .gclk(feed_clk[3]));
    clock_gate u_front_gate (.clk(clk), .enable(front_gate_enable), .test_mode(test_mode), .gclk(front_clk));
    clock_gate u_jones_gate (.clk(clk), .enable(jones_gate_enable), .test_mode(test_mode), .gclk(jones_clk));
    clock_gate u_result_gate (.clk(clk), .enable(result_gate_enable), .test_mode(test_mode), .gclk(result_clk));

    // ADC INTERFACE
    wire        west_enable;
    wire [15:0] west_step;
    wire        cancel;
    wire        cancel_parity;
    wire        wake_sweep;
    wire        wake_state;
    wire        pair_valid;
    wire [10:0] pair_index;
    wire [13:0] pair_data0;
    wire [13:0] pair_data1;
    wire [15:0] pair_phase;
    wire        pair_parity;
    wire        adc_sweep_start;
    wire        adc_state_start;
    wire        adc_sweep_abort;
    wire        adc_err_framing;
    wire        adc_err_spacing;
    wire        adc_err_extra;
    wire        adc_running;

    adc_if u_adc_if (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .enable        (west_enable),
        .cancel        (cancel),
        .cancel_parity (cancel_parity),
        .adc_valid     (adc_valid),
        .adc_data0     (adc_data0),
        .adc_data1     (adc_data1),
        .kclk_phase    (kclk_phase),
        .adc_sweep     (adc_sweep),
        .adc_state     (adc_state),
        .wake_sweep    (wake_sweep),
        .wake_state    (wake_state),
        .pair_valid    (pair_valid),
        .pair_index    (pair_index),
        .pair_data0    (pair_data0),
        .pair_data1    (pair_data1),
        .pair_phase    (pair_phase),
        .pair_parity   (pair_parity),
        .sweep_start   (adc_sweep_start),
        .state_start   (adc_state_start),
        .sweep_abort   (adc_sweep_abort),
        .err_framing   (adc_err_framing),
        .err_spacing   (adc_err_spacing),
        .err_extra     (adc_err_extra),
        .running       (adc_running)
    );

    // K-CLOCK TRACKER
    wire        trk_pos_valid;
    wire [5:0]  trk_pos_frac;
    wire [9:0]  trk_pos_point;
    wire        trk_pos_record;
    wire        trk_pos_parity;
    wire        trk_valid;
    wire        trk_parity;
    wire        trk_jump;
    wire        trk_short;
    wire        trk_d_valid;
    wire [9:0]  trk_d;
    wire [1:0]  trk_record_done;
    wire        trk_sweep_done;
    wire        trk_busy;

    kclk_tracker #(.TAPS(TAPS)) u_kclk_tracker (
        .clk            (front_clk),
        .rst_n          (core_rst_n),
        .step           (west_step),
        .pair_valid     (pair_valid),
        .pair_index     (pair_index),
        .pair_phase     (pair_phase),
        .pair_parity    (pair_parity),
        .pos_valid      (trk_pos_valid),
        .pos_frac       (trk_pos_frac),
        .pos_point      (trk_pos_point),
        .pos_record     (trk_pos_record),
        .pos_parity     (trk_pos_parity),
        .ev_valid       (trk_valid),
        .ev_parity      (trk_parity),
        .ev_jump        (trk_jump),
        .ev_short       (trk_short),
        .ev_d_valid     (trk_d_valid),
        .ev_d           (trk_d),
        .ev_record_done (trk_record_done),
        .ev_sweep_done  (trk_sweep_done),
        .busy           (trk_busy)
    );

    // WINDOW TABLE
    wire        coef_valid;
    wire [5:0]  coef_frac;
    wire [15:0] coef_value;
    wire        coef_record;
    wire        coef_parity;
    wire        win_req;
    wire        win_write;
    wire [7:0]  win_addr;
    wire [31:0] win_wdata;
    wire        win_done;
    wire [31:0] win_rdata;

    window_ctrl u_window_ctrl (
        .clk         (front_clk),
        .rst_n       (core_rst_n),
        .pos_valid   (trk_pos_valid),
        .pos_frac    (trk_pos_frac),
        .pos_point   (trk_pos_point),
        .pos_record  (trk_pos_record),
        .pos_parity  (trk_pos_parity),
        .coef_valid  (coef_valid),
        .coef_frac   (coef_frac),
        .coef_value  (coef_value),
        .coef_record (coef_record),
        .coef_parity (coef_parity),
        .host_req    (win_req),
        .host_write  (win_write),
        .host_addr   (win_addr),
        .host_wdata  (win_wdata),
        .host_done   (win_done),
        .host_rdata  (win_rdata)
    );

    // PARTITION FEED
    wire [3:0]  ctl_arm_request;
    wire [3:0]  ctl_release_request;
    wire [3:0]  ctl_abort_request;
    wire [3:0]  smp_valid;
    wire [55:0] smp_data;
    wire [3:0]  pos_valid;
    wire [23:0] pos_frac;
    wire [63:0] pos_coef;
    wire [3:0]  ctl_arm;
    wire [3:0]  ctl_release;
    wire [3:0]  ctl_abort;

    chan_feed u_chan_feed (
        .clk              (clk),
        .feed_clk         (front_clk),
        .rst_n            (core_rst_n),
        .sweep_start      (adc_sweep_start),
        .sweep_parity     (pair_parity),
        .cancel           (cancel),
        .cancel_parity    (cancel_parity),
        .pair_valid       (pair_valid),
        .pair_state       (pair_index[10]),
        .pair_data0       (pair_data0),
        .pair_data1       (pair_data1),
        .coef_valid       (coef_valid),
        .coef_frac        (coef_frac),
        .coef_value       (coef_value),
        .coef_record      (coef_record),
        .coef_parity      (coef_parity),
        .arm              (ctl_arm_request),
        .release_spectrum (ctl_release_request),
        .abort            (ctl_abort_request),
        .smp_valid        (smp_valid),
        .smp_data         (smp_data),
        .pos_valid        (pos_valid),
        .pos_frac         (pos_frac),
        .pos_coef         (pos_coef),
        .ctl_arm          (ctl_arm),
        .ctl_release      (ctl_release),
        .ctl_abort        (ctl_abort)
    );

    // CHANNEL PARTITIONS
    wire         bin_rd;
    wire [8:0]   bin_addr;
    wire [127:0] bin_data;
    wire [3:0]   sts_done;
    wire [3:0]   sts_ready;
    wire [3:0]   sts_error;

    ofdr_chan u_chan0 (
        .clk (feed_clk[0]), .rst_n (chan_rst_n[0]), .test_mode (test_mode), .scan_en (scan_en),
        .scan_in (scan_in[3:0]), .scan_out (scan_out[3:0]),
        .smp_valid (smp_valid[0]), .smp_data (smp_data[13:0]),
        .pos_valid (pos_valid[0]), .pos_frac (pos_frac[5:0]), .pos_coef (pos_coef[15:0]),
        .ctl_arm (ctl_arm[0]), .ctl_release (ctl_release[0]), .ctl_abort (ctl_abort[0]),
        .bin_rd (bin_rd), .bin_addr (bin_addr), .bin_data (bin_data[31:0]),
        .sts_done (sts_done[0]), .sts_ready (sts_ready[0]), .sts_error (sts_error[0])
    );

    ofdr_chan u_chan1 (
        .clk (feed_clk[1]), .rst_n (chan_rst_n[1]), .test_mode (test_mode), .scan_en (scan_en),
        .scan_in (scan_in[7:4]), .scan_out (scan_out[7:4]),
        .smp_valid (smp_valid[1]), .smp_data (smp_data[27:14]),
        .pos_valid (pos_valid[1]), .pos_frac (pos_frac[11:6]), .pos_coef (pos_coef[31:16]),
        .ctl_arm (ctl_arm[1]), .ctl_release (ctl_release[1]), .ctl_abort (ctl_abort[1]),
        .bin_rd (bin_rd), .bin_addr (bin_addr), .bin_data (bin_data[63:32]),
        .sts_done (sts_done[1]), .sts_ready (sts_ready[1]), .sts_error (sts_error[1])
    );

    ofdr_chan u_chan2 (
        .clk (feed_clk[2]), .rst_n (chan_rst_n[2]), .test_mode (test_mode), .scan_en (scan_en),
        .scan_in (scan_in[11:8]), .scan_out (scan_out[11:8]),
        .smp_valid (smp_valid[2]), .smp_data (smp_data[41:28]),
        .pos_valid (pos_valid[2]), .pos_frac (pos_frac[17:12]), .pos_coef (pos_coef[47:32]),
        .ctl_arm (ctl_arm[2]), .ctl_release (ctl_release[2]), .ctl_abort (ctl_abort[2]),
        .bin_rd (bin_rd), .bin_addr (bin_addr), .bin_data (bin_data[95:64]),
        .sts_done (sts_done[2]), .sts_ready (sts_ready[2]), .sts_error (sts_error[2])
    );

    ofdr_chan u_chan3 (
        .clk (feed_clk[3]), .rst_n (chan_rst_n[3]), .test_mode (test_mode), .scan_en (scan_en),
        .scan_in (scan_in[15:12]), .scan_out (scan_out[15:12]),
        .smp_valid (smp_valid[3]), .smp_data (smp_data[55:42]),
        .pos_valid (pos_valid[3]), .pos_frac (pos_frac[23:18]), .pos_coef (pos_coef[63:48]),
        .ctl_arm (ctl_arm[3]), .ctl_release (ctl_release[3]), .ctl_abort (ctl_abort[3]),
        .bin_rd (bin_rd), .bin_addr (bin_addr), .bin_data (bin_data[127:96]),
        .sts_done (sts_done[3]), .sts_ready (sts_ready[3]), .sts_error (sts_error[3])
    );

    // Top chains are inserted by the flow.
    assign scan_out[19:16] = 4'd0;

    // JONES STAGE AND EIGEN UNIT
    wire        jones_start;
    wire [9:0]  jones_delta;
    wire        jones_busy;
    wire        seg_valid;
    wire [8:0]  seg_index;
    wire [69:0] seg_t;
    wire [73:0] seg_dm;
    wire [5:0]  seg_ed;
    wire        eig_valid;
    wire [8:0]  eig_index;
    wire [31:0] eig_result;
    wire        eigen_busy;

    jones u_jones (
        .clk       (jones_clk),
        .rst_n     (core_rst_n),
        .start     (jones_start),
        .delta     (jones_delta),
        .busy      (jones_busy),
        .bin_rd    (bin_rd),
        .bin_addr  (bin_addr),
        .bin_data0 (bin_data[31:0]),
        .bin_data1 (bin_data[63:32]),
        .bin_data2 (bin_data[95:64]),
        .bin_data3 (bin_data[127:96]),
        .seg_valid (seg_valid),
        .seg_index (seg_index),
        .seg_t     (seg_t),
        .seg_dm    (seg_dm),
        .seg_ed    (seg_ed)
    );

    eigen u_eigen (
        .clk        (jones_clk),
        .rst_n      (core_rst_n),
        .in_valid   (seg_valid),
        .in_index   (seg_index),
        .in_t       (seg_t),
        .in_dm      (seg_dm),
        .in_ed      (seg_ed),
        .out_valid  (eig_valid),
        .out_index  (eig_index),
        .out_result (eig_result),
        .busy       (eigen_busy)
    );

    // RESULT BUFFER
    wire result_last_written;
    wire result_pending;
    wire result_busy;

    result_buf u_result_buf (
        .clk          (result_clk),
        .rst_n        (core_rst_n),
        .wr_valid     (eig_valid),
        .wr_index     (eig_index),
        .wr_data      (eig_result),
        .res_ready    (res_ready),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .res_first    (res_first),
        .res_last     (res_last),
        .last_written (result_last_written),
        .pending      (result_pending),
        .busy         (result_busy)
    );

    // SWEEP SEQUENCER
    wire        ctrl_enable;
    wire [15:0] ctrl_step;
    wire        window_active;
    wire        ev_written;
    wire        ev_aborted;
    wire        ev_dropped;
    wire [6:0]  ev_flags;
    wire        engine_busy;
    wire        jones_running;
    wire        last_d_valid;
    wire [9:0]  last_d;

    sweep_ctrl u_sweep_ctrl (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .ctrl_enable         (ctrl_enable),
        .ctrl_step           (ctrl_step),
        .west_enable         (west_enable),
        .west_step           (west_step),
        .wake_sweep          (wake_sweep),
        .wake_state          (wake_state),
        .adc_sweep_start     (adc_sweep_start),
        .adc_state_start     (adc_state_start),
        .adc_sweep_abort     (adc_sweep_abort),
        .adc_err_framing     (adc_err_framing),
        .adc_err_spacing     (adc_err_spacing),
        .adc_err_extra       (adc_err_extra),
        .adc_running         (adc_running),
        .cancel              (cancel),
        .cancel_parity       (cancel_parity),
        .trk_valid           (trk_valid),
        .trk_parity          (trk_parity),
        .trk_jump            (trk_jump),
        .trk_short           (trk_short),
        .trk_d_valid         (trk_d_valid),
        .trk_d               (trk_d),
        .trk_record_done     (trk_record_done),
        .trk_sweep_done      (trk_sweep_done),
        .trk_busy            (trk_busy),
        .sts_done            (sts_done),
        .sts_ready           (sts_ready),
        .sts_error           (sts_error),
        .arm                 (ctl_arm_request),
        .release_spectrum    (ctl_release_request),
        .abort               (ctl_abort_request),
        .jones_start         (jones_start),
        .jones_delta         (jones_delta),
        .jones_busy          (jones_busy),
        .eigen_busy          (eigen_busy),
        .result_last_written (result_last_written),
        .result_pending      (result_pending),
        .result_busy         (result_busy),
        .window_active       (window_active),
        .feed_gate_enable    (feed_gate_enable),
        .front_gate_enable   (front_gate_enable),
        .jones_gate_enable   (jones_gate_enable),
        .result_gate_enable  (result_gate_enable),
        .ev_written          (ev_written),
        .ev_aborted          (ev_aborted),
        .ev_dropped          (ev_dropped),
        .ev_flags            (ev_flags),
        .engine_busy         (engine_busy),
        .jones_running       (jones_running),
        .last_d_valid        (last_d_valid),
        .last_d              (last_d)
    );

    // REGISTER PORT AND REGISTER FILE
    wire        core_valid;
    wire        core_write;
    wire [7:0]  core_addr;
    wire [31:0] core_wdata;
    wire        core_done;
    wire [31:0] core_rdata;

    reg_port u_reg_port (
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .core_valid (core_valid),
        .core_write (core_write),
        .core_addr  (core_addr),
        .core_wdata (core_wdata),
        .core_done  (core_done),
        .core_rdata (core_rdata)
    );

    regs u_regs (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .core_valid     (core_valid),
        .core_write     (core_write),
        .core_addr      (core_addr),
        .core_wdata     (core_wdata),
        .core_done      (core_done),
        .core_rdata     (core_rdata),
        .ev_written     (ev_written),
        .ev_aborted     (ev_aborted),
        .ev_dropped     (ev_dropped),
        .ev_flags       (ev_flags),
        .engine_busy    (engine_busy),
        .jones_running  (jones_running),
        .result_pending (result_pending),
        .last_d_valid   (last_d_valid),
        .last_d         (last_d),
        .ctrl_enable    (ctrl_enable),
        .step           (ctrl_step),
        .win_req        (win_req),
        .win_write      (win_write),
        .win_addr       (win_addr),
        .win_wdata      (win_wdata),
        .win_done       (win_done),
        .win_rdata      (win_rdata),
        .window_active  (window_active)
    );

endmodule

`default_nettype wire
