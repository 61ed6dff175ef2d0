// Float square of a nonnegative result, in two or three stages
//
// With SPLIT the significand is cut into a high and a low half, and the
// square is formed from two half-width squares and one mixed product, which
// needs about half the partial products of a general multiply. Bit 1 of a
// square is always zero, so the half-width squares are stored without it.
module fpe_fsquare #(
  parameter int W = 24,
  parameter bit SPLIT = 1'b1,
  parameter int STAGES = 3
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [W+6:0]      a,
  output logic [30:0]       square
);

  localparam int PW = 2 * W;
  localparam int LW = W / 2;
  localparam int HW = W - LW;

  logic [W-1:0] sig;

  assign sig = {1'b1, a[W-2:0]};

  // Partial squares
  logic [PW-1:0]     sum_1;
  logic [7:0]        exp_1;

  if (SPLIT) begin : g_split
    // verilator lint_off UNUSEDSIGNAL
    logic [2*HW-1:0]  high_square;
    logic [2*LW-1:0]  low_square;
    // verilator lint_on UNUSEDSIGNAL
    logic [2*HW-2:0]  high_kept;
    logic [2*LW-2:0]  low_kept;
    logic [HW+LW-1:0] mixed;

    assign high_square = sig[W-1:LW] * sig[W-1:LW];
    assign low_square = sig[LW-1:0] * sig[LW-1:0];

    always_ff @(posedge stage_clk[0]) begin
      high_kept <= {high_square[2*HW-1:2], high_square[0]};
      low_kept <= {low_square[2*LW-1:2], low_square[0]};
      mixed <= sig[W-1:LW] * sig[LW-1:0];
    end

    assign sum_1 = (PW'({high_kept[2*HW-2:1], 1'b0, high_kept[0]}) << (2 * LW))
                 + (PW'(mixed) << (LW + 1))
                 + PW'({low_kept[2*LW-2:1], 1'b0, low_kept[0]});
  end else begin : g_whole
    logic [PW-1:0] whole_square;

    always_ff @(posedge stage_clk[0]) begin
      whole_square <= sig * sig;
    end

    assign sum_1 = whole_square;
  end

  always_ff @(posedge stage_clk[0]) begin
    exp_1 <= a[W+6:W-1];
  end

  // Square sum
  logic [PW-1:0]     full;
  logic [7:0]        exp_2;

  if (STAGES == 3) begin : g_sum_stage
    always_ff @(posedge stage_clk[1]) begin
      full <= sum_1;
      exp_2 <= exp_1;
    end
  end else begin : g_sum_comb
    assign full = sum_1;
    assign exp_2 = exp_1;
  end

  // Round and limit
  logic [30:0] magnitude;

  fpe_round_product #(
    .PW (PW)
  ) u_round (
    .full      (full),
    .exponent  ($signed({1'b0, exp_2, 1'b0}) - 10'sd127),
    .zero      (exp_2 == 8'd0),
    .magnitude (magnitude)
  );

  always_ff @(posedge stage_clk[STAGES-1]) begin
    square <= magnitude;
  end

endmodule
