// Sweep sequencer for arms, aborts, spectrum release, Jones start and the clock-gate enables.
`default_nettype none

module sweep_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        ctrl_enable,
    input  wire [15:0] ctrl_step,
    output reg         west_enable,
    output reg  [15:0] west_step,
    input  wire        wake_sweep,
    input  wire        wake_state,
    input  wire        adc_sweep_start,
    input  wire        adc_state_start,
    input  wire        adc_sweep_abort,
    input  wire        adc_err_framing,
    input  wire        adc_err_spacing,
    input  wire        adc_err_extra,
    input  wire        adc_running,
    output reg         cancel,
    output reg         cancel_parity,
    input  wire        trk_valid,
    input  wire        trk_parity,
    input  wire        trk_jump,
    input  wire        trk_short,
    input  wire        trk_d_valid,
    input  wire [9:0]  trk_d,
    input  wire [1:0]  trk_record_done,
    input  wire        trk_sweep_done,
    input  wire        trk_busy,
    input  wire [3:0]  sts_done,
    input  wire [3:0]  sts_ready,
    input  wire [3:0]  sts_error,
    output reg  [3:0]  arm,
    output reg  [3:0]  release_spectrum,
    output reg  [3:0]  abort,
    output reg         jones_start,
    output reg  [9:0]  jones_delta,
    input  wire        jones_busy,
    input  wire        eigen_busy,
    input  wire        result_last_written,
    input  wire        result_pending,
    input  wire        result_busy,
    input  wire        window_active,
    output reg  [3:0]  feed_gate_enable,
    output reg         front_gate_enable,
    output reg         jones_gate_enable,
    output reg         result_gate_enable,
    output reg         ev_written,
    output reg         ev_aborted,
    output reg         ev_dropped,
    output reg  [6:0]  ev_flags,
    output reg         engine_busy,
    output reg         jones_running,
    output reg         last_d_valid,
    output reg  [9:0]  last_d
);

    integer p;

    // LANDING REGISTERS
    reg        l_sweep_start;
    reg        l_state_start;
    reg        l_sweep_abort;
    reg        l_err_framing;
    reg        l_err_spacing;
    reg        l_err_extra;
    reg        l_running;
    reg        l_trk_valid;
    reg        l_trk_parity;
    reg        l_trk_jump;
    reg        l_trk_short;
    reg        l_trk_d_valid;
    reg [9:0]  l_trk_d;
    reg [1:0]  l_trk_record_done;
    reg        l_trk_sweep_done;
    reg        l_trk_busy;
    reg [3:0]  l_done;
    reg [3:0]  l_ready;
    reg [3:0]  l_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l_sweep_start <= 1'b0;
            l_state_start <= 1'b0;
            l_sweep_abort <= 1'b0;
            l_err_framing <= 1'b0;
            l_err_spacing <= 1'b0;
            l_err_extra <= 1'b0;
            l_running <= 1'b0;
            l_trk_valid <= 1'b0;
            l_trk_parity <= 1'b0;
            l_trk_jump <= 1'b0;
            l_trk_short <= 1'b0;
            l_trk_d_valid <= 1'b0;
            l_trk_d <= 10'd0;
            l_trk_record_done <= 2'b00;
            l_trk_sweep_done <= 1'b0;
            l_trk_busy <= 1'b0;
            l_done <= 4'd0;
            l_ready <= 4'd0;
            l_error <= 4'd0;
        end else begin
            l_sweep_start <= adc_sweep_start;
            l_state_start <= adc_state_start;
            l_sweep_abort <= adc_sweep_abort;
            l_err_framing <= adc_err_framing;
            l_err_spacing <= adc_err_spacing;
            l_err_extra <= adc_err_extra;
            l_running <= adc_running;
            l_trk_valid <= trk_valid;
            l_trk_parity <= trk_parity;
            l_trk_jump <= trk_jump;
            l_trk_short <= trk_short;
            l_trk_d_valid <= trk_d_valid;
            l_trk_d <= trk_d;
            l_trk_record_done <= trk_record_done;
            l_trk_sweep_done <= trk_sweep_done;
            l_trk_busy <= trk_busy;
            l_done <= sts_done;
            l_ready <= sts_ready;
            l_error <= sts_error;
        end
    end

    // STATE
    // Every sweep gets a 2-bit tag. Per partition the sequencer keeps the latest
    // armed record, the completed records still waiting for their spectrum (in
    // order, at most two) and the tag of the held spectrum.
    reg [1:0]  cur_tag;
    reg        cur_live;
    reg [3:0]  aborted;
    reg [3:0]  complete;                  // pair 2047 taken by the tracker
    reg [39:0] d_store;
    reg [1:0]  arm_next;                  // [0] state 0 partitions, [1] state 1 partitions
    reg [3:0]  lat_valid;
    reg [7:0]  lat_tag;
    reg [7:0]  prev_tag;
    reg [3:0]  capturing;
    reg [7:0]  queue_count;
    reg [7:0]  queue_head;
    reg [7:0]  queue_tail;
    reg [3:0]  held;
    reg [7:0]  held_tag;
    reg [3:0]  ready_seen;
    reg [3:0]  error_seen;
    reg [3:0]  release_pending;
    reg        pass_active;
    reg [1:0]  pass_tag;
    reg        pass_last;
    reg [1:0]  pass_settle;

    // NEXT STATE
    reg [1:0]  n_cur_tag;
    reg        n_cur_live;
    reg [3:0]  n_aborted;
    reg [3:0]  n_complete;
    reg [39:0] n_d_store;
    reg [1:0]  n_arm_next;
    reg [3:0]  n_lat_valid;
    reg [7:0]  n_lat_tag;
    reg [7:0]  n_prev_tag;
    reg [3:0]  n_capturing;
    reg [7:0]  n_queue_count;
    reg [7:0]  n_queue_head;
    reg [7:0]  n_queue_tail;
    reg [3:0]  n_held;
    reg [7:0]  n_held_tag;
    reg [3:0]  n_release_pending;
    reg [3:0]  new_release;
    reg        n_pass_active;
    reg [1:0]  n_pass_tag;
    reg        n_pass_last;
    reg        start_pass;
    reg        n_written;
    reg        n_aborted_event;
    reg        n_dropped;
    reg [6:0]  n_flags;
    reg        n_cancel;
    reg        n_cancel_parity;
    reg        n_last_d_valid;
    reg [9:0]  n_last_d;
    reg [3:0]  n_arm;
    reg [3:0]  n_abort;
    reg [3:0]  n_release;

    reg [1:0]  event_tag;
    reg        event_live;
    reg        abort_sweep;
    reg        abort_previous;
    reg [3:0]  refused;
    reg [3:0]  sweep_done_mask;
    reg        all_held;
    reg        same_tag;

    always @* begin
        n_cur_tag = cur_tag;
        n_cur_live = cur_live;
        n_aborted = aborted;
        n_complete = complete;
        n_d_store = d_store;
        n_arm_next = arm_next;
        n_lat_valid = lat_valid;
        n_lat_tag = lat_tag;
        n_prev_tag = prev_tag;
        n_capturing = capturing;
        n_queue_count = queue_count;
        n_queue_head = queue_head;
        n_queue_tail = queue_tail;
        n_held = held;
        n_held_tag = held_tag;
        new_release = 4'd0;
        n_pass_active = pass_active;
        n_pass_tag = pass_tag;
        n_pass_last = pass_last | result_last_written;
        start_pass = 1'b0;
        n_written = 1'b0;
        n_aborted_event = 1'b0;
        n_dropped = 1'b0;
        n_flags = 7'd0;
        n_cancel = 1'b0;
        n_cancel_parity = cur_tag[0];
        n_last_d_valid = 1'b0;
        n_last_d = last_d;
        n_arm = 4'd0;
        n_abort = 4'd0;
        n_release = 4'd0;
        sweep_done_mask = 4'd0;

        // Tracker events belong to the current sweep unless its parity says otherwise.
        // The sweep before can still be reporting its last pairs after the next one
        // has started.
        event_tag = (l_trk_parity == cur_tag[0]) ? cur_tag : cur_tag - 2'd1;
        event_live = (event_tag == cur_tag) ? cur_live : ~(complete[event_tag] | aborted[event_tag]);

        // NEW SPECTRA
        for (p = 0; p < 4; p = p + 1) begin
            if (l_ready[p] & ~ready_seen[p]) begin
                if (n_queue_count[2*p +: 2] != 2'd0) begin
                    n_held[p] = 1'b1;
                    n_held_tag[2*p +: 2] = n_queue_head[2*p +: 2];
                    n_queue_head[2*p +: 2] = n_queue_tail[2*p +: 2];
                    n_queue_count[2*p +: 2] = n_queue_count[2*p +: 2] - 2'd1;
                end else begin
                    new_release[p] = 1'b1;
                end
            end
        end

        // COMPLETED RECORDS
        for (p = 0; p < 4; p = p + 1) begin
            if (l_trk_record_done[p/2] & n_capturing[p] & n_lat_valid[p] &
                (n_lat_tag[2*p +: 2] == event_tag)) begin
                n_capturing[p] = 1'b0;
                if (n_queue_count[2*p +: 2] == 2'd0)
                    n_queue_head[2*p +: 2] = event_tag;
                else
                    n_queue_tail[2*p +: 2] = event_tag;
                n_queue_count[2*p +: 2] = n_queue_count[2*p +: 2] + 2'd1;
            end
        end

        // A constant slice per tag, because Yosys writes an indexed store as a
        // select with a negative base, which Verilator reads as unknown.
        if (l_trk_valid & l_trk_d_valid) begin
            case (event_tag)
                2'd0:    n_d_store[9:0] = l_trk_d;
                2'd1:    n_d_store[19:10] = l_trk_d;
                2'd2:    n_d_store[29:20] = l_trk_d;
                default: n_d_store[39:30] = l_trk_d;
            endcase
        end

        if (l_trk_valid & l_trk_sweep_done) begin
            n_complete[event_tag] = 1'b1;
            n_last_d_valid = 1'b1;
            n_last_d = n_d_store[10*event_tag +: 10];
            if (event_tag == cur_tag)
                n_cur_live = 1'b0;
        end

        // OVERRUN
        // A refused arm leaves the older waiting record as the partition's latest one.
        // Its abort clears the error and drops that record, so its sweep is lost too.
        refused = l_error & ~error_seen;
        for (p = 0; p < 4; p = p + 1) begin
            if (refused[p]) begin
                n_abort[p] = 1'b1;
                n_capturing[p] = 1'b0;
                n_lat_valid[p] = 1'b0;
                n_aborted[n_prev_tag[2*p +: 2]] = 1'b1;
                if (n_queue_count[2*p +: 2] != 2'd0)
                    n_queue_count[2*p +: 2] = n_queue_count[2*p +: 2] - 2'd1;
            end
        end

        // ABORT OF THE CURRENT SWEEP
        abort_sweep = cur_live & (l_sweep_abort |
                                  (l_trk_valid & (l_trk_jump | l_trk_short) & (event_tag == cur_tag)) |
                                  (refused != 4'd0));
        if (l_trk_valid & event_live) begin
            n_flags[1] = l_trk_short;
            n_flags[2] = l_trk_jump;
        end
        n_flags[0] = l_err_framing;
        n_flags[3] = l_err_spacing;
        n_flags[4] = (refused != 4'd0);
        n_flags[6] = l_err_extra;

        // The sweep before has completed records only, so marking it aborted is enough:
        // its spectra are released as they become held.
        abort_previous = l_trk_valid & (l_trk_jump | l_trk_short) & (event_tag != cur_tag) & event_live;
        if (abort_previous) begin
            n_aborted_event = 1'b1;
            n_aborted[event_tag] = 1'b1;
        end

        if (abort_sweep) begin
            n_aborted_event = 1'b1;
            n_cur_live = 1'b0;
            n_aborted[cur_tag] = 1'b1;
            n_arm_next = 2'b00;
            n_cancel = 1'b1;
            n_cancel_parity = cur_tag[0];
            for (p = 0; p < 4; p = p + 1) begin
                if (~refused[p] & n_lat_valid[p] & (n_lat_tag[2*p +: 2] == cur_tag)) begin
                    n_abort[p] = 1'b1;
                    n_lat_valid[p] = 1'b0;
                    if (n_capturing[p]) begin
                        n_capturing[p] = 1'b0;
                    end else if ((n_queue_count[2*p +: 2] == 2'd2) & (n_queue_tail[2*p +: 2] == cur_tag)) begin
                        n_queue_count[2*p +: 2] = 2'd1;
                    end else if ((n_queue_count[2*p +: 2] == 2'd1) & (n_queue_head[2*p +: 2] == cur_tag)) begin
                        n_queue_count[2*p +: 2] = 2'd0;
                    end else if (n_held[p] & (n_held_tag[2*p +: 2] == cur_tag)) begin
                        n_held[p] = 1'b0;
                    end
                end
            end
        end

        // ARMS
        // An arm is dropped in a cycle that aborts its sweep, so a partition never
        // gets an arm and an abort together.
        if (~abort_sweep) begin
            for (p = 0; p < 4; p = p + 1) begin
                if (arm_next[p/2] & ~n_abort[p]) begin
                    n_arm[p] = 1'b1;
                    n_prev_tag[2*p +: 2] = n_lat_tag[2*p +: 2];
                    n_lat_tag[2*p +: 2] = cur_tag;
                    n_lat_valid[p] = 1'b1;
                    n_capturing[p] = 1'b1;
                end
            end
            n_arm_next = 2'b00;
        end

        // NEW SWEEP
        if (l_sweep_start) begin
            n_cur_tag = cur_tag + 2'd1;
            n_cur_live = 1'b1;
            n_aborted[cur_tag + 2'd1] = 1'b0;
            n_complete[cur_tag + 2'd1] = 1'b0;
            n_arm_next = 2'b01;
        end
        if (l_state_start & n_cur_live & ~abort_sweep)
            n_arm_next = 2'b10;

        // SPECTRA OF ABORTED SWEEPS
        for (p = 0; p < 4; p = p + 1) begin
            if (n_held[p] & aborted[n_held_tag[2*p +: 2]] &
                ~(pass_active & (n_held_tag[2*p +: 2] == pass_tag))) begin
                n_held[p] = 1'b0;
                new_release[p] = 1'b1;
            end
        end

        // JONES PASS
        // A sweep is passed or dropped only once its pair 2047 is taken, since an
        // abort up to then cancels its spectra.
        all_held = &n_held;
        same_tag = (n_held_tag[1:0] == n_held_tag[3:2]) &
                   (n_held_tag[1:0] == n_held_tag[5:4]) &
                   (n_held_tag[1:0] == n_held_tag[7:6]);
        if (pass_active) begin
            if (pass_last & (pass_settle == 2'd0) & ~jones_busy & ~eigen_busy) begin
                n_pass_active = 1'b0;
                n_written = 1'b1;
                sweep_done_mask = 4'b1111;
            end
        end else if (all_held & same_tag & ~n_aborted[n_held_tag[1:0]] & n_complete[n_held_tag[1:0]]) begin
            if (result_pending) begin
                n_dropped = 1'b1;
                sweep_done_mask = 4'b1111;
            end else begin
                n_pass_active = 1'b1;
                n_pass_tag = n_held_tag[1:0];
                n_pass_last = 1'b0;
                start_pass = 1'b1;
            end
        end

        // RELEASE
        for (p = 0; p < 4; p = p + 1) begin
            if (sweep_done_mask[p]) begin
                n_held[p] = 1'b0;
                new_release[p] = 1'b1;
                if (n_lat_valid[p] & ~n_capturing[p] & (n_lat_tag[2*p +: 2] == n_held_tag[2*p +: 2]))
                    n_lat_valid[p] = 1'b0;
            end
            // A release waits for a cycle without an arm or an abort to the same partition.
            if (release_pending[p] & ~n_abort[p] & ~n_arm[p])
                n_release[p] = 1'b1;
        end
        n_release_pending = (release_pending & ~n_release) | new_release;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_tag <= 2'd0;
            cur_live <= 1'b0;
            aborted <= 4'd0;
            complete <= 4'd0;
            d_store <= 40'd0;
            arm_next <= 2'd0;
            lat_valid <= 4'd0;
            lat_tag <= 8'd0;
            prev_tag <= 8'd0;
            capturing <= 4'd0;
            queue_count <= 8'd0;
            queue_head <= 8'd0;
            queue_tail <= 8'd0;
            held <= 4'd0;
            held_tag <= 8'd0;
            ready_seen <= 4'd0;
            error_seen <= 4'd0;
            release_pending <= 4'd0;
            pass_active <= 1'b0;
            pass_tag <= 2'd0;
            pass_last <= 1'b0;
            pass_settle <= 2'd0;
            arm <= 4'd0;
            abort <= 4'd0;
            release_spectrum <= 4'd0;
            cancel <= 1'b0;
            cancel_parity <= 1'b0;
            jones_start <= 1'b0;
            jones_delta <= 10'd0;
            ev_written <= 1'b0;
            ev_aborted <= 1'b0;
            ev_dropped <= 1'b0;
            ev_flags <= 7'd0;
            last_d_valid <= 1'b0;
            last_d <= 10'd0;
        end else begin
            cur_tag <= n_cur_tag;
            cur_live <= n_cur_live;
            aborted <= n_aborted;
            complete <= n_complete;
            d_store <= n_d_store;
            arm_next <= n_arm_next;
            lat_valid <= n_lat_valid;
            lat_tag <= n_lat_tag;
            prev_tag <= n_prev_tag;
            capturing <= n_capturing;
            queue_count <= n_queue_count;
            queue_head <= n_queue_head;
            queue_tail <= n_queue_tail;
            held <= n_held;
            held_tag <= n_held_tag;
            ready_seen <= l_ready;
            error_seen <= l_error;
            release_pending <= n_release_pending;
            pass_active <= n_pass_active;
            pass_tag <= n_pass_tag;
            pass_last <= n_pass_last;
            // The start pulse and the Jones gate enable rise together, so jones takes
            // the pulse on the first gated edge.
            jones_start <= start_pass;
            if (start_pass) begin
                jones_delta <= n_d_store[10*n_held_tag[1:0] +: 10];
                pass_settle <= 2'd3;
            end else if (pass_settle != 2'd0) begin
                pass_settle <= pass_settle - 2'd1;
            end
            arm <= n_arm;
            abort <= n_abort;
            release_spectrum <= n_release;
            cancel <= n_cancel;
            cancel_parity <= n_cancel_parity;
            ev_written <= n_written;
            ev_aborted <= n_aborted_event;
            ev_dropped <= n_dropped;
            ev_flags <= n_flags;
            last_d_valid <= n_last_d_valid;
            last_d <= n_last_d;
        end
    end

    // CONFIGURATION RELAY TO THE WEST ARM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_enable <= 1'b0;
            west_step <= 16'd1;
        end else begin
            west_enable <= ctrl_enable;
            west_step <= (ctrl_step == 16'd0) ? 16'd1 : ctrl_step;
        end
    end

    // CLOCK-GATE ENABLES
    // The front gate opens from the registered strobe at the west pins, so the
    // gated units take the pair two stages before it reaches chan_feed.
    integer j;

    reg [3:0] front_tail;
    reg [3:0] jones_tail;
    reg [3:0] result_tail;
    reg [15:0] feed_tail;

    wire front_work = wake_sweep | adc_sweep_start | l_sweep_start | l_running | cur_live | l_trk_busy | trk_busy;
    reg  [3:0] feed_work;
    reg  [15:0] feed_tail_next;
    reg  [3:0] feed_enable_next;

    always @* begin
        for (j = 0; j < 4; j = j + 1) begin
            feed_work[j] = ((j < 2) ? (wake_sweep | adc_sweep_start | l_sweep_start | arm_next[0])
                                    : (wake_state | adc_state_start | l_state_start | arm_next[1])) |
                           capturing[j] | (queue_count[2*j +: 2] != 2'd0) | held[j] |
                           l_done[j] | l_ready[j] | l_error[j] | release_pending[j] |
                           arm[j] | abort[j] | release_spectrum[j] | pass_active;
            feed_tail_next[4*j +: 4] = feed_work[j] ? 4'd15 :
                                       ((feed_tail[4*j +: 4] != 4'd0) ? feed_tail[4*j +: 4] - 4'd1 : 4'd0);
            feed_enable_next[j] = feed_work[j] | (feed_tail[4*j +: 4] != 4'd0);
        end
    end

    // Every gate is open while the core reset is held, so the flops behind it also
    // take their reset values on a clock edge. A simulator triggers the asynchronous
    // reset on its falling edge, and a reset that is low from time zero has none.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_tail <= 4'd0;
            jones_tail <= 4'd0;
            result_tail <= 4'd0;
            feed_tail <= 16'd0;
            front_gate_enable <= 1'b1;
            jones_gate_enable <= 1'b1;
            result_gate_enable <= 1'b1;
            feed_gate_enable <= 4'b1111;
            engine_busy <= 1'b0;
            jones_running <= 1'b0;
        end else begin
            front_tail <= front_work ? 4'd15 : ((front_tail != 4'd0) ? front_tail - 4'd1 : 4'd0);
            jones_tail <= pass_active ? 4'd7 : ((jones_tail != 4'd0) ? jones_tail - 4'd1 : 4'd0);
            result_tail <= (pass_active | result_busy) ? 4'd7 : ((result_tail != 4'd0) ? result_tail - 4'd1 : 4'd0);
            feed_tail <= feed_tail_next;
            front_gate_enable <= front_work | (front_tail != 4'd0) | window_active;
            jones_gate_enable <= pass_active | start_pass | (jones_tail != 4'd0);
            result_gate_enable <= pass_active | start_pass | result_busy | (result_tail != 4'd0);
            feed_gate_enable <= feed_enable_next;
            engine_busy <= front_work | (front_tail != 4'd0);
            jones_running <= pass_active;
        end
    end

endmodule

`default_nettype wire
