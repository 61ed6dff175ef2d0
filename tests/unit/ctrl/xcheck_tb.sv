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
  logic         res_ready = 1'b0;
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
  int           core_samples = 0;
  int           apb_samples = 0;
  int           words_checked = 0;
  int           reads_checked = 0;
  logic         backpressure = 1'b0;
  logic [31:0]  read_data;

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

  // core port
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({ld_ready, res_valid, res_last, scan_out})) begin
        $error("core control output unknown: ld_ready %b res_valid %b res_last %b", ld_ready, res_valid, res_last);
        errors++;
      end
    end
  end

  // res_data means nothing while res_valid is low, so it is judged on valid words alone
  always @(negedge clk) begin
    if (core_checked && res_valid === 1'b1) begin
      words_checked++;
      if ($isunknown(res_data)) begin
        $error("result word unknown while res_valid is high: %h", res_data);
        errors++;
      end
    end
  end

  // APB port
  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown({apb_ready, apb_slverr, apb_irq})) begin
        $error("APB output unknown: ready %b slverr %b irq %b", apb_ready, apb_slverr, apb_irq);
        errors++;
      end
    end
  end

  // apb_rdata holds between reads, so it is judged in the answer cycle of a read
  always @(negedge pclk) begin
    if (apb_checked && apb_ready === 1'b1 && apb_sel && !apb_write) begin
      reads_checked++;
      if ($isunknown(apb_rdata)) begin
        $error("read of 0x%03h unknown: %h", apb_addr, apb_rdata);
        errors++;
      end
    end
  end

  // Every transfer has exactly two wait states, so a slave that stays silent for 16 cycles has failed.
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waited;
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
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 16);
    if (apb_ready !== 1'b1) begin
      $error("no answer to the access of 0x%03h", addr);
      errors++;
    end
    rdata = apb_rdata;
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic read_registers();
    for (int address = 0; address <= 12'h040; address += 4)
      apb(1'b0, 12'(address), 32'h0, read_data);
  endtask

  // An unreset register can be hidden by four-state optimism (an unknown condition takes the
  // else branch), so the state after the traffic is also compared with its known value.
  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    apb(1'b0, addr, 32'h0, read_data);
    if ((read_data & mask) !== value) begin
      $error("register 0x%03h reads %h, expected %h", addr, read_data, value);
      errors++;
    end
  endtask

  task automatic beat(input logic last, input logic [127:0] data);
    int waited;
    @(posedge clk);
    #0.05;
    ld_valid = 1'b1;
    ld_last = last;
    ld_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (ld_ready !== 1'b1 && waited < 20000);
    if (ld_ready !== 1'b1) begin
      $error("load port never took the beat");
      errors++;
      $finish;
    end
    #0.05;
    ld_valid = 1'b0;
  endtask

  int packets = 0;

  always @(posedge clk)
    if (res_valid === 1'b1 && res_ready && res_last === 1'b1)
      packets++;

  // res_ready is low from the reset until the first result word, then ready three cycles in four
  always @(posedge clk) begin
    if (res_valid === 1'b1)
      backpressure <= 1'b1;
    if (backpressure)
      res_ready <= $urandom_range(3) != 0;
  end

  // with +corrupt=1 the APB reset is left out, so its outputs start unknown and the checks fail
  initial begin
    void'($value$plusargs("corrupt=%d", corrupt));
    if (corrupt != 0)
      presetn = 1'b1;

    // Minimum lengths, asserted together from time zero. Outputs are judged from the release of
    // each pin, while the synchronized reset still holds for two more cycles.
    fork
      begin
        repeat (4) @(posedge pclk);
        #0.1;
        presetn = 1'b1;
        apb_checked = 1'b1;
      end
      begin
        repeat (64) @(posedge clk);
        #0.05;
        rst_n = 1'b1;
        core_checked = 1'b1;
      end
    join
    repeat (3) @(posedge pclk);

    // Every register is read before any write, so an unreset register behind the read mux shows up.
    read_registers();
    apb(1'b1, 12'h03C, 32'h7, read_data);

    // A sweep without clear before any clearing sweep is refused when it would start.
    apb(1'b1, 12'h020, 32'h0, read_data);
    for (int n = 0; n < 32; n++) begin
      apb(1'b0, 12'h024, 32'h0, read_data);
      if (read_data[0] === 1'b0)
        break;
    end

    // an i-set load, a j-set load and a clearing sweep with readback
    beat(1'b0, 128'h0000_0008);
    for (int n = 0; n < 64; n++)
      beat(n == 63, {4{$urandom()}});
    beat(1'b0, 128'h0000_0000);
    for (int n = 0; n < 1024; n++)
      beat(n == 1023, {$urandom(), $urandom(), $urandom(), 32'h0000_0000});
    apb(1'b1, 12'h020, 32'h18, read_data);
    apb(1'b0, 12'h024, 32'h0, read_data);
    fork
      begin
        wait (packets == 2);
      end
      begin
        repeat (60000) @(posedge clk);
      end
    join_any
    disable fork;
    repeat (100) @(posedge clk);
    $display("%0d packets received", packets);
    if (packets != 2) begin
      $error("the sweep's readback did not complete");
      errors++;
    end
    read_registers();

    // One refused and one completed sweep, one burst into j-set 0 and one into i-set 0. The
    // random records may saturate a predicted displacement, so ERROR bit 6 is left out.
    expect_register(12'h024, 32'h0000_0000);
    expect_register(12'h028, 32'h0000_0008, 32'hFFFF_FFBF);
    expect_register(12'h02C, 32'h0000_0000);
    expect_register(12'h030, 32'h0000_0001);
    expect_register(12'h034, 32'h0000_0001);
    expect_register(12'h038, 32'h0000_0001);
    expect_register(12'h040, 32'h0000_0007);
    if (apb_irq !== 1'b1) begin
      $error("apb_irq is %b with every event pending and enabled", apb_irq);
      errors++;
    end

    $display("checked %0d core cycles, %0d APB cycles, %0d result words, %0d reads",
             core_samples, apb_samples, words_checked, reads_checked);
    if (core_samples == 0 || apb_samples == 0 || words_checked == 0 || reads_checked < 40) begin
      $error("too few samples were checked");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
