// The inverse square root and its mutant side by side, every stage on one clock
module rsqrt_pair (
  input  logic        clk,
  input  logic [30:0] r2,
  output logic [31:0] y1_original,
  output logic [31:0] y1_mutant
);

  fpe_rsqrt u_original (
    .stage_clk ({11{clk}}),
    .r2        (r2),
    .y1        (y1_original)
  );

  fpe_rsqrt_mutant u_mutant (
    .stage_clk ({11{clk}}),
    .r2        (r2),
    .y1        (y1_mutant)
  );

endmodule
