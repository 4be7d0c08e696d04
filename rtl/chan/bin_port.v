// Bin read port with a fixed latency of three cycles from the pin registers.
`default_nettype none

module bin_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bin_rd,
    input  wire [8:0]  bin_addr,
    output reg  [31:0] bin_data,
    input  wire        spectrum_held,
    output wire        bank0_rd,
    output wire        bank1_rd,
    output wire [7:0]  bank_addr,
    input  wire [31:0] bank0_rd_data,
    input  wire [31:0] bank1_rd_data
);

    // PIN REGISTERS
    reg       read_0;
    reg [8:0] addr_0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_0 <= 1'b0;
            addr_0 <= 9'd0;
        end else begin
            read_0 <= bin_rd;
            addr_0 <= bin_addr;
        end
    end

    // BANK ADDRESS
    // Bin n sits at location bitrev9(n), so its bank is the parity of n.
    wire [8:0] location;
    wire       bank;
    wire       grant;

    genvar b;
    generate
        for (b = 0; b < 9; b = b + 1) begin : g_reverse
            assign location[b] = addr_0[8-b];
        end
    endgenerate

    assign bank = ^addr_0;
    assign grant = read_0 & spectrum_held;
    assign bank0_rd = grant & ~bank;
    assign bank1_rd = grant & bank;
    assign bank_addr = location[8:1];

    // READ PIPELINE
    reg read_1;
    reg grant_1;
    reg bank_1;
    reg read_2;
    reg grant_2;
    reg bank_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_1 <= 1'b0;
            grant_1 <= 1'b0;
            bank_1 <= 1'b0;
            read_2 <= 1'b0;
            grant_2 <= 1'b0;
            bank_2 <= 1'b0;
        end else begin
            read_1 <= read_0;
            grant_1 <= grant;
            bank_1 <= bank;
            read_2 <= read_1;
            grant_2 <= grant_1;
            bank_2 <= bank_1;
        end
    end

    // SRAM OUTPUT REGISTERS
    reg [31:0] bank0_data;
    reg [31:0] bank1_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_data <= 32'd0;
            bank1_data <= 32'd0;
        end else begin
            bank0_data <= bank0_rd_data;
            bank1_data <= bank1_rd_data;
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_data <= 32'd0;
        end else if (read_2) begin
            if (!grant_2) begin
                bin_data <= 32'd0;
            end else if (bank_2) begin
                bin_data <= bank1_data;
            end else begin
                bin_data <= bank0_data;
            end
        end
    end

endmodule

`default_nettype wire
