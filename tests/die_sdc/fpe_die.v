// Die-level fixture for the die SDC's load test: two ripple_fpe instances and a kit register
// on the die's clock at a few of each instance's pins
module fpe_die (clk, pclk, scan_en, rst_n, presetn, data_in, data_out);
  input clk;
  input pclk;
  input scan_en;
  input rst_n;
  input presetn;
  input [5:0] data_in;
  output [5:0] data_out;

  wire fpe0_apb_enable;
  wire fpe0_apb_irq;
  wire fpe0_apb_ready;
  wire fpe0_apb_sel;
  wire fpe0_apb_slverr;
  wire fpe0_apb_write;
  wire fpe0_ld_last;
  wire fpe0_ld_ready;
  wire fpe0_ld_valid;
  wire fpe0_res_last;
  wire fpe0_res_ready;
  wire fpe0_res_valid;
  wire [11:0] fpe0_apb_addr;
  wire [31:0] fpe0_apb_rdata;
  wire [31:0] fpe0_apb_wdata;
  wire [127:0] fpe0_ld_data;
  wire [63:0] fpe0_res_data;
  wire [15:0] fpe0_scan_in;
  wire [15:0] fpe0_scan_out;
  DFFHQNx1_ASAP7_75t_L launch0_ld_valid (.CLK(clk), .D(data_in[0]), .QN(fpe0_ld_valid));
  DFFHQNx1_ASAP7_75t_L capture0_res_valid (.CLK(clk), .D(fpe0_res_valid), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_L launch0_apb_sel (.CLK(pclk), .D(data_in[1]), .QN(fpe0_apb_sel));
  DFFHQNx1_ASAP7_75t_L capture0_apb_ready (.CLK(pclk), .D(fpe0_apb_ready), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_L launch0_scan_in (.CLK(clk), .D(data_in[2]), .QN(fpe0_scan_in[0]));
  DFFHQNx1_ASAP7_75t_L capture0_scan_out (.CLK(clk), .D(fpe0_scan_out[0]), .QN(data_out[2]));
  ripple_fpe u_fpe0 (.clk(clk), .pclk(pclk), .scan_en(scan_en), .rst_n(rst_n), .presetn(presetn),
    .apb_enable(fpe0_apb_enable), .apb_irq(fpe0_apb_irq), .apb_ready(fpe0_apb_ready), .apb_sel(fpe0_apb_sel),
    .apb_slverr(fpe0_apb_slverr), .apb_write(fpe0_apb_write), .ld_last(fpe0_ld_last),
    .ld_ready(fpe0_ld_ready), .ld_valid(fpe0_ld_valid), .res_last(fpe0_res_last), .res_ready(fpe0_res_ready),
    .res_valid(fpe0_res_valid), .apb_addr(fpe0_apb_addr), .apb_rdata(fpe0_apb_rdata),
    .apb_wdata(fpe0_apb_wdata), .ld_data(fpe0_ld_data), .res_data(fpe0_res_data), .scan_in(fpe0_scan_in),
    .scan_out(fpe0_scan_out));

  wire fpe1_apb_enable;
  wire fpe1_apb_irq;
  wire fpe1_apb_ready;
  wire fpe1_apb_sel;
  wire fpe1_apb_slverr;
  wire fpe1_apb_write;
  wire fpe1_ld_last;
  wire fpe1_ld_ready;
  wire fpe1_ld_valid;
  wire fpe1_res_last;
  wire fpe1_res_ready;
  wire fpe1_res_valid;
  wire [11:0] fpe1_apb_addr;
  wire [31:0] fpe1_apb_rdata;
  wire [31:0] fpe1_apb_wdata;
  wire [127:0] fpe1_ld_data;
  wire [63:0] fpe1_res_data;
  wire [15:0] fpe1_scan_in;
  wire [15:0] fpe1_scan_out;
  DFFHQNx1_ASAP7_75t_L launch1_ld_valid (.CLK(clk), .D(data_in[3]), .QN(fpe1_ld_valid));
  DFFHQNx1_ASAP7_75t_L capture1_res_valid (.CLK(clk), .D(fpe1_res_valid), .QN(data_out[3]));
  DFFHQNx1_ASAP7_75t_L launch1_apb_sel (.CLK(pclk), .D(data_in[4]), .QN(fpe1_apb_sel));
  DFFHQNx1_ASAP7_75t_L capture1_apb_ready (.CLK(pclk), .D(fpe1_apb_ready), .QN(data_out[4]));
  DFFHQNx1_ASAP7_75t_L launch1_scan_in (.CLK(clk), .D(data_in[5]), .QN(fpe1_scan_in[0]));
  DFFHQNx1_ASAP7_75t_L capture1_scan_out (.CLK(clk), .D(fpe1_scan_out[0]), .QN(data_out[5]));
  ripple_fpe u_fpe1 (.clk(clk), .pclk(pclk), .scan_en(scan_en), .rst_n(rst_n), .presetn(presetn),
    .apb_enable(fpe1_apb_enable), .apb_irq(fpe1_apb_irq), .apb_ready(fpe1_apb_ready), .apb_sel(fpe1_apb_sel),
    .apb_slverr(fpe1_apb_slverr), .apb_write(fpe1_apb_write), .ld_last(fpe1_ld_last),
    .ld_ready(fpe1_ld_ready), .ld_valid(fpe1_ld_valid), .res_last(fpe1_res_last), .res_ready(fpe1_res_ready),
    .res_valid(fpe1_res_valid), .apb_addr(fpe1_apb_addr), .apb_rdata(fpe1_apb_rdata),
    .apb_wdata(fpe1_apb_wdata), .ld_data(fpe1_ld_data), .res_data(fpe1_res_data), .scan_in(fpe1_scan_in),
    .scan_out(fpe1_scan_out));
endmodule
