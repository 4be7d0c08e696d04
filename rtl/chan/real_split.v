// Real-input split: pair order and bank placement, and the bins 0 and 256.
`default_nettype none

module real_split (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  pair,           // k, 0 for the pair of bins 0 and 256
    output wire [7:0]  word_k,         // bank word of Z[k]
    output wire [7:0]  word_m,         // bank word of Z[512-k]
    output wire        bank_k,
    output wire        same_bank,      // both in one bank: the pair takes two cycles
    output wire        pair_ends,
    input  wire        capture_ends,   // operands hold Z[0] and Z[256]
    input  wire [31:0] operand_a,
    input  wire [31:0] operand_b,
    output wire [31:0] result_zero,
    output wire [31:0] result_half
);

    // PAIR LOCATIONS
    // Z[n] sits at location bitrev9(n), in bank parity(n), word bitrev9(n) >> 1.
    wire [8:0] bin_k = {1'b0, pair};
    wire [8:0] bin_m = pair_ends ? 9'd256 : 9'd0 - bin_k;
    wire [8:0] location_k;
    wire [8:0] location_m;

    genvar index;
    generate
        for (index = 0; index < 9; index = index + 1) begin : g_reverse
            assign location_k[index] = bin_k[8 - index];
            assign location_m[index] = bin_m[8 - index];
        end
    endgenerate

    assign pair_ends = pair == 8'd0;
    assign bank_k = ^bin_k;
    assign same_bank = bank_k == ^bin_m;
    assign word_k = location_k[8:1];
    assign word_m = location_m[8:1];

    // BINS 0 AND 256
    // Only one such pair exists in a split, so one register holds its result until the
    // pipeline reaches the write stage.
    wire [16:0] zero_real = {operand_a[31], operand_a[31:16]};
    wire [16:0] zero_imag = {operand_a[15], operand_a[15:0]};
    wire [16:0] half_real = {operand_b[31], operand_b[31:16]};
    wire [16:0] half_imag = {operand_b[15], operand_b[15:0]};

    wire [16:0] zero_sum = zero_real + zero_imag + 17'd1;
    wire [16:0] half_sum_real = half_real + 17'd1;
    wire [16:0] half_sum_imag = 17'd1 - half_imag;

    reg [15:0] zero_real_result;
    reg [15:0] half_real_result;
    reg [15:0] half_imag_result;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_real_result <= 16'd0;
            half_real_result <= 16'd0;
            half_imag_result <= 16'd0;
        end else if (capture_ends) begin
            zero_real_result <= zero_sum[16:1];
            half_real_result <= half_sum_real[16:1];
            half_imag_result <= half_sum_imag[16:1];
        end
    end

    assign result_zero = {zero_real_result, 16'd0};
    assign result_half = {half_real_result, half_imag_result};

endmodule

`default_nettype wire
