// Gate-level sweep of a core reset fall against pclk, on the APB side's netlist
`timescale 1ps/1ps
module reset_sweep_tb;

  localparam int CLK_PS = 690;
  localparam int PCLK_PS = 10000;
  localparam int RESET_PCLKS = 8;
  localparam int SETTLE_PCLKS = 8;
  localparam int ANSWER_LIMIT = 8;

  // registers
  localparam logic [11:0] CAPS = 12'h01C;
  localparam logic [11:0] WAIT = 12'h018;
  localparam logic [11:0] START = 12'h020;
  localparam logic [11:0] STATUS = 12'h024;
  localparam logic [11:0] ERROR = 12'h028;
  localparam logic [11:0] REFUSED = 12'h02C;
  localparam logic [11:0] IRQ_ENABLE = 12'h03C;
  localparam logic [11:0] IRQ = 12'h040;

  // A sweep of j-set 0 with clear that waits for one closed burst of that set. The idle load
  // stand-in closes none, so the core never takes the command.
  localparam logic [31:0] WAIT_ONE_BURST = 32'h0001;
  localparam logic [31:0] SWEEP_WAITING = 32'h28;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;
  logic         ld_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic [15:0]  scan_out;

  ripple_fpe dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .ld_valid   (1'b0),
    .ld_last    (1'b0),
    .ld_data    (128'h0),
    .ld_ready   (ld_ready),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_ready  (1'b1),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  // the request toggle as the core receives it
  wire request = dut.u_ctrl.cmd_request;

  // clocks
  initial begin
    #100;
    forever begin
      clk = 1'b1;
      #(CLK_PS / 2);
      clk = 1'b0;
      #(CLK_PS - CLK_PS / 2);
    end
  end

  initial begin
    #3217;
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2);
      pclk = 1'b0;
      #(PCLK_PS / 2);
    end
  end

  // APB transfers
  bit answers_on_time;

  // Inputs change at the falling edge of pclk and outputs are read there. An answer is on
  // time when apb_ready is first seen high two falling edges after the access phase begins,
  // which is the third access cycle. fall_ps >= 0 drops rst_n that many ps before the edge
  // that should raise apb_ready.
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int fall_ps,
                          output logic ready, output logic slverr, output logic [31:0] rdata);
    int cycles;

    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;

    @(posedge pclk);
    if (fall_ps >= 0)
      fork
        begin
          #(2 * PCLK_PS - fall_ps);
          rst_n = 1'b0;
        end
      join_none

    @(negedge pclk);
    apb_enable = 1'b1;
    cycles = 0;
    do begin
      @(negedge pclk);
      cycles++;
    end while (apb_ready !== 1'b1 && cycles < ANSWER_LIMIT);

    ready = apb_ready;
    slverr = apb_slverr;
    rdata = apb_rdata;
    if (cycles != 2 || apb_ready !== 1'b1)
      answers_on_time = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] wdata, output logic slverr);
    logic ready;
    logic [31:0] rdata;
    transfer(1'b1, addr, wdata, -1, ready, slverr, rdata);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata);
    logic ready;
    logic slverr;
    transfer(1'b0, addr, 32'h0, -1, ready, slverr, rdata);
    if (slverr !== 1'b0)
      answers_on_time = 1'b0;
  endtask

  // both resets from a fresh start, then the configuration of every fall
  logic [31:0] before_start;

  task automatic fresh_start();
    logic slverr;

    @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_PCLKS) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_PCLKS) @(negedge pclk);

    answers_on_time = 1'b1;
    write_register(IRQ_ENABLE, 32'h4, slverr);
    write_register(WAIT, WAIT_ONE_BURST, slverr);
    read_register(STATUS, before_start);
  endtask

  // the end of the core reset and the registers after it
  logic [31:0] status_after;
  logic [31:0] error_after;
  logic [31:0] irq_after;
  logic [31:0] refused_after;
  logic        apb_irq_after;

  task automatic end_core_reset();
    repeat (RESET_PCLKS) @(negedge pclk);
    rst_n = 1'b1;
    repeat (SETTLE_PCLKS) @(negedge pclk);

    read_register(STATUS, status_after);
    read_register(ERROR, error_after);
    read_register(IRQ, irq_after);
    read_register(REFUSED, refused_after);
    apb_irq_after = apb_irq;
  endtask

  // Case A: a START answered without error is still queued when rst_n falls t ps before a
  // pclk edge.
  task automatic case_queued(input int t);
    logic        start_slverr;
    logic [31:0] queued_status;
    logic        request_before;
    logic        request_queued;

    fresh_start();
    request_before = request;
    write_register(START, SWEEP_WAITING, start_slverr);
    read_register(STATUS, queued_status);
    request_queued = request;

    @(posedge pclk);
    #(PCLK_PS - t);
    rst_n = 1'b0;
    @(negedge pclk);
    end_core_reset();

    $display("SWEEP case=A t=%0d before=%h start_slverr=%b queued=%h start_flip=%b fall_flip=%b status=%h error=%h irq=%h refused=%h apb_irq=%b on_time=%b",
             t, before_start[10:0], start_slverr, queued_status[10:0], request_queued ^ request_before,
             request ^ request_queued, status_after[10:0], error_after[6:0], irq_after[2:0],
             refused_after[15:0], apb_irq_after, answers_on_time);
  endtask

  // Case B: with the queue empty, rst_n falls t ps before the edge that raises apb_ready for a
  // START.
  task automatic case_cut(input int t);
    logic        ready;
    logic        slverr;
    logic [31:0] rdata;
    logic        request_before;

    fresh_start();
    request_before = request;
    transfer(1'b1, START, SWEEP_WAITING, t, ready, slverr, rdata);
    end_core_reset();

    $display("SWEEP case=B t=%0d before=%h ready=%b slverr=%b flip=%b status=%h error=%h irq=%h refused=%h apb_irq=%b on_time=%b",
             t, before_start[10:0], ready, slverr, request ^ request_before, status_after[10:0],
             error_after[6:0], irq_after[2:0], refused_after[15:0], apb_irq_after, answers_on_time);
  endtask

  // sweep
  initial begin
    string sweep_case;
    int    first;
    int    last;
    logic [31:0] caps;

    if (!$value$plusargs("case=%s", sweep_case))
      sweep_case = "A";
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("last=%d", last))
      last = 400;

    fresh_start();
    read_register(CAPS, caps);
    $display("SWEEP START case=%s first=%0d last=%0d pipes=%0d on_time=%b", sweep_case, first, last, caps[1:0],
             answers_on_time);

    for (int t = first; t <= last; t++) begin
      if (sweep_case == "A")
        case_queued(t);
      else
        case_cut(t);
    end

    $display("SWEEP END case=%s falls=%0d", sweep_case, last - first + 1);
    $finish;
  end

endmodule
