// Centre registers that feed samples, positions, coefficients and commands to the four partitions.
`default_nettype none

module chan_feed (
    input  wire         clk,               // ungated, command path
    input  wire         feed_clk,          // gated front clock, data path
    input  wire         rst_n,
    input  wire         sweep_start,
    input  wire         sweep_parity,
    input  wire         cancel,
    input  wire         cancel_parity,
    input  wire         pair_valid,
    input  wire         pair_state,
    input  wire [13:0]  pair_data0,
    input  wire [13:0]  pair_data1,
    input  wire         coef_valid,
    input  wire [5:0]   coef_frac,
    input  wire [15:0]  coef_value,
    input  wire         coef_record,
    input  wire         coef_parity,
    input  wire [3:0]   arm,
    input  wire [3:0]   release_spectrum,
    input  wire [3:0]   abort,
    output reg  [3:0]   smp_valid,
    output reg  [55:0]  smp_data,          // partition p in bits [14p+13:14p]
    output reg  [3:0]   pos_valid,
    output reg  [23:0]  pos_frac,          // partition p in bits [6p+5:6p]
    output reg  [63:0]  pos_coef,          // partition p in bits [16p+15:16p]
    output reg  [3:0]   ctl_arm,
    output reg  [3:0]   ctl_release,
    output reg  [3:0]   ctl_abort
);

    // SAMPLE DELAY
    // Samples run five cycles behind the pair so that the positions computed from
    // the same pair land between this sample and the next one.
    localparam STAGES = 5;
    localparam WIDTH  = 30;

    reg [STAGES*WIDTH-1:0] delay_line;

    wire [WIDTH-1:0] delay_in = {pair_valid, pair_state, pair_data1, pair_data0};
    wire [WIDTH-1:0] delayed  = delay_line[STAGES*WIDTH-1 -: WIDTH];

    always @(posedge feed_clk or negedge rst_n) begin
        if (!rst_n)
            delay_line <= {STAGES*WIDTH{1'b0}};
        else
            delay_line <= {delay_line[(STAGES-1)*WIDTH-1:0], delay_in};
    end

    wire        delay_valid = delayed[29];
    wire        delay_state = delayed[28];
    wire [13:0] delay_data1 = delayed[27:14];
    wire [13:0] delay_data0 = delayed[13:0];

    // STALE POSITIONS
    // Positions of a cancelled sweep can still be in the tracker or the window stage
    // when the next sweep is armed. They are dropped here, from the cycle of the
    // cancel until the next sweep of the same parity starts, so that none reaches a
    // partition after its abort.
    reg  [1:0] dead;

    wire coef_dead = dead[coef_parity] | (cancel & (cancel_parity == coef_parity));
    wire coef_live = coef_valid & ~coef_dead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dead <= 2'b00;
        end else begin
            if (sweep_start)
                dead[sweep_parity] <= 1'b0;
            if (cancel)
                dead[cancel_parity] <= 1'b1;
        end
    end

    // CENTRE DATA REGISTERS
    always @(posedge feed_clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid <= 4'd0;
            smp_data <= 56'd0;
            pos_valid <= 4'd0;
            pos_frac <= 24'd0;
            pos_coef <= 64'd0;
        end else begin
            smp_valid[0] <= delay_valid & ~delay_state;
            smp_valid[1] <= delay_valid & ~delay_state;
            smp_valid[2] <= delay_valid & delay_state;
            smp_valid[3] <= delay_valid & delay_state;
            smp_data[13:0]  <= delay_data0;
            smp_data[27:14] <= delay_data1;
            smp_data[41:28] <= delay_data0;
            smp_data[55:42] <= delay_data1;
            pos_valid[0] <= coef_live & ~coef_record;
            pos_valid[1] <= coef_live & ~coef_record;
            pos_valid[2] <= coef_live & coef_record;
            pos_valid[3] <= coef_live & coef_record;
            pos_frac <= {4{coef_frac}};
            pos_coef <= {4{coef_value}};
        end
    end

    // CENTRE COMMAND REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctl_arm <= 4'd0;
            ctl_release <= 4'd0;
            ctl_abort <= 4'd0;
        end else begin
            ctl_arm <= arm;
            ctl_release <= release_spectrum;
            ctl_abort <= abort;
        end
    end

endmodule

`default_nettype wire
