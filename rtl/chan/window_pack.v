// Window multiply, rounding to 16 bits and packing of four points per capture word.
`default_nettype none

module window_pack (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [15:0] in_value,
    input  wire [15:0] in_weight,
    input  wire        flush,
    output reg         cap_wr,
    output reg  [7:0]  cap_addr,
    output reg  [15:0] cap_point,
    output reg  [3:0]  cap_lane,
    output reg         record_written
);

    // STAGE 1: PARTIAL PRODUCTS
    // The unsigned weight is split into two bytes. The eight sign-extended rows of each
    // byte product are reduced to carry-save form, and the carry-propagate adds are the
    // next stage.
    function [47:0] byte_product;
        input [15:0] multiplicand;
        input [7:0]  multiplier;
        reg   [23:0] rows [0:7];
        reg   [23:0] level_1 [0:5];
        reg   [23:0] level_2 [0:3];
        reg   [23:0] level_3 [0:2];
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                rows[bit_index] = ({{8{multiplicand[15]}}, multiplicand} & {24{multiplier[bit_index]}}) << bit_index;
            level_1[0] = rows[0] ^ rows[1] ^ rows[2];
            level_1[1] = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
            level_1[2] = rows[3] ^ rows[4] ^ rows[5];
            level_1[3] = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
            level_1[4] = rows[6];
            level_1[5] = rows[7];
            level_2[0] = level_1[0] ^ level_1[1] ^ level_1[2];
            level_2[1] = ((level_1[0] & level_1[1]) | (level_1[0] & level_1[2]) | (level_1[1] & level_1[2])) << 1;
            level_2[2] = level_1[3] ^ level_1[4] ^ level_1[5];
            level_2[3] = ((level_1[3] & level_1[4]) | (level_1[3] & level_1[5]) | (level_1[4] & level_1[5])) << 1;
            level_3[0] = level_2[0] ^ level_2[1] ^ level_2[2];
            level_3[1] = ((level_2[0] & level_2[1]) | (level_2[0] & level_2[2]) | (level_2[1] & level_2[2])) << 1;
            level_3[2] = level_2[3];
            byte_product[23:0] = level_3[0] ^ level_3[1] ^ level_3[2];
            byte_product[47:24] = ((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1;
        end
    endfunction

    reg        valid_0;
    reg [47:0] upper_0;   // {carry, sum}
    reg [47:0] lower_0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            upper_0 <= 48'd0;
            lower_0 <= 48'd0;
        end else begin
            valid_0 <= in_valid & ~flush;
            upper_0 <= byte_product(in_value, in_weight[15:8]);
            lower_0 <= byte_product(in_value, in_weight[7:0]);
        end
    end

    // STAGE 2: BYTE PRODUCTS
    wire [23:0] upper = upper_0[23:0] + upper_0[47:24];
    wire [23:0] lower = lower_0[23:0] + lower_0[47:24];

    reg        valid_1;
    reg [23:0] upper_1;
    reg [23:0] lower_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            upper_1 <= 24'd0;
            lower_1 <= 24'd0;
        end else begin
            valid_1 <= valid_0 & ~flush;
            upper_1 <= upper;
            lower_1 <= lower;
        end
    end

    // STAGE 3: ROUND, SATURATE AND ADDRESS
    wire signed [32:0] product;
    wire signed [16:0] scaled;

    assign product = ($signed(upper_1) <<< 8) + $signed(lower_1) + 33'sd32768;
    assign scaled = product[32:16];

    reg [9:0] point;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point <= 10'd0;
            cap_wr <= 1'b0;
            cap_addr <= 8'd0;
            cap_point <= 16'd0;
            cap_lane <= 4'd0;
            record_written <= 1'b0;
        end else begin
            cap_wr <= valid_1 & ~flush;
            record_written <= valid_1 & ~flush & (point == 10'd1023);
            if (flush) begin
                point <= 10'd0;
            end else if (valid_1) begin
                point <= point + 10'd1;
                cap_addr <= point[9:2];
                cap_lane <= 4'b0001 << point[1:0];
                if (scaled > 17'sd32767) begin
                    cap_point <= 16'h7fff;
                end else if (scaled < -17'sd32768) begin
                    cap_point <= 16'h8000;
                end else begin
                    cap_point <= scaled[15:0];
                end
            end
        end
    end

endmodule

`default_nettype wire
