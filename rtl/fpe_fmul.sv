// Float multiply in two or three stages
//
// The first stage forms partial products of a by slices of b, each with its
// own tree, so that no single tree has to fit a whole 24 x 24 product into
// one cycle. With three stages the slices are summed in a stage of their own.
// The last stage normalizes, rounds and limits, and can halve and negate the
// limited product.
module fpe_fmul #(
  parameter int AW = 24,
  parameter int BW = 24,
  parameter int PARTS = 3,
  parameter int STAGES = 3,
  parameter bit HALF = 1'b0,
  parameter bit NEGATE = 1'b0
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic [AW+7:0]     a,
  input  logic [BW+7:0]     b,
  output logic [31:0]       product
);

  localparam int PW = AW + BW;
  localparam int CHUNK = (BW + PARTS - 1) / PARTS;

  logic [AW-1:0] a_sig;
  logic [BW-1:0] b_sig;
  logic          zero_in;

  assign a_sig = {1'b1, a[AW-2:0]};
  assign b_sig = {1'b1, b[BW-2:0]};
  assign zero_in = (a[AW+6:AW-1] == 8'd0) || (b[BW+6:BW-1] == 8'd0);

  // Partial products
  logic [PW-1:0]     sums [PARTS];
  logic signed [9:0] exp_1;
  logic              sign_1;
  logic              zero_1;

  for (genvar k = 0; k < PARTS; k++) begin : g_part
    localparam int LSB = k * CHUNK;
    localparam int WIDTH = (k == PARTS - 1) ? BW - LSB : CHUNK;

    logic [AW+WIDTH-1:0] part;

    always_ff @(posedge stage_clk[0]) begin
      part <= a_sig * b_sig[LSB+WIDTH-1:LSB];
    end

    if (k == 0) begin : g_first
      assign sums[k] = PW'(part);
    end else begin : g_next
      assign sums[k] = sums[k-1] + (PW'(part) << LSB);
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    exp_1 <= $signed({2'b00, a[AW+6:AW-1]}) + $signed({2'b00, b[BW+6:BW-1]}) - 10'sd127;
    sign_1 <= a[AW+7] ^ b[BW+7];
    zero_1 <= zero_in;
  end

  // Product sum
  logic [PW-1:0]     full;
  logic signed [9:0] exp_2;
  logic              sign_2;
  logic              zero_2;

  if (STAGES == 3) begin : g_sum_stage
    always_ff @(posedge stage_clk[1]) begin
      full <= sums[PARTS-1];
      exp_2 <= exp_1;
      sign_2 <= sign_1;
      zero_2 <= zero_1;
    end
  end else begin : g_sum_comb
    assign full = sums[PARTS-1];
    assign exp_2 = exp_1;
    assign sign_2 = sign_1;
    assign zero_2 = zero_1;
  end

  // Round and limit
  logic [30:0] magnitude;
  logic        negative;

  fpe_round_product #(
    .PW   (PW),
    .HALF (HALF)
  ) u_round (
    .full      (full),
    .exponent  (exp_2),
    .zero      (zero_2),
    .magnitude (magnitude)
  );

  assign negative = (sign_2 ^ NEGATE) && (magnitude[30:23] != 8'd0);

  always_ff @(posedge stage_clk[STAGES-1]) begin
    product <= {negative, magnitude};
  end

endmodule
