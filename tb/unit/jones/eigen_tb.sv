`timescale 1ns/1ps

module eigen_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg in_valid = 1'b0;
  reg [8:0] in_index = 9'd0;
  reg [69:0] in_t = 70'd0;
  reg [73:0] in_dm = 74'd0;
  reg [5:0] in_ed = 6'd0;
  wire out_valid;
  wire [8:0] out_index;
  wire [31:0] out_result;
  wire busy;

  eigen dut (
      .clk(clk), .rst_n(rst_n),
      .in_valid(in_valid), .in_index(in_index), .in_t(in_t), .in_dm(in_dm), .in_ed(in_ed),
      .out_valid(out_valid), .out_index(out_index), .out_result(out_result), .busy(busy));

  always #3.65 clk = ~clk;

  localparam MAX_CASES = 65536;
  reg [69:0] case_t [0:MAX_CASES-1];
  reg [73:0] case_dm [0:MAX_CASES-1];
  reg [5:0] case_ed [0:MAX_CASES-1];
  reg [31:0] case_result [0:MAX_CASES-1];
  integer cases;
  integer sent;
  integer received;
  integer errors;
  integer file;
  integer status;
  integer gap;
  reg [69:0] word_t;
  reg [73:0] word_dm;
  reg [7:0] word_ed;
  reg [15:0] word_ret;
  reg [15:0] word_pdl;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "eigen_vectors.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    cases = 0;
    while (!$feof(file) && cases < MAX_CASES) begin
      status = $fscanf(file, "%h %h %h %h %h\n", word_t, word_dm, word_ed, word_ret, word_pdl);
      if (status == 5) begin
        case_t[cases] = word_t;
        case_dm[cases] = word_dm;
        case_ed[cases] = word_ed[5:0];
        case_result[cases] = {word_ret, word_pdl};
        cases = cases + 1;
      end
    end
    $fclose(file);
    if (cases == 0) begin
      $display("FAIL no vectors in %s", path);
      $fatal(1);
    end
  end

  // STIMULUS
  initial begin
    sent = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    while (sent < cases) begin
      in_valid <= 1'b1;
      in_index <= sent[8:0];
      in_t <= case_t[sent];
      in_dm <= case_dm[sent];
      in_ed <= case_ed[sent];
      sent = sent + 1;
      @(posedge clk);
      in_valid <= 1'b0;
      in_t <= {70{1'bx}};
      in_dm <= {74{1'bx}};
      gap = ($urandom % 4 == 0) ? 7 + $urandom % 12 : 7;
      repeat (gap) @(posedge clk);
    end
  end

  // CHECK
  initial begin
    received = 0;
    errors = 0;
    forever begin
      @(posedge clk);
      if (out_valid) begin
        if (out_index !== received[8:0] || out_result !== case_result[received]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("case %0d: index %0d result %08x, expected index %0d result %08x",
                     received, out_index, out_result, received[8:0], case_result[received]);
        end
        received = received + 1;
      end
    end
  end

  initial begin
    wait (rst_n && cases > 0 && received == cases);
    repeat (100) @(posedge clk);
    if (busy) begin
      $display("FAIL busy still high after the last result");
      errors = errors + 1;
    end
    if (errors == 0 && received == cases)
      $display("PASS eigen %0d cases bit-exact", received);
    else
      $fatal(1, "FAIL eigen %0d of %0d cases wrong", errors, received);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout after %0d of %0d results", received, cases);
    $fatal(1);
  end

endmodule
