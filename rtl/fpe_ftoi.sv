// Float to signed 64-bit integer in two stages, scaled by 2^K
//
// The first stage shifts the significand into a window of 63 integer and 24
// fraction bits and keeps the round and sticky bits. The second rounds to
// nearest even and negates in one increment, or saturates. A cleared input
// gives 0 and no saturation.
module fpe_ftoi #(
  parameter int K = 32
) (
  input  logic [1:0]  stage_clk,
  input  logic [31:0] a,
  input  logic        clear,
  output logic [63:0] value,
  output logic        saturated
);

  // Significand times 2^(exponent - 150 + K) is held as integer and fraction,
  // so shift + 24 is the place of the significand's lowest bit. Below the
  // saturation limit the integer part fits 63 bits.
  logic signed [9:0] shift;
  logic              zero;
  logic              oversize;
  logic              undersize;
  logic [86:0]       window;

  assign shift = $signed({2'b00, a[30:23]}) - 10'sd150 + 10'(K);
  assign zero = a[30:23] == 8'd0;
  assign oversize = shift > 10'sd39;
  assign undersize = shift < -10'sd24;
  assign window = (zero || undersize || oversize) ? 87'd0 : 87'({1'b1, a[22:0]}) << 6'(shift + 10'sd24);

  logic        sign_1;
  logic        clear_1;
  logic        oversize_1;
  logic        lowest_1;
  logic [62:0] whole_1;
  logic        round_1;
  logic        sticky_1;

  always_ff @(posedge stage_clk[0]) begin
    sign_1 <= a[31];
    clear_1 <= clear;
    oversize_1 <= oversize && !zero;
    lowest_1 <= (shift == 10'sd40) && (a[22:0] == 23'd0);
    whole_1 <= window[86:24];
    round_1 <= window[23];
    sticky_1 <= |window[22:0];
  end

  // Round and negate
  // -(w + r) equals ~w + !r, so one increment serves both signs.
  logic        round_up;
  logic [63:0] rounded;

  assign round_up = round_1 && (sticky_1 || whole_1[0]);
  assign rounded = ({1'b0, whole_1} ^ {64{sign_1}}) + 64'(round_up ^ sign_1);

  always_ff @(posedge stage_clk[1]) begin
    if (clear_1) begin
      value <= 64'd0;
      saturated <= 1'b0;
    end else if (oversize_1) begin
      value <= sign_1 ? {1'b1, 63'd0} : {1'b0, {63{1'b1}}};
      saturated <= !(sign_1 && lowest_1);
    end else begin
      value <= rounded;
      saturated <= 1'b0;
    end
  end

endmodule
