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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_x <= 20'sd0;
      entry_y <= 20'sd0;
      entry_z <= 18'sd0;
    end else begin
      entry_x <= flip ? -x_in : x_in;
      entry_y <= flip ? -y_in : y_in;
      entry_z <= flip ? z_in + 18'sh20000 : z_in;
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
      wire counterclockwise = vectoring_chain[i] ? y[19] : ~z[17];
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
      // Both directions are summed and the direction selects after the adders, because it
      // is known late and drives every bit.
      wire signed [19:0] x_counterclockwise = x - y_shifted;
      wire signed [19:0] x_clockwise = x + y_shifted;
      wire signed [19:0] y_counterclockwise = y + x_shifted;
      wire signed [19:0] y_clockwise = y - x_shifted;
      wire signed [17:0] z_counterclockwise = z - angle;
      wire signed [17:0] z_clockwise = z + angle;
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
          x_next <= counterclockwise ? x_counterclockwise : x_clockwise;
          y_next <= counterclockwise ? y_counterclockwise : y_clockwise;
          z_next <= counterclockwise ? z_counterclockwise : z_clockwise;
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
