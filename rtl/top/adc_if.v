// West port registers with sweep framing, pair numbering and strobe checks.
`default_nettype none

module adc_if (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,            // CTRL.enable, relayed at the centre
    input  wire        cancel,            // stop the sweep of parity cancel_parity
    input  wire        cancel_parity,
    input  wire        adc_valid,
    input  wire [13:0] adc_data0,
    input  wire [13:0] adc_data1,
    input  wire [15:0] kclk_phase,
    input  wire        adc_sweep,
    input  wire        adc_state,
    output wire        wake_sweep,        // registered adc_sweep, opens the unit gates
    output wire        wake_state,        // registered adc_state, opens the state 1 feed gates
    output reg         pair_valid,
    output reg  [10:0] pair_index,
    output reg  [13:0] pair_data0,
    output reg  [13:0] pair_data1,
    output reg  [15:0] pair_phase,
    output reg         pair_parity,
    output reg         sweep_start,
    output reg         state_start,
    output reg         sweep_abort,       // the running sweep ends here
    output reg         err_framing,
    output reg         err_spacing,
    output reg         err_extra,
    output wire        running
);

    localparam IDLE = 2'd0;
    localparam RUN  = 2'd1;
    localparam DONE = 2'd2;
    localparam HALT = 2'd3;

    // PORT REGISTERS
    reg        valid_q;
    reg [13:0] data0_q;
    reg [13:0] data1_q;
    reg [15:0] phase_q;
    reg        sweep_q;
    reg        state_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
            data0_q <= 14'd0;
            data1_q <= 14'd0;
            phase_q <= 16'd0;
            sweep_q <= 1'b0;
            state_q <= 1'b0;
        end else begin
            valid_q <= adc_valid;
            data0_q <= adc_data0;
            data1_q <= adc_data1;
            phase_q <= kclk_phase;
            sweep_q <= adc_sweep;
            state_q <= adc_state;
        end
    end

    // A sweep being captured when the engine is disabled runs to its end, so its
    // pairs stay accepted; only a new sweep needs the enable.
    wire capturing;

    assign wake_sweep = valid_q & sweep_q & enable;
    assign wake_state = valid_q & state_q & (enable | capturing);

    // PAIR SPACING
    reg [3:0] gap;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gap <= 4'd10;
        else if (valid_q)
            gap <= 4'd1;
        else if (gap != 4'd10)
            gap <= gap + 4'd1;
    end

    // FRAMING
    reg  [1:0]  mode;
    reg  [10:0] next_index;
    reg         parity;

    assign capturing = (mode == RUN);

    // With the engine disabled, adc_sweep during a capture still ends that sweep as a
    // framing error, but no new sweep starts.
    wire accept      = valid_q & (enable | capturing);
    wire too_close   = accept & (gap != 4'd10);
    wire both_strobe = accept & ~too_close & sweep_q & state_q;
    wire sweep_mark  = accept & ~too_close & sweep_q & ~state_q;
    wire new_sweep   = sweep_mark & enable;
    wire in_sweep    = accept & ~too_close & ~sweep_q & capturing;
    wire state_bad   = in_sweep & ((next_index == 11'd1024) != state_q);
    wire take        = in_sweep & ~state_bad;
    wire extra       = accept & ~too_close & ~sweep_q & (mode == DONE);
    wire cut         = capturing & (too_close | both_strobe | sweep_mark | state_bad);
    wire cancelled   = cancel & (cancel_parity == parity) & (capturing | (mode == DONE));

    assign running = capturing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= IDLE;
            next_index <= 11'd0;
            parity <= 1'b0;
        end else begin
            if (new_sweep) begin
                mode <= RUN;
                next_index <= 11'd1;
                parity <= ~parity;
            end else if (cut) begin
                mode <= HALT;
            end else if (take) begin
                next_index <= next_index + 11'd1;
                if (next_index == 11'd2047)
                    mode <= DONE;
            end else if (cancelled) begin
                mode <= HALT;
            end
        end
    end

    // STAGE 1 OUTPUTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_index <= 11'd0;
            pair_data0 <= 14'd0;
            pair_data1 <= 14'd0;
            pair_phase <= 16'd0;
            pair_parity <= 1'b0;
            sweep_start <= 1'b0;
            state_start <= 1'b0;
            sweep_abort <= 1'b0;
            err_framing <= 1'b0;
            err_spacing <= 1'b0;
            err_extra <= 1'b0;
        end else begin
            pair_valid <= new_sweep | take;
            pair_index <= new_sweep ? 11'd0 : next_index;
            pair_data0 <= data0_q;
            pair_data1 <= data1_q;
            pair_phase <= phase_q;
            pair_parity <= new_sweep ? ~parity : parity;
            sweep_start <= new_sweep;
            state_start <= take & (next_index == 11'd1024);
            sweep_abort <= cut;
            err_framing <= both_strobe | state_bad | (sweep_mark & capturing);
            err_spacing <= too_close;
            err_extra <= extra;
        end
    end

endmodule

`default_nettype wire
