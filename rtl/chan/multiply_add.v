// Carry-save sum of two signed 17-bit by unsigned 15-bit Booth products, two cycles deep.
`default_nettype none

module multiply_add (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [16:0] first_data,
    input  wire [14:0] first_coefficient,
    input  wire [16:0] second_data,
    input  wire [14:0] second_coefficient,
    output wire [33:0] sum,
    output wire [33:0] carry
);

    localparam ROWS = 19;
    localparam LEVELS = 6;
    localparam SPLIT_LEVEL = 3;   // tree levels before the middle register

    function integer rows_at;
        input integer level;
        integer count;
        integer step;
        begin
            count = ROWS;
            for (step = 0; step < level; step = step + 1)
                count = 2 * (count / 3) + count % 3;
            rows_at = count;
        end
    endfunction

    // DIGIT SELECTS
    // Radix-4 Booth digits of each coefficient select 0, x or 2x, inverted for a negative
    // digit with the +1 in a row of its own. The selects and the data are registered here,
    // so the coefficient register drives a few decoders and not every partial product.
    wire [16:0] first_bits = {1'b0, first_coefficient, 1'b0};    // c[15:-1]
    wire [16:0] second_bits = {1'b0, second_coefficient, 1'b0};

    reg  [16:0] first_data_1;
    reg  [16:0] second_data_1;
    reg  [7:0]  first_one_1;
    reg  [7:0]  first_two_1;
    reg  [7:0]  first_negative_1;
    reg  [7:0]  second_one_1;
    reg  [7:0]  second_two_1;
    reg  [7:0]  second_negative_1;

    integer digit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_data_1 <= 17'd0;
            second_data_1 <= 17'd0;
            first_one_1 <= 8'd0;
            first_two_1 <= 8'd0;
            first_negative_1 <= 8'd0;
            second_one_1 <= 8'd0;
            second_two_1 <= 8'd0;
            second_negative_1 <= 8'd0;
        end else begin
            first_data_1 <= first_data;
            second_data_1 <= second_data;
            for (digit = 0; digit < 8; digit = digit + 1) begin
                first_one_1[digit] <= first_bits[2 * digit + 1] ^ first_bits[2 * digit];
                first_two_1[digit] <= (first_bits[2 * digit +: 3] == 3'b011) || (first_bits[2 * digit +: 3] == 3'b100);
                first_negative_1[digit] <= first_bits[2 * digit + 2];
                second_one_1[digit] <= second_bits[2 * digit + 1] ^ second_bits[2 * digit];
                second_two_1[digit] <= (second_bits[2 * digit +: 3] == 3'b011) || (second_bits[2 * digit +: 3] == 3'b100);
                second_negative_1[digit] <= second_bits[2 * digit + 2];
            end
        end
    end

    // PARTIAL PRODUCTS
    // The sign bit of each 18-bit row is inverted and the rows' sign weights are added
    // back as one constant row, so no row is sign-extended.
    wire [33:0] product_rows [0:ROWS-1];
    wire [17:0] first_single = {first_data_1[16], first_data_1};
    wire [17:0] first_double = {first_data_1, 1'b0};
    wire [17:0] second_single = {second_data_1[16], second_data_1};
    wire [17:0] second_double = {second_data_1, 1'b0};
    wire [33:0] first_negative;
    wire [33:0] second_negative;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : g_rows
            wire [17:0] first_magnitude = (first_single & {18{first_one_1[index]}}) | (first_double & {18{first_two_1[index]}});
            wire [17:0] second_magnitude = (second_single & {18{second_one_1[index]}}) | (second_double & {18{second_two_1[index]}});
            wire [17:0] first_row = first_magnitude ^ {18{first_negative_1[index]}};
            wire [17:0] second_row = second_magnitude ^ {18{second_negative_1[index]}};

            assign product_rows[index] = {16'd0, ~first_row[17], first_row[16:0]} << (2 * index);
            assign product_rows[8 + index] = {16'd0, ~second_row[17], second_row[16:0]} << (2 * index);
            assign first_negative[2 * index] = first_negative_1[index];
            assign first_negative[2 * index + 1] = 1'b0;
            assign second_negative[2 * index] = second_negative_1[index];
            assign second_negative[2 * index + 1] = 1'b0;
        end
    endgenerate

    assign first_negative[33:16] = 18'd0;
    assign second_negative[33:16] = 18'd0;
    assign product_rows[16] = first_negative;
    assign product_rows[17] = second_negative;
    assign product_rows[18] = 34'h2aaac0000;  // -2 * sum of 2^(17 + 2i), i = 0 to 7, modulo 2^34

    // CARRY-SAVE TREE
    // The rows left after SPLIT_LEVEL levels are registered, the rest of the tree feeds
    // the caller combinationally.
    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam COUNT = rows_at(level);
            localparam GROUPS = COUNT / 3;
            wire [33:0] rows [0:COUNT-1];
            wire [33:0] next [0:rows_at(level + 1)-1];

            if (level == 0) begin : g_first
                for (group = 0; group < COUNT; group = group + 1) begin : g_copy
                    assign rows[group] = product_rows[group];
                end
            end else if (level == SPLIT_LEVEL) begin : g_middle
                for (group = 0; group < COUNT; group = group + 1) begin : g_copy
                    reg [33:0] middle_2;

                    always @(posedge clk or negedge rst_n) begin
                        if (!rst_n)
                            middle_2 <= 34'd0;
                        else
                            middle_2 <= g_level[level - 1].next[group];
                    end

                    assign rows[group] = middle_2;
                end
            end else begin : g_later
                for (group = 0; group < COUNT; group = group + 1) begin : g_copy
                    assign rows[group] = g_level[level - 1].next[group];
                end
            end

            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [33:0] x = rows[3 * group];
                wire [33:0] y = rows[3 * group + 1];
                wire [33:0] z = rows[3 * group + 2];
                assign next[2 * group] = x ^ y ^ z;
                assign next[2 * group + 1] = {(x[32:0] & y[32:0]) | (x[32:0] & z[32:0]) | (y[32:0] & z[32:0]), 1'b0};
            end
            for (rest = 0; rest < COUNT - 3 * GROUPS; rest = rest + 1) begin : g_rest
                assign next[2 * GROUPS + rest] = rows[3 * GROUPS + rest];
            end
        end
    endgenerate

    assign sum = g_level[LEVELS - 1].next[0];
    assign carry = g_level[LEVELS - 1].next[1];

endmodule

`default_nettype wire
