// Polyphase Lagrange interpolator with one two-stage multiplier per tap.
`default_nettype none

module interp #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        sample_valid,
    input  wire [13:0] sample_data,
    input  wire        point_valid,
    input  wire        point_accept,
    input  wire [5:0]  point_frac,
    input  wire [15:0] point_weight,
    input  wire        flush,
    output reg         out_valid,
    output reg  [15:0] out_value,
    output reg  [15:0] out_weight
);

    localparam PAIRS = (TAPS + 1) / 2;

    // COEFFICIENT TABLE
    // Lagrange weight of tap t at phase p, scaled by 2^14 and rounded half away from zero.
    function [15:0] lagrange_coef;
        input integer phase;
        input integer tap;
        reg signed [63:0] num;
        reg signed [63:0] den;
        reg signed [63:0] num_abs;
        reg signed [63:0] den_abs;
        reg signed [63:0] quotient;
        reg signed [63:0] position;
        reg signed [63:0] distance;
        integer m;
        integer shift;
        begin
            position = (TAPS / 2 - 1) * 64 + phase;
            num = 1;
            den = 1;
            for (m = 0; m < TAPS; m = m + 1) begin
                if (m != tap) begin
                    num = num * (position - 64 * m);
                    distance = tap - m;
                    den = den * distance;
                end
            end
            shift = 6 * (TAPS - 1) - 14;
            if (shift >= 0) begin
                den = den <<< shift;
            end else begin
                num = num <<< (-shift);
            end
            num_abs = (num < 0) ? -num : num;
            den_abs = (den < 0) ? -den : den;
            quotient = (2 * num_abs + den_abs) / (2 * den_abs);
            if ((num < 0) != (den < 0)) begin
                quotient = -quotient;
            end
            lagrange_coef = quotient[15:0];
        end
    endfunction

    // Smallest signed width that holds every phase of one tap, so outer taps get narrow multipliers.
    // A width fits when the bits above its sign bit are all copies of it.
    function integer coef_width;
        input integer tap;
        reg [15:0] value;
        reg [15:0] upper;
        integer phase;
        integer width;
        begin
            coef_width = 2;
            for (phase = 0; phase < 64; phase = phase + 1) begin
                value = lagrange_coef(phase, tap);
                for (width = 2; width <= 16; width = width + 1) begin
                    upper = value >> (width - 1);
                    if (upper != 16'd0 && upper != (16'hffff >> (width - 1)) && width >= coef_width) begin
                        coef_width = width + 1;
                    end
                end
            end
        end
    endfunction

    // SAMPLE WINDOW
    // Field t holds s[t], field TAPS-1 is the newest sample.
    reg [14*TAPS-1:0] window;

    genvar t;
    genvar p;
    generate
        for (t = 0; t < TAPS; t = t + 1) begin : g_window
            wire [13:0] next;

            if (t == TAPS - 1) begin : g_newest
                assign next = sample_data;
            end else begin : g_older
                assign next = window[14*(t+1) +: 14];
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    window[14*t +: 14] <= 14'd0;
                end else if (sample_valid) begin
                    window[14*t +: 14] <= next;
                end
            end
        end
    endgenerate

    // STAGE 1: SNAPSHOT AND COEFFICIENT LOOKUP
    // Every position loads the snapshot, so the wide load enable comes straight from the pin
    // register. Only an accepted position makes a valid point.
    reg        valid_1;
    reg [15:0] weight_1;
    reg [14*TAPS-1:0] sample_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            weight_1 <= 16'd0;
        end else begin
            valid_1 <= point_accept;
            if (point_valid) begin
                weight_1 <= point_weight;
            end
        end
    end

    generate
        for (t = 0; t < TAPS; t = t + 1) begin : g_lookup
            localparam WIDTH = coef_width(t);

            wire [16*64-1:0] column;
            wire [15:0]      selected;
            reg  [WIDTH-1:0] coef_1;

            for (p = 0; p < 64; p = p + 1) begin : g_phase
                localparam [15:0] VALUE = lagrange_coef(p, t);
                assign column[16*p +: 16] = VALUE;
            end

            assign selected = column[16*point_frac +: 16];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sample_1[14*t +: 14] <= 14'd0;
                    coef_1 <= {WIDTH{1'b0}};
                end else if (point_valid) begin
                    sample_1[14*t +: 14] <= window[14*t +: 14];
                    coef_1 <= selected[WIDTH-1:0];
                end
            end
        end
    endgenerate

    // STAGE 2: PARTIAL PRODUCTS
    // Each product is split on the sample into a signed upper and an unsigned lower 7-bit part.
    reg        valid_2;
    reg [15:0] weight_2;
    reg [23*TAPS-1:0] upper_2;
    reg [23*TAPS-1:0] lower_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            weight_2 <= 16'd0;
        end else begin
            valid_2 <= valid_1 & ~flush;
            weight_2 <= weight_1;
        end
    end

    generate
        for (t = 0; t < TAPS; t = t + 1) begin : g_multiply
            localparam WIDTH = coef_width(t);

            wire signed [WIDTH-1:0] coef;
            wire signed [6:0]  sample_upper;
            wire signed [7:0]  sample_lower;
            wire signed [22:0] upper;
            wire signed [22:0] lower;

            assign coef = g_lookup[t].coef_1;
            assign sample_upper = sample_1[14*t+7 +: 7];
            assign sample_lower = {1'b0, sample_1[14*t +: 7]};
            assign upper = coef * sample_upper;
            assign lower = coef * sample_lower;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    upper_2[23*t +: 23] <= 23'd0;
                    lower_2[23*t +: 23] <= 23'd0;
                end else begin
                    upper_2[23*t +: 23] <= upper;
                    lower_2[23*t +: 23] <= lower;
                end
            end
        end
    endgenerate

    // STAGE 3: PRODUCTS SUMMED IN PAIRS
    reg        valid_3;
    reg [15:0] weight_3;
    reg [31*PAIRS-1:0] pair_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            weight_3 <= 16'd0;
        end else begin
            valid_3 <= valid_2 & ~flush;
            weight_3 <= weight_2;
        end
    end

    generate
        for (t = 0; t < PAIRS; t = t + 1) begin : g_pair
            wire signed [30:0] first;
            wire signed [30:0] second;

            assign first = ($signed(upper_2[23*(2*t) +: 23]) <<< 7) + $signed(lower_2[23*(2*t) +: 23]);

            if (2 * t + 1 < TAPS) begin : g_second
                assign second = ($signed(upper_2[23*(2*t+1) +: 23]) <<< 7) + $signed(lower_2[23*(2*t+1) +: 23]);
            end else begin : g_single
                assign second = 31'sd0;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_3[31*t +: 31] <= 31'd0;
                end else begin
                    pair_3[31*t +: 31] <= first + second;
                end
            end
        end
    endgenerate

    // STAGE 4: SUM, ROUND AND SATURATE
    reg signed [33:0] total;
    reg signed [33:0] scaled;
    integer i;

    always @* begin
        total = 34'sd4096;
        for (i = 0; i < PAIRS; i = i + 1) begin
            total = total + $signed(pair_3[31*i +: 31]);
        end
        scaled = total >>> 13;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_value <= 16'd0;
            out_weight <= 16'd0;
        end else begin
            out_valid <= valid_3 & ~flush;
            out_weight <= weight_3;
            if (scaled > 34'sd32767) begin
                out_value <= 16'h7fff;
            end else if (scaled < -34'sd32768) begin
                out_value <= 16'h8000;
            end else begin
                out_value <= scaled[15:0];
            end
        end
    end

endmodule

`default_nettype wire
