// Integer square root of a 36-bit radicand whose low 16 bits are zero, in two iterative halves.
`default_nettype none

module isqrt (
    input wire clk,
    input wire rst_n,
    input wire start,                     // take value; starts at least eight cycles apart
    input wire [19:0] value,              // radicand = value * 2^16
    output wire [17:0] root               // floor(sqrt(value * 2^16)), eight cycles after the next start
);

  // The upper half takes the radicand at start and then forms root bits 17 to 8, two a
  // cycle. At the next start the lower half takes them over and forms bits 7 to 0 from
  // zero pairs, one a cycle.

  // UPPER HALF
  // remainder stays below 2 * root + 1, so ten root bits need an 11-bit remainder
  reg [10:0] upper_remainder;
  reg [9:0] upper_root;
  reg [19:0] radicand;
  reg [2:0] upper_cycles;

  reg [10:0] upper_remainder_chain [0:2];
  reg [9:0] upper_root_chain [0:2];
  reg [19:0] radicand_chain [0:2];
  reg [12:0] upper_widened;
  reg [12:0] upper_difference;
  integer k;

  always @(*) begin
    upper_remainder_chain[0] = upper_remainder;
    upper_root_chain[0] = upper_root;
    radicand_chain[0] = radicand;
    for (k = 0; k < 2; k = k + 1) begin
      upper_widened = {upper_remainder_chain[k], radicand_chain[k][19:18]};
      upper_difference = upper_widened - {1'b0, upper_root_chain[k], 2'b01};
      upper_remainder_chain[k+1] = upper_difference[12] ? upper_widened[10:0] : upper_difference[10:0];
      upper_root_chain[k+1] = {upper_root_chain[k][8:0], ~upper_difference[12]};
      radicand_chain[k+1] = {radicand_chain[k][17:0], 2'b00};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_remainder <= 11'd0;
      upper_root <= 10'd0;
      radicand <= 20'd0;
      upper_cycles <= 3'd0;
    end else if (start) begin
      upper_remainder <= 11'd0;
      upper_root <= 10'd0;
      radicand <= value;
      upper_cycles <= 3'd5;
    end else if (upper_cycles != 3'd0) begin
      upper_remainder <= upper_remainder_chain[2];
      upper_root <= upper_root_chain[2];
      radicand <= radicand_chain[2];
      upper_cycles <= upper_cycles - 3'd1;
    end
  end

  // LOWER HALF
  reg [18:0] lower_remainder;
  reg [17:0] lower_root;
  reg [2:0] lower_cycles;

  // Both differences are formed and start selects after them, because start has a wide
  // fanout and arrives late.
  wire [17:0] lower_root_start = start ? {8'd0, upper_root} : lower_root;
  wire [20:0] handover_widened = {8'd0, upper_remainder, 2'b00};
  wire [20:0] handover_difference = handover_widened - {9'd0, upper_root, 2'b01};
  wire [20:0] running_widened = {lower_remainder, 2'b00};
  wire [20:0] running_difference = running_widened - {1'b0, lower_root, 2'b01};
  wire [20:0] lower_widened = start ? handover_widened : running_widened;
  wire [20:0] lower_difference = start ? handover_difference : running_difference;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_remainder <= 19'd0;
      lower_root <= 18'd0;
      lower_cycles <= 3'd0;
    end else if (start || (lower_cycles != 3'd0)) begin
      lower_remainder <= lower_difference[20] ? lower_widened[18:0] : lower_difference[18:0];
      lower_root <= {lower_root_start[16:0], ~lower_difference[20]};
      lower_cycles <= start ? 3'd7 : lower_cycles - 3'd1;
    end
  end

  assign root = lower_root;

endmodule

`default_nettype wire
