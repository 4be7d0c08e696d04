// Register file on clk with counters, error flags and window table access.
`default_nettype none

module regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_valid,
    input  wire        core_write,
    input  wire [7:0]  core_addr,
    input  wire [31:0] core_wdata,
    output reg         core_done,
    output reg  [31:0] core_rdata,
    input  wire        ev_written,
    input  wire        ev_aborted,
    input  wire        ev_dropped,
    input  wire [6:0]  ev_flags,
    input  wire        engine_busy,
    input  wire        jones_running,
    input  wire        result_pending,
    input  wire        last_d_valid,
    input  wire [9:0]  last_d,
    output reg         ctrl_enable,
    output reg  [15:0] step,
    output reg         win_req,
    output reg         win_write,
    output reg  [7:0]  win_addr,
    output reg  [31:0] win_wdata,
    input  wire        win_done,
    input  wire [31:0] win_rdata,
    output wire        window_active
);

    localparam ADDR_ID          = 8'h00;
    localparam ADDR_CTRL        = 8'h01;
    localparam ADDR_STATUS      = 8'h02;
    localparam ADDR_STEP        = 8'h03;
    localparam ADDR_ERR_FLAGS   = 8'h04;
    localparam ADDR_SWEEP_COUNT = 8'h05;
    localparam ADDR_ABORT_COUNT = 8'h06;
    localparam ADDR_DROP_COUNT  = 8'h07;
    localparam ADDR_WIN_ADDR    = 8'h08;
    localparam ADDR_WIN_DATA    = 8'h09;
    localparam ADDR_LAST_D      = 8'h0A;

    // LANDING REGISTERS
    reg        l_written;
    reg        l_aborted;
    reg        l_dropped;
    reg [6:0]  l_flags;
    reg        l_busy;
    reg        l_jones;
    reg        l_last_d_valid;
    reg [9:0]  l_last_d;
    reg        l_win_done;
    reg [31:0] l_win_rdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l_written <= 1'b0;
            l_aborted <= 1'b0;
            l_dropped <= 1'b0;
            l_flags <= 7'd0;
            l_busy <= 1'b0;
            l_jones <= 1'b0;
            l_last_d_valid <= 1'b0;
            l_last_d <= 10'd0;
            l_win_done <= 1'b0;
            l_win_rdata <= 32'd0;
        end else begin
            l_written <= ev_written;
            l_aborted <= ev_aborted;
            l_dropped <= ev_dropped;
            l_flags <= ev_flags;
            l_busy <= engine_busy;
            l_jones <= jones_running;
            l_last_d_valid <= last_d_valid;
            l_last_d <= last_d;
            l_win_done <= win_done;
            l_win_rdata <= win_rdata;
        end
    end

    // REGISTERS
    reg [6:0]  err_flags;
    reg [15:0] sweep_count;
    reg [15:0] abort_count;
    reg [15:0] drop_count;
    reg [7:0]  window_addr;
    reg [9:0]  last_d_reg;

    // A sweep can still start in the two cycles after CTRL.enable falls, before the
    // relayed enable reaches the ADC interface and its busy returns here, so the
    // window stays refused until enable has been low for those cycles too.
    reg  [1:0] enable_history;

    wire       window_allowed = ~ctrl_enable & (enable_history == 2'd0) & ~l_busy;
    wire [3:0] status = {window_allowed, result_pending, l_jones, l_busy};

    // ACCESS
    localparam IDLE       = 2'd0;
    localparam WIN_WAIT   = 2'd1;
    localparam WIN_CLEAR  = 2'd2;

    reg  [1:0]  access;
    wire        is_window  = core_valid & (core_addr == ADDR_WIN_DATA);
    wire        win_start  = is_window & window_allowed & (access == IDLE);
    wire        win_refuse = is_window & ~window_allowed;
    wire        plain      = core_valid & (core_addr != ADDR_WIN_DATA);
    wire        plain_write = plain & core_write;
    wire [6:0]  clear_flags = (plain_write & (core_addr == ADDR_ERR_FLAGS)) ? core_wdata[6:0] : 7'd0;

    reg  [31:0] read_value;

    always @* begin
        case (core_addr)
            ADDR_ID:          read_value = 32'h4F464452;
            ADDR_CTRL:        read_value = {31'd0, ctrl_enable};
            ADDR_STATUS:      read_value = {28'd0, status};
            ADDR_STEP:        read_value = {16'd0, step};
            ADDR_ERR_FLAGS:   read_value = {25'd0, err_flags};
            ADDR_SWEEP_COUNT: read_value = {16'd0, sweep_count};
            ADDR_ABORT_COUNT: read_value = {16'd0, abort_count};
            ADDR_DROP_COUNT:  read_value = {16'd0, drop_count};
            ADDR_WIN_ADDR:    read_value = {24'd0, window_addr};
            ADDR_LAST_D:      read_value = {22'd0, last_d_reg};
            default:          read_value = 32'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_enable <= 1'b0;
            enable_history <= 2'd0;
            step <= 16'h0040;
            err_flags <= 7'd0;
            sweep_count <= 16'd0;
            abort_count <= 16'd0;
            drop_count <= 16'd0;
            window_addr <= 8'd0;
            last_d_reg <= 10'd0;
            access <= IDLE;
            win_req <= 1'b0;
            win_write <= 1'b0;
            win_addr <= 8'd0;
            win_wdata <= 32'd0;
            core_done <= 1'b0;
            core_rdata <= 32'd0;
        end else begin
            core_done <= 1'b0;
            enable_history <= {enable_history[0], ctrl_enable};

            // EVENTS
            if (l_written)
                sweep_count <= sweep_count + 16'd1;
            if (l_aborted)
                abort_count <= abort_count + 16'd1;
            if (l_dropped)
                drop_count <= drop_count + 16'd1;
            if (l_last_d_valid)
                last_d_reg <= l_last_d;
            // A flag raised in the cycle of its clearing write stays set.
            err_flags <= (err_flags & ~clear_flags) | l_flags | {1'b0, win_refuse, 5'd0};

            // PLAIN REGISTERS
            if (plain) begin
                core_done <= 1'b1;
                core_rdata <= core_write ? 32'd0 : read_value;
                if (core_write) begin
                    case (core_addr)
                        ADDR_CTRL:     ctrl_enable <= core_wdata[0];
                        ADDR_STEP:     step <= core_wdata[15:0];
                        ADDR_WIN_ADDR: window_addr <= core_wdata[7:0];
                        default:       ;
                    endcase
                end
            end

            // WINDOW TABLE
            if (win_refuse) begin
                core_done <= 1'b1;
                core_rdata <= 32'd0;
                window_addr <= window_addr + 8'd1;
            end
            case (access)
                IDLE: begin
                    if (win_start) begin
                        access <= WIN_WAIT;
                        win_req <= 1'b1;
                        win_write <= core_write;
                        win_addr <= window_addr;
                        win_wdata <= core_wdata;
                    end
                end
                WIN_WAIT: begin
                    if (l_win_done) begin
                        access <= WIN_CLEAR;
                        win_req <= 1'b0;
                        core_rdata <= win_write ? 32'd0 : l_win_rdata;
                        window_addr <= window_addr + 8'd1;
                    end
                end
                default: begin
                    if (~l_win_done) begin
                        access <= IDLE;
                        core_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign window_active = win_req | l_win_done | (access != IDLE);

endmodule

`default_nettype wire
