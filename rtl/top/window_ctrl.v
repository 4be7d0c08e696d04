// Window table behind a single-port SRAM, read for record points and loaded from the register file.
`default_nettype none

module window_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pos_valid,
    input  wire [5:0]  pos_frac,
    input  wire [9:0]  pos_point,
    input  wire        pos_record,
    input  wire        pos_parity,
    output reg         coef_valid,
    output reg  [5:0]  coef_frac,
    output wire [15:0] coef_value,
    output reg         coef_record,
    output reg         coef_parity,
    input  wire        host_req,          // level, fields held until host_done
    input  wire        host_write,
    input  wire [7:0]  host_addr,
    input  wire [31:0] host_wdata,
    output reg         host_done,
    output reg  [31:0] host_rdata
);

    // HOST REQUEST AT THE CENTRE
    reg        req_q;
    reg        write_q;
    reg [7:0]  addr_q;
    reg [31:0] wdata_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            write_q <= 1'b0;
            addr_q <= 8'd0;
            wdata_q <= 32'd0;
        end else begin
            req_q <= host_req;
            write_q <= host_write;
            addr_q <= host_addr;
            wdata_q <= host_wdata;
        end
    end

    // TABLE ADDRESS
    // The window is symmetric, so point k and point 1023 - k share entry j.
    wire [8:0] entry = pos_point[9] ? ~pos_point[8:0] : pos_point[8:0];

    reg        host_busy;
    reg  [1:0] host_wait;

    wire       host_go    = req_q & ~host_busy & ~host_done & ~pos_valid;
    wire       mem_enable = pos_valid | host_go;
    wire       mem_write  = ~pos_valid & write_q;
    wire [7:0] mem_addr   = pos_valid ? entry[8:1] : addr_q;
    wire [31:0] mem_rdata;

    sram_1p_256x32 u_table (
        .clk    (clk),
        .enable (mem_enable),
        .write  (mem_write),
        .addr   (mem_addr),
        .wdata  (wdata_q),
        .wmask  ({32{1'b1}}),
        .rdata  (mem_rdata)
    );

    // POSITION PIPELINE
    reg        read_valid;
    reg [5:0]  read_frac;
    reg        read_half;
    reg        read_record;
    reg        read_parity;
    reg [31:0] table_word;                // SRAM output register
    reg        coef_half;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_frac <= 6'd0;
            read_half <= 1'b0;
            read_record <= 1'b0;
            read_parity <= 1'b0;
            table_word <= 32'd0;
            coef_valid <= 1'b0;
            coef_frac <= 6'd0;
            coef_half <= 1'b0;
            coef_record <= 1'b0;
            coef_parity <= 1'b0;
        end else begin
            read_valid <= pos_valid;
            read_frac <= pos_frac;
            read_half <= entry[0];
            read_record <= pos_record;
            read_parity <= pos_parity;
            table_word <= mem_rdata;
            coef_valid <= read_valid;
            coef_frac <= read_frac;
            coef_half <= read_half;
            coef_record <= read_record;
            coef_parity <= read_parity;
        end
    end

    assign coef_value = coef_half ? table_word[31:16] : table_word[15:0];

    // HOST ACCESS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_busy <= 1'b0;
            host_wait <= 2'd0;
            host_done <= 1'b0;
            host_rdata <= 32'd0;
        end else begin
            if (host_go) begin
                host_busy <= 1'b1;
                host_wait <= 2'd2;
            end else if (host_busy) begin
                host_wait <= host_wait - 2'd1;
                if (host_wait == 2'd0) begin
                    host_busy <= 1'b0;
                    host_done <= 1'b1;
                    host_rdata <= write_q ? 32'd0 : table_word;
                end
            end else if (~req_q) begin
                host_done <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
