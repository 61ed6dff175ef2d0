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

  // b - a is formed as ~(a + ~b). Written as b - a beside a - b, synthesis
  // shares one carry network between the two and builds a very slow chain.
  logic [W:0]   forward;
  logic [W-1:0] short_sum;

  assign forward = {a[W-1], a} - {b[W-1], b};
  assign short_sum = a + ~b;

  always_ff @(posedge clk) begin
    magnitude <= forward[W] ? ~short_sum : forward[W-1:0];
    negative <= forward[W];
    zero <= forward == '0;
  end

endmodule
