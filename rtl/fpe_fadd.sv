// Float add in three stages
//
// The first stage orders the operands by magnitude, so that a difference is
// never negative, and aligns the smaller one with guard, round and sticky
// bits. The second adds or subtracts and counts leading zeros. The last
// stage rounds when the result moved by at most one place; a longer move
// only follows a near cancellation, whose result is exact.
module fpe_fadd (
  input  logic [2:0]  stage_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Order by magnitude
  logic [30:0] mag_a;
  logic [30:0] mag_b;
  logic        a_larger;
  logic [7:0]  diff_ab;
  logic [7:0]  diff_ba;
  logic [7:0]  diff;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [23:0] smaller_sig;

  assign mag_a = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign mag_b = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign a_larger = mag_a >= mag_b;
  assign diff_ab = a[30:23] - b[30:23];
  assign diff_ba = b[30:23] - a[30:23];
  assign diff = a_larger ? diff_ab : diff_ba;
  assign larger = a_larger ? {a[31], mag_a} : {b[31], mag_b};
  assign smaller = a_larger ? {b[31], mag_b} : {a[31], mag_a};
  assign smaller_sig = (smaller[30:23] == 8'd0) ? 24'd0 : {1'b1, smaller[22:0]};

  // Align the smaller operand
  logic [4:0]  shift;
  logic [49:0] shifted;

  assign shift = (diff > 8'd26) ? 5'd26 : diff[4:0];
  assign shifted = {smaller_sig, 26'd0} >> shift;

  logic        sign_1;
  logic        subtract_1;
  logic [7:0]  exp_1;
  logic [22:0] fraction_1;
  logic [25:0] aligned_1;
  logic        sticky_1;

  always_ff @(posedge stage_clk[0]) begin
    sign_1 <= larger[31];
    subtract_1 <= larger[31] ^ smaller[31];
    exp_1 <= larger[30:23];
    fraction_1 <= larger[22:0];
    aligned_1 <= shifted[49:24];
    sticky_1 <= |shifted[23:0];
  end

  // Add or subtract
  // Bits 26:3 hold the larger significand, 2 and 1 the guard and round bits,
  // and 0 the sticky bit.
  logic [27:0] large_ext;
  logic [27:0] small_ext;
  logic [27:0] total;
  logic [4:0]  zeros;

  assign large_ext = {2'b01, fraction_1, 3'b000};
  assign small_ext = {1'b0, aligned_1, sticky_1};
  assign total = subtract_1 ? large_ext - small_ext : large_ext + small_ext;

  always_comb begin
    zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (total[i])
        zeros = 5'(26 - i);
    end
  end

  logic        sign_2;
  logic [7:0]  exp_2;
  logic [27:0] total_2;
  logic [4:0]  zeros_2;

  always_ff @(posedge stage_clk[1]) begin
    sign_2 <= sign_1;
    exp_2 <= exp_1;
    total_2 <= total;
    zeros_2 <= zeros;
  end

  // Normalize and round
  logic [22:0] kept;
  logic        round_bit;
  logic        sticky;
  logic        exact;
  logic [22:0] moved;
  logic [9:0]  exp_norm;

  assign moved = 23'((total_2[25:0] << zeros_2) >> 3);

  always_comb begin
    exact = 1'b0;
    if (total_2[27]) begin
      kept = total_2[26:4];
      round_bit = total_2[3];
      sticky = |total_2[2:0];
      exp_norm = {2'b00, exp_2} + 10'd1;
    end else if (zeros_2 == 5'd0) begin
      kept = total_2[25:3];
      round_bit = total_2[2];
      sticky = |total_2[1:0];
      exp_norm = {2'b00, exp_2};
    end else if (zeros_2 == 5'd1) begin
      kept = total_2[24:2];
      round_bit = total_2[1];
      sticky = total_2[0];
      exp_norm = {2'b00, exp_2} - 10'd1;
    end else begin
      kept = moved;
      round_bit = 1'b0;
      sticky = 1'b0;
      exact = 1'b1;
      exp_norm = {2'b00, exp_2} - {5'd0, zeros_2};
    end
  end

  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic signed [9:0] exp_out;

  assign round_up = !exact && round_bit && (sticky || kept[0]);
  assign {carry, fraction} = {1'b0, kept} + 24'(round_up);
  assign exp_out = $signed(exp_norm + 10'(carry));

  // Limit
  always_ff @(posedge stage_clk[2]) begin
    if (exp_2 == 8'd0 || total_2 == 28'd0 || exp_out < 10'sd1)
      sum <= 32'd0;
    else if (exp_out > 10'sd255)
      sum <= {sign_2, 31'h7FFF_FFFF};
    else
      sum <= {sign_2, exp_out[7:0], fraction};
  end

endmodule
