// Cells that the proofs cut out of the design: the clock gate and the macros, on their LEF pin names
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic         CLK,
  input  logic         ENA,
  input  logic         SE,
  output logic         GCLK
);
endmodule

(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

(* blackbox *)
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
  input  logic         rclk,
  input  logic         ren_in,
  input  logic [5:0]   raddr_in,
  output logic [63:0]  rdata_out,
  input  logic         wclk,
  input  logic         wen_in,
  input  logic [5:0]   waddr_in,
  input  logic [63:0]  wdata_in,
  input  logic [63:0]  wmask_in
);
endmodule

(* blackbox *)
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);
endmodule
