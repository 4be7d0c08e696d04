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
    // The unsigned weight is split into two bytes.
    wire signed [15:0] value;
    wire signed [8:0]  weight_upper;
    wire signed [8:0]  weight_lower;
    wire signed [23:0] upper;
    wire signed [23:0] lower;

    assign value = in_value;
    assign weight_upper = {1'b0, in_weight[15:8]};
    assign weight_lower = {1'b0, in_weight[7:0]};
    assign upper = value * weight_upper;
    assign lower = value * weight_lower;

    reg        valid_1;
    reg [23:0] upper_1;
    reg [23:0] lower_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            upper_1 <= 24'd0;
            lower_1 <= 24'd0;
        end else begin
            valid_1 <= in_valid & ~flush;
            upper_1 <= upper;
            lower_1 <= lower;
        end
    end

    // STAGE 2: ROUND, SATURATE AND ADDRESS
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
