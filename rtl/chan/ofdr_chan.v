// Channel partition that resamples, windows and captures one detector record and holds its spectrum.
`default_nettype none

// TAPS for the whole design, set for every level's synthesis and simulation at once.
`ifndef OFDR_TAPS
`define OFDR_TAPS 4
`endif

module ofdr_chan #(
    parameter TAPS = `OFDR_TAPS
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        smp_valid,
    input  wire [13:0] smp_data,
    input  wire        pos_valid,
    input  wire [5:0]  pos_frac,
    input  wire [15:0] pos_coef,
    input  wire        ctl_arm,
    input  wire        ctl_release,
    input  wire        ctl_abort,
    input  wire        bin_rd,
    input  wire [8:0]  bin_addr,
    output wire [31:0] bin_data,
    output wire        sts_done,
    output wire        sts_ready,
    output wire        sts_error
);

    // Scan chains are stitched by the flow.
    assign scan_out = 4'd0;

    // PIN REGISTERS
    reg        smp_valid_q;
    reg [13:0] smp_data_q;
    reg        pos_valid_q;
    reg [5:0]  pos_frac_q;
    reg [15:0] pos_coef_q;
    reg        arm_q;
    reg        release_q;
    reg        abort_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_valid_q <= 1'b0;
            smp_data_q <= 14'd0;
            pos_valid_q <= 1'b0;
            pos_frac_q <= 6'd0;
            pos_coef_q <= 16'd0;
            arm_q <= 1'b0;
            release_q <= 1'b0;
            abort_q <= 1'b0;
        end else begin
            smp_valid_q <= smp_valid;
            smp_data_q <= smp_data;
            pos_valid_q <= pos_valid;
            pos_frac_q <= pos_frac;
            pos_coef_q <= pos_coef;
            arm_q <= ctl_arm;
            release_q <= ctl_release;
            abort_q <= ctl_abort;
        end
    end

    // CONTROL
    wire point_accept;
    wire restart;
    wire record_written;
    wire fft_start;
    wire fft_cancel;
    wire fft_busy;
    wire fft_loaded;
    wire fft_done;
    wire spectrum_held;

    chan_ctrl u_ctrl (
        .clk              (clk),
        .rst_n            (rst_n),
        .arm              (arm_q),
        .spectrum_release (release_q),
        .abort            (abort_q),
        .point_valid      (pos_valid_q),
        .point_accept     (point_accept),
        .restart          (restart),
        .record_written   (record_written),
        .fft_start        (fft_start),
        .fft_cancel       (fft_cancel),
        .fft_busy         (fft_busy),
        .fft_loaded       (fft_loaded),
        .fft_done         (fft_done),
        .spectrum_held    (spectrum_held),
        .sts_done         (sts_done),
        .sts_ready        (sts_ready),
        .sts_error        (sts_error)
    );

    // RESAMPLING AND WINDOW
    wire        interp_valid;
    wire [15:0] interp_value;
    wire [15:0] interp_weight;

    interp #(
        .TAPS (TAPS)
    ) u_interp (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (smp_valid_q),
        .sample_data  (smp_data_q),
        .point_valid  (pos_valid_q),
        .point_accept (point_accept),
        .point_frac   (pos_frac_q),
        .point_weight (pos_coef_q),
        .flush        (restart),
        .out_valid    (interp_valid),
        .out_value    (interp_value),
        .out_weight   (interp_weight)
    );

    wire        pack_wr;
    wire [7:0]  pack_addr;
    wire [15:0] pack_point;
    wire [3:0]  pack_lane;

    window_pack u_pack (
        .clk            (clk),
        .rst_n          (rst_n),
        .in_valid       (interp_valid),
        .in_value       (interp_value),
        .in_weight      (interp_weight),
        .flush          (restart),
        .cap_wr         (pack_wr),
        .cap_addr       (pack_addr),
        .cap_point      (pack_point),
        .cap_lane       (pack_lane),
        .record_written (record_written)
    );

    // CAPTURE BUFFER
    // The packer writes only while a record is captured and the FFT reads only after it is complete.
    wire        fft_cap_rd;
    wire [7:0]  fft_cap_addr;
    wire [63:0] capture_rdata;
    wire        capture_enable;
    wire        capture_write;
    wire [7:0]  capture_addr;
    wire [63:0] capture_mask;

    assign capture_enable = fft_cap_rd | pack_wr;
    assign capture_write = ~fft_cap_rd;
    assign capture_addr = fft_cap_rd ? fft_cap_addr : pack_addr;
    assign capture_mask = {{16{pack_lane[3]}}, {16{pack_lane[2]}}, {16{pack_lane[1]}}, {16{pack_lane[0]}}};

    sram_1p_256x64 u_capture (
        .clk    (clk),
        .enable (capture_enable),
        .write  (capture_write),
        .addr   (capture_addr),
        .wdata  ({4{pack_point}}),
        .wmask  (capture_mask),
        .rdata  (capture_rdata)
    );

    // FFT ENGINE
    wire        fft_bank0_rd;
    wire [7:0]  fft_bank0_rd_addr;
    wire [31:0] bank0_rd_data;
    wire        bank0_wr;
    wire [7:0]  bank0_wr_addr;
    wire [31:0] bank0_wr_data;
    wire        fft_bank1_rd;
    wire [7:0]  fft_bank1_rd_addr;
    wire [31:0] bank1_rd_data;
    wire        bank1_wr;
    wire [7:0]  bank1_wr_addr;
    wire [31:0] bank1_wr_data;

    fft_ctrl u_fft (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (fft_start),
        .cancel        (fft_cancel),
        .busy          (fft_busy),
        .loaded        (fft_loaded),
        .done          (fft_done),
        .cap_rd        (fft_cap_rd),
        .cap_addr      (fft_cap_addr),
        .cap_rdata     (capture_rdata),
        .bank0_rd      (fft_bank0_rd),
        .bank0_rd_addr (fft_bank0_rd_addr),
        .bank0_rd_data (bank0_rd_data),
        .bank0_wr      (bank0_wr),
        .bank0_wr_addr (bank0_wr_addr),
        .bank0_wr_data (bank0_wr_data),
        .bank1_rd      (fft_bank1_rd),
        .bank1_rd_addr (fft_bank1_rd_addr),
        .bank1_rd_data (bank1_rd_data),
        .bank1_wr      (bank1_wr),
        .bank1_wr_addr (bank1_wr_addr),
        .bank1_wr_data (bank1_wr_data)
    );

    // BIN PORT
    wire       bin_bank0_rd;
    wire       bin_bank1_rd;
    wire [7:0] bin_bank_addr;

    bin_port u_bin (
        .clk           (clk),
        .rst_n         (rst_n),
        .bin_rd        (bin_rd),
        .bin_addr      (bin_addr),
        .bin_data      (bin_data),
        .spectrum_held (spectrum_held),
        .bank0_rd      (bin_bank0_rd),
        .bank1_rd      (bin_bank1_rd),
        .bank_addr     (bin_bank_addr),
        .bank0_rd_data (bank0_rd_data),
        .bank1_rd_data (bank1_rd_data)
    );

    // BANKS
    // Read port A goes to the bin port while it reads a held spectrum and to the FFT otherwise.
    wire       bank0_rd;
    wire [7:0] bank0_rd_addr;
    wire       bank1_rd;
    wire [7:0] bank1_rd_addr;

    assign bank0_rd = bin_bank0_rd | fft_bank0_rd;
    assign bank0_rd_addr = bin_bank0_rd ? bin_bank_addr : fft_bank0_rd_addr;
    assign bank1_rd = bin_bank1_rd | fft_bank1_rd;
    assign bank1_rd_addr = bin_bank1_rd ? bin_bank_addr : fft_bank1_rd_addr;

    sram_2p_256x32 u_bank0 (
        .clk       (clk),
        .rd_enable (bank0_rd),
        .rd_addr   (bank0_rd_addr),
        .rd_data   (bank0_rd_data),
        .wr_enable (bank0_wr),
        .wr_addr   (bank0_wr_addr),
        .wr_data   (bank0_wr_data)
    );

    sram_2p_256x32 u_bank1 (
        .clk       (clk),
        .rd_enable (bank1_rd),
        .rd_addr   (bank1_rd_addr),
        .rd_data   (bank1_rd_data),
        .wr_enable (bank1_wr),
        .wr_addr   (bank1_wr_addr),
        .wr_data   (bank1_wr_data)
    );

endmodule

`default_nettype wire
