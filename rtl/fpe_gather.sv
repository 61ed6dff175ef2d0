// One slot's list gather: the last three hit indices, newest in the top entry
module fpe_gather (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] index,
  output logic [47:0] entries
);

  logic gclk;

  fpe_clock_gate u_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gclk(gclk));

  always_ff @(posedge gclk)
    entries <= {index, entries[47:16]};

endmodule
