// Signed integer to float in two stages, scaled by 2^-K
//
// The integer arrives as sign and magnitude. The first stage normalizes the
// magnitude by its leading zeros; the second rounds. A nonzero result lies
// between 2^-K and 2^(W-K), which for the widths in use (64 and 32, 24 and
// 20) never reaches the flush or saturation limits.
module fpe_itof #(
  parameter int W = 64,
  parameter int K = 32
) (
  input  logic [1:0]   stage_clk,
  input  logic [W-1:0] magnitude,
  input  logic         negative,
  output logic [31:0]  value
);

  localparam int ZW = $clog2(W + 1);
  localparam int KEEP = (W > 25) ? 25 : W;

  // Normalize
  logic [ZW-1:0] zeros;
  logic [W-2:0]  moved;

  always_comb begin
    zeros = ZW'(W);
    for (int i = 0; i < W; i++) begin
      if (magnitude[i])
        zeros = ZW'(W - 1 - i);
    end
  end

  assign moved = (W - 1)'(magnitude << zeros);

  logic              sign_1;
  logic              zero_1;
  logic [7:0]        exp_1;
  logic [KEEP-2:0]   kept_1;
  logic              sticky_1;

  always_ff @(posedge stage_clk[0]) begin
    sign_1 <= negative;
    zero_1 <= magnitude == '0;
    exp_1 <= 8'(127 + W - 1 - K) - 8'(zeros);
    kept_1 <= moved[W-2:W-KEEP];
  end

  if (W > 25) begin : g_sticky
    always_ff @(posedge stage_clk[0]) begin
      sticky_1 <= |moved[W-26:0];
    end
  end else begin : g_exact
    assign sticky_1 = 1'b0;
  end

  // Round and limit
  logic [22:0]       kept;
  logic              round_bit;
  logic              round_up;
  logic              carry;
  logic [22:0]       fraction;
  logic [7:0]        exp_out;

  if (W >= 25) begin : g_round
    assign kept = kept_1[23:1];
    assign round_bit = kept_1[0];
  end else begin : g_short
    assign kept = 23'(kept_1) << (24 - W);
    assign round_bit = 1'b0;
  end

  assign round_up = round_bit && (sticky_1 || kept[0]);
  assign {carry, fraction} = {1'b0, kept} + 24'(round_up);
  assign exp_out = exp_1 + 8'(carry);

  always_ff @(posedge stage_clk[1]) begin
    if (zero_1)
      value <= 32'd0;
    else
      value <= {sign_1, exp_out, fraction};
  end

endmodule
