// Product magnitude: normalization, rounding to nearest even and limiting, without registers
module fpe_round_product #(
  parameter int PW = 48,
  parameter bit HALF = 1'b0
) (
  input  logic [PW-1:0]     full,
  input  logic signed [9:0] exponent,
  input  logic              zero,
  output logic [30:0]       magnitude
);

  localparam logic signed [9:0] FLOOR = HALF ? 10'sd2 : 10'sd1;
  localparam logic [7:0] TOP = HALF ? 8'd254 : 8'd255;

  // Normalize
  logic [47:0] wide;
  logic [22:0] kept;
  logic        round_bit;
  logic        sticky;

  assign wide = 48'(full) << (48 - PW);

  always_comb begin
    if (wide[47]) begin
      kept = wide[46:24];
      round_bit = wide[23];
      sticky = |wide[22:0];
    end else begin
      kept = wide[45:23];
      round_bit = wide[22];
      sticky = |wide[21:0];
    end
  end

  // Round to nearest even
  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic signed [9:0] exp_out;

  assign round_up = round_bit && (sticky || kept[0]);
  assign {carry, fraction} = {1'b0, kept} + 24'(round_up);
  assign exp_out = exponent + 10'(wide[47]) + 10'(carry);

  // Limit, then halve when asked
  always_comb begin
    if (zero || exp_out < FLOOR)
      magnitude = 31'd0;
    else if (exp_out > 10'sd255)
      magnitude = {TOP, 23'h7F_FFFF};
    else
      magnitude = {exp_out[7:0] - 8'(HALF), fraction};
  end

endmodule
