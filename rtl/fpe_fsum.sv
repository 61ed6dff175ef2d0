// Float sum of two nonnegative operands in two stages
//
// Both operands are magnitudes, so the sum never cancels and needs at most a
// one-bit right shift before rounding. The first stage aligns the operand
// with the smaller exponent and folds the bits shifted out into a sticky bit.
module fpe_fsum (
  input  logic [1:0]  stage_clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] sum
);

  // Order by exponent
  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic        a_larger;
  logic [8:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  diff;
  logic [7:0]  large_exp;
  logic [22:0] large_fraction;
  logic [23:0] small_sig;

  assign exp_a = a[30:23];
  assign exp_b = b[30:23];
  assign diff_ab = {1'b0, exp_a} - {1'b0, exp_b};
  assign diff_ba = exp_b - exp_a;
  assign a_larger = !diff_ab[8];
  assign diff = a_larger ? diff_ab[7:0] : diff_ba;
  assign large_exp = a_larger ? exp_a : exp_b;
  assign large_fraction = a_larger ? a[22:0] : b[22:0];

  always_comb begin
    if (a_larger)
      small_sig = (exp_b == 8'd0) ? 24'd0 : {1'b1, b[22:0]};
    else
      small_sig = (exp_a == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
  end

  // Align the smaller operand
  logic [4:0]  shift;
  logic [49:0] shifted;

  assign shift = (diff > 8'd26) ? 5'd26 : diff[4:0];
  assign shifted = {small_sig, 26'd0} >> shift;

  logic [7:0]  exp_1;
  logic [22:0] fraction_1;
  logic [25:0] aligned_1;
  logic        sticky_1;

  always_ff @(posedge stage_clk[0]) begin
    exp_1 <= large_exp;
    fraction_1 <= large_fraction;
    aligned_1 <= shifted[49:24];
    sticky_1 <= |shifted[23:0];
  end

  // Add
  // Bits 26:3 of the sum hold the larger significand, 2 and 1 the guard
  // and round bits, and 0 the sticky bit.
  logic [27:0] total;
  logic [22:0] kept;
  logic        round_bit;
  logic        sticky;

  assign total = {2'b01, fraction_1, 3'b000} + {1'b0, aligned_1, sticky_1};

  always_comb begin
    if (total[27]) begin
      kept = total[26:4];
      round_bit = total[3];
      sticky = |total[2:0];
    end else begin
      kept = total[25:3];
      round_bit = total[2];
      sticky = |total[1:0];
    end
  end

  // Round and limit
  logic       round_up;
  logic       carry;
  logic [22:0] fraction;
  logic [8:0] exp_out;

  assign round_up = round_bit && (sticky || kept[0]);
  assign {carry, fraction} = {1'b0, kept} + 24'(round_up);
  assign exp_out = {1'b0, exp_1} + 9'(total[27]) + 9'(carry);

  always_ff @(posedge stage_clk[1]) begin
    if (exp_1 == 8'd0)
      sum <= 31'd0;
    else if (exp_out > 9'd255)
      sum <= 31'h7FFF_FFFF;
    else
      sum <= {exp_out[7:0], fraction};
  end

endmodule
