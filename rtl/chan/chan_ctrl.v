// Record, FFT and spectrum state of the channel partition.
`default_nettype none

module chan_ctrl (
    input  wire clk,
    input  wire rst_n,
    input  wire arm,
    input  wire spectrum_release,
    input  wire abort,
    input  wire point_valid,
    output wire point_accept,
    output wire restart,
    input  wire record_written,
    output reg  fft_start,
    output reg  fft_cancel,
    input  wire fft_busy,
    input  wire fft_loaded,
    input  wire fft_done,
    output reg  spectrum_held,
    output reg  sts_done,
    output reg  sts_ready,
    output reg  sts_error
);

    // STATE
    reg       capturing;        // latest record takes positions
    reg [9:0] point_count;
    reg       record_complete;  // 1,024 points taken, record not yet loaded
    reg       record_stored;    // last point written to the capture buffer
    reg       loading;          // FFT reads the capture buffer
    reg       fft_running;
    reg       fft_latest;       // FFT works on the latest armed record
    reg       held_latest;      // held spectrum comes from the latest armed record
    reg       error;

    // REQUESTS
    // An abort is applied before an arm of the same cycle, so that arm is accepted.
    wire cancel_fft;
    wire arm_refused;
    wire arm_accepted;
    wire last_point;
    wire engine_done;
    wire start_ready;

    assign cancel_fft = abort & fft_running & fft_latest;
    assign arm_refused = arm & ~abort & record_complete;
    assign arm_accepted = arm & ~arm_refused;
    assign restart = arm_accepted | abort;
    assign point_accept = point_valid & (arm_accepted | (capturing & ~abort));
    assign last_point = point_accept & (arm_accepted ? 1'b0 : (point_count == 10'd1023));
    assign engine_done = fft_done & fft_running & ~cancel_fft;
    assign start_ready = record_complete & record_stored & ~fft_running & ~spectrum_held
                         & ~fft_busy & ~fft_cancel & ~abort;

    // CAPTURE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            point_count <= 10'd0;
            record_complete <= 1'b0;
            record_stored <= 1'b0;
        end else begin
            if (abort) begin
                capturing <= 1'b0;
                record_complete <= 1'b0;
                record_stored <= 1'b0;
            end
            if (arm_accepted) begin
                capturing <= 1'b1;
                point_count <= 10'd0;
                record_complete <= 1'b0;
                record_stored <= 1'b0;
            end
            if (point_accept) begin
                point_count <= (arm_accepted ? 10'd0 : point_count) + 10'd1;
            end
            if (last_point) begin
                capturing <= 1'b0;
                record_complete <= 1'b1;
            end
            if (record_written & record_complete & ~abort) begin
                record_stored <= 1'b1;
            end
            if (fft_loaded & loading & ~abort) begin
                record_complete <= 1'b0;
                record_stored <= 1'b0;
            end
        end
    end

    // FFT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_start <= 1'b0;
            fft_cancel <= 1'b0;
            fft_running <= 1'b0;
            loading <= 1'b0;
            fft_latest <= 1'b0;
        end else begin
            fft_start <= start_ready;
            fft_cancel <= cancel_fft;
            if (start_ready) begin
                fft_running <= 1'b1;
                loading <= 1'b1;
                fft_latest <= 1'b1;
            end
            if (fft_loaded & loading) begin
                loading <= 1'b0;
            end
            if (engine_done) begin
                fft_running <= 1'b0;
            end
            if (cancel_fft) begin
                fft_running <= 1'b0;
                loading <= 1'b0;
            end
            if (arm_accepted) begin
                fft_latest <= 1'b0;
            end
        end
    end

    // SPECTRUM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_held <= 1'b0;
            held_latest <= 1'b0;
        end else begin
            if (spectrum_release) begin
                spectrum_held <= 1'b0;
            end
            if (abort & held_latest) begin
                spectrum_held <= 1'b0;
            end
            if (engine_done) begin
                spectrum_held <= 1'b1;
                held_latest <= fft_latest;
            end
            if (arm_accepted) begin
                held_latest <= 1'b0;
            end
        end
    end

    // ERROR
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error <= 1'b0;
        end else if (abort) begin
            error <= 1'b0;
        end else if (arm_refused) begin
            error <= 1'b1;
        end
    end

    // STATUS REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_done <= 1'b0;
            sts_ready <= 1'b0;
            sts_error <= 1'b0;
        end else begin
            sts_done <= record_complete;
            sts_ready <= spectrum_held;
            sts_error <= error;
        end
    end

endmodule

`default_nettype wire
