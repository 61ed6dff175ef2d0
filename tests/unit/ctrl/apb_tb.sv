// Unit bench of the APB slave and the command crossing, with the control unit and stubbed sweeps
`timescale 1ns/1ps
module apb_tb;

  localparam int PIPES = 2;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  always #0.37035 clk = ~clk;
  always #5 pclk = ~pclk;

  logic        rst;
  logic        prst;
  logic        core_reset_seen;

  fpe_reset_sync u_core_reset_sync (.clk(clk),  .rst_n_in(rst_n),   .rst(rst));
  fpe_reset_sync u_apb_reset_sync  (.clk(pclk), .rst_n_in(presetn), .rst(prst));
  fpe_sync #(.WIDTH(1)) u_core_reset_seen (.clk(pclk), .d(~rst_n), .q(core_reset_seen));

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;

  logic        cmd_request;
  logic        cmd_acknowledge;
  logic [6:0]  hold_command;
  logic [7:0]  hold_engine;
  logic [31:0] hold_eps2;
  logic [23:0] hold_tblk;
  logic [15:0] hold_jbase0;
  logic [15:0] hold_jbase1;
  logic [15:0] hold_wait;
  logic [8:0]  status_levels;
  logic [15:0] status_jbursts;
  logic [31:0] status_ibursts;
  logic [15:0] status_sweeps;
  logic [9:0]  status_events;

  fpe_apb #(.PIPES(PIPES)) u_apb (
    .pclk(pclk), .prst(prst), .core_reset_seen(core_reset_seen), .scan_en(1'b0),
    .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .apb_irq(apb_irq), .cmd_request(cmd_request), .cmd_acknowledge(cmd_acknowledge),
    .hold_command(hold_command), .hold_engine(hold_engine), .hold_eps2(hold_eps2), .hold_tblk(hold_tblk),
    .hold_jbase0(hold_jbase0), .hold_jbase1(hold_jbase1), .hold_wait(hold_wait),
    .core_levels(status_levels), .core_jbursts(status_jbursts), .core_ibursts(status_ibursts),
    .core_sweeps(status_sweeps), .core_events(status_events)
  );

  // core neighbors
  logic [1:0]  open_j = '0;
  logic [3:0]  open_i = '0;
  logic        header_present = 1'b0;
  logic [15:0] jbursts = '0;
  logic        burst_closed = 1'b0;
  logic [31:0] ibursts = '0;
  logic        load_target = 1'b0;
  logic        load_overrun = 1'b0;
  logic        predict_sat = 1'b0;
  logic [1:0]  jset_lock;
  logic        iset_lock;
  logic        sweep_start;
  logic        sweep_jset;
  logic [23:0] sweep_tblk;
  logic [15:0] sweep_jbase;
  logic [1:0]  sweep_iset;
  logic [31:0] sweep_eps2;
  logic        sweep_clear;
  logic [7:0]  sweep_engine;
  logic        sweep_readback;
  logic        sweep_end = 1'b0;
  logic        readback_end = 1'b0;
  logic        jset_busy = 1'b0;

  fpe_ctrl u_ctrl (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .cmd_request(cmd_request), .cmd_acknowledge(cmd_acknowledge), .hold_command(hold_command),
    .hold_engine(hold_engine), .hold_eps2(hold_eps2), .hold_tblk(hold_tblk), .hold_jbase0(hold_jbase0),
    .hold_jbase1(hold_jbase1), .hold_wait(hold_wait), .open_j(open_j), .open_i(open_i),
    .busy_j(open_j), .busy_i(|open_i), .header_present(header_present), .waiting(1'b0),
    .jbursts(jbursts), .ibursts(ibursts), .burst_closed(burst_closed), .load_target(load_target),
    .load_overrun(load_overrun),
    .jset_lock(jset_lock), .iset_lock(iset_lock), .sweep_start(sweep_start), .sweep_jset(sweep_jset),
    .sweep_tblk(sweep_tblk), .sweep_jbase(sweep_jbase), .jset_busy(jset_busy), .predict_sat(predict_sat),
    .sweep_iset(sweep_iset), .sweep_eps2(sweep_eps2), .sweep_clear(sweep_clear), .sweep_engine(sweep_engine),
    .sweep_readback(sweep_readback), .sweep_end(sweep_end), .readback_end(readback_end),
    .status_levels(status_levels), .status_jbursts(status_jbursts), .status_ibursts(status_ibursts),
    .status_sweeps(status_sweeps), .status_events(status_events)
  );

  int errors = 0;
  int corrupt = 0;
  int starts_seen = 0;
  int sweep_length = 1000;

  task automatic fail(string message);
    $error("%s", message);
    errors++;
  endtask

  // stubbed sweep and readback, with the started command recorded
  typedef struct packed {
    logic        jset;
    logic [1:0]  iset;
    logic        clear;
    logic        readback;
    logic [7:0]  engine;
    logic [23:0] tblk;
    logic [15:0] jbase;
    logic [15:0] eps2_high;
  } command_t;

  command_t started [$];

  always @(posedge clk) begin
    if (sweep_start) begin
      starts_seen++;
      started.push_back({sweep_jset, sweep_iset, sweep_clear, sweep_readback, sweep_engine, sweep_tblk, sweep_jbase,
                         sweep_eps2[31:16]});
      fork
        begin
          #0.05;
          jset_busy = 1'b1;
          repeat (sweep_length) @(posedge clk);
          #0.05;
          jset_busy = 1'b0;
          repeat (20) @(posedge clk);
          #0.05;
          if (u_ctrl.running)
            sweep_end = 1'b1;
          @(posedge clk);
          #0.05;
          sweep_end = 1'b0;
        end
      join_none
    end
    // the accumulate unit starts a readback as the sweep ends
    if (sweep_end && sweep_readback)
      fork
        begin
          repeat (400) @(posedge clk);
          #0.05;
          if (u_ctrl.reading)
            readback_end = 1'b1;
          @(posedge clk);
          #0.05;
          readback_end = 1'b0;
        end
      join_none
  end

  // APB transfers, with the ready timing checked
  int access_cycle = 0;

  // sampled mid-cycle, away from the edges
  always @(negedge pclk) begin
    if (apb_sel && apb_enable)
      access_cycle++;
    else
      access_cycle = 0;
    if (apb_ready && access_cycle != 3)
      fail($sformatf("apb_ready high in access cycle %0d", access_cycle));
    if (!apb_ready && access_cycle >= 3 && !prst)
      fail($sformatf("no apb_ready in access cycle %0d", access_cycle));
  end

  // Inputs change 1 ns after a rising edge and outputs are sampled at the
  // falling edge. With aligned set the caller is already 1 ns past an edge.
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic slverr, input logic aligned = 1'b0);
    if (!aligned) begin
      @(posedge pclk);
      #1;
    end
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
    while (!apb_ready);
    rdata = apb_rdata;
    slverr = apb_slverr;
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] value, logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb(1'b1, addr, value, rdata, slverr);
    if (slverr !== expect_error)
      fail($sformatf("write %h: slverr %b, expected %b", addr, slverr, expect_error));
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1,
                           logic aligned = 1'b0);
    logic [31:0] rdata;
    logic        slverr;
    apb(1'b0, addr, 32'd0, rdata, slverr, aligned);
    if (corrupt != 0 && addr == 12'h000)
      expected = expected ^ 32'd1;
    if ((rdata & mask) !== (expected & mask) || slverr !== 1'b0)
      fail($sformatf("read %h: %h, expected %h (mask %h)", addr, rdata, expected, mask));
  endtask

  task automatic wait_status(int bit_index, logic value, int limit = 2000);
    logic [31:0] rdata;
    logic        slverr;
    for (int n = 0; n < limit; n++) begin
      apb(1'b0, 12'h024, 32'd0, rdata, slverr);
      if (rdata[bit_index] === value)
        return;
    end
    fail($sformatf("STATUS bit %0d never became %b", bit_index, value));
  endtask

  task automatic core_pulse(ref logic signal);
    @(posedge clk);
    #0.05;
    signal = 1'b1;
    @(posedge clk);
    #0.05;
    signal = 1'b0;
  endtask

  localparam logic [11:0] ID = 12'h000, ENGINE = 12'h004, EPS2 = 12'h008, TBLK = 12'h00C, JBASE0 = 12'h010;
  localparam logic [11:0] JBASE1 = 12'h014, WAIT = 12'h018, CAPS = 12'h01C, START = 12'h020, STATUS = 12'h024;
  localparam logic [11:0] ERROR = 12'h028, REFUSED = 12'h02C, JBURSTS = 12'h030, IBURSTS = 12'h034;
  localparam logic [11:0] SWEEPS = 12'h038, IRQ_ENABLE = 12'h03C, IRQ = 12'h040;

  initial begin
    void'($value$plusargs("corrupt=%d", corrupt));

    // both resets together at their minimum lengths
    repeat (4) @(posedge pclk);
    #47.5;
    rst_n = 1'b1;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    if (apb_ready !== 1'b0 || apb_irq !== 1'b0 || apb_slverr !== 1'b0)
      fail("APB outputs not low in reset");

    // an access in the first cycle after the reset
    check_reg(ID, 32'h4650_4531, '1, 1'b1);
    check_reg(CAPS, 32'h0000_2002);
    check_reg(STATUS, 32'h0, 32'hFFFF_FFF7);
    wait_status(3, 1'b0);

    // read-write registers and unlisted addresses
    write_reg(ENGINE, 32'hFFFF_FF5A);
    write_reg(EPS2, 32'h3F80_0001);
    write_reg(TBLK, 32'hFF12_3456);
    write_reg(JBASE0, 32'hABCD_1234);
    write_reg(JBASE1, 32'h1234_5678);
    write_reg(WAIT, 32'hFFFF_0302);
    write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
    write_reg(12'h044, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    check_reg(ENGINE, 32'h5A);
    check_reg(EPS2, 32'h3F80_0001);
    check_reg(TBLK, 32'h0012_3456);
    check_reg(JBASE0, 32'h1234);
    check_reg(JBASE1, 32'h5678);
    check_reg(WAIT, 32'h0302);
    check_reg(IRQ_ENABLE, 32'h7);
    check_reg(12'h044, 32'h0);
    check_reg(12'hFFC, 32'h0);
    check_reg(START, 32'h0);
    check_reg(ERROR, 32'h0);
    check_reg(IRQ, 32'h0);

    // a non-clearing sweep before any clearing one is refused by the lists' rule
    write_reg(START, 32'h0000_0010);
    wait_status(0, 1'b0);
    repeat (40) @(posedge pclk);
    check_reg(ERROR, 32'h08);
    check_reg(IRQ, 32'h4);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with an enabled error");
    write_reg(ERROR, 32'h08);
    write_reg(IRQ, 32'h4);
    check_reg(ERROR, 32'h0);
    check_reg(IRQ, 32'h0);
    if (starts_seen != 0)
      fail("refused sweep started");

    // a clearing sweep with readback, waiting on burst counts; the queue then fills
    write_reg(WAIT, 32'h0000_0302);
    write_reg(START, 32'h0000_007D);
    repeat (30) @(posedge pclk);
    check_reg(STATUS, 32'h1, 32'h7);
    @(posedge clk);
    #0.05;
    jbursts = 16'h0200;
    repeat (30) @(posedge pclk);
    check_reg(STATUS, 32'h1, 32'h7);
    @(posedge clk);
    #0.05;
    ibursts = 32'h0003_0000;
    wait_status(1, 1'b1);
    if (starts_seen != 1)
      fail("sweep did not start once its counts were met");
    if (started[0] !== {1'b1, 2'd2, 1'b1, 1'b1, 8'h5A, 24'h12_3456, 16'h5678, 16'h3F80})
      fail($sformatf("command at the core: %h", started[0]));
    // the next command waits for one more burst into j-set 0 only
    write_reg(ENGINE, 32'h77);
    write_reg(WAIT, 32'h0000_0301);
    write_reg(START, 32'h0000_0028);
    write_reg(START, 32'h0000_0008, 1'b1);
    check_reg(REFUSED, 32'd1);
    check_reg(ERROR, 32'h01);
    wait_status(2, 1'b1);
    wait_status(2, 1'b0);
    repeat (40) @(posedge pclk);
    check_reg(STATUS, 32'h1, 32'h7);
    @(posedge clk);
    #0.05;
    jbursts = 16'h0201;
    wait_status(1, 1'b1);
    wait_status(0, 1'b0);
    check_reg(SWEEPS, 32'd1);
    if (starts_seen != 2 || started[1].engine !== 8'h77 || started[1].iset !== 2'd0 || started[1].jbase !== 16'h1234 ||
        started[1].readback !== 1'b0)
      fail("queued command did not start with its own words");
    wait_status(1, 1'b0);
    check_reg(SWEEPS, 32'd2);
    check_reg(IRQ, 32'h7);
    write_reg(IRQ, 32'h7);
    write_reg(ERROR, 32'h7F);

    // core events and counts cross as changes
    core_pulse(load_target);
    core_pulse(load_overrun);
    core_pulse(predict_sat);
    @(posedge clk);
    #0.05;
    jbursts = 16'h0504;
    ibursts = 32'h0403_0201;
    repeat (20) @(posedge pclk);
    check_reg(ERROR, 32'h70);
    check_reg(JBURSTS, 32'h0504);
    check_reg(IBURSTS, 32'h0403_0201);
    write_reg(ERROR, 32'h70);
    write_reg(IRQ, 32'h7);

    // core reset alone with a sweep running and one queued
    write_reg(START, 32'h0000_0008);
    wait_status(1, 1'b1);
    write_reg(START, 32'h0000_0018);
    starts_seen = 0;
    rst_n = 1'b0;
    repeat (3) @(posedge pclk);
    write_reg(START, 32'h0000_0008, 1'b1);
    check_reg(STATUS, 32'h8, 32'h7FF);

    // Released just after a pclk edge, the APB side sees the reset end as late
    // as it can, which is the worst case for an event right after the reset.
    @(posedge pclk);
    #0.5;
    rst_n = 1'b1;

    // an event in the first cycles after the core reset is not lost
    wait (!rst);
    core_pulse(load_target);
    wait_status(3, 1'b0);
    repeat (40) @(posedge pclk);
    check_reg(ERROR, 32'h16);
    check_reg(REFUSED, 32'd2);
    check_reg(SWEEPS, 32'd0);
    check_reg(JBURSTS, 32'h0504);
    if (starts_seen != 0)
      fail("a command ran after the core reset");
    write_reg(ERROR, 32'h7F);
    write_reg(IRQ, 32'h7);
    check_reg(IRQ, 32'h0);

    // APB reset alone with a sweep running and one queued: both complete
    write_reg(ENGINE, 32'h33);
    write_reg(START, 32'h0000_0008);
    wait_status(1, 1'b1);
    write_reg(START, 32'h0000_0008);
    presetn = 1'b0;
    fork
      begin
        logic [31:0] rdata;
        logic        slverr;
        apb(1'b0, ID, 32'd0, rdata, slverr);
      end
      begin
        repeat (6) @(posedge pclk);
      end
    join_any
    disable fork;
    if (apb_ready !== 1'b0)
      fail("apb_ready during the APB reset");
    @(posedge pclk);
    #1;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    presetn = 1'b1;
    check_reg(ENGINE, 32'h0, '1, 1'b1);
    check_reg(IRQ_ENABLE, 32'h0);
    check_reg(REFUSED, 32'h0);
    check_reg(STATUS, 32'h1, 32'h1);
    wait_status(0, 1'b0);
    wait_status(1, 1'b0);
    if (starts_seen != 2 || started[$].engine !== 8'h33)
      fail("queued command lost in the APB reset");

    // interrupts pend without their enable
    repeat (10) @(posedge pclk);
    check_reg(IRQ, 32'h1);
    if (apb_irq !== 1'b0)
      fail("apb_irq high without its enable");
    write_reg(IRQ_ENABLE, 32'h1);
    @(negedge pclk);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with its enable");

    // a core reset one pclk after a start completes finds the command just
    // taken, and reports it dropped
    for (int offset = 0; offset < 2; offset++) begin
      write_reg(ERROR, 32'h7F);
      write_reg(IRQ, 32'h7);
      wait_status(1, 1'b0);
      write_reg(START, 32'h0000_0008);
      repeat (offset) @(posedge pclk);
      #1;
      rst_n = 1'b0;
      #47.5;
      @(posedge pclk);
      #0.5;
      rst_n = 1'b1;
      wait_status(3, 1'b0);
      repeat (10) @(posedge pclk);
      check_reg(ERROR, 32'h04);
      check_reg(SWEEPS, 32'h0);
    end

    // both resets clear the request and the hold words, and nothing runs after
    starts_seen = 0;
    write_reg(START, 32'h0000_0008);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #47.5;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_status(3, 1'b0);
    repeat (100) @(posedge pclk);
    if (cmd_request !== 1'b0 || hold_command !== 7'd0 || hold_eps2 !== 32'd0)
      fail("request or hold words not cleared by both resets");
    check_reg(STATUS, 32'h0, 32'h7FF);
    if (starts_seen != 1)
      fail($sformatf("%0d sweeps around both resets", starts_seen));

    // A command that waits on a count is not taken on the check made before a
    // burst into its set closed and passed the count, as the load port marks
    // with burst_closed in the cycle the count changes.
    wait_status(1, 1'b0);
    starts_seen = 0;
    @(posedge clk);
    #0.05;
    jbursts = 16'h0005;
    open_j = 2'b01;
    write_reg(WAIT, 32'h0000_0005);
    write_reg(START, 32'h0000_0028);
    repeat (20) @(posedge pclk);
    check_reg(STATUS, 32'h1, 32'h7);
    @(posedge clk);
    #0.05;
    open_j = 2'b00;
    jbursts = 16'h0006;
    burst_closed = 1'b1;
    @(posedge clk);
    #0.05;
    burst_closed = 1'b0;
    repeat (20) @(posedge pclk);
    if (starts_seen != 0)
      fail("sweep started on a count checked before a burst closed");
    check_reg(STATUS, 32'h1, 32'h7);
    // the count comes round to 5 again
    @(posedge clk);
    #0.05;
    jbursts = 16'h0005;
    burst_closed = 1'b1;
    @(posedge clk);
    #0.05;
    burst_closed = 1'b0;
    wait_status(1, 1'b1);
    if (starts_seen != 1)
      fail("sweep did not start once its count came round");

    // The same with the load port's timing for a last beat that writes
    // nothing. The set's busy flag falls a cycle before the count changes, and
    // burst_closed is high in both cycles.
    wait_status(1, 1'b0);
    starts_seen = 0;
    @(posedge clk);
    #0.05;
    open_j = 2'b01;
    write_reg(WAIT, 32'h0000_0005);
    write_reg(START, 32'h0000_0028);
    repeat (20) @(posedge pclk);
    check_reg(STATUS, 32'h1, 32'h7);
    @(posedge clk);
    #0.05;
    open_j = 2'b00;
    burst_closed = 1'b1;
    @(posedge clk);
    #0.05;
    jbursts = 16'h0006;
    @(posedge clk);
    #0.05;
    burst_closed = 1'b0;
    repeat (20) @(posedge pclk);
    if (starts_seen != 0)
      fail("sweep started in the cycle between a burst's close and its count");
    check_reg(STATUS, 32'h1, 32'h7);
    @(posedge clk);
    #0.05;
    burst_closed = 1'b1;
    @(posedge clk);
    #0.05;
    jbursts = 16'h0005;
    @(posedge clk);
    #0.05;
    burst_closed = 1'b0;
    wait_status(1, 1'b1);
    if (starts_seen != 1)
      fail("sweep did not start once its count came round");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
