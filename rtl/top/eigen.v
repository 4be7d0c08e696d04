// Retardance and PDL of each segment from the trace and determinant of its Jones product.
`default_nettype none

module eigen (
    input wire clk,
    input wire rst_n,
    input wire in_valid,
    input wire [8:0] in_index,
    input wire [69:0] in_t,               // {T_re[34:0], T_im[34:0]}
    input wire [73:0] in_dm,              // {Dm_re[36:0], Dm_im[36:0]}
    input wire [5:0] in_ed,
    output reg out_valid,
    output reg [8:0] out_index,
    output reg [31:0] out_result,         // {ret, pdl}
    output wire busy
);

  // Every step of a segment runs at a fixed cycle of its eight-cycle frame, so the
  // multipliers, the shifter, the CORDIC and the log unit are shared between the steps.
  // Cycle numbers below count from the first cycle of the frame (phase 0).

  localparam [11:0] GAIN_OFFSET = 12'd651;            // (3 log2 K + 2 - 4) * 4096
  localparam signed [15:0] ROOT_GAIN = 16'sd21025;    // sqrt(K) * 2^14
  localparam signed [15:0] PDL_SCALE = 16'sd24660;    // 20 log10(2) * 256 * 16

  // L(x) of a complex value: smallest b >= 0 with -2^b <= x < 2^b for both parts. The
  // folded parts get a one appended, so the leading one of that word sits at bit L.
  function [5:0] magnitude_bits;
    input [41:0] re;
    input [41:0] im;
    reg [42:0] folded;
    reg [42:0] leading;
    integer b;
    integer k;
    begin
      folded = {(re[41] ? ~re : re) | (im[41] ? ~im : im), 1'b1};
      for (b = 0; b < 43; b = b + 1)
        leading[b] = folded[b] & ~(|(folded >> (b + 1)));
      magnitude_bits = 6'd0;
      for (k = 0; k < 6; k = k + 1)
        for (b = 0; b < 43; b = b + 1)
          if ((b >> k) & 1)
            magnitude_bits[k] = magnitude_bits[k] | leading[b];
    end
  endfunction

  // FRAME PHASE
  // Two one-hot rings follow phase, one for the wide selects and one for the register
  // loads. Every ring bit is a kept flop, so synthesis neither merges the rings nor
  // decodes phase into shared terms whose buffer trees chain behind each other.
  reg [2:0] phase;
  wire [7:0] phase_select;
  wire [7:0] phase_load;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;
  end

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : ring
      reg select_bit;
      reg load_bit;

      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          select_bit <= p == 0;
        else
          select_bit <= phase_select[(p+7)%8];
      end

      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          load_bit <= p == 0;
        else
          load_bit <= phase_load[(p+7)%8];
      end

      assign phase_select[p] = select_bit;
      assign phase_load[p] = load_bit;
    end
  endgenerate

  wire frame_end = phase_load[7];

  // INPUT HOLD
  // Segments arrive at least eight cycles apart and wait here for the next frame.
  reg pending;
  reg [8:0] hold_index;
  reg [69:0] hold_t;
  reg [73:0] hold_dm;
  reg [5:0] hold_ed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      hold_index <= 9'd0;
      hold_t <= 70'd0;
      hold_dm <= 74'd0;
      hold_ed <= 6'd0;
    end else begin
      if (in_valid) begin
        hold_index <= in_index;
        hold_t <= in_t;
        hold_dm <= in_dm;
        hold_ed <= in_ed;
      end
      if (in_valid)
        pending <= 1'b1;
      else if (frame_end)
        pending <= 1'b0;
    end
  end

  reg frame_live;
  reg [8:0] frame_index;
  reg signed [34:0] frame_t_re;
  reg signed [34:0] frame_t_im;
  reg signed [36:0] frame_dm_re;
  reg signed [36:0] frame_dm_im;
  reg [5:0] frame_ed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_live <= 1'b0;
      frame_index <= 9'd0;
      frame_t_re <= 35'sd0;
      frame_t_im <= 35'sd0;
      frame_dm_re <= 37'sd0;
      frame_dm_im <= 37'sd0;
      frame_ed <= 6'd0;
    end else if (frame_end) begin
      frame_live <= pending;
      frame_index <= hold_index;
      frame_t_re <= hold_t[69:35];
      frame_t_im <= hold_t[34:0];
      frame_dm_re <= hold_dm[73:37];
      frame_dm_im <= hold_dm[36:0];
      frame_ed <= hold_ed;
    end
  end

  // NORMALIZATION SHIFTS, CYCLES 0 AND 1
  reg [5:0] bits_t;
  reg [5:0] bits_dm;

  wire [5:0] bits_t_next = magnitude_bits({{7{frame_t_re[34]}}, frame_t_re}, {{7{frame_t_im[34]}}, frame_t_im});
  wire [5:0] bits_dm_next = magnitude_bits({{5{frame_dm_re[36]}}, frame_dm_re}, {{5{frame_dm_im[36]}}, frame_dm_im});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_t <= 6'd0;
      bits_dm <= 6'd0;
    end else if (phase_load[0]) begin
      bits_t <= bits_t_next;
      bits_dm <= bits_dm_next;
    end
  end

  wire [6:0] bits_t2 = {bits_t, 1'b0};
  wire [6:0] bits_d = {1'b0, bits_dm} + {1'b0, frame_ed};
  wire [6:0] bits_max = (bits_t2 > bits_d) ? bits_t2 : bits_d;
  wire signed [8:0] scale_twice = $signed({2'b00, bits_max}) - 9'sd37;
  wire signed [8:0] scale = scale_twice >>> 1;       // s
  wire signed [8:0] shift_t_next = 9'sd38 + scale;
  wire signed [8:0] shift_d_next = 9'sd38 - $signed({3'b000, frame_ed}) + (scale <<< 1);

  reg [6:0] shift_d;                                  // right shift of Dm * 2^38

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      shift_d <= 7'd0;
    else if (phase_load[1])
      shift_d <= shift_d_next[6:0];
  end

  // NORMALIZED T' AND D', CYCLES 2 TO 5
  // The operand and the amount of each cycle are registered in the cycle before, so the
  // shifter starts from flops.
  reg signed [36:0] shift_operand;
  reg [6:0] shift_amount;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_operand <= 37'sd0;
      shift_amount <= 7'd0;
    end else begin
      if (phase_load[1])
        shift_operand <= {{2{frame_t_re[34]}}, frame_t_re};
      else if (phase_load[2])
        shift_operand <= {{2{frame_t_im[34]}}, frame_t_im};
      else if (phase_load[3])
        shift_operand <= frame_dm_re;
      else if (phase_load[4])
        shift_operand <= frame_dm_im;
      if (phase_load[1])
        shift_amount <= shift_t_next[6:0];
      else if (phase_load[3])
        shift_amount <= shift_d;
    end
  end

  wire signed [74:0] shift_wide = {shift_operand, 38'd0};
  wire signed [74:0] shift_result = shift_wide >>> shift_amount;

  reg signed [19:0] t_re;
  reg signed [19:0] t_im;
  reg signed [38:0] d_re;
  reg signed [38:0] d_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_re <= 20'sd0;
      t_im <= 20'sd0;
      d_re <= 39'sd0;
      d_im <= 39'sd0;
    end else begin
      if (phase_load[2])
        t_re <= shift_result[19:0];
      if (phase_load[3])
        t_im <= shift_result[19:0];
      if (phase_load[4])
        d_re <= shift_result[38:0];
      if (phase_load[5])
        d_im <= shift_result[38:0];
    end
  end

  // DISCRIMINANT, CYCLES 4 TO 10
  // One multiplier forms (T_re + T_im)(T_re - T_im) and then T_re T_im, each in two
  // halves of the second factor, low ten bits in cycles 5 and 7, the rest in 6 and 8.
  // The half of the second factor is registered a cycle ahead, from the next value of
  // square_b, to keep the half select out of the partial products.
  reg signed [20:0] square_a;
  reg signed [20:0] square_b;
  reg signed [20:0] square_b_next;
  wire [21:0] square_halves;

  always @(*) begin
    square_b_next = square_b;
    if (phase_load[4])
      square_b_next = t_re - t_im;
    else if (phase_load[6])
      square_b_next = t_im;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_a <= 21'sd0;
      square_b <= 21'sd0;
    end else begin
      if (phase_load[4])
        square_a <= t_re + t_im;
      else if (phase_load[6])
        square_a <= t_re;
      square_b <= square_b_next;
    end
  end

  // The half is held in two kept copies, one for each half of square_a, so that no bit
  // drives both partial products through one buffer tree.
  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : square_copy
      reg [10:0] half;

      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          half <= 11'd0;
        else
          half <= phase[0] ? square_b_next[20:10] : {1'b0, square_b_next[9:0]};
      end

      assign square_halves[q*11 +: 11] = half;
    end
  endgenerate

  // SQUARE PRODUCTS
  // Four narrow products from five or six bits of the half in the first cycle, their sum
  // in the second.
  wire signed [5:0] half_low_by_low = {1'b0, square_halves[4:0]};
  wire signed [5:0] half_high_by_low = square_halves[10:5];
  wire signed [5:0] half_low_by_high = {1'b0, square_halves[15:11]};
  wire signed [5:0] half_high_by_high = square_halves[21:16];
  wire signed [10:0] square_a_low = {1'b0, square_a[9:0]};
  wire signed [10:0] square_a_high = square_a[20:10];
  reg signed [16:0] partial_low_low;
  reg signed [16:0] partial_high_low;
  reg signed [16:0] partial_low_high;
  reg signed [16:0] partial_high_high;
  reg signed [31:0] square_product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low_low <= 17'sd0;
      partial_high_low <= 17'sd0;
      partial_low_high <= 17'sd0;
      partial_high_high <= 17'sd0;
      square_product <= 32'sd0;
    end else begin
      partial_low_low <= half_low_by_low * square_a_low;
      partial_high_low <= half_high_by_low * square_a_low;
      partial_low_high <= half_low_by_high * square_a_high;
      partial_high_high <= half_high_by_high * square_a_high;
      square_product <= (partial_high_high <<< 15) + (partial_low_high <<< 10)
                        + (partial_high_low <<< 5) + partial_low_low;
    end
  end

  wire signed [41:0] square_low = square_product;
  wire signed [41:0] square_high = {square_product, 10'd0};
  reg signed [41:0] delta_re;
  reg signed [41:0] delta_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_re <= 42'sd0;
      delta_im <= 42'sd0;
    end else begin
      if (phase_load[7])
        delta_re <= square_low - (d_re <<< 2);
      if (phase_load[0])
        delta_re <= delta_re + square_high;
      if (phase_load[1])
        delta_im <= (square_low <<< 1) - (d_im <<< 2);
      if (phase_load[2])
        delta_im <= delta_im + (square_high <<< 1);
    end
  end

  reg [3:0] delta_shift;                              // k

  wire [5:0] delta_bits = magnitude_bits(delta_re, delta_im);
  wire [5:0] delta_excess = delta_bits - 6'd16;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delta_shift <= 4'd0;
    else if (phase_load[3])
      delta_shift <= (delta_bits > 6'd16) ? delta_excess[4:1] : 4'd0;
  end

  wire signed [41:0] delta_re_shifted = delta_re >>> {delta_shift, 1'b0};
  wire signed [41:0] delta_im_shifted = delta_im >>> {delta_shift, 1'b0};
  reg signed [17:0] delta_n_re;
  reg signed [17:0] delta_n_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_n_re <= 18'sd0;
      delta_n_im <= 18'sd0;
    end else if (phase_load[4]) begin
      delta_n_re <= delta_re_shifted[17:0];
      delta_n_im <= delta_im_shifted[17:0];
    end
  end

  // D' FOR THE CORDIC, CYCLES 6 AND 7
  wire [5:0] d_bits = magnitude_bits({{3{d_re[38]}}, d_re}, {{3{d_im[38]}}, d_im});
  wire [5:0] d_excess = d_bits - 6'd17;
  reg [4:0] d_shift;                                  // g

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      d_shift <= 5'd0;
    else if (phase_load[6])
      d_shift <= (d_bits > 6'd17) ? d_excess[4:0] : 5'd0;
  end

  wire signed [38:0] d_re_shifted = d_re >>> d_shift;
  wire signed [38:0] d_im_shifted = d_im >>> d_shift;
  reg signed [17:0] d_n_re;
  reg signed [17:0] d_n_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_n_re <= 18'sd0;
      d_n_im <= 18'sd0;
    end else if (phase_load[7]) begin
      d_n_re <= d_re_shifted[17:0];
      d_n_im <= d_im_shifted[17:0];
    end
  end

  // SPECIAL CASES, CYCLE 9
  wire t_zero = (t_re == 20'sd0) && (t_im == 20'sd0);
  wire d_zero = (d_re == 39'sd0) && (d_im == 39'sd0);
  wire real_case = (t_im == 20'sd0) && (d_im == 39'sd0);
  wire real_roots = real_case && !delta_re[41];
  wire [4:0] flags = {t_zero, d_zero, real_case, real_roots, d_re[38]};
  wire [4:0] flags_late;

  frame_delay #(.WIDTH(5), .STAGES(8)) u_flags_delay (
      .clk(clk), .rst_n(rst_n), .load(phase_load[1]), .d(flags), .q(flags_late));

  // CORDIC
  // Entries: phase 4 D', phase 6 Delta, phase 0 rotation of T', phase 2 the larger root.
  // The CORDIC takes entries on even phases only, because each entry passes its stages twice.
  wire cordic_enter = ~phase[0];
  reg cordic_vectoring;
  reg signed [19:0] cordic_x;
  reg signed [19:0] cordic_y;
  reg signed [17:0] cordic_z;
  wire signed [19:0] cordic_x_out;
  wire signed [19:0] cordic_y_out;
  wire signed [17:0] cordic_z_out;

  wire [35:0] t_quarter = {t_re[19:2], t_im[19:2]};
  wire [35:0] t_quarter_late;
  reg signed [17:0] theta_half;
  wire signed [17:0] theta_half_late;
  reg signed [17:0] root_z;

  frame_delay #(.WIDTH(36), .STAGES(3)) u_t_delay (
      .clk(clk), .rst_n(rst_n), .load(phase_load[2]), .d(t_quarter), .q(t_quarter_late));

  cordic u_cordic (
      .clk(clk),
      .rst_n(rst_n),
      .enter(cordic_enter),
      .vectoring(cordic_vectoring),
      .x_in(cordic_x),
      .y_in(cordic_y),
      .z_in(cordic_z),
      .x_out(cordic_x_out),
      .y_out(cordic_y_out),
      .z_out(cordic_z_out)
  );

  // The log unit takes every CORDIC output and is read at the right cycles.
  wire [16:0] log_result;
  wire [17:0] root;

  log2_unit u_log2 (
      .clk(clk),
      .rst_n(rst_n),
      .value(cordic_x_out[18:0]),
      .result(log_result)
  );

  isqrt u_isqrt (
      .clk(clk),
      .rst_n(rst_n),
      .start(phase_select[5]),
      .value(cordic_x_out[19:0]),
      .root(root)
  );

  // ANGLE AND LOG OF D', CYCLES 27 TO 31
  reg signed [17:0] d_angle;
  reg [16:0] d_log;
  wire signed [17:0] d_angle_late;
  wire [16:0] d_log_late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_angle <= 18'sd0;
      d_log <= 17'd0;
    end else begin
      if (phase_load[3])
        d_angle <= cordic_z_out;
      if (phase_load[7])
        d_log <= log_result;
    end
  end

  frame_delay #(.WIDTH(18), .STAGES(4)) u_d_angle_delay (
      .clk(clk), .rst_n(rst_n), .load(phase_load[3]), .d(d_angle), .q(d_angle_late));

  frame_delay #(.WIDTH(17), .STAGES(4)) u_d_log_delay (
      .clk(clk), .rst_n(rst_n), .load(phase_load[7]), .d(d_log), .q(d_log_late));

  // ANGLE OF DELTA, CYCLE 29
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      theta_half <= 18'sd0;
    else if (phase_load[5])
      theta_half <= cordic_z_out >>> 1;
  end

  frame_delay #(.WIDTH(18), .STAGES(2)) u_theta_delay (
      .clk(clk), .rst_n(rst_n), .load(phase_load[5]), .d(theta_half), .q(theta_half_late));

  // TURNED T', CYCLE 47
  reg signed [19:0] turned_re;
  reg signed [19:0] turned_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turned_re <= 20'sd0;
      turned_im <= 20'sd0;
      root_z <= 18'sd0;
    end else if (phase_load[7]) begin
      turned_re <= cordic_x_out;
      turned_im <= cordic_y_out;
      root_z <= theta_half_late + cordic_z_out;
    end
  end

  // K |S| AT THE SCALE OF T' / 4, CYCLES 29 TO 47
  // The root of Delta is ready in cycle 45.
  wire [3:0] delta_shift_late;
  reg signed [34:0] root_product;

  frame_delay #(.WIDTH(4), .STAGES(4)) u_delta_shift_delay (
      .clk(clk), .rst_n(rst_n), .load(phase_load[3]), .d(delta_shift), .q(delta_shift_late));

  // Constant factors are multiplied here rather than in a pipelined_multiplier, whose
  // operand registers would hide the constant from synthesis.
  // The constant is taken in two bytes, so each cycle holds one narrow product or their sum.
  reg [26:0] root_low;
  reg [26:0] root_high;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_low <= 27'd0;
      root_high <= 27'd0;
      root_product <= 35'sd0;
    end else begin
      root_low <= {9'd0, root} * {19'd0, ROOT_GAIN[7:0]};
      root_high <= {9'd0, root} * {19'd0, ROOT_GAIN[15:8]};
      root_product <= $signed({8'd0, root_low}) + $signed({root_high, 8'd0});
    end
  end

  wire [4:0] root_shift = 5'd24 - {1'b0, delta_shift_late};
  wire [34:0] root_shifted = root_product >> root_shift;
  reg [19:0] root_gain;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      root_gain <= 20'd0;
    else if (phase_load[7])
      root_gain <= root_shifted[19:0];
  end

  // LARGER ROOT, CYCLES 48 AND 49
  reg signed [20:0] larger_re;
  reg signed [20:0] larger_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger_re <= 21'sd0;
      larger_im <= 21'sd0;
    end else if (phase_load[0]) begin
      if (turned_re[19]) begin
        larger_re <= $signed({1'b0, root_gain}) - turned_re;
        larger_im <= -turned_im;
      end else begin
        larger_re <= $signed({1'b0, root_gain}) + turned_re;
        larger_im <= turned_im;
      end
    end
  end

  wire [5:0] larger_bits = magnitude_bits({{21{larger_re[20]}}, larger_re}, {{21{larger_im[20]}}, larger_im});
  wire [5:0] larger_excess = larger_bits - 6'd17;
  wire [1:0] larger_shift_next = (larger_bits > 6'd17) ? larger_excess[1:0] : 2'd0;
  wire signed [20:0] larger_re_shifted = larger_re >>> larger_shift_next;
  wire signed [20:0] larger_im_shifted = larger_im >>> larger_shift_next;
  reg [1:0] larger_shift;                             // r
  wire [1:0] larger_shift_late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      larger_shift <= 2'd0;
    end else if (phase_load[1]) begin
      larger_shift <= larger_shift_next;
    end
  end

  frame_delay #(.WIDTH(2), .STAGES(2)) u_larger_shift_delay (
      .clk(clk), .rst_n(rst_n), .load(phase_load[1]), .d(larger_shift), .q(larger_shift_late));

  // CORDIC OPERANDS
  // The operands of each entry are registered in the odd phase before it, so the entry
  // select and the turn by pi in the CORDIC start from flops.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_vectoring <= 1'b0;
      cordic_x <= 20'sd0;
      cordic_y <= 20'sd0;
      cordic_z <= 18'sd0;
    end else if (phase_select[3]) begin
      cordic_vectoring <= 1'b1;
      cordic_x <= {{2{d_n_re[17]}}, d_n_re};
      cordic_y <= {{2{d_n_im[17]}}, d_n_im};
      cordic_z <= 18'sd0;
    end else if (phase_select[5]) begin
      cordic_vectoring <= 1'b1;
      cordic_x <= {{2{delta_n_re[17]}}, delta_n_re};
      cordic_y <= {{2{delta_n_im[17]}}, delta_n_im};
      cordic_z <= 18'sd0;
    end else if (phase_select[7]) begin
      cordic_vectoring <= 1'b0;
      cordic_x <= {{2{t_quarter_late[35]}}, t_quarter_late[35:18]};
      cordic_y <= {{2{t_quarter_late[17]}}, t_quarter_late[17:0]};
      cordic_z <= -theta_half;
    end else if (phase_select[1]) begin
      cordic_vectoring <= 1'b1;
      cordic_x <= larger_re_shifted[19:0];
      cordic_y <= larger_im_shifted[19:0];
      cordic_z <= root_z;
    end
  end

  // RETARDANCE, CYCLES 65 AND 66
  reg signed [17:0] ret_angle;
  reg [15:0] ret;
  wire [18:0] ret_rounded = ret_angle[17] ? {1'b0, ~ret_angle} + 19'd3 : {1'b0, ret_angle} + 19'd2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_angle <= 18'sd0;
      ret <= 16'd0;
    end else begin
      if (phase_load[1])
        ret_angle <= (cordic_z_out <<< 1) - d_angle_late;
      if (phase_load[2])
        ret <= ret_rounded[17:2];
    end
  end

  // PDL, CYCLES 69 TO 73
  wire [4:0] d_shift_late;

  frame_delay #(.WIDTH(5), .STAGES(7)) u_d_shift_delay (
      .clk(clk), .rst_n(rst_n), .load(phase_load[6]), .d(d_shift), .q(d_shift_late));

  wire signed [21:0] exponent_term = $signed({19'd0, larger_shift_late, 1'b0}) - $signed({17'd0, d_shift_late});
  reg signed [21:0] ratio;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ratio <= 22'sd0;
    else if (phase_load[5])
      ratio <= $signed({4'd0, log_result, 1'b0}) - $signed({5'd0, d_log_late})
               + (exponent_term <<< 12) - $signed({10'd0, GAIN_OFFSET});
  end

  reg signed [21:0] ratio_magnitude;
  reg signed [37:0] pdl_product;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ratio_magnitude <= 22'sd0;
    else if (phase_load[6])
      ratio_magnitude <= ratio[21] ? -ratio : ratio;
  end

  reg signed [30:0] pdl_low;
  reg signed [30:0] pdl_high;
  wire signed [30:0] ratio_wide = {{9{ratio_magnitude[21]}}, ratio_magnitude};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pdl_low <= 31'sd0;
      pdl_high <= 31'sd0;
      pdl_product <= 38'sd0;
    end else begin
      pdl_low <= ratio_wide * $signed({23'd0, PDL_SCALE[7:0]});
      pdl_high <= ratio_wide * $signed({{23{PDL_SCALE[15]}}, PDL_SCALE[15:8]});
      pdl_product <= {{7{pdl_low[30]}}, pdl_low} + {pdl_high[29:0], 8'd0};
    end
  end

  wire [37:0] pdl_rounded = pdl_product + 38'd32768;
  wire [15:0] pdl = (pdl_rounded[37:32] != 6'd0) ? 16'hFFFF : pdl_rounded[31:16];

  // RESULT, CYCLE 73
  wire [9:0] segment_late;
  wire live_late = segment_late[9];

  frame_delay #(.WIDTH(10), .STAGES(9)) u_segment_delay (
      .clk(clk), .rst_n(rst_n), .load(frame_end), .d({frame_live, frame_index}), .q(segment_late));

  wire late_t_zero = flags_late[4];
  wire late_d_zero = flags_late[3];
  wire late_real = flags_late[2];
  wire late_real_roots = flags_late[1];
  wire late_d_negative = flags_late[0];
  reg [15:0] ret_final;
  reg [15:0] pdl_final;

  always @(*) begin
    ret_final = ret;
    pdl_final = pdl;
    if (late_d_zero) begin
      ret_final = 16'd0;
      pdl_final = late_t_zero ? 16'd0 : 16'hFFFF;
    end else if (late_t_zero) begin
      ret_final = 16'h8000;
      pdl_final = 16'd0;
    end else if (late_real_roots) begin
      ret_final = late_d_negative ? 16'h8000 : 16'd0;
    end else if (late_real) begin
      pdl_final = 16'd0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= 9'd0;
      out_result <= 32'd0;
    end else begin
      out_valid <= (phase_load[1]) && live_late;
      if (phase_load[1]) begin
        out_index <= segment_late[8:0];
        out_result <= {ret_final, pdl_final};
      end
    end
  end

  // SEGMENTS IN FLIGHT
  reg [3:0] in_flight;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_flight <= 4'd0;
    else if (in_valid && !out_valid)
      in_flight <= in_flight + 4'd1;
    else if (!in_valid && out_valid)
      in_flight <= in_flight - 4'd1;
  end

  assign busy = in_flight != 4'd0;

endmodule

`default_nettype wire
