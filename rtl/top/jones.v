// Jones stage: bin reads, rotation of the state-1 spectra, trace and determinant of M(n) adj(M(n-1)).
`default_nettype none

module jones (
    input wire clk,
    input wire rst_n,
    input wire start,                     // pulse: begin a pass over bins 0..511
    input wire [9:0] delta,               // d of this sweep
    output wire busy,
    output reg bin_rd,
    output reg [8:0] bin_addr,
    input wire [31:0] bin_data0,
    input wire [31:0] bin_data1,
    input wire [31:0] bin_data2,
    input wire [31:0] bin_data3,
    output reg seg_valid,
    output reg [8:0] seg_index,
    output reg [69:0] seg_t,              // {T_re[34:0], T_im[34:0]}
    output wire [73:0] seg_dm,            // {Dm_re[36:0], Dm_im[36:0]}, with seg_valid only
    output reg [5:0] seg_ed
);

  // Bin n is addressed in cycle 8n of the pass. Every later step of that bin runs at a
  // fixed cycle counted from there, so each multiplier serves one step in every frame of
  // eight cycles. Cycle numbers in the labels below count from the bin's address cycle.

  localparam [12:0] LAST_ADDRESS = 13'd4087;          // end of cycle 8 * 510 + 7
  localparam [12:0] LAST_SEGMENT = 13'd4128;          // end of cycle 8 * 511 + 40

  // SPECTRUM INPUT REGISTERS, CYCLE 5
  reg [31:0] spectrum0;
  reg [31:0] spectrum1;
  reg [31:0] spectrum2;
  reg [31:0] spectrum3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum0 <= 32'd0;
      spectrum1 <= 32'd0;
      spectrum2 <= 32'd0;
      spectrum3 <= 32'd0;
    end else begin
      spectrum0 <= bin_data0;
      spectrum1 <= bin_data1;
      spectrum2 <= bin_data2;
      spectrum3 <= bin_data3;
    end
  end

  // PASS CONTROL
  reg running;
  reg [12:0] count;
  reg [9:0] step;
  reg [9:0] angle;                                    // d * n mod 1024 of the addressed bin

  wire [2:0] phase = count[2:0];
  wire [2:0] phase_next = phase + 3'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= 13'd0;
      step <= 10'd0;
      angle <= 10'd0;
      bin_rd <= 1'b0;
      bin_addr <= 9'd0;
    end else if (start && !busy) begin
      running <= 1'b1;
      count <= 13'd0;
      step <= delta;
      angle <= 10'd0;
      bin_rd <= 1'b1;
      bin_addr <= 9'd0;
    end else if (running) begin
      count <= count + 13'd1;
      if (count == LAST_SEGMENT)
        running <= 1'b0;
      bin_rd <= (phase == 3'd7) && (count <= LAST_ADDRESS);
      if (phase == 3'd7) begin
        bin_addr <= bin_addr + 9'd1;
        angle <= angle + step;
      end
    end else begin
      bin_rd <= 1'b0;
    end
  end

  assign busy = running | seg_valid;

  // PHASE COPIES
  // The wide operand selects and enables decode registered copies of the phase, so
  // that count drives only its own adder. The copies are marked keep because synthesis
  // would otherwise merge them back into one register.
  wire [2:0] phase_coming = (start && !busy) ? 3'd0 : running ? phase_next : phase;
  wire matrix_load_coming = running && (phase == 3'd0) && (count >= 13'd16) && (count != LAST_SEGMENT);

  (* keep *) reg [2:0] rotate_phase;
  (* keep *) reg [2:0] element_phase;
  (* keep *) reg [2:0] det_phase;
  (* keep *) reg [2:0] trace_phase;
  (* keep *) reg matrix_load_a;
  (* keep *) reg matrix_load_b;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rotate_phase <= 3'd0;
    else
      rotate_phase <= phase_coming;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      element_phase <= 3'd1;
    else
      element_phase <= phase_coming + 3'd1;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      det_phase <= 3'd1;
    else
      det_phase <= phase_coming + 3'd1;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_phase <= 3'd1;
    else
      trace_phase <= phase_coming + 3'd1;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      matrix_load_a <= 1'b0;
    else
      matrix_load_a <= matrix_load_coming;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      matrix_load_b <= 1'b0;
    else
      matrix_load_b <= matrix_load_coming;

  // TWIDDLE, CYCLES 2 TO 5
  // W(t) takes two quarter-table reads, the real part in cycle 3 and the imaginary part in
  // cycle 4. Each table index is formed and registered a cycle ahead of its read.
  reg [8:0] index_next;
  reg negate_next;
  reg [8:0] table_index;
  reg negate_index;
  wire [9:0] angle_to_256 = 10'd256 - angle;
  wire [9:0] angle_to_512 = 10'd512 - angle;
  wire [9:0] angle_to_768 = 10'd768 - angle;
  wire [9:0] angle_to_1024 = 10'd0 - angle;
  wire [9:0] angle_from_256 = angle - 10'd256;
  wire [9:0] angle_from_512 = angle - 10'd512;
  wire [9:0] angle_from_768 = angle - 10'd768;
  reg negate_value;
  wire [15:0] table_value;

  always @(*) begin
    if (phase_next == 3'd3) begin
      if (angle <= 10'd256) begin
        index_next = angle[8:0];
        negate_next = 1'b0;
      end else if (angle <= 10'd512) begin
        index_next = angle_to_512[8:0];
        negate_next = 1'b1;
      end else if (angle <= 10'd768) begin
        index_next = angle_from_512[8:0];
        negate_next = 1'b1;
      end else begin
        index_next = angle_to_1024[8:0];
        negate_next = 1'b0;
      end
    end else begin
      if (angle <= 10'd256) begin
        index_next = angle_to_256[8:0];
        negate_next = 1'b1;
      end else if (angle <= 10'd512) begin
        index_next = angle_from_256[8:0];
        negate_next = 1'b1;
      end else if (angle <= 10'd768) begin
        index_next = angle_to_768[8:0];
        negate_next = 1'b0;
      end else begin
        index_next = angle_from_768[8:0];
        negate_next = 1'b0;
      end
    end
  end

  twiddle_rom u_twiddle (
      .clk(clk),
      .index(table_index),
      .value(table_value)
  );

  reg signed [15:0] twiddle_re;
  reg signed [15:0] twiddle_im;
  wire signed [15:0] twiddle_signed = negate_value ? -$signed(table_value) : $signed(table_value);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index <= 9'd0;
      negate_index <= 1'b0;
      negate_value <= 1'b0;
      twiddle_re <= 16'sd0;
      twiddle_im <= 16'sd0;
    end else begin
      table_index <= index_next;
      negate_index <= negate_next;
      negate_value <= negate_index;
      if (phase == 3'd4)
        twiddle_re <= twiddle_signed;
      if (phase == 3'd5)
        twiddle_im <= twiddle_signed;
    end
  end

  // ROTATION OF X2 AND X3, OPERANDS IN CYCLES 5 TO 12, PRODUCTS IN CYCLES 8 TO 15, ELEMENTS IN CYCLES 10 TO 16
  wire signed [15:0] x2_re = spectrum2[31:16];
  wire signed [15:0] x2_im = spectrum2[15:0];
  wire signed [15:0] x3_re = spectrum3[31:16];
  wire signed [15:0] x3_im = spectrum3[15:0];

  reg signed [15:0] rotate_a;
  reg signed [15:0] rotate_b;
  wire signed [31:0] rotate_product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_a <= 16'sd0;
      rotate_b <= 16'sd0;
    end else begin
      case (rotate_phase)
        3'd5: begin
          rotate_a <= x2_re;
          rotate_b <= twiddle_re;
        end
        3'd6: begin
          rotate_a <= x2_im;
          rotate_b <= twiddle_im;
        end
        3'd7: begin
          rotate_a <= x2_re;
          rotate_b <= twiddle_im;
        end
        3'd0: begin
          rotate_a <= x2_im;
          rotate_b <= twiddle_re;
        end
        3'd1: begin
          rotate_a <= x3_re;
          rotate_b <= twiddle_re;
        end
        3'd2: begin
          rotate_a <= x3_im;
          rotate_b <= twiddle_im;
        end
        3'd3: begin
          rotate_a <= x3_re;
          rotate_b <= twiddle_im;
        end
        default: begin
          rotate_a <= x3_im;
          rotate_b <= twiddle_re;
        end
      endcase
    end
  end

  pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SPLIT_A(1)) u_rotate (
      .clk(clk),
      .rst_n(rst_n),
      .a(rotate_a),
      .b(rotate_b),
      .product(rotate_product)
  );

  // The first product of each pair starts the sum with the rounding constant.
  reg signed [33:0] rotate_sum;
  // The subtract control is registered twice, one copy for each half of the adder.
  (* keep *) reg rotate_subtract;
  (* keep *) reg rotate_subtract_high;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rotate_subtract <= 1'b1;
    else
      rotate_subtract <= ~phase_coming[1];

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rotate_subtract_high <= 1'b1;
    else
      rotate_subtract_high <= ~phase_coming[1];

  wire signed [33:0] rotate_extended = {{2{rotate_product[31]}}, rotate_product};
  wire signed [33:0] rotate_addend = {rotate_extended[33:17] ^ {17{rotate_subtract_high}},
                                      rotate_extended[16:0] ^ {17{rotate_subtract}}};
  wire signed [33:0] rotate_total = rotate_sum + rotate_addend + {33'd0, rotate_subtract};
  // The rounded sum is registered before saturation, so each element lands one cycle after its last product.
  reg signed [18:0] rotate_scaled;
  wire signed [15:0] rotate_rounded = (rotate_scaled > 19'sd32767) ? 16'sd32767
                                    : (rotate_scaled < -19'sd32768) ? -16'sd32768
                                    : rotate_scaled[15:0];

  reg signed [15:0] m12_re;
  reg signed [15:0] m12_im;
  reg signed [15:0] m22_re;
  reg signed [15:0] m22_im;
  reg [31:0] m11_copy;
  reg [31:0] m21_copy;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_sum <= 34'sd0;
      rotate_scaled <= 19'sd0;
      m12_re <= 16'sd0;
      m12_im <= 16'sd0;
      m22_re <= 16'sd0;
      m22_im <= 16'sd0;
      m11_copy <= 32'd0;
      m21_copy <= 32'd0;
    end else begin
      if (!rotate_phase[0])
        rotate_sum <= rotate_product + 34'sd16384;
      rotate_scaled <= rotate_total[33:15];
      if (rotate_phase == 3'd2)
        m12_re <= rotate_rounded;
      if (rotate_phase == 3'd4)
        m12_im <= rotate_rounded;
      if (rotate_phase == 3'd6)
        m22_re <= rotate_rounded;
      if (rotate_phase == 3'd0)
        m22_im <= rotate_rounded;
      if (rotate_phase == 3'd4) begin
        m11_copy <= spectrum0;
        m21_copy <= spectrum1;
      end
    end
  end

  // MATRICES M(n) AND B = M(n-1), CYCLE 17
  // B starts as the identity, so bin 0 gets T = m11 + m22 from the same products.
  reg signed [15:0] a11_re, a11_im, a12_re, a12_im, a21_re, a21_im, a22_re, a22_im;
  reg signed [15:0] b11_re, b11_im, b12_re, b12_im, b21_re, b21_im, b22_re, b22_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {a11_re, a11_im, a12_re, a12_im, a21_re, a21_im, a22_re, a22_im} <= 128'd0;
    end else if (start && !busy) begin
      {a11_re, a11_im, a12_re, a12_im, a21_re, a21_im, a22_re, a22_im} <=
          {16'sd1, 16'sd0, 16'sd0, 16'sd0, 16'sd0, 16'sd0, 16'sd1, 16'sd0};
    end else if (matrix_load_a) begin
      a11_re <= m11_copy[31:16];
      a11_im <= m11_copy[15:0];
      a21_re <= m21_copy[31:16];
      a21_im <= m21_copy[15:0];
      a12_re <= m12_re;
      a12_im <= m12_im;
      a22_re <= m22_re;
      a22_im <= m22_im;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      {b11_re, b11_im, b12_re, b12_im, b21_re, b21_im, b22_re, b22_im} <= 128'd0;
    else if (matrix_load_b)
      {b11_re, b11_im, b12_re, b12_im, b21_re, b21_im, b22_re, b22_im} <=
          {a11_re, a11_im, a12_re, a12_im, a21_re, a21_im, a22_re, a22_im};
  end

  // DETERMINANT AND TRACE, OPERANDS IN CYCLES 18 TO 25, PRODUCTS IN CYCLES 20 TO 27
  // The operands are registered a cycle ahead, from phase_next. The three multipliers
  // take the same element of M(n) in every phase; the determinant pairs it with M(n) and
  // the trace with B. The operands of cycle 18 are formed in cycle 17, while the matrices
  // still hold the previous bin, so they come from the sources that the matrices load.
  // Each multiplier gets its own register of the element to split its fanout.
  reg signed [15:0] element_next;
  reg signed [15:0] det_b_next;
  reg signed [15:0] trace_re_b_next;
  reg signed [15:0] trace_im_b_next;

  always @(*) begin
    case (element_phase)
      3'd2: element_next = m11_copy[31:16];
      3'd3: element_next = a11_im;
      3'd4: element_next = a12_re;
      3'd5: element_next = a12_im;
      3'd6: element_next = a21_re;
      3'd7: element_next = a21_im;
      3'd0: element_next = a22_re;
      default: element_next = a22_im;
    endcase
  end

  always @(*) begin
    case (det_phase)
      3'd2: det_b_next = m22_re;
      3'd3: det_b_next = a22_im;
      3'd4: det_b_next = a21_re;
      3'd5: det_b_next = a21_im;
      3'd6: det_b_next = a12_im;
      3'd7: det_b_next = a12_re;
      3'd0: det_b_next = a11_im;
      default: det_b_next = a11_re;
    endcase
  end

  always @(*) begin
    case (trace_phase)
      3'd2: begin
        trace_re_b_next = a22_re;
        trace_im_b_next = a22_im;
      end
      3'd3: begin
        trace_re_b_next = b22_im;
        trace_im_b_next = b22_re;
      end
      3'd4: begin
        trace_re_b_next = b21_re;
        trace_im_b_next = b21_im;
      end
      3'd5: begin
        trace_re_b_next = b21_im;
        trace_im_b_next = b21_re;
      end
      3'd6: begin
        trace_re_b_next = b12_re;
        trace_im_b_next = b12_im;
      end
      3'd7: begin
        trace_re_b_next = b12_im;
        trace_im_b_next = b12_re;
      end
      3'd0: begin
        trace_re_b_next = b11_re;
        trace_im_b_next = b11_im;
      end
      default: begin
        trace_re_b_next = b11_im;
        trace_im_b_next = b11_re;
      end
    endcase
  end

  (* keep *) reg signed [15:0] element_det;
  (* keep *) reg signed [15:0] element_trace_re;
  (* keep *) reg signed [15:0] element_trace_im;
  reg signed [15:0] det_b;
  reg signed [15:0] trace_re_b;
  reg signed [15:0] trace_im_b;
  wire signed [31:0] det_product;
  wire signed [31:0] trace_re_product;
  wire signed [31:0] trace_im_product;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      element_det <= 16'sd0;
    else
      element_det <= element_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      element_trace_re <= 16'sd0;
    else
      element_trace_re <= element_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      element_trace_im <= 16'sd0;
    else
      element_trace_im <= element_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_b <= 16'sd0;
      trace_re_b <= 16'sd0;
      trace_im_b <= 16'sd0;
    end else begin
      det_b <= det_b_next;
      trace_re_b <= trace_re_b_next;
      trace_im_b <= trace_im_b_next;
    end
  end

  pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SPLIT_A(1)) u_det (
      .clk(clk), .rst_n(rst_n), .a(element_det), .b(det_b), .product(det_product));

  pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SPLIT_A(1)) u_trace_re (
      .clk(clk), .rst_n(rst_n), .a(element_trace_re), .b(trace_re_b), .product(trace_re_product));

  pipelined_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SPLIT_A(1)) u_trace_im (
      .clk(clk), .rst_n(rst_n), .a(element_trace_im), .b(trace_im_b), .product(trace_im_product));

  // Product of operand phase p arrives in phase p + 2; signs by that arrival phase.
  // The controls are decoded one cycle early and registered, away from the adders.
  reg det_subtract_next;
  reg trace_re_subtract_next;
  reg trace_im_subtract_next;

  always @(*) begin
    case (phase_next)
      3'd4: begin
        det_subtract_next = 1'b0;
        trace_re_subtract_next = 1'b0;
        trace_im_subtract_next = 1'b0;
      end
      3'd5: begin
        det_subtract_next = 1'b1;
        trace_re_subtract_next = 1'b1;
        trace_im_subtract_next = 1'b0;
      end
      3'd6: begin
        det_subtract_next = 1'b1;
        trace_re_subtract_next = 1'b1;
        trace_im_subtract_next = 1'b1;
      end
      3'd7: begin
        det_subtract_next = 1'b0;
        trace_re_subtract_next = 1'b0;
        trace_im_subtract_next = 1'b1;
      end
      3'd0: begin
        det_subtract_next = 1'b1;
        trace_re_subtract_next = 1'b1;
        trace_im_subtract_next = 1'b1;
      end
      3'd1: begin
        det_subtract_next = 1'b1;
        trace_re_subtract_next = 1'b0;
        trace_im_subtract_next = 1'b1;
      end
      3'd2: begin
        det_subtract_next = 1'b0;
        trace_re_subtract_next = 1'b0;
        trace_im_subtract_next = 1'b0;
      end
      default: begin
        det_subtract_next = 1'b0;
        trace_re_subtract_next = 1'b1;
        trace_im_subtract_next = 1'b0;
      end
    endcase
  end

  // Each subtract control is registered four times, one copy for each nine-bit slice
  // of its adder, because a single copy drove the whole width through a buffer tree.
  (* keep *) reg det_subtract_slice0;
  (* keep *) reg det_subtract_slice1;
  (* keep *) reg det_subtract_slice2;
  (* keep *) reg det_subtract_slice3;
  (* keep *) reg trace_re_subtract_slice0;
  (* keep *) reg trace_re_subtract_slice1;
  (* keep *) reg trace_re_subtract_slice2;
  (* keep *) reg trace_re_subtract_slice3;
  (* keep *) reg trace_im_subtract_slice0;
  (* keep *) reg trace_im_subtract_slice1;
  (* keep *) reg trace_im_subtract_slice2;
  (* keep *) reg trace_im_subtract_slice3;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      det_subtract_slice0 <= 1'b0;
    else
      det_subtract_slice0 <= det_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      det_subtract_slice1 <= 1'b0;
    else
      det_subtract_slice1 <= det_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      det_subtract_slice2 <= 1'b0;
    else
      det_subtract_slice2 <= det_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      det_subtract_slice3 <= 1'b0;
    else
      det_subtract_slice3 <= det_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_re_subtract_slice0 <= 1'b0;
    else
      trace_re_subtract_slice0 <= trace_re_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_re_subtract_slice1 <= 1'b0;
    else
      trace_re_subtract_slice1 <= trace_re_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_re_subtract_slice2 <= 1'b0;
    else
      trace_re_subtract_slice2 <= trace_re_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_re_subtract_slice3 <= 1'b0;
    else
      trace_re_subtract_slice3 <= trace_re_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_im_subtract_slice0 <= 1'b0;
    else
      trace_im_subtract_slice0 <= trace_im_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_im_subtract_slice1 <= 1'b0;
    else
      trace_im_subtract_slice1 <= trace_im_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_im_subtract_slice2 <= 1'b0;
    else
      trace_im_subtract_slice2 <= trace_im_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      trace_im_subtract_slice3 <= 1'b0;
    else
      trace_im_subtract_slice3 <= trace_im_subtract_next;

  // Subtraction adds the one's complement with the carry in below the least significant
  // bit, so each sum is a single adder. A sum that restarts in the next cycle is cleared
  // as it is registered, which keeps the restart select off the adder inputs.
  reg signed [33:0] det_base;
  reg signed [34:0] trace_re_base;
  reg signed [34:0] trace_im_base;
  wire det_restart_coming = (det_phase == 3'd4) || (det_phase == 3'd0);
  wire trace_restart_coming = trace_phase == 3'd4;
  wire signed [33:0] det_extended = {{2{det_product[31]}}, det_product};
  wire signed [34:0] trace_re_extended = {{3{trace_re_product[31]}}, trace_re_product};
  wire signed [34:0] trace_im_extended = {{3{trace_im_product[31]}}, trace_im_product};
  wire signed [33:0] det_addend = {det_extended[33:27] ^ {7{det_subtract_slice3}},
                                   det_extended[26:18] ^ {9{det_subtract_slice2}},
                                   det_extended[17:9] ^ {9{det_subtract_slice1}},
                                   det_extended[8:0] ^ {9{det_subtract_slice0}}};
  wire signed [34:0] trace_re_addend = {trace_re_extended[34:27] ^ {8{trace_re_subtract_slice3}},
                                        trace_re_extended[26:18] ^ {9{trace_re_subtract_slice2}},
                                        trace_re_extended[17:9] ^ {9{trace_re_subtract_slice1}},
                                        trace_re_extended[8:0] ^ {9{trace_re_subtract_slice0}}};
  wire signed [34:0] trace_im_addend = {trace_im_extended[34:27] ^ {8{trace_im_subtract_slice3}},
                                        trace_im_extended[26:18] ^ {9{trace_im_subtract_slice2}},
                                        trace_im_extended[17:9] ^ {9{trace_im_subtract_slice1}},
                                        trace_im_extended[8:0] ^ {9{trace_im_subtract_slice0}}};
  wire [34:0] det_total = {det_base, 1'b1} + {det_addend, det_subtract_slice0};
  wire signed [33:0] det_next = det_total[34:1];

  // Each trace sum is split at bit 18, and the carry out of the low half enters the high
  // half one cycle later, so neither half is a full-width adder. The last carry of a bin
  // is added to the registered trace in the next cycle, well before seg_t reads it.
  reg trace_re_carry;
  reg trace_im_carry;
  reg trace_re_final_carry;
  reg trace_im_final_carry;
  wire [19:0] trace_re_low_total = {1'b0, trace_re_base[17:0], 1'b1} + {1'b0, trace_re_addend[17:0], trace_re_subtract_slice0};
  wire [19:0] trace_im_low_total = {1'b0, trace_im_base[17:0], 1'b1} + {1'b0, trace_im_addend[17:0], trace_im_subtract_slice0};
  wire [17:0] trace_re_high_total = {trace_re_base[34:18], 1'b1} + {trace_re_addend[34:18], trace_re_carry};
  wire [17:0] trace_im_high_total = {trace_im_base[34:18], 1'b1} + {trace_im_addend[34:18], trace_im_carry};
  wire signed [34:0] trace_re_next = {trace_re_high_total[17:1], trace_re_low_total[18:1]};
  wire signed [34:0] trace_im_next = {trace_im_high_total[17:1], trace_im_low_total[18:1]};

  reg signed [33:0] det_re;
  reg signed [33:0] det_im;
  reg signed [34:0] trace_re;
  reg signed [34:0] trace_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_base <= 34'sd0;
      trace_re_base <= 35'sd0;
      trace_im_base <= 35'sd0;
      det_re <= 34'sd0;
      det_im <= 34'sd0;
      trace_re <= 35'sd0;
      trace_im <= 35'sd0;
      trace_re_carry <= 1'b0;
      trace_im_carry <= 1'b0;
      trace_re_final_carry <= 1'b0;
      trace_im_final_carry <= 1'b0;
    end else begin
      det_base <= det_restart_coming ? 34'sd0 : det_next;
      trace_re_base <= trace_restart_coming ? 35'sd0 : trace_re_next;
      trace_im_base <= trace_restart_coming ? 35'sd0 : trace_im_next;
      trace_re_carry <= trace_restart_coming ? 1'b0 : trace_re_low_total[19];
      trace_im_carry <= trace_restart_coming ? 1'b0 : trace_im_low_total[19];
      if (phase == 3'd7)
        det_re <= det_next;
      if (phase == 3'd3) begin
        det_im <= det_next;
        trace_re <= trace_re_next;
        trace_im <= trace_im_next;
        trace_re_final_carry <= trace_re_low_total[19];
        trace_im_final_carry <= trace_im_low_total[19];
      end
      if (phase == 3'd4) begin
        trace_re[34:18] <= trace_re[34:18] + {16'd0, trace_re_final_carry};
        trace_im[34:18] <= trace_im[34:18] + {16'd0, trace_im_final_carry};
      end
    end
  end

  // BLOCK-FLOATING DETERMINANT, CYCLES 28 TO 30
  // L(det): the folded parts get a one appended, so the leading one of that word sits at bit L.
  reg [34:0] det_folded;
  reg [34:0] det_leading;
  reg [5:0] det_bits;
  integer b;
  integer k;

  always @(*) begin
    det_folded = {(det_re[33] ? ~det_re : det_re) | (det_im[33] ? ~det_im : det_im), 1'b1};
    for (b = 0; b < 35; b = b + 1)
      det_leading[b] = det_folded[b] & ~(|(det_folded >> (b + 1)));
    det_bits = 6'd0;
    for (k = 0; k < 6; k = k + 1)
      for (b = 0; b < 35; b = b + 1)
        if ((b >> k) & 1)
          det_bits[k] = det_bits[k] | det_leading[b];
  end

  wire [5:0] det_excess = det_bits - 6'd17;
  reg [4:0] exponent;
  reg [4:0] exponent_previous;
  wire signed [33:0] det_re_shifted = det_re >>> exponent;
  wire signed [33:0] det_im_shifted = det_im >>> exponent;
  reg signed [17:0] dm_re;
  reg signed [17:0] dm_im;
  reg signed [17:0] dm_previous_re;
  reg signed [17:0] dm_previous_im;
  reg signed [17:0] dm_re_next;
  reg signed [17:0] dm_im_next;
  reg signed [17:0] dm_previous_re_next;
  reg signed [17:0] dm_previous_im_next;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= 5'd0;
      dm_re <= 18'sd0;
      dm_im <= 18'sd0;
    end else begin
      if (phase == 3'd4)
        exponent <= (det_bits > 6'd17) ? det_excess[4:0] : 5'd0;
      dm_re <= dm_re_next;
      dm_im <= dm_im_next;
    end
  end

  always @(*) begin
    dm_re_next = dm_re;
    dm_im_next = dm_im;
    if (phase == 3'd6) begin
      dm_re_next = det_re_shifted[17:0];
      dm_im_next = det_im_shifted[17:0];
    end
  end

  // DETERMINANT PRODUCT, OPERANDS IN CYCLES 31 TO 38, PRODUCTS IN CYCLES 33 TO 40, SUMS IN CYCLES 36 AND 40
  // Each 18-bit by 18-bit product is taken in two halves of the previous determinant, low
  // nine bits first, so one narrow multiplier fills all eight cycles of the frame. The
  // operands are registered a cycle ahead, from the next values of dm and the previous dm,
  // because both load in cycle 30, one cycle before their first operand is taken.
  wire [2:0] phase_after_next = phase + 3'd2;
  reg signed [17:0] dm_a_next;
  reg signed [17:0] dm_half_source;
  reg signed [9:0] dm_b_next;
  reg signed [17:0] dm_a;
  reg signed [9:0] dm_b;
  wire signed [27:0] dm_product;

  always @(*) begin
    case (phase_after_next[2:1])
      2'd0: begin
        dm_a_next = dm_re_next;
        dm_half_source = dm_previous_re_next;
      end
      2'd1: begin
        dm_a_next = dm_im_next;
        dm_half_source = dm_previous_im_next;
      end
      2'd2: begin
        dm_a_next = dm_re_next;
        dm_half_source = dm_previous_im_next;
      end
      default: begin
        dm_a_next = dm_im_next;
        dm_half_source = dm_previous_re_next;
      end
    endcase
    dm_b_next = phase_next[0] ? {1'b0, dm_half_source[8:0]} : {dm_half_source[17], dm_half_source[17:9]};
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_a <= 18'sd0;
      dm_b <= 10'sd0;
    end else begin
      dm_a <= dm_a_next;
      dm_b <= dm_b_next;
    end
  end

  pipelined_multiplier #(.A_WIDTH(18), .B_WIDTH(10), .SPLIT_A(1)) u_dm (
      .clk(clk), .rst_n(rst_n), .a(dm_a), .b(dm_b), .product(dm_product));

  // Product of operand phase p arrives in phase p + 2; controls by that arrival phase.
  wire dm_restart_next = (phase_next == 3'd1) || (phase_next == 3'd5);
  wire dm_subtract_next = (phase_next == 3'd3) || (phase_next == 3'd4);
  wire dm_shift_next = ~phase_next[0];

  // Each control is registered four times, one copy for each nine-bit slice of the sum.
  (* keep *) reg dm_restart_slice0;
  (* keep *) reg dm_restart_slice1;
  (* keep *) reg dm_restart_slice2;
  (* keep *) reg dm_restart_slice3;
  (* keep *) reg dm_subtract_slice0;
  (* keep *) reg dm_subtract_slice1;
  (* keep *) reg dm_subtract_slice2;
  (* keep *) reg dm_subtract_slice3;
  (* keep *) reg dm_shift_slice0;
  (* keep *) reg dm_shift_slice1;
  (* keep *) reg dm_shift_slice2;
  (* keep *) reg dm_shift_slice3;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_restart_slice0 <= 1'b0;
    else
      dm_restart_slice0 <= dm_restart_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_restart_slice1 <= 1'b0;
    else
      dm_restart_slice1 <= dm_restart_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_restart_slice2 <= 1'b0;
    else
      dm_restart_slice2 <= dm_restart_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_restart_slice3 <= 1'b0;
    else
      dm_restart_slice3 <= dm_restart_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_subtract_slice0 <= 1'b0;
    else
      dm_subtract_slice0 <= dm_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_subtract_slice1 <= 1'b0;
    else
      dm_subtract_slice1 <= dm_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_subtract_slice2 <= 1'b0;
    else
      dm_subtract_slice2 <= dm_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_subtract_slice3 <= 1'b0;
    else
      dm_subtract_slice3 <= dm_subtract_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_shift_slice0 <= 1'b0;
    else
      dm_shift_slice0 <= dm_shift_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_shift_slice1 <= 1'b0;
    else
      dm_shift_slice1 <= dm_shift_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_shift_slice2 <= 1'b0;
    else
      dm_shift_slice2 <= dm_shift_next;

  (* keep *) always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dm_shift_slice3 <= 1'b0;
    else
      dm_shift_slice3 <= dm_shift_next;

  reg signed [36:0] dm_sum;
  wire signed [36:0] dm_shifted = {dm_product, 9'd0};
  wire signed [36:0] dm_extended = {{9{dm_product[27]}}, dm_product};
  wire signed [36:0] dm_base = {dm_restart_slice3 ? 10'd0 : dm_sum[36:27],
                                dm_restart_slice2 ? 9'd0 : dm_sum[26:18],
                                dm_restart_slice1 ? 9'd0 : dm_sum[17:9],
                                dm_restart_slice0 ? 9'd0 : dm_sum[8:0]};
  wire signed [36:0] dm_term = {dm_shift_slice3 ? dm_shifted[36:27] : dm_extended[36:27],
                                dm_shift_slice2 ? dm_shifted[26:18] : dm_extended[26:18],
                                dm_shift_slice1 ? dm_shifted[17:9] : dm_extended[17:9],
                                dm_shift_slice0 ? dm_shifted[8:0] : dm_extended[8:0]};
  wire signed [36:0] dm_addend = {dm_term[36:27] ^ {10{dm_subtract_slice3}},
                                  dm_term[26:18] ^ {9{dm_subtract_slice2}},
                                  dm_term[17:9] ^ {9{dm_subtract_slice1}},
                                  dm_term[8:0] ^ {9{dm_subtract_slice0}}};
  wire [37:0] dm_total = {dm_base, 1'b1} + {dm_addend, dm_subtract_slice0};
  wire signed [36:0] dm_next = dm_total[37:1];
  reg signed [36:0] dm_product_re;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_sum <= 37'sd0;
      dm_product_re <= 37'sd0;
    end else begin
      dm_sum <= dm_next;
      if (phase == 3'd4)
        dm_product_re <= dm_next;
    end
  end

  wire exponent_done = running && (phase == 3'd4) && (count >= 13'd36);
  wire segment_done = running && (phase == 3'd6) && (count >= 13'd38);
  wire segment_out = running && (phase == 3'd0) && (count >= 13'd40);

  // The previous determinant starts as 1 with exponent 0, so bin 0 gets Dm = dm(0).
  // The exponent moves on two cycles before the mantissa, which is read until cycle 38.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_previous_re <= 18'sd0;
      dm_previous_im <= 18'sd0;
      exponent_previous <= 5'd0;
    end else begin
      dm_previous_re <= dm_previous_re_next;
      dm_previous_im <= dm_previous_im_next;
      if (start && !busy)
        exponent_previous <= 5'd0;
      else if (exponent_done)
        exponent_previous <= exponent;
    end
  end

  always @(*) begin
    dm_previous_re_next = dm_previous_re;
    dm_previous_im_next = dm_previous_im;
    if (start && !busy) begin
      dm_previous_re_next = 18'sd1;
      dm_previous_im_next = 18'sd0;
    end else if (segment_done) begin
      dm_previous_re_next = dm_re;
      dm_previous_im_next = dm_im;
    end
  end

  // SEGMENT OUTPUT, CYCLE 41
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
      seg_index <= 9'd0;
      seg_t <= 70'd0;
      seg_ed <= 6'd0;
    end else begin
      seg_valid <= segment_out;
      if (start && !busy)
        seg_index <= 9'd511;
      else if (segment_out)
        seg_index <= seg_index + 9'd1;
      if (phase == 3'd3)
        seg_t <= {trace_re, trace_im};
      if (phase == 3'd4)
        seg_ed <= {1'b0, exponent} + {1'b0, exponent_previous};
    end
  end

  // The determinant product comes straight from its sum registers, so it is valid only
  // in the cycle of seg_valid; eigen takes its inputs in that cycle.
  assign seg_dm = {dm_product_re, dm_sum};

endmodule

`default_nettype wire
