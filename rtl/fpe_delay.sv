// Register chain of N stages, each on its own stage clock
module fpe_delay #(
  parameter int W = 1,
  parameter int N = 1
) (
  input  logic [N-1:0] stage_clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  for (genvar k = 0; k < N; k++) begin : g_stage
    logic [W-1:0] held;

    if (k == 0) begin : g_first
      always_ff @(posedge stage_clk[k]) begin
        held <= d;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        held <= g_stage[k-1].held;
      end
    end
  end

  assign q = g_stage[N-1].held;

endmodule
