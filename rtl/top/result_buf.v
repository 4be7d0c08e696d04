// Result buffer behind a single-port SRAM with the valid/ready result stream.
`default_nettype none

module result_buf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        wr_valid,
    input  wire [8:0]  wr_index,
    input  wire [31:0] wr_data,
    input  wire        res_ready,
    output reg         res_valid,
    output reg  [31:0] res_data,
    output reg         res_first,
    output reg         res_last,
    output reg         last_written,
    output reg         pending,           // results of a sweep not yet delivered
    output wire        busy
);

    // WRITE LANDING
    reg        w_valid;
    reg [8:0]  w_index;
    reg [31:0] w_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
            w_index <= 9'd0;
            w_data <= 32'd0;
        end else begin
            w_valid <= wr_valid;
            w_index <= wr_index;
            w_data <= wr_data;
        end
    end

    // SKID BUFFER STATE
    reg  [1:0]  skid_count;
    reg         skid_head;
    reg         skid_tail;
    reg  [33:0] skid_entry0;              // {first, last, data}
    reg  [33:0] skid_entry1;

    // MEMORY
    // A write always takes the port, and a read that meets it is issued again in the next cycle.
    reg  [9:0]  written;
    reg  [8:0]  read_word;                // next word to land, 256 once the sweep is read
    reg         read_wait;
    reg         word_valid;
    reg         word_half;
    reg  [63:0] word_data;                // SRAM output register
    reg  [7:0]  word_index;

    wire        word_ready = ({1'b0, written} >= {1'b0, read_word, 1'b0} + 11'd2);
    wire        push       = word_valid & ~skid_count[1];
    wire        word_free  = ~word_valid | (word_half & push);
    wire        land       = read_wait & word_free;

    // A read is issued when the word register empties this cycle or may empty in the
    // next one. A word that arrives while the register is still full is dropped and
    // read again, so the read side never depends on res_ready.
    wire        read_want  = pending & word_ready & ~read_wait & (~word_valid | push);
    wire        read_go    = read_want & ~w_valid;
    wire [63:0] mem_rdata;

    sram_1p_256x64 u_buffer (
        .clk    (clk),
        .enable (w_valid | read_go),
        .write  (w_valid),
        .addr   (w_valid ? w_index[8:1] : read_word[7:0]),
        .wdata  ({w_data, w_data}),
        .wmask  (w_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
        .rdata  (mem_rdata)
    );

    wire [8:0]  push_index = {word_index, word_half};
    wire [33:0] push_entry = {push_index == 9'd0, push_index == 9'd511,
                              word_half ? word_data[63:32] : word_data[31:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= 10'd0;
            read_word <= 9'd0;
            read_wait <= 1'b0;
            word_valid <= 1'b0;
            word_half <= 1'b0;
            word_data <= 64'd0;
            word_index <= 8'd0;
            pending <= 1'b0;
            last_written <= 1'b0;
        end else begin
            last_written <= w_valid & (w_index == 9'd511);
            if (w_valid)
                written <= {1'b0, w_index} + 10'd1;

            read_wait <= read_go;
            if (land) begin
                word_data <= mem_rdata;
                word_valid <= 1'b1;
                word_half <= 1'b0;
                word_index <= read_word[7:0];
                read_word <= read_word + 9'd1;
            end else if (push) begin
                word_half <= 1'b1;
                if (word_half)
                    word_valid <= 1'b0;
            end

            if (res_valid & res_ready & res_last) begin
                pending <= 1'b0;
                read_word <= 9'd0;
            end
            if (w_valid)
                pending <= 1'b1;
        end
    end

    // SKID BUFFER
    // Only the pop depends on res_ready; the push looks at the registered count.
    wire        out_load = ~res_valid | res_ready;
    wire        pop      = out_load & (skid_count != 2'd0);
    wire [33:0] head     = skid_head ? skid_entry1 : skid_entry0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            skid_head <= 1'b0;
            skid_tail <= 1'b0;
            skid_entry0 <= 34'd0;
            skid_entry1 <= 34'd0;
        end else begin
            if (push) begin
                skid_tail <= ~skid_tail;
                if (skid_tail)
                    skid_entry1 <= push_entry;
                else
                    skid_entry0 <= push_entry;
            end
            if (pop)
                skid_head <= ~skid_head;
            skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data <= 32'd0;
            res_first <= 1'b0;
            res_last <= 1'b0;
        end else if (out_load) begin
            res_valid <= pop;
            if (pop) begin
                res_first <= head[33];
                res_last <= head[32];
                res_data <= head[31:0];
            end
        end
    end

    assign busy = pending | w_valid | word_valid | (skid_count != 2'd0) | res_valid;

endmodule

`default_nettype wire
