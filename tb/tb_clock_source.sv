// Core clock from +period_ns and APB clock at 10 ns, with a seed-dependent phase between them
module tb_clock_source (
  output logic clk,
  output logic pclk
);

  real         period_ns;
  real         phase_ns;
  int unsigned seed;
  int          period_ps;
  int          high_ps;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    period_ns = 0.7407;
    seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    phase_ns = ((seed * 7919 + 13) % 997) / 99.7;
    $display("clocks: clk %0d ps, pclk 10 ns behind %0.3f ns", period_ps, phase_ns);
  end

  initial begin
    #1ps;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #1ps;
    #(phase_ns * 1ns);
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

endmodule
