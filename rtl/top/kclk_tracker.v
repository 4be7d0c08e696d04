// K-clock phase tracker that turns grid crossings into resample positions and record points.
`default_nettype none

module kclk_tracker #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] step,              // already forced to at least 1
    input  wire        pair_valid,
    input  wire [10:0] pair_index,
    input  wire [15:0] pair_phase,
    input  wire        pair_parity,
    output reg         pos_valid,
    output reg  [5:0]  pos_frac,
    output reg  [9:0]  pos_point,
    output reg         pos_record,
    output reg         pos_parity,        // sweep of the position
    output reg         ev_valid,          // event group below is valid
    output reg         ev_parity,
    output reg         ev_jump,
    output reg         ev_short,
    output reg         ev_d_valid,
    output reg  [9:0]  ev_d,
    output reg  [1:0]  ev_record_done,
    output reg         ev_sweep_done,
    output wire        busy
);

    // Pairs of the window before and after the crossing interval.
    localparam BEFORE = TAPS / 2;
    localparam AFTER  = TAPS - TAPS / 2 - 1;
    localparam FIRST  = BEFORE;
    localparam LAST   = 1023 - AFTER;
    localparam HIST   = (AFTER > 0) ? AFTER : 1;
    localparam [1:0]  TAIL_STEPS = AFTER[1:0];
    localparam [11:0] TAIL_START = 2048 - AFTER;
    localparam [10:0] TAIL_FIRST = TAIL_START[10:0];

    integer n;

    // PHASE HISTORY
    // The phase of pair I is processed when pair I + AFTER arrives, so that every
    // position reaches the partition after the newest sample of its window.
    reg [15:0] history [0:HIST-1];
    reg [1:0]  tail_left;
    reg        tail_slot;
    reg [10:0] tail_index;

    wire        real_slot  = pair_valid & (pair_index >= AFTER);
    wire        tail_step  = (tail_left != 2'd0) & tail_slot;
    wire [15:0] slot_phase = (AFTER == 0) ? pair_phase : history[HIST-1];
    wire [10:0] slot_index = tail_step ? tail_index : pair_index - AFTER;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (n = 0; n < HIST; n = n + 1)
                history[n] <= 16'd0;
            tail_left <= 2'd0;
            tail_slot <= 1'b0;
            tail_index <= 11'd0;
        end else begin
            if (pair_valid | tail_step) begin
                history[0] <= pair_phase;
                for (n = 1; n < HIST; n = n + 1)
                    history[n] <= history[n-1];
            end

            // Pairs 2048 - AFTER to 2047 have no later pair, so they run as tail steps.
            if (pair_valid & (pair_index == 11'd2047) & (AFTER > 0)) begin
                tail_left <= TAIL_STEPS;
                tail_slot <= 1'b0;
                tail_index <= TAIL_FIRST;
            end else if (pair_valid) begin
                tail_left <= 2'd0;
            end else if (tail_left != 2'd0) begin
                tail_slot <= ~tail_slot;
                if (tail_step) begin
                    tail_left <= tail_left - 2'd1;
                    tail_index <= tail_index + 11'd1;
                end
            end
        end
    end

    // STAGE P: SLOT
    reg        p_valid;
    reg [10:0] p_index;
    reg [15:0] p_phase;
    reg        p_parity;
    reg [15:0] p_delta;
    reg [18:0] p_less_one;                // STEP - delta
    reg [18:0] p_less_two;                // 2 STEP - delta
    reg [15:0] prev_phase;
    reg [15:0] sweep_step;

    wire [15:0] selected_phase = (tail_step | (AFTER > 0)) ? slot_phase : pair_phase;

    // With a phase history, the slot difference is formed a cycle ahead from the next
    // values of both registers, so that STEP - delta is the only adder before p_less_one.
    reg  [15:0] delta_ahead;
    wire [15:0] history_shift_in;
    wire [15:0] slot_phase_next = (pair_valid | tail_step) ? history_shift_in : history[HIST-1];
    wire [15:0] prev_phase_next = p_valid ? p_phase : prev_phase;
    wire [15:0] slot_delta      = (AFTER > 0) ? delta_ahead : selected_phase - prev_phase;

    generate
        if (HIST > 1) begin : deep
            assign history_shift_in = history[HIST-2];
        end else begin : shallow
            assign history_shift_in = pair_phase;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            delta_ahead <= 16'd0;
        else
            delta_ahead <= slot_phase_next - prev_phase_next;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_valid <= 1'b0;
            p_delta <= 16'd0;
            p_less_one <= 19'd0;
            p_less_two <= 19'd0;
            p_index <= 11'd0;
            p_phase <= 16'd0;
            p_parity <= 1'b0;
        end else begin
            p_valid <= real_slot | tail_step;
            p_index <= slot_index;
            p_phase <= selected_phase;
            p_delta <= slot_delta;
            p_less_one <= {3'd0, sweep_step} - {{3{slot_delta[15]}}, slot_delta};
            p_less_two <= {2'd0, sweep_step, 1'b0} - {{3{slot_delta[15]}}, slot_delta};
            if (pair_valid)
                p_parity <= pair_parity;
        end
    end

    // STAGE D: PHASE DIFFERENCE
    // rest is nextG - U, the distance from the unwrapped phase to the next grid line.
    reg        d_valid;
    reg [10:0] d_index;
    reg [15:0] d_delta;
    reg        d_parity;
    reg [31:0] rest;
    reg        halted;

    // The rest after each possible crossing count is formed here, a stage before
    // the count is known, so the update is a compare and a select. Each of these
    // sums is registered as a low half with its carry and both upper halves, and
    // the carry picks the upper half in the next stage.
    wire [31:0] delta_wide = {{16{p_delta[15]}}, p_delta};
    wire [31:0] single_addend = {{13{p_less_one[18]}}, p_less_one};
    wire [31:0] double_addend = {{13{p_less_two[18]}}, p_less_two};
    wire [31:0] zero_addend = ~delta_wide;

    reg [16:0] one_low;
    reg [15:0] one_high;
    reg [15:0] one_high_carry;
    reg [16:0] two_low;
    reg [15:0] two_high;
    reg [15:0] two_high_carry;
    reg [16:0] zero_low;
    reg [15:0] zero_high;
    reg [15:0] zero_high_carry;
    reg [16:0] single_low;
    reg [15:0] single_high;
    reg [15:0] single_high_carry;
    reg [16:0] double_low;
    reg [15:0] double_high;
    reg [15:0] double_high_carry;

    wire [31:0] rest_one = {one_low[16] ? one_high_carry : one_high, one_low[15:0]};
    wire [31:0] rest_two = {two_low[16] ? two_high_carry : two_high, two_low[15:0]};
    wire [31:0] rest_zero = {zero_low[16] ? zero_high_carry : zero_high, zero_low[15:0]};
    wire [31:0] rest_single = {single_low[16] ? single_high_carry : single_high, single_low[15:0]};
    wire [31:0] rest_double = {double_low[16] ? double_high_carry : double_high, double_low[15:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            d_index <= 11'd0;
            d_delta <= 16'd0;
            d_parity <= 1'b0;
            prev_phase <= 16'd0;
            sweep_step <= 16'd1;
            one_low <= 17'd0;
            one_high <= 16'd0;
            one_high_carry <= 16'd0;
            two_low <= 17'd0;
            two_high <= 16'd0;
            two_high_carry <= 16'd0;
            zero_low <= 17'd0;
            zero_high <= 16'd0;
            zero_high_carry <= 16'd0;
            single_low <= 17'd0;
            single_high <= 16'd0;
            single_high_carry <= 16'd0;
            double_low <= 17'd0;
            double_high <= 16'd0;
            double_high_carry <= 16'd0;
        end else begin
            d_valid <= p_valid & (p_index != 11'd0);
            d_index <= p_index;
            d_delta <= p_delta;
            d_parity <= p_parity;
            one_low <= {1'b0, rest[15:0]} + {1'b0, sweep_step};
            one_high <= rest[31:16];
            one_high_carry <= rest[31:16] + 16'd1;
            two_low <= {1'b0, rest[15:0]} + {1'b0, sweep_step[14:0], 1'b0};
            two_high <= rest[31:16] + {15'd0, sweep_step[15]};
            two_high_carry <= rest[31:16] + {15'd0, sweep_step[15]} + 16'd1;
            zero_low <= {1'b0, rest[15:0]} + {1'b0, zero_addend[15:0]} + 17'd1;
            zero_high <= rest[31:16] + zero_addend[31:16];
            zero_high_carry <= rest[31:16] + zero_addend[31:16] + 16'd1;
            single_low <= {1'b0, rest[15:0]} + {1'b0, single_addend[15:0]};
            single_high <= rest[31:16] + single_addend[31:16];
            single_high_carry <= rest[31:16] + single_addend[31:16] + 16'd1;
            double_low <= {1'b0, rest[15:0]} + {1'b0, double_addend[15:0]};
            double_high <= rest[31:16] + double_addend[31:16];
            double_high_carry <= rest[31:16] + double_addend[31:16] + 16'd1;
            if (p_valid)
                prev_phase <= p_phase;
            if (p_valid & (p_index == 11'd0))
                sweep_step <= step;
        end
    end

    // STAGE X: CROSSINGS
    wire        delta_positive = ~d_delta[15] & (d_delta != 16'd0);
    wire        cross_one   = delta_positive & (rest[31:15] == 17'd0) & (rest[14:0] < d_delta[14:0]);
    wire        cross_two   = delta_positive & (rest_one[31:15] == 17'd0) & (rest_one[14:0] < d_delta[14:0]);
    wire        cross_three = delta_positive & (rest_two[31:15] == 17'd0) & (rest_two[14:0] < d_delta[14:0]);

    wire [31:0] rest_next   = cross_two ? rest_double : (cross_one ? rest_single : rest_zero);

    reg         x_valid;
    reg  [10:0] x_index;
    reg         x_parity;
    reg         x_one;
    reg         x_two;
    reg         x_three;
    reg  [14:0] x_remainder_one;
    reg  [14:0] x_remainder_two;
    reg  [14:0] x_divisor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rest <= 32'd1;
            x_valid <= 1'b0;
            x_index <= 11'd0;
            x_parity <= 1'b0;
            x_one <= 1'b0;
            x_two <= 1'b0;
            x_three <= 1'b0;
            x_remainder_one <= 15'd0;
            x_remainder_two <= 15'd0;
            x_divisor <= 15'd1;
        end else begin
            if (p_valid & (p_index == 11'd0))
                rest <= {16'd0, step};
            else if (d_valid)
                rest <= rest_next;
            x_valid <= d_valid;
            x_index <= d_index;
            x_parity <= d_parity;
            x_one <= cross_one;
            x_two <= cross_two;
            x_three <= cross_three;
            x_remainder_one <= rest[14:0];
            x_remainder_two <= rest_one[14:0];
            x_divisor <= d_delta[14:0];
        end
    end

    // STAGE R: RECORD POINTS
    wire        x_state  = x_index[10];
    wire [9:0]  x_local  = x_index[9:0];
    wire        eligible = (x_local >= FIRST) & (x_local <= LAST);
    wire        block_end = (x_local == LAST);
    wire        x_live   = x_valid & ~halted;

    reg  [10:0] count0;
    reg  [10:0] count1;
    reg  [9:0]  grid;
    reg  [9:0]  grid_first;

    wire [10:0] count_now  = x_state ? count1 : count0;
    wire        take_one   = x_live & x_one & ~x_three & eligible & (count_now < 11'd1024);
    wire        take_two   = x_live & x_two & ~x_three & eligible & (count_now < 11'd1023);
    wire [10:0] count_plus_one = count_now + 11'd1;
    wire [10:0] count_plus_two = count_now + 11'd2;
    wire [10:0] count_next = (take_one & take_two) ? count_plus_two
                           : (take_one | take_two) ? count_plus_one
                           : count_now;
    wire        jump       = x_live & x_three;
    wire        short      = x_live & ~jump & block_end & (count_next < 11'd1024);
    wire        first_point = take_one & (count_now == 11'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count0 <= 11'd0;
            count1 <= 11'd0;
            grid <= 10'd0;
            grid_first <= 10'd0;
            halted <= 1'b0;
        end else begin
            if (p_valid & (p_index == 11'd0)) begin
                count0 <= 11'd0;
                count1 <= 11'd0;
                grid <= 10'd0;
                halted <= 1'b0;
            end else if (x_live) begin
                grid <= grid + {9'd0, x_one} + {9'd0, x_two};
                if (x_state)
                    count1 <= count_next;
                else
                    count0 <= count_next;
                if (first_point & ~x_state)
                    grid_first <= grid;
                if (jump | short)
                    halted <= 1'b1;
            end
        end
    end

    // EVENTS
    // A jump or a short record found on pair 2,047 aborts the sweep, so that pair does
    // not complete it. A short record falls on pair 2,047 only where state 1's last
    // eligible pair is pair 2,047 (LAST 1023, TAPS 2); at other TAPS it is found on an
    // earlier pair and halts the tracker, and the event logic has no short term.
    generate
        if (LAST == 1023) begin : g_short_on_last
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ev_valid <= 1'b0;
                    ev_parity <= 1'b0;
                    ev_jump <= 1'b0;
                    ev_short <= 1'b0;
                    ev_d_valid <= 1'b0;
                    ev_d <= 10'd0;
                    ev_sweep_done <= 1'b0;
                end else begin
                    ev_valid <= x_live;
                    ev_parity <= p_parity;
                    ev_jump <= jump;
                    ev_short <= short;
                    ev_d_valid <= first_point & x_state;
                    ev_d <= grid - grid_first;
                    ev_sweep_done <= x_live & ~jump & ~short & (x_index == 11'd2047);
                end
            end
        end else begin : g_short_before_last
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ev_valid <= 1'b0;
                    ev_parity <= 1'b0;
                    ev_jump <= 1'b0;
                    ev_short <= 1'b0;
                    ev_d_valid <= 1'b0;
                    ev_d <= 10'd0;
                    ev_sweep_done <= 1'b0;
                end else begin
                    ev_valid <= x_live;
                    ev_parity <= p_parity;
                    ev_jump <= jump;
                    ev_short <= short;
                    ev_d_valid <= first_point & x_state;
                    ev_d <= grid - grid_first;
                    ev_sweep_done <= x_live & ~jump & (x_index == 11'd2047);
                end
            end
        end
    endgenerate

    // DIVIDERS
    // Both fractions divide rest * 64 by delta with rest < delta, one quotient bit a cycle.
    reg  [2:0]  div_cycle;
    reg  [14:0] div_divisor;
    reg  [14:0] rem_one;
    reg  [14:0] rem_two;
    reg  [4:0]  quo_one;
    reg  [4:0]  quo_two;
    reg         div_take_two;
    reg  [9:0]  div_point;
    reg         div_record;
    reg         div_parity;
    wire        div_last = (div_cycle == 3'd1);

    function [20:0] divide_step;
        input [14:0] remainder;
        input [14:0] divisor;
        input [4:0]  quotient_low;
        reg   [15:0] doubled;
        begin
            doubled = {remainder, 1'b0};
            if (doubled >= {1'b0, divisor}) begin
                doubled = doubled - {1'b0, divisor};
                divide_step = {doubled[14:0], quotient_low, 1'b1};
            end else begin
                divide_step = {doubled[14:0], quotient_low, 1'b0};
            end
        end
    endfunction

    wire [20:0] step_one = divide_step(rem_one, div_divisor, quo_one);
    wire [20:0] step_two = divide_step(rem_two, div_divisor, quo_two);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_cycle <= 3'd0;
            div_divisor <= 15'd1;
            rem_one <= 15'd0;
            rem_two <= 15'd0;
            quo_one <= 5'd0;
            quo_two <= 5'd0;
            div_take_two <= 1'b0;
            div_point <= 10'd0;
            div_record <= 1'b0;
            div_parity <= 1'b0;
        end else begin
            if (take_one) begin
                div_cycle <= 3'd6;
                div_divisor <= x_divisor;
                rem_one <= x_remainder_one;
                rem_two <= x_remainder_two;
                quo_one <= 5'd0;
                quo_two <= 5'd0;
                div_take_two <= take_two;
                div_point <= count_now[9:0];
                div_record <= x_state;
                div_parity <= x_parity;
            end else if (div_cycle != 3'd0) begin
                div_cycle <= div_cycle - 3'd1;
                rem_one <= step_one[20:6];
                rem_two <= step_two[20:6];
                quo_one <= step_one[4:0];
                quo_two <= step_two[4:0];
            end
        end
    end

    // POSITIONS
    // The second crossing of an interval leaves one cycle after the first, because
    // each needs its own window table read.
    reg        second_pending;
    reg [5:0]  second_frac;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pos_valid <= 1'b0;
            pos_frac <= 6'd0;
            pos_point <= 10'd0;
            pos_record <= 1'b0;
            pos_parity <= 1'b0;
            second_pending <= 1'b0;
            second_frac <= 6'd0;
            ev_record_done <= 2'b00;
        end else begin
            ev_record_done <= 2'b00;
            if (div_last) begin
                pos_valid <= 1'b1;
                pos_frac <= step_one[5:0];
                pos_point <= div_point;
                pos_record <= div_record;
                pos_parity <= div_parity;
                second_pending <= div_take_two;
                second_frac <= step_two[5:0];
                if (div_point == 10'd1023)
                    ev_record_done[div_record] <= 1'b1;
            end else if (second_pending) begin
                pos_valid <= 1'b1;
                pos_frac <= second_frac;
                pos_point <= pos_point + 10'd1;
                second_pending <= 1'b0;
                if (pos_point == 10'd1022)
                    ev_record_done[pos_record] <= 1'b1;
            end else begin
                pos_valid <= 1'b0;
            end
        end
    end

    assign busy = p_valid | d_valid | (div_cycle != 3'd0) | x_valid | second_pending | pos_valid | (tail_left != 2'd0);

endmodule

`default_nettype wire
