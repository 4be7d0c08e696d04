`timescale 1ns/1ps

module jones_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg start = 1'b0;
  reg [9:0] delta = 10'd0;
  wire busy;
  wire bin_rd;
  wire [8:0] bin_addr;
  reg [31:0] bin_data [0:3];
  wire seg_valid;
  wire [8:0] seg_index;
  wire [69:0] seg_t;
  wire [73:0] seg_dm;
  wire [5:0] seg_ed;
  wire out_valid;
  wire [8:0] out_index;
  wire [31:0] out_result;
  wire eigen_busy;

  jones dut (
      .clk(clk), .rst_n(rst_n), .start(start), .delta(delta), .busy(busy),
      .bin_rd(bin_rd), .bin_addr(bin_addr),
      .bin_data0(bin_data[0]), .bin_data1(bin_data[1]), .bin_data2(bin_data[2]), .bin_data3(bin_data[3]),
      .seg_valid(seg_valid), .seg_index(seg_index), .seg_t(seg_t), .seg_dm(seg_dm), .seg_ed(seg_ed));

  eigen u_eigen (
      .clk(clk), .rst_n(rst_n),
      .in_valid(seg_valid), .in_index(seg_index), .in_t(seg_t), .in_dm(seg_dm), .in_ed(seg_ed),
      .out_valid(out_valid), .out_index(out_index), .out_result(out_result), .busy(eigen_busy));

  always #3.65 clk = ~clk;

  // PARTITION BIN PORTS
  // Pin register at edge 1, SRAM address at 2, SRAM output at 3, output register at 4.
  reg [31:0] spectra [0:3][0:511];
  reg read_pipe [1:3];
  reg [8:0] address_pipe [1:3];
  integer reads;
  integer p;

  always @(posedge clk) begin
    read_pipe[1] <= bin_rd;
    address_pipe[1] <= bin_addr;
    read_pipe[2] <= read_pipe[1];
    address_pipe[2] <= address_pipe[1];
    read_pipe[3] <= read_pipe[2];
    address_pipe[3] <= address_pipe[2];
    if (read_pipe[3])
      for (p = 0; p < 4; p = p + 1)
        bin_data[p] <= spectra[p][address_pipe[3]];
    else
      for (p = 0; p < 4; p = p + 1)
        bin_data[p] <= bin_data[p];
    if (bin_rd)
      reads = reads + 1;
  end

  // EXPECTED SEGMENTS
  reg [69:0] expect_t [0:511];
  reg [73:0] expect_dm [0:511];
  reg [5:0] expect_ed [0:511];
  reg [31:0] expect_result [0:511];
  integer segments;
  integer results;
  integer errors;

  always @(posedge clk) begin
    if (seg_valid) begin
      if (seg_index !== segments[8:0] || seg_t !== expect_t[segments] || seg_dm !== expect_dm[segments]
          || seg_ed !== expect_ed[segments]) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("segment %0d: index %0d T %x Dm %x ED %0d, expected T %x Dm %x ED %0d",
                   segments, seg_index, seg_t, seg_dm, seg_ed,
                   expect_t[segments], expect_dm[segments], expect_ed[segments]);
      end
      segments = segments + 1;
    end
    if (out_valid) begin
      if (out_index !== results[8:0] || out_result !== expect_result[results]) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("result %0d: index %0d %08x, expected %08x", results, out_index, out_result,
                   expect_result[results]);
      end
      results = results + 1;
    end
  end

  // PASSES
  integer file;
  integer status;
  integer passes;
  integer n;
  integer s;
  reg [31:0] word;
  reg [69:0] word_t;
  reg [73:0] word_dm;
  reg [7:0] word_ed;
  reg [31:0] word_result;
  reg [9:0] word_d;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "jones_vectors.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $fatal(1);
    end
    errors = 0;
    passes = 0;
    for (p = 0; p < 4; p = p + 1)
      bin_data[p] = 32'd0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    while (!$feof(file)) begin
      status = $fscanf(file, "%h\n", word_d);
      if (status != 1)
        break;
      for (s = 0; s < 4; s = s + 1)
        for (n = 0; n < 512; n = n + 1) begin
          status = $fscanf(file, "%h\n", word);
          spectra[s][n] = word;
        end
      for (n = 0; n < 512; n = n + 1) begin
        status = $fscanf(file, "%h %h %h %h\n", word_t, word_dm, word_ed, word_result);
        if (status != 4) begin
          $display("FAIL short vector file");
          $fatal(1);
        end
        expect_t[n] = word_t;
        expect_dm[n] = word_dm;
        expect_ed[n] = word_ed[5:0];
        expect_result[n] = word_result;
      end
      segments = 0;
      results = 0;
      reads = 0;
      repeat ($urandom % 9) @(posedge clk);
      delta <= word_d;
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      delta <= 10'bx;
      // a second start while busy is ignored
      repeat (100) @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      wait (!busy);
      if (segments != 512 || reads != 512) begin
        $display("FAIL pass %0d: %0d segments, %0d reads", passes, segments, reads);
        errors = errors + 1;
      end
      wait (!eigen_busy);
      repeat (2) @(posedge clk);
      if (results != 512) begin
        $display("FAIL pass %0d: %0d results", passes, results);
        errors = errors + 1;
      end
      passes = passes + 1;
    end
    if (passes == 0) begin
      $display("FAIL no passes in %s", path);
      $fatal(1);
    end
    if (errors != 0)
      $fatal(1, "FAIL jones %0d errors in %0d passes", errors, passes);
    $display("PASS jones and eigen %0d passes of 512 segments bit-exact", passes);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $fatal(1);
  end

endmodule
