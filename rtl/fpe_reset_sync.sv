// Reset synchronizer: active-low pin in, active-high synchronous reset out
module fpe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  // Assertion comes straight from the pin, so that the first edge after the fall
  // registers reset values. The stages hold the reset on after the pin rises, so
  // only the release is synchronized.
  assign rst = stage2 | ~rst_n_in;

endmodule
