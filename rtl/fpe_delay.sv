// Register chain of N stages, each on its own stage clock
module fpe_delay #(
  parameter int W = 1,
  parameter int N = 1
) (
  input  logic [N-1:0] stage_clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // Every other stage holds the complement. The library's flip-flops have only
  // an inverted output, so each stage then takes the one before it straight
  // from that output, where equal polarity would need an inverter per bit.
  for (genvar k = 0; k < N; k++) begin : g_stage
    logic [W-1:0] held;

    if (k == 0) begin : g_first
      always_ff @(posedge stage_clk[k]) begin
        held <= ~d;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        held <= ~g_stage[k-1].held;
      end
    end
  end

  if (N % 2 == 1) begin : g_odd
    assign q = ~g_stage[N-1].held;
  end else begin : g_even
    assign q = g_stage[N-1].held;
  end

endmodule
