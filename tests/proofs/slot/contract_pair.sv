// Two copies of one memory model on one clock. A port whose enable is set takes the same
// pins in both copies, and one whose enable is clear takes pins of each copy's own.
`ifdef MODEL
module sram_pair #(
  parameter bit ENABLED = 1'b0
) (
  input  logic                clk,
  input  logic                we_in,
  input  logic                we_in_own,
  input  logic [`ADDRESS-1:0] addr_in,
  input  logic [`ADDRESS-1:0] addr_in_own,
  input  logic [`DATA-1:0]    wd_in,
  input  logic [`DATA-1:0]    wd_in_own,
  output logic [`DATA-1:0]    rd_out_original,
  output logic [`DATA-1:0]    rd_out_mutant
);

  `MODEL u_original (
    .clk     (clk),
    .ce_in   (ENABLED),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out_original)
  );

  `MODEL u_mutant (
    .clk     (clk),
    .ce_in   (ENABLED),
    .we_in   (ENABLED ? we_in : we_in_own),
    .addr_in (ENABLED ? addr_in : addr_in_own),
    .wd_in   (ENABLED ? wd_in : wd_in_own),
    .rd_out  (rd_out_mutant)
  );

endmodule
`else
module regfile_pair #(
  parameter bit READ_ENABLED = 1'b0,
  parameter bit WRITE_ENABLED = 1'b0
) (
  input  logic        clk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  raddr_in_own,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  waddr_in_own,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wdata_in_own,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wmask_in_own,
  output logic [63:0] rdata_out_original,
  output logic [63:0] rdata_out_mutant
);

  fakeregfile_64x64 u_original (
    .rclk      (clk),
    .ren_in    (READ_ENABLED),
    .raddr_in  (raddr_in),
    .rdata_out (rdata_out_original),
    .wclk      (clk),
    .wen_in    (WRITE_ENABLED),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  fakeregfile_64x64 u_mutant (
    .rclk      (clk),
    .ren_in    (READ_ENABLED),
    .raddr_in  (READ_ENABLED ? raddr_in : raddr_in_own),
    .rdata_out (rdata_out_mutant),
    .wclk      (clk),
    .wen_in    (WRITE_ENABLED),
    .waddr_in  (WRITE_ENABLED ? waddr_in : waddr_in_own),
    .wdata_in  (WRITE_ENABLED ? wdata_in : wdata_in_own),
    .wmask_in  (WRITE_ENABLED ? wmask_in : wmask_in_own)
  );

endmodule
`endif
