// FFT sequencer: record load, nine DIF passes and the real split on two banks.
`default_nettype none

module fft_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        cancel,
    output wire        busy,
    output wire        loaded,
    output wire        done,
    output wire        cap_rd,
    output wire [7:0]  cap_addr,
    input  wire [63:0] cap_rdata,
    output wire        bank0_rd,
    output wire [7:0]  bank0_rd_addr,
    input  wire [31:0] bank0_rd_data,
    output wire        bank0_wr,
    output wire [7:0]  bank0_wr_addr,
    output wire [31:0] bank0_wr_data,
    output wire        bank1_rd,
    output wire [7:0]  bank1_rd_addr,
    input  wire [31:0] bank1_rd_data,
    output wire        bank1_wr,
    output wire [7:0]  bank1_wr_addr,
    output wire [31:0] bank1_wr_data
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_LOAD = 2'd1;
    localparam STATE_GAP = 2'd2;
    localparam STATE_RUN = 2'd3;

    // Idle cycles between the last read of one phase and the first read of the next.
    // A read must reach the bank after the last write of the previous phase.
    localparam [3:0] LOAD_GAP = 4'd2;   // load write 3 cycles after its capture read
    localparam [3:0] PASS_GAP = 4'd9;   // bank write 10 cycles after its read

    // Write control word, carried from the read to the write stage
    localparam CONTROL_WIDTH = 24;
    localparam VALID = 23;
    localparam SPLIT = 22;
    localparam ENDS = 21;
    localparam BANK_A = 20;
    localparam WRITE_A = 19;
    localparam WRITE_B = 18;
    localparam FROM_HOLD = 17;
    localparam LAST = 16;

    // SEQUENCER
    reg [1:0] state;
    reg [3:0] pass;               // 0 to 8, then 9 for the split
    reg [7:0] count;              // capture word, butterfly or split pair
    reg       second_slot;        // second read of a same-bank split pair
    reg [3:0] gap_count;
    reg       busy_reg;
    reg       done_reg;
    reg       loaded_reg;

    wire running = state == STATE_RUN;
    wire in_split = pass == 4'd9;
    wire count_last = &count;

    // BUTTERFLY ADDRESSES
    // Pass s pairs a and a + 256 >> s, a with bit 8 - s clear.
    wire [3:0] span_bit = 4'd8 - pass;
    wire [8:0] count_wide = {1'b0, count};
    wire [8:0] low_mask = (9'd1 << span_bit) - 9'd1;
    wire [8:0] address_a = ((count_wide >> span_bit) << (span_bit + 4'd1)) | (count_wide & low_mask);
    wire [8:0] address_b = address_a | (9'd1 << span_bit);
    wire       bank_a = ^address_a;
    wire [8:0] pass_twiddle = (count_wide & low_mask) << (pass + 4'd1);

    // SPLIT ADDRESSES
    wire [7:0] word_k;
    wire [7:0] word_m;
    wire       bank_k;
    wire       same_bank;
    wire       pair_ends;

    // ISSUE
    reg        issue_read0;
    reg        issue_read1;
    reg  [7:0] issue_address0;
    reg  [7:0] issue_address1;
    reg  [8:0] issue_twiddle;
    reg        issue_b_from_data;
    reg  [CONTROL_WIDTH-1:0] issue_control;
    wire       issue_last = in_split && count_last && (second_slot || !same_bank);

    always @* begin
        issue_read0 = 1'b0;
        issue_read1 = 1'b0;
        issue_address0 = 8'd0;
        issue_address1 = 8'd0;
        issue_twiddle = 9'd0;
        issue_b_from_data = 1'b0;
        issue_control = {CONTROL_WIDTH{1'b0}};
        if (running && !in_split) begin
            issue_read0 = 1'b1;
            issue_read1 = 1'b1;
            issue_address0 = bank_a ? address_b[8:1] : address_a[8:1];
            issue_address1 = bank_a ? address_a[8:1] : address_b[8:1];
            issue_twiddle = pass_twiddle;
            issue_control[BANK_A] = bank_a;
            issue_control[WRITE_A] = 1'b1;
            issue_control[WRITE_B] = 1'b1;
        end else if (running && !same_bank) begin
            issue_read0 = 1'b1;
            issue_read1 = 1'b1;
            issue_address0 = bank_k ? word_m : word_k;
            issue_address1 = bank_k ? word_k : word_m;
            issue_twiddle = count_wide;
            issue_control[SPLIT] = 1'b1;
            issue_control[ENDS] = pair_ends;
            issue_control[BANK_A] = bank_k;
            issue_control[WRITE_A] = 1'b1;
            issue_control[WRITE_B] = 1'b1;
        end else if (running) begin
            // Both bins in one bank: Z[k] now and Z[512-k] in the next cycle. The
            // results are written in the same two slots, so write ports never clash.
            issue_read0 = !bank_k;
            issue_read1 = bank_k;
            issue_address0 = second_slot ? word_m : word_k;
            issue_address1 = second_slot ? word_m : word_k;
            issue_twiddle = count_wide;
            issue_b_from_data = 1'b1;
            issue_control[SPLIT] = 1'b1;
            issue_control[BANK_A] = bank_k;
            issue_control[WRITE_A] = 1'b1;
            issue_control[FROM_HOLD] = second_slot;
        end
        issue_control[VALID] = running;
        issue_control[LAST] = running && issue_last;
        issue_control[15:8] = issue_address0;
        issue_control[7:0] = issue_address1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            pass <= 4'd0;
            count <= 8'd0;
            second_slot <= 1'b0;
            gap_count <= 4'd0;
        end else if (cancel) begin
            state <= STATE_IDLE;
            pass <= 4'd0;
            count <= 8'd0;
            second_slot <= 1'b0;
            gap_count <= 4'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start && !busy_reg) begin
                        state <= STATE_LOAD;
                        pass <= 4'd0;
                        count <= 8'd0;
                        second_slot <= 1'b0;
                    end
                end
                STATE_LOAD: begin
                    count <= count + 8'd1;
                    if (count_last) begin
                        state <= STATE_GAP;
                        gap_count <= LOAD_GAP;
                    end
                end
                STATE_GAP: begin
                    gap_count <= gap_count - 4'd1;
                    if (gap_count == 4'd0)
                        state <= STATE_RUN;
                end
                default: begin
                    if (in_split && same_bank && !second_slot) begin
                        second_slot <= 1'b1;
                    end else begin
                        second_slot <= 1'b0;
                        count <= count + 8'd1;
                        if (count_last) begin
                            pass <= pass + 4'd1;
                            gap_count <= PASS_GAP;
                            state <= in_split ? STATE_IDLE : STATE_GAP;
                        end
                    end
                end
            endcase
        end
    end

    // CAPTURE READ
    reg       cap_read;
    reg [7:0] cap_address;
    reg       load_valid_1;
    reg       load_last_1;
    reg       load_valid_2;
    reg [7:0] load_word_1;
    reg [7:0] load_word_2;
    reg [63:0] capture_data;      // capture buffer output register

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_read <= 1'b0;
            cap_address <= 8'd0;
            load_valid_1 <= 1'b0;
            load_last_1 <= 1'b0;
            load_valid_2 <= 1'b0;
            load_word_1 <= 8'd0;
            load_word_2 <= 8'd0;
            loaded_reg <= 1'b0;
        end else begin
            cap_read <= state == STATE_LOAD && !cancel;
            cap_address <= count;
            load_valid_1 <= cap_read && !cancel;
            load_last_1 <= &cap_address;
            load_valid_2 <= load_valid_1 && !cancel;
            load_word_1 <= cap_address;
            load_word_2 <= load_word_1;
            loaded_reg <= load_valid_1 && load_last_1 && !cancel;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            capture_data <= 64'd0;
        else
            capture_data <= cap_rdata;
    end

    // BANK READ
    reg        bank0_read;
    reg        bank1_read;
    reg  [7:0] bank0_read_address;
    reg  [7:0] bank1_read_address;
    reg  [31:0] bank0_data;       // bank 0 output register
    reg  [31:0] bank1_data;       // bank 1 output register
    reg  [31:0] bank0_delayed;
    reg  [31:0] bank1_delayed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_read <= 1'b0;
            bank1_read <= 1'b0;
            bank0_read_address <= 8'd0;
            bank1_read_address <= 8'd0;
        end else begin
            bank0_read <= issue_read0 && !cancel;
            bank1_read <= issue_read1 && !cancel;
            bank0_read_address <= issue_address0;
            bank1_read_address <= issue_address1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_data <= 32'd0;
            bank1_data <= 32'd0;
        end else begin
            bank0_data <= bank0_rd_data;
            bank1_data <= bank1_rd_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_delayed <= 32'd0;
            bank1_delayed <= 32'd0;
        end else begin
            bank0_delayed <= bank0_data;
            bank1_delayed <= bank1_data;
        end
    end

    // CONTROL PIPELINE
    reg [CONTROL_WIDTH-1:0] control_0;
    reg [CONTROL_WIDTH-1:0] control_1;
    reg [CONTROL_WIDTH-1:0] control_2;
    reg [CONTROL_WIDTH-1:0] control_3;
    reg [CONTROL_WIDTH-1:0] control_4;
    reg [CONTROL_WIDTH-1:0] control_5;
    reg [CONTROL_WIDTH-1:0] control_6;
    reg [CONTROL_WIDTH-1:0] control_7;
    reg [CONTROL_WIDTH-1:0] control_8;
    reg [CONTROL_WIDTH-1:0] control_9;
    reg [8:0] twiddle_0;
    reg [8:0] twiddle_1;
    reg [8:0] twiddle_2;
    reg       b_from_data_0;
    reg       b_from_data_1;
    reg       b_from_data_2;
    reg       b_from_data_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_0 <= {CONTROL_WIDTH{1'b0}};
            control_1 <= {CONTROL_WIDTH{1'b0}};
            control_2 <= {CONTROL_WIDTH{1'b0}};
            control_3 <= {CONTROL_WIDTH{1'b0}};
            control_4 <= {CONTROL_WIDTH{1'b0}};
            control_5 <= {CONTROL_WIDTH{1'b0}};
            control_6 <= {CONTROL_WIDTH{1'b0}};
            control_7 <= {CONTROL_WIDTH{1'b0}};
            control_8 <= {CONTROL_WIDTH{1'b0}};
            control_9 <= {CONTROL_WIDTH{1'b0}};
        end else if (cancel) begin
            control_0 <= {CONTROL_WIDTH{1'b0}};
            control_1 <= {CONTROL_WIDTH{1'b0}};
            control_2 <= {CONTROL_WIDTH{1'b0}};
            control_3 <= {CONTROL_WIDTH{1'b0}};
            control_4 <= {CONTROL_WIDTH{1'b0}};
            control_5 <= {CONTROL_WIDTH{1'b0}};
            control_6 <= {CONTROL_WIDTH{1'b0}};
            control_7 <= {CONTROL_WIDTH{1'b0}};
            control_8 <= {CONTROL_WIDTH{1'b0}};
            control_9 <= {CONTROL_WIDTH{1'b0}};
        end else begin
            control_0 <= issue_control;
            control_1 <= control_0;
            control_2 <= control_1;
            control_3 <= control_2;
            control_4 <= control_3;
            control_5 <= control_4;
            control_6 <= control_5;
            control_7 <= control_6;
            control_8 <= control_7;
            control_9 <= control_8;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_0 <= 9'd0;
            twiddle_1 <= 9'd0;
            twiddle_2 <= 9'd0;
            b_from_data_0 <= 1'b0;
            b_from_data_1 <= 1'b0;
            b_from_data_2 <= 1'b0;
            b_from_data_3 <= 1'b0;
        end else begin
            twiddle_0 <= issue_twiddle;
            twiddle_1 <= twiddle_0;
            twiddle_2 <= twiddle_1;
            b_from_data_0 <= issue_b_from_data;
            b_from_data_1 <= b_from_data_0;
            b_from_data_2 <= b_from_data_1;
            b_from_data_3 <= b_from_data_2;
        end
    end

    // TWIDDLE
    // W(t) for t below 512 from the quarter table: C[t] and -C[256 - t] up to 256,
    // -C[512 - t] and -C[t - 256] above. The imaginary part is never positive, and the
    // butterfly applies both signs to its data.
    reg  [8:0]  cosine_index;
    reg  [8:0]  sine_index;
    reg         negate_3;
    reg         negate_4;
    wire [15:0] cosine_value;
    wire [15:0] sine_value;
    reg  [14:0] twiddle_cosine;
    reg  [14:0] twiddle_sine;
    wire        upper_half = twiddle_2 > 9'd256;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine_index <= 9'd0;
            sine_index <= 9'd0;
            negate_3 <= 1'b0;
            negate_4 <= 1'b0;
            twiddle_cosine <= 15'd0;
            twiddle_sine <= 15'd0;
        end else begin
            cosine_index <= upper_half ? 9'd0 - twiddle_2 : twiddle_2;
            sine_index <= upper_half ? twiddle_2 - 9'd256 : 9'd256 - twiddle_2;
            negate_3 <= upper_half;
            negate_4 <= negate_3;
            twiddle_cosine <= cosine_value[14:0];
            twiddle_sine <= sine_value[14:0];
        end
    end

    twiddle_rom u_cosine (
        .clk   (clk),
        .index (cosine_index),
        .value (cosine_value)
    );

    twiddle_rom u_sine (
        .clk   (clk),
        .index (sine_index),
        .value (sine_value)
    );

    // OPERANDS
    // Butterflies and split pairs in two banks take both operands from the delayed
    // outputs. A same-bank pair takes Z[512-k] from the bank output one cycle later.
    wire        bank_a_3 = control_3[BANK_A];
    reg  [31:0] operand_a;
    reg  [31:0] operand_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a <= 32'd0;
            operand_b <= 32'd0;
        end else begin
            operand_a <= bank_a_3 ? bank1_delayed : bank0_delayed;
            operand_b <= b_from_data_3 ? (bank_a_3 ? bank1_data : bank0_data)
                                       : (bank_a_3 ? bank0_delayed : bank1_delayed);
        end
    end

    // ARITHMETIC
    wire [31:0] split_zero;
    wire [31:0] split_half;
    wire [31:0] result_a;
    wire [31:0] result_k;
    wire [31:0] result_m;

    butterfly u_butterfly (
        .clk       (clk),
        .rst_n     (rst_n),
        .split     (control_4[SPLIT]),
        .negate    (negate_4),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .cosine    (twiddle_cosine),
        .sine      (twiddle_sine),
        .result_a  (result_a),
        .result_k  (result_k),
        .result_m  (result_m)
    );

    real_split u_real_split (
        .clk          (clk),
        .rst_n        (rst_n),
        .pair         (count),
        .word_k       (word_k),
        .word_m       (word_m),
        .bank_k       (bank_k),
        .same_bank    (same_bank),
        .pair_ends    (pair_ends),
        .capture_ends (control_4[VALID] && control_4[ENDS]),
        .operand_a    (operand_a),
        .operand_b    (operand_b),
        .result_zero  (split_zero),
        .result_half  (split_half)
    );

    // WRITE SELECT
    wire [31:0] result_first = control_9[ENDS] ? split_zero
                             : control_9[SPLIT] ? result_k : result_a;
    wire [31:0] result_second = control_9[ENDS] ? split_half
                              : control_9[SPLIT] ? result_m : result_k;
    reg  [31:0] result_hold;
    wire [31:0] result_a_side = control_9[FROM_HOLD] ? result_hold : result_first;
    wire        write_a_9 = control_9[VALID] && control_9[WRITE_A];
    wire        write_b_9 = control_9[VALID] && control_9[WRITE_B];

    // Load words: z[2w] goes to bank parity(w), z[2w+1] to the other, both at word w
    wire        load_swap = ^load_word_2;
    wire [31:0] load_even = {capture_data[15:0], capture_data[31:16]};
    wire [31:0] load_odd = {capture_data[47:32], capture_data[63:48]};

    reg        bank0_write;
    reg        bank1_write;
    reg  [7:0] bank0_write_address;
    reg  [7:0] bank1_write_address;
    reg  [31:0] bank0_write_data;
    reg  [31:0] bank1_write_data;
    reg        last_write;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_hold <= 32'd0;
        else
            result_hold <= result_second;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_write <= 1'b0;
            bank1_write <= 1'b0;
            bank0_write_address <= 8'd0;
            bank1_write_address <= 8'd0;
            bank0_write_data <= 32'd0;
            bank1_write_data <= 32'd0;
            last_write <= 1'b0;
        end else if (cancel) begin
            bank0_write <= 1'b0;
            bank1_write <= 1'b0;
            last_write <= 1'b0;
        end else if (load_valid_2) begin
            bank0_write <= 1'b1;
            bank1_write <= 1'b1;
            bank0_write_address <= load_word_2;
            bank1_write_address <= load_word_2;
            bank0_write_data <= load_swap ? load_odd : load_even;
            bank1_write_data <= load_swap ? load_even : load_odd;
            last_write <= 1'b0;
        end else begin
            bank0_write <= control_9[BANK_A] ? write_b_9 : write_a_9;
            bank1_write <= control_9[BANK_A] ? write_a_9 : write_b_9;
            bank0_write_address <= control_9[15:8];
            bank1_write_address <= control_9[7:0];
            bank0_write_data <= control_9[BANK_A] ? result_second : result_a_side;
            bank1_write_data <= control_9[BANK_A] ? result_a_side : result_second;
            last_write <= control_9[VALID] && control_9[LAST];
        end
    end

    // STATUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_reg <= 1'b0;
            done_reg <= 1'b0;
        end else if (cancel) begin
            busy_reg <= 1'b0;
            done_reg <= 1'b0;
        end else begin
            done_reg <= last_write;
            if (start && !busy_reg)
                busy_reg <= 1'b1;
            else if (last_write)
                busy_reg <= 1'b0;
        end
    end

    // OUTPUTS
    assign busy = busy_reg;
    assign loaded = loaded_reg;
    assign done = done_reg;
    assign cap_rd = cap_read;
    assign cap_addr = cap_address;
    assign bank0_rd = bank0_read;
    assign bank0_rd_addr = bank0_read_address;
    assign bank1_rd = bank1_read;
    assign bank1_rd_addr = bank1_read_address;
    assign bank0_wr = bank0_write;
    assign bank0_wr_addr = bank0_write_address;
    assign bank0_wr_data = bank0_write_data;
    assign bank1_wr = bank1_write;
    assign bank1_wr_addr = bank1_write_address;
    assign bank1_wr_data = bank1_write_data;

endmodule

`default_nettype wire
