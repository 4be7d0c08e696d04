`timescale 1ns / 1ps

module tb_interp_table;

    parameter TAPS = 4;

    interp #(
        .TAPS (TAPS)
    ) dut (
        .clk          (1'b0),
        .rst_n        (1'b0),
        .sample_valid (1'b0),
        .sample_data  (14'd0),
        .point_valid  (1'b0),
        .point_accept (1'b0),
        .point_frac   (6'd0),
        .point_weight (16'd0),
        .flush        (1'b0),
        .out_valid    (),
        .out_value    (),
        .out_weight   ()
    );

    // Row p of the model table holds c[p][TAPS-1] in the upper field down to c[p][0] in bits 15:0.
    reg [127:0] rows [0:63];
    reg [16*64-1:0] columns [0:7];
    integer p;
    integer t;
    integer errors = 0;

    genvar g;
    generate
        for (g = 0; g < TAPS; g = g + 1) begin : g_column
            initial begin
                #1;
                columns[g] = dut.g_lookup[g].column;
            end
        end
    endgenerate

    initial begin
        for (p = 0; p < 64; p = p + 1) begin
            rows[p] = 128'hx;
        end
        $readmemh(`TABLE, rows, 0, 63);
        #2;
        for (p = 0; p < 64; p = p + 1) begin
            if (^rows[p] === 1'bx) begin
                errors = errors + 1;
                $display("ERROR row %0d missing in %s", p, `TABLE);
            end
            for (t = 0; t < TAPS; t = t + 1) begin
                if (columns[t][16*p +: 16] !== rows[p][16*t +: 16]) begin
                    errors = errors + 1;
                    $display("ERROR taps %0d phase %0d tap %0d: got %04h expected %04h",
                             TAPS, p, t, columns[t][16*p +: 16], rows[p][16*t +: 16]);
                end
            end
        end
        if (errors == 0) begin
            $display("TEST PASSED lagrange table taps %0d", TAPS);
        end else begin
            $display("TEST FAILED lagrange table taps %0d, %0d errors", TAPS, errors);
        end
        $finish;
    end

endmodule
