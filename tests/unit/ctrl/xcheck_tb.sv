// Four-state reset bench: from an all-X start, both resets together at their minimum lengths, no control output unknown after
`timescale 1ns/1ps
module xcheck_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_last = 1'b0;
  logic [127:0] ld_data = '0;
  logic         ld_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready = 1'b1;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;
  logic [15:0]  scan_out;
  int           errors = 0;
  int           corrupt = 0;
  logic         core_checked = 1'b0;
  logic         apb_checked = 1'b0;

  always #0.37035 clk = ~clk;
  always #5 pclk = ~pclk;

  ripple_fpe dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .ld_valid(ld_valid), .ld_last(ld_last), .ld_data(ld_data), .ld_ready(ld_ready),
    .res_valid(res_valid), .res_last(res_last), .res_data(res_data), .res_ready(res_ready),
    .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .apb_irq(apb_irq), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  // res_data is data and stays unknown until the first readback loads it
  always @(negedge clk) begin
    if (core_checked && $isunknown({ld_ready, res_valid, res_last, scan_out})) begin
      $error("core control output unknown: ld_ready %b res_valid %b res_last %b", ld_ready, res_valid, res_last);
      errors++;
    end
  end

  always @(negedge pclk) begin
    if (apb_checked && $isunknown({apb_ready, apb_slverr, apb_irq, apb_rdata})) begin
      $error("APB output unknown: ready %b slverr %b irq %b rdata %h", apb_ready, apb_slverr, apb_irq, apb_rdata);
      errors++;
    end
  end

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata);
    @(posedge pclk);
    #1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    do
      @(negedge pclk);
    while (apb_ready !== 1'b1 && errors == 0);
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic beat(input logic last, input logic [127:0] data);
    @(posedge clk);
    #0.05;
    ld_valid = 1'b1;
    ld_last = last;
    ld_data = data;
    do
      @(posedge clk);
    while (ld_ready !== 1'b1);
    #0.05;
    ld_valid = 1'b0;
  endtask

  // with +corrupt the APB reset is left out, so its outputs start unknown and the checks fail
  int packets = 0;

  always @(posedge clk)
    if (res_valid === 1'b1 && res_ready && res_last === 1'b1)
      packets++;

  initial begin
    void'($value$plusargs("corrupt=%d", corrupt));
    if (corrupt != 0)
      presetn = 1'b1;

    // minimum lengths, asserted together from time zero
    fork
      begin
        repeat (4) @(posedge pclk);
        #0.1;
        presetn = 1'b1;
      end
      begin
        repeat (64) @(posedge clk);
        #0.05;
        rst_n = 1'b1;
      end
    join

    // outputs are judged once each reset has left its synchronizer
    repeat (3) @(posedge clk);
    core_checked = 1'b1;
    repeat (3) @(posedge pclk);
    apb_checked = 1'b1;

    // a little traffic: an i-set load, a j-set load and a clearing sweep with readback
    beat(1'b0, 128'h0000_0008);
    for (int n = 0; n < 64; n++)
      beat(n == 63, {4{$urandom()}});
    beat(1'b0, 128'h0000_0000);
    for (int n = 0; n < 1024; n++)
      beat(n == 1023, {$urandom(), $urandom(), $urandom(), 32'h0000_0000});
    apb(1'b1, 12'h03C, 32'h7);
    apb(1'b1, 12'h020, 32'h18);
    apb(1'b0, 12'h024, 32'h0);
    fork
      begin
        wait (packets == 2);
      end
      begin
        repeat (40000) @(posedge clk);
      end
    join_any
    disable fork;
    repeat (100) @(posedge clk);
    $display("%0d packets received", packets);
    if (packets != 2) begin
      $error("the sweep's readback did not complete");
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
