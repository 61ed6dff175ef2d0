// Port trace of ripple_fpe for the trace comparison, bound into the bench's DUT
module ripple_fpe_port_recorder (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic         ld_valid,
  input logic         ld_last,
  input logic [127:0] ld_data,
  input logic         ld_ready,
  input logic         res_valid,
  input logic         res_last,
  input logic [63:0]  res_data,
  input logic         res_ready,
  input logic         apb_sel,
  input logic         apb_enable,
  input logic         apb_write,
  input logic [11:0]  apb_addr,
  input logic [31:0]  apb_wdata,
  input logic [31:0]  apb_rdata,
  input logic         apb_ready,
  input logic         apb_slverr,
  input logic         apb_irq,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  int     trace_file = 0;
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  string  path;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      trace_file = $fopen(path, "w");
      if (trace_file == 0) begin
        $error("cannot write the port trace %s", path);
        $display("BENCH FAIL");
        $finish;
      end
      $fwrite(trace_file, "ports clk rst_n ld_valid ld_last ld_data ld_ready res_valid res_last res_data res_ready scan_en scan_in scan_out\n");
      $fwrite(trace_file, "ports pclk presetn apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr apb_irq\n");
    end
  end

  // The values are read in the edge's own time step, before the registers behind the outputs
  // take their next values, as the bench's agents read them. The scan ports go with the core
  // clock, the faster one.
  always @(posedge clk) begin
    if (trace_file != 0)
      $fwrite(trace_file, "clk %0d %0d %h %h %h %h %h %h %h %h %h %h %h %h\n", clk_cycles,
              longint'($realtime / 1ps), rst_n, ld_valid, ld_last, ld_data, ld_ready, res_valid,
              res_last, res_data, res_ready, scan_en, scan_in, scan_out);
    clk_cycles++;
  end

  always @(posedge pclk) begin
    if (trace_file != 0)
      $fwrite(trace_file, "pclk %0d %0d %h %h %h %h %h %h %h %h %h %h\n", pclk_cycles,
              longint'($realtime / 1ps), presetn, apb_sel, apb_enable, apb_write, apb_addr,
              apb_wdata, apb_rdata, apb_ready, apb_slverr, apb_irq);
    pclk_cycles++;
  end

  // A trace without this line was cut short.
  final begin
    if (trace_file != 0) begin
      $fwrite(trace_file, "end clk %0d pclk %0d\n", clk_cycles, pclk_cycles);
      $fclose(trace_file);
    end
  end

endmodule

bind ripple_fpe ripple_fpe_port_recorder u_port_recorder (.*);
