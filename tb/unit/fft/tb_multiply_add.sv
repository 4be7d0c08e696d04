`default_nettype none

module tb_multiply_add;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [16:0] first_data;
    reg  [14:0] first_coefficient;
    reg  [16:0] second_data;
    reg  [14:0] second_coefficient;
    wire [33:0] sum;
    wire [33:0] carry;

    always #5 clk = ~clk;

    multiply_add u_multiply_add (
        .clk(clk), .rst_n(rst_n),
        .first_data(first_data), .first_coefficient(first_coefficient),
        .second_data(second_data), .second_coefficient(second_coefficient),
        .sum(sum), .carry(carry)
    );

    integer errors = 0;
    integer trial;
    longint expected;
    longint expected_1;
    longint expected_2;
    reg [33:0] total;

    // Data spans -65535 to 65535 in the butterfly, coefficients 0 to 32767
    function automatic [16:0] pick_data(input integer choice);
        case (choice % 6)
            0: pick_data = 17'h10001;
            1: pick_data = 17'h0ffff;
            2: pick_data = 17'h00000;
            3: pick_data = 17'h1ffff;
            default: pick_data = $urandom;
        endcase
    endfunction

    function automatic [14:0] pick_coefficient(input integer choice);
        case (choice % 5)
            0: pick_coefficient = 15'h7fff;
            1: pick_coefficient = 15'h0000;
            2: pick_coefficient = 15'h5555;
            default: pick_coefficient = $urandom;
        endcase
    endfunction

    // The sum and carry follow their operands by two clock edges
    initial begin
        first_data = 17'd0;
        second_data = 17'd0;
        first_coefficient = 15'd0;
        second_coefficient = 15'd0;
        expected_1 = 0;
        expected_2 = 0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        for (trial = 0; trial < 200002; trial = trial + 1) begin
            @(negedge clk);
            total = sum + carry;
            if (trial >= 2 && total !== expected_2[33:0]) begin
                if (errors < 10)
                    $display("ERROR trial %0d: %h expected %h", trial - 2, total, expected_2[33:0]);
                errors = errors + 1;
            end
            first_data = pick_data($urandom);
            second_data = pick_data($urandom);
            first_coefficient = pick_coefficient($urandom);
            second_coefficient = pick_coefficient($urandom);
            if (first_data == 17'h10000)
                first_data = 17'h10001;
            if (second_data == 17'h10000)
                second_data = 17'h10001;
            expected = $signed(first_data) * longint'(first_coefficient) + $signed(second_data) * longint'(second_coefficient);
            expected_2 = expected_1;
            expected_1 = expected;
        end
        if (errors == 0)
            $display("PASS multiply_add");
        else
            $display("FAIL multiply_add: %0d errors", errors);
        $finish;
    end

endmodule

`default_nettype wire
