// Radix-2 butterfly with a pipelined complex multiplier, shared with the real split.
`default_nettype none

module butterfly (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        split,          // real-split pre-add for this operand pair
    input  wire        negate,         // twiddle real part is -cosine
    input  wire [31:0] operand_a,      // {re, im}
    input  wire [31:0] operand_b,
    input  wire [14:0] cosine,         // |wr|, one cycle after the operands
    input  wire [14:0] sine,           // -wi
    output wire [31:0] result_a,       // top output, five cycles after the operands
    output wire [31:0] result_k,       // bottom output, or X[k] of a split pair
    output wire [31:0] result_m        // X[512-k] of a split pair
);

    // PRE-ADD
    // The split needs (Zkr + Zmr, Zki - Zmi) and (Zkr - Zmr, Zki + Zmi), so only the
    // two imaginary results change places. The twiddle signs are moved onto the data,
    // so the multipliers see unsigned 15-bit magnitudes:
    //   re = (+-dr) * cosine + di * sine,  im = (+-di) * cosine - dr * sine
    wire signed [16:0] a_real = {operand_a[31], operand_a[31:16]};
    wire signed [16:0] a_imag = {operand_a[15], operand_a[15:0]};
    wire signed [16:0] b_real = {operand_b[31], operand_b[31:16]};
    wire signed [16:0] b_imag = {operand_b[15], operand_b[15:0]};

    wire signed [16:0] real_plus = a_real + b_real;
    wire signed [16:0] real_minus = a_real - b_real;
    wire signed [16:0] real_minus_negated = b_real - a_real;
    wire signed [16:0] imag_plus = a_imag + b_imag;
    wire signed [16:0] imag_plus_negated = -a_imag - b_imag;
    wire signed [16:0] imag_minus = a_imag - b_imag;
    wire signed [16:0] imag_minus_negated = b_imag - a_imag;

    wire signed [16:0] difference_imag = split ? imag_plus : imag_minus;
    wire signed [16:0] difference_imag_negated = split ? imag_plus_negated : imag_minus_negated;

    reg               split_1;
    reg signed [16:0] sum_real_1;
    reg signed [16:0] sum_imag_1;
    reg signed [16:0] real_first_1;    // times cosine
    reg signed [16:0] real_second_1;   // times sine
    reg signed [16:0] imag_first_1;    // times cosine
    reg signed [16:0] imag_second_1;   // times sine

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            split_1 <= 1'b0;
            sum_real_1 <= 17'sd0;
            sum_imag_1 <= 17'sd0;
            real_first_1 <= 17'sd0;
            real_second_1 <= 17'sd0;
            imag_first_1 <= 17'sd0;
            imag_second_1 <= 17'sd0;
        end else begin
            split_1 <= split;
            sum_real_1 <= real_plus;
            sum_imag_1 <= split ? imag_minus : imag_plus;
            real_first_1 <= negate ? real_minus_negated : real_minus;
            real_second_1 <= difference_imag;
            imag_first_1 <= negate ? difference_imag_negated : difference_imag;
            imag_second_1 <= real_minus_negated;
        end
    end

    // MULTIPLIERS
    // Digit selects at stage 2, the middle of the carry-save tree at stage 3, and the
    // tree's last levels reach the stage 4 compressors combinationally.
    wire [33:0] real_sum_3;
    wire [33:0] real_carry_3;
    wire [33:0] imag_sum_3;
    wire [33:0] imag_carry_3;

    multiply_add u_real (
        .clk                (clk),
        .rst_n              (rst_n),
        .first_data         (real_first_1),
        .first_coefficient  (cosine),
        .second_data        (real_second_1),
        .second_coefficient (sine),
        .sum                (real_sum_3),
        .carry              (real_carry_3)
    );

    multiply_add u_imag (
        .clk                (clk),
        .rst_n              (rst_n),
        .first_data         (imag_first_1),
        .first_coefficient  (cosine),
        .second_data        (imag_second_1),
        .second_coefficient (sine),
        .sum                (imag_sum_3),
        .carry              (imag_carry_3)
    );

    reg               split_2;
    reg               split_3;
    reg signed [16:0] sum_real_2;
    reg signed [16:0] sum_real_3;
    reg signed [16:0] sum_imag_2;
    reg signed [16:0] sum_imag_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            split_2 <= 1'b0;
            split_3 <= 1'b0;
            sum_real_2 <= 17'sd0;
            sum_real_3 <= 17'sd0;
            sum_imag_2 <= 17'sd0;
            sum_imag_3 <= 17'sd0;
        end else begin
            split_2 <= split_1;
            split_3 <= split_2;
            sum_real_2 <= sum_real_1;
            sum_real_3 <= sum_real_2;
            sum_imag_2 <= sum_imag_1;
            sum_imag_3 <= sum_imag_2;
        end
    end

    // FINAL COMPRESSORS
    // Both bins of a split pair come from E << 15 plus or minus G, rounded at bit 16 and
    // shifted by 17. The butterfly's bottom output uses the same adders with 2P, which
    // turns its shift by 16 into a shift by 17. Every value fits 34 bits, so the
    // carry-save pairs are added modulo 2^34, and -x is taken as ~x + 1. Each sum with
    // its rounding constant is reduced to two rows here, so stage 5 has a plain adder.
    function [67:0] compress;
        input [33:0] first;
        input [33:0] second;
        input [33:0] third;
        input [33:0] fourth;
        reg   [33:0] partial_sum;
        reg   [33:0] partial_carry;
        begin
            partial_sum = first ^ second ^ third;
            partial_carry = {(first[32:0] & second[32:0]) | (first[32:0] & third[32:0]) | (second[32:0] & third[32:0]), 1'b0};
            compress[33:0] = partial_sum ^ partial_carry ^ fourth;
            compress[67:34] = {(partial_sum[32:0] & partial_carry[32:0]) | (partial_sum[32:0] & fourth[32:0])
                               | (partial_carry[32:0] & fourth[32:0]), 1'b0};
        end
    endfunction

    wire [33:0] even_real_scaled = {{2{sum_real_3[16]}}, sum_real_3, 15'd0};
    wire [33:0] even_imag_scaled = {{2{sum_imag_3[16]}}, sum_imag_3, 15'd0};

    wire [67:0] k_real_rows = split_3 ? compress(even_real_scaled, imag_sum_3, imag_carry_3, 34'h10000)
                                      : compress({real_sum_3[32:0], 1'b0}, {real_carry_3[32:0], 1'b0}, 34'h10000, 34'd0);
    wire [67:0] k_imag_rows = split_3 ? compress(even_imag_scaled, ~real_sum_3, ~real_carry_3, 34'h10002)
                                      : compress({imag_sum_3[32:0], 1'b0}, {imag_carry_3[32:0], 1'b0}, 34'h10000, 34'd0);
    wire [67:0] m_real_rows = compress(even_real_scaled, ~imag_sum_3, ~imag_carry_3, 34'h10002);
    wire [67:0] m_imag_rows = compress(~even_imag_scaled, ~real_sum_3, ~real_carry_3, 34'h10003);

    reg [67:0] k_real_rows_4;
    reg [67:0] k_imag_rows_4;
    reg [67:0] m_real_rows_4;
    reg [67:0] m_imag_rows_4;
    reg signed [16:0] sum_real_4;
    reg signed [16:0] sum_imag_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            k_real_rows_4 <= 68'd0;
            k_imag_rows_4 <= 68'd0;
            m_real_rows_4 <= 68'd0;
            m_imag_rows_4 <= 68'd0;
            sum_real_4 <= 17'sd0;
            sum_imag_4 <= 17'sd0;
        end else begin
            k_real_rows_4 <= k_real_rows;
            k_imag_rows_4 <= k_imag_rows;
            m_real_rows_4 <= m_real_rows;
            m_imag_rows_4 <= m_imag_rows;
            sum_real_4 <= sum_real_3;
            sum_imag_4 <= sum_imag_3;
        end
    end

    // FINAL ADDERS
    wire [33:0] k_real_sum = k_real_rows_4[33:0] + k_real_rows_4[67:34];
    wire [33:0] k_imag_sum = k_imag_rows_4[33:0] + k_imag_rows_4[67:34];
    wire [33:0] m_real_sum = m_real_rows_4[33:0] + m_real_rows_4[67:34];
    wire [33:0] m_imag_sum = m_imag_rows_4[33:0] + m_imag_rows_4[67:34];

    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] && !value[15])
                saturate = 16'h8000;
            else if (!value[16] && value[15])
                saturate = 16'h7fff;
            else
                saturate = value[15:0];
        end
    endfunction

    wire [17:0] top_real = {sum_real_4[16], sum_real_4} + 18'd1;
    wire [17:0] top_imag = {sum_imag_4[16], sum_imag_4} + 18'd1;

    reg [31:0] result_a_5;
    reg [31:0] result_k_5;
    reg [31:0] result_m_5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_a_5 <= 32'd0;
            result_k_5 <= 32'd0;
            result_m_5 <= 32'd0;
        end else begin
            result_a_5 <= {top_real[16:1], top_imag[16:1]};
            result_k_5 <= {saturate(k_real_sum[33:17]), saturate(k_imag_sum[33:17])};
            result_m_5 <= {saturate(m_real_sum[33:17]), saturate(m_imag_sum[33:17])};
        end
    end

    assign result_a = result_a_5;
    assign result_k = result_k_5;
    assign result_m = result_m_5;

endmodule

`default_nettype wire
