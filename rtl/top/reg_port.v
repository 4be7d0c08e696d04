// Register port with request capture on reg_clk and a four-phase crossing into clk.
`default_nettype none

module reg_port (
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        rst_n,             // core reset pin, clears the acknowledge side
    input  wire        test_mode,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    input  wire        clk,
    input  wire        core_rst_n,
    output reg         core_valid,        // one access, fields below
    output reg         core_write,
    output reg  [7:0]  core_addr,
    output reg  [31:0] core_wdata,
    input  wire        core_done,
    input  wire [31:0] core_rdata
);

    // REG_CLK RESETS
    wire request_rst_n;
    wire reg_side_core_rst_n;

    reset_sync u_request_reset (
        .clk       (reg_clk),
        .rst_n     (reg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (request_rst_n)
    );

    reset_sync u_ack_reset (
        .clk       (reg_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (reg_side_core_rst_n)
    );

    // REQUEST CAPTURE
    // The fields have no reset, so a request that already reached the core keeps
    // stable fields through a reg_rst_n pulse.
    reg        req_q;
    reg        req_flag;
    reg        payload_write;
    reg [7:0]  payload_addr;
    reg [31:0] payload_wdata;
    wire       ack_sync;
    reg        ack_flag;

    always @(posedge reg_clk or negedge request_rst_n) begin
        if (!request_rst_n) begin
            req_q <= 1'b0;
            req_flag <= 1'b0;
        end else begin
            req_q <= reg_req;
            req_flag <= req_flag ? req_q : (req_q & ~ack_sync);
        end
    end

    always @(posedge reg_clk) begin
        if (req_q & ~req_flag & ~ack_sync) begin
            payload_write <= reg_write;
            payload_addr <= reg_addr;
            payload_wdata <= reg_wdata;
        end
    end

    // ACKNOWLEDGE
    // reg_ack needs the request flag too, so the acknowledge of a request cut by
    // reg_rst_n is discarded.
    reg [31:0] core_rdata_hold;

    sync_2ff #(.WIDTH(1)) u_ack_sync (
        .clk   (reg_clk),
        .rst_n (reg_side_core_rst_n),
        .d     (ack_flag),
        .q     (ack_sync)
    );

    // reg_ack is low while either reset is low, with reg_clk running or stopped. Both
    // resets are released on reg_clk by their synchronizers, so their AND is too.
    wire ack_rst_n = reg_side_core_rst_n & request_rst_n;

    always @(posedge reg_clk or negedge ack_rst_n) begin
        if (!ack_rst_n)
            reg_ack <= 1'b0;
        else
            reg_ack <= ack_sync & req_flag;
    end

    always @(posedge reg_clk or negedge reg_side_core_rst_n) begin
        if (!reg_side_core_rst_n) begin
            reg_rdata <= 32'd0;
        end else begin
            if (ack_sync & req_flag & ~reg_ack)
                reg_rdata <= core_rdata_hold;
        end
    end

    // CORE SIDE
    wire req_sync;
    reg  core_busy;

    sync_2ff #(.WIDTH(1)) u_req_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (req_flag),
        .q     (req_sync)
    );

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ack_flag <= 1'b0;
            core_busy <= 1'b0;
            core_valid <= 1'b0;
            core_write <= 1'b0;
            core_addr <= 8'd0;
            core_wdata <= 32'd0;
            core_rdata_hold <= 32'd0;
        end else begin
            core_valid <= 1'b0;
            if (req_sync & ~ack_flag & ~core_busy) begin
                core_valid <= 1'b1;
                core_busy <= 1'b1;
                core_write <= payload_write;
                core_addr <= payload_addr;
                core_wdata <= payload_wdata;
            end else if (core_busy & core_done) begin
                core_busy <= 1'b0;
                ack_flag <= 1'b1;
                core_rdata_hold <= core_write ? 32'd0 : core_rdata;
            end else if (~req_sync & ack_flag) begin
                ack_flag <= 1'b0;
            end
        end
    end

endmodule

`default_nettype wire
