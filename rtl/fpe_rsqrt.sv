// Inverse square root of r2 by table seed and one Newton step, eleven stages
//
// The seed y0 = (1 + u / 4096) * 2^(-q - 1) has a 13-bit significand, so its
// square and its product with the correction take narrow multipliers. The
// product r2 * y0^2 comes out halved and negated, ready to be added to 1.5.
module fpe_rsqrt (
  input  logic [10:0] stage_clk,
  input  logic [30:0] r2,
  output logic [31:0] y1
);

  // Seed
  // The exponent's parity picks the table half and q = floor((e - 127) / 2).
  logic [11:0]       seed;
  logic signed [9:0] unbiased;
  logic signed [9:0] half_exp;
  logic [19:0]       y0;
  logic [30:0]       r2_1;

  fpe_seed_rom u_rom (
    .index ({~r2[23], r2[22:15]}),
    .seed  (seed)
  );

  assign unbiased = $signed({2'b00, r2[30:23]}) - 10'sd127;
  assign half_exp = unbiased >>> 1;

  always_ff @(posedge stage_clk[0]) begin
    y0 <= {8'(10'sd126 - half_exp), seed};
    r2_1 <= r2;
  end

  // y0 squared
  logic [30:0] y0_square;
  logic [19:0] y0_late;
  logic [30:0] r2_late;

  fpe_fsquare #(
    .W      (13),
    .SPLIT  (1'b0),
    .STAGES (2)
  ) u_y0_square (
    .stage_clk (stage_clk[2:1]),
    .a         (y0),
    .square    (y0_square)
  );

  fpe_delay #(
    .W (31),
    .N (2)
  ) u_r2_delay (
    .stage_clk (stage_clk[2:1]),
    .d         (r2_1),
    .q         (r2_late)
  );

  fpe_delay #(
    .W (20),
    .N (8)
  ) u_y0_delay (
    .stage_clk (stage_clk[8:1]),
    .d         (y0),
    .q         (y0_late)
  );

  // Correction 1.5 - (r2 * y0^2) / 2
  logic [31:0] half_negated;
  logic [31:0] correction;

  fpe_fmul #(
    .AW     (24),
    .BW     (24),
    .PARTS  (3),
    .STAGES (3),
    .HALF   (1'b1),
    .NEGATE (1'b1)
  ) u_r2_product (
    .stage_clk (stage_clk[5:3]),
    .a         ({1'b0, r2_late}),
    .b         ({1'b0, y0_square}),
    .product   (half_negated)
  );

  fpe_fadd u_correction (
    .stage_clk (stage_clk[8:6]),
    .a         (32'h3FC0_0000),
    .b         (half_negated),
    .sum       (correction)
  );

  // Refined estimate
  fpe_fmul #(
    .AW     (13),
    .BW     (24),
    .PARTS  (2),
    .STAGES (2)
  ) u_refine (
    .stage_clk (stage_clk[10:9]),
    .a         ({1'b0, y0_late}),
    .b         (correction),
    .product   (y1)
  );

endmodule
