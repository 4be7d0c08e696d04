// CORDIC of fourteen iterations on seven pipeline stages, each entry passing the stages twice.
`default_nettype none

module cordic (
    input wire clk,
    input wire rst_n,
    input wire enter,                     // take x_in, y_in, z_in this cycle
    input wire vectoring,                 // drive y to 0, else drive z to 0
    input wire signed [19:0] x_in,        // x_in, y_in in [-2^17, 2^17)
    input wire signed [19:0] y_in,
    input wire signed [17:0] z_in,        // pi = 2^17
    output wire signed [19:0] x_out,      // fifteen cycles after enter
    output wire signed [19:0] y_out,
    output wire signed [17:0] z_out
);

  localparam STAGES = 7;
  localparam COPIES = 6;                  // x, y and z halves

  function [17:0] atan;
    input integer index;
    begin
      case (index)
        0: atan = 18'd32768;
        1: atan = 18'd19344;
        2: atan = 18'd10221;
        3: atan = 18'd5188;
        4: atan = 18'd2604;
        5: atan = 18'd1303;
        6: atan = 18'd652;
        7: atan = 18'd326;
        8: atan = 18'd163;
        9: atan = 18'd81;
        10: atan = 18'd41;
        11: atan = 18'd20;
        12: atan = 18'd10;
        13: atan = 18'd5;
        default: atan = 18'd0;
      endcase
    end
  endfunction

  // ENTRY
  // A vector in the left half plane is turned by pi first so that the iterations converge.
  wire flip = vectoring & x_in[19];
  reg signed [19:0] entry_x;
  reg signed [19:0] entry_y;
  reg signed [17:0] entry_z;
  wire signed [19:0] entry_y_next = flip ? -y_in : y_in;
  wire signed [17:0] entry_z_next = flip ? z_in + 18'sh20000 : z_in;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_x <= 20'sd0;
      entry_y <= 20'sd0;
      entry_z <= 18'sd0;
    end else begin
      entry_x <= flip ? -x_in : x_in;
      entry_y <= entry_y_next;
      entry_z <= entry_z_next;
    end
  end

  // STAGES
  // An entry leaves the last stage after iteration 6 and goes round once more for
  // iterations 7 to 13. Its second pass takes stage 0 seven cycles after the first, so
  // two entries must never be seven cycles apart.
  wire signed [19:0] x_chain [0:STAGES];
  wire signed [19:0] y_chain [0:STAGES];
  wire signed [17:0] z_chain [0:STAGES];
  wire vectoring_chain [0:STAGES];
  wire second_chain [0:STAGES];
  wire live_chain [0:STAGES];

  reg entry_live;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_live <= 1'b0;
    else
      entry_live <= enter;
  end

  // The loop-back select and the mode of stage 0 are registered from the inputs of the
  // last stage, because the mode sets the direction of every stage 0 adder.
  wire loop_back_next = live_chain[STAGES-1] & ~second_chain[STAGES-1];
  reg loop_back;
  reg start_vectoring;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_back <= 1'b0;
      start_vectoring <= 1'b0;
    end else begin
      loop_back <= loop_back_next;
      start_vectoring <= loop_back_next ? vectoring_chain[STAGES-1] : vectoring;
    end
  end

  // SELECT COPIES
  // Every stage reads its pass select from its own flop copies, one per half of x, y and z,
  // and stage 0 has a second set for its entry selects, so no select drives a buffer tree.
  // The copies are kept because synthesis would merge equal flops back into one.
  wire [COPIES-1:0] select_chain [0:STAGES-1];
  wire [COPIES-1:0] loop_back_select;
  wire [COPIES-1:0] entry_select;

  genvar i;
  genvar c;
  generate
    for (c = 0; c < COPIES; c = c + 1) begin : loop_back_copy
      reg shift_copy;
      reg entry_copy;

      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          shift_copy <= 1'b0;
        else
          shift_copy <= loop_back_next;
      end

      (* keep *)
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          entry_copy <= 1'b0;
        else
          entry_copy <= loop_back_next;
      end

      assign loop_back_select[c] = shift_copy;
      assign entry_select[c] = entry_copy;
    end
  endgenerate

  assign select_chain[0] = loop_back_select;

  // DIRECTION COPIES
  // Synthesis merges the two adders of each variable into one, so the direction of a stage
  // inverts an operand and enters the carry. It is therefore registered a cycle ahead, from
  // the sums that load the stage, in kept copies per half of x, y and z (x low, x high,
  // y low, y high, z low, z high). The x and z copies hold counterclockwise, the y copies
  // its inverse, so every copy is the subtract of its adder half.
  wire [STAGES-1:0] counterclockwise_next;
  wire [COPIES-1:0] subtract_chain [0:STAGES-1];
  // The entry signs after the turn by pi are taken without waiting for the negation.
  wire entry_y_sign = y_in[19] ^ (flip & |y_in[18:0]);
  wire entry_z_sign = z_in[17] ^ flip;
  wire entry_counterclockwise = vectoring ? entry_y_sign : ~entry_z_sign;

  genvar s;
  generate
    for (s = 0; s < STAGES; s = s + 1) begin : direction
      for (c = 0; c < COPIES; c = c + 1) begin : copy
        localparam INVERT = c / 2 == 1;
        reg subtract;

        (* keep *)
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            subtract <= !INVERT;
          else
            subtract <= counterclockwise_next[s] ^ INVERT;
        end

        assign subtract_chain[s][c] = subtract;
      end
    end
  endgenerate

  // ENTRY SELECT
  assign x_chain[0] = {entry_select[1] ? x_chain[STAGES][19:10] : entry_x[19:10],
                       entry_select[0] ? x_chain[STAGES][9:0] : entry_x[9:0]};
  assign y_chain[0] = {entry_select[3] ? y_chain[STAGES][19:10] : entry_y[19:10],
                       entry_select[2] ? y_chain[STAGES][9:0] : entry_y[9:0]};
  assign z_chain[0] = {entry_select[5] ? z_chain[STAGES][17:9] : entry_z[17:9],
                       entry_select[4] ? z_chain[STAGES][8:0] : entry_z[8:0]};
  assign vectoring_chain[0] = start_vectoring;
  assign second_chain[0] = loop_back;
  assign live_chain[0] = loop_back | entry_live;

  generate
    for (i = 0; i < STAGES; i = i + 1) begin : stage
      wire signed [19:0] x = x_chain[i];
      wire signed [19:0] y = y_chain[i];
      wire signed [17:0] z = z_chain[i];
      wire second = second_chain[i];
      wire [COPIES-1:0] select = select_chain[i];
      wire [COPIES-1:0] subtract = subtract_chain[i];
      wire signed [19:0] x_near = x >>> i;
      wire signed [19:0] x_far = x >>> (i + STAGES);
      wire signed [19:0] y_near = y >>> i;
      wire signed [19:0] y_far = y >>> (i + STAGES);
      wire [17:0] angle_near = atan(i);
      wire [17:0] angle_far = atan(i + STAGES);
      wire signed [19:0] x_shifted = {select[1] ? x_far[19:10] : x_near[19:10],
                                      select[0] ? x_far[9:0] : x_near[9:0]};
      wire signed [19:0] y_shifted = {select[3] ? y_far[19:10] : y_near[19:10],
                                      select[2] ? y_far[9:0] : y_near[9:0]};
      wire [17:0] angle = {select[5] ? angle_far[17:9] : angle_near[17:9],
                           select[4] ? angle_far[8:0] : angle_near[8:0]};

      // ADD OR SUBTRACT
      // The appended low bits carry the subtract into the sum.
      wire [19:0] x_invert = {{10{subtract[1]}}, {10{subtract[0]}}};
      wire [19:0] y_invert = {{10{subtract[3]}}, {10{subtract[2]}}};
      wire [17:0] z_invert = {{9{subtract[5]}}, {9{subtract[4]}}};
      wire [20:0] x_sum = {x, 1'b1} + {y_shifted ^ x_invert, subtract[0]};
      wire [20:0] y_sum = {y, 1'b1} + {x_shifted ^ y_invert, subtract[2]};
      wire [18:0] z_sum = {z, 1'b1} + {angle ^ z_invert, subtract[4]};
      wire signed [19:0] x_value = x_sum[20:1];
      wire signed [19:0] y_value = y_sum[20:1];
      wire signed [17:0] z_value = z_sum[18:1];

      // NEXT DIRECTION
      wire counterclockwise_following = vectoring_chain[i] ? y_value[19] : ~z_value[17];

      if (i < STAGES - 1) begin : following
        assign counterclockwise_next[i+1] = counterclockwise_following;
      end else begin : wrap
        assign counterclockwise_next[0] = loop_back_next ? counterclockwise_following
                                                         : entry_counterclockwise;
      end

      reg signed [19:0] x_next;
      reg signed [19:0] y_next;
      reg signed [17:0] z_next;
      reg vectoring_next;
      reg second_next;
      reg live_next;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          x_next <= 20'sd0;
          y_next <= 20'sd0;
          z_next <= 18'sd0;
          vectoring_next <= 1'b0;
          second_next <= 1'b0;
          live_next <= 1'b0;
        end else begin
          x_next <= x_value;
          y_next <= y_value;
          z_next <= z_value;
          vectoring_next <= vectoring_chain[i];
          second_next <= second;
          live_next <= live_chain[i];
        end
      end

      assign x_chain[i+1] = x_next;
      assign y_chain[i+1] = y_next;
      assign z_chain[i+1] = z_next;
      assign vectoring_chain[i+1] = vectoring_next;
      assign second_chain[i+1] = second_next;
      assign live_chain[i+1] = live_next;

      if (i < STAGES - 1) begin : copy
        for (c = 0; c < COPIES; c = c + 1) begin : select
          reg second_copy;

          (* keep *)
          always @(posedge clk or negedge rst_n) begin
            if (!rst_n)
              second_copy <= 1'b0;
            else
              second_copy <= second;
          end

          assign select_chain[i+1][c] = second_copy;
        end
      end
    end
  endgenerate

  assign x_out = x_chain[STAGES];
  assign y_out = y_chain[STAGES];
  assign z_out = z_chain[STAGES];

endmodule

`default_nettype wire
