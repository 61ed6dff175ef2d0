// Exact difference a - b of two signed words as sign and magnitude, one stage
module fpe_diff #(
  parameter int W = 64
) (
  input  logic         clk,
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  output logic [W-1:0] magnitude,
  output logic         negative,
  output logic         zero
);

  logic [W:0] forward;
  logic [W-1:0] backward;

  assign forward = {a[W-1], a} - {b[W-1], b};
  assign backward = b - a;

  always_ff @(posedge clk) begin
    magnitude <= forward[W] ? backward : forward[W-1:0];
    negative <= forward[W];
    zero <= a == b;
  end

endmodule
