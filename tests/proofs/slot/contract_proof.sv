// The memory models' contract: both copies of a model load the same next state
`ifdef MODEL
module contract_proof #(
  parameter int TIES = 1
) (
  input  logic                clk,
  input  logic                we_in,
  input  logic                we_in_own,
  input  logic [`ADDRESS-1:0] addr_in,
  input  logic [`ADDRESS-1:0] addr_in_own,
  input  logic [`DATA-1:0]    wd_in,
  input  logic [`DATA-1:0]    wd_in_own
);

  logic [`DATA-1:0] rd_out_original;
  logic [`DATA-1:0] rd_out_mutant;
  logic [TIES-1:0]  tie_equal;

  sram_pair u_pair (
    .clk             (clk),
    .we_in           (we_in),
    .we_in_own       (we_in_own),
    .addr_in         (addr_in),
    .addr_in_own     (addr_in_own),
    .wd_in           (wd_in),
    .wd_in_own       (wd_in_own),
    .rd_out_original (rd_out_original),
    .rd_out_mutant   (rd_out_mutant),
    .tie_equal       (tie_equal)
  );

  always @* begin
    assert (&tie_equal);
    assert (rd_out_original == rd_out_mutant);
  end

endmodule
`else
module contract_proof #(
  parameter int TIES = 1
) (
  input  logic        clk,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  raddr_in_own,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  waddr_in_own,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wdata_in_own,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wmask_in_own
);

  logic [63:0]     rdata_out_original;
  logic [63:0]     rdata_out_mutant;
  logic [TIES-1:0] tie_equal;

  regfile_pair u_pair (
    .clk                (clk),
    .raddr_in           (raddr_in),
    .raddr_in_own       (raddr_in_own),
    .waddr_in           (waddr_in),
    .waddr_in_own       (waddr_in_own),
    .wdata_in           (wdata_in),
    .wdata_in_own       (wdata_in_own),
    .wmask_in           (wmask_in),
    .wmask_in_own       (wmask_in_own),
    .rdata_out_original (rdata_out_original),
    .rdata_out_mutant   (rdata_out_mutant),
    .tie_equal          (tie_equal)
  );

  always @* begin
    assert (&tie_equal);
    assert (rdata_out_original == rdata_out_mutant);
  end

endmodule
`endif
