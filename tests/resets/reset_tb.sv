// Directed reset bench of ripple_fpe
`timescale 1ns/1ps
module reset_tb #(
  parameter int PIPES = 2
);

  localparam int CLK_PS = 690;
  localparam int PARTICLES = 16 * PIPES;
  localparam int WAIT_CYCLES = 20000;
  localparam int POLL_READS = 400;
  localparam int RESET_CYCLES = 160;

  // The specification asks a reset fall to reach its pin 550 ps before the edge that takes it.
  // Later falls still pass in zero-delay simulation, so they are run and marked.
  localparam int MARGIN_PS = 550;

  // registers
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CAPS = 12'h01C;
  localparam logic [11:0] START = 12'h020;
  localparam logic [11:0] STATUS = 12'h024;
  localparam logic [11:0] ERROR = 12'h028;
  localparam logic [11:0] JBURSTS = 12'h030;
  localparam logic [11:0] IBURSTS = 12'h034;
  localparam logic [11:0] SWEEPS = 12'h038;
  localparam logic [11:0] IRQ_ENABLE = 12'h03C;
  localparam logic [11:0] IRQ = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4650_4531;

  // START words on j-set 1 and i-set 1 with clear, without and with readback
  localparam logic [31:0] SWEEP = 32'h0B;
  localparam logic [31:0] SWEEP_READBACK = 32'h1B;

  // With h2 zero no pair hits, so the list packet holds only its stored counts.
  localparam int READBACK_WORDS = (1 + 80 * PIPES) + (1 + 2 * PIPES);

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

  ripple_fpe #(.PIPES(PIPES)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .ld_valid   (ld_valid),
    .ld_last    (ld_last),
    .ld_data    (ld_data),
    .ld_ready   (ld_ready),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_ready  (res_ready),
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

  // clocks
  initial begin
    #100ps;
    forever begin
      clk = 1'b1;
      #((CLK_PS / 2) * 1ps);
      clk = 1'b0;
      #((CLK_PS - CLK_PS / 2) * 1ps);
    end
  end

  initial begin
    #3217ps;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  realtime pclk_edge;
  always @(posedge pclk)
    pclk_edge = $realtime;

  // checks
  string part = "power-up";
  int    checks = 0;
  int    failures = 0;
  int    part_checks = 0;
  int    part_failures = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    part_checks++;
    if (!ok) begin
      failures++;
      part_failures++;
      $display("FAIL %s, %0.3f ns: %s", part, $realtime, what);
    end
  endtask

  task automatic begin_part(input string name);
    part = name;
    part_checks = 0;
    part_failures = 0;
    $display("part %s", name);
  endtask

  task automatic end_part();
    $display("part %s: %0d checks, %0d failed", part, part_checks, part_failures);
  endtask

  // result port watch, sampled at the falling edge of clk, between the edges that move it
  int          result_words = 0;
  int          result_valid_cycles = 0;
  logic [63:0] result_headers [2];

  always @(negedge clk) begin
    if (res_valid === 1'b1) begin
      result_valid_cycles++;
      if (res_ready === 1'b1) begin
        if (result_words == 0)
          result_headers[0] = res_data;
        if (result_words == 1 + 80 * PIPES)
          result_headers[1] = res_data;
        result_words++;
      end
    end
  end

  task automatic clear_result_watch();
    result_words = 0;
    result_valid_cycles = 0;
    result_headers[0] = '0;
    result_headers[1] = '0;
  endtask

  // APB master, inputs driven at the falling edge of pclk

  // ready_cycle is the access cycle that showed apb_ready, 0 for none within 16
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic slverr, output int ready_cycle);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    ready_cycle = 0;
    rdata = 'x;
    slverr = 1'bx;
    for (int cycle = 1; cycle <= 16; cycle++) begin
      if (cycle > 1)
        @(negedge pclk);
      if (apb_ready === 1'b1) begin
        ready_cycle = cycle;
        rdata = apb_rdata;
        slverr = apb_slverr;
        break;
      end
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic slverr;
    int   ready_cycle;
    apb_transfer(1'b0, address, 32'h0, value, slverr, ready_cycle);
    if (ready_cycle != 3 || slverr !== 1'b0)
      check(1'b0, $sformatf("read of 0x%03h answered in access cycle %0d with apb_slverr %b",
                            address, ready_cycle, slverr));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic        slverr;
    int          ready_cycle;
    apb_transfer(1'b1, address, value, ignored, slverr, ready_cycle);
    check(ready_cycle == 3 && slverr === 1'b0,
          $sformatf("write of 0x%08h to 0x%03h answered in access cycle %0d with apb_slverr %b",
                    value, address, ready_cycle, slverr));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s reads 0x%08h, expected 0x%08h", name, value, expected));
  endtask

  task automatic poll_register(input logic [11:0] address, input logic [31:0] expected,
                               input string name);
    logic [31:0] value;
    int          reads;
    reads = 0;
    do begin
      read_register(address, value);
      reads++;
    end while (value !== expected && reads < POLL_READS);
    check(value === expected, $sformatf("%s still 0x%08h after %0d reads, waiting for 0x%08h",
                                        name, value, reads, expected));
  endtask

  // load port, inputs driven at the falling edge of clk

  task automatic send_beat(input logic [127:0] data, input bit last);
    int waited;
    @(negedge clk);
    ld_valid = 1'b1;
    ld_data = data;
    ld_last = last;
    waited = 0;
    while (ld_ready !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (ld_ready !== 1'b1)
      check(1'b0, $sformatf("load beat not taken in %0d cycles", waited));
  endtask

  task automatic end_burst();
    @(negedge clk);
    ld_valid = 1'b0;
    ld_last = 1'b0;
  endtask

  // j-particle j sits j + 1 length units along x, i-particle p as far along y
  function automatic logic [511:0] jrecord(input int j);
    logic [511:0] record;
    record = '0;
    record[63:0] = 64'(j + 1) << 32;
    record[487:456] = 32'h3A80_0000;
    return record;
  endfunction

  function automatic logic [255:0] irecord(input int p);
    logic [255:0] record;
    record = '0;
    record[127:64] = 64'(p + 1) << 32;
    return record;
  endfunction

  // header beat: target in bits 3:0, first record in bits 15:8
  task automatic load_jset(input int set);
    logic [511:0] record;
    send_beat(128'(set), 1'b0);
    for (int j = 0; j < 256; j++) begin
      record = jrecord(j);
      for (int beat = 0; beat < 4; beat++)
        send_beat(record[128 * beat +: 128], j == 255 && beat == 3);
    end
    end_burst();
  endtask

  task automatic load_iset(input int set);
    logic [255:0] record;
    send_beat(128'(8 + set), 1'b0);
    for (int p = 0; p < PARTICLES; p++) begin
      record = irecord(p);
      for (int beat = 0; beat < 2; beat++)
        send_beat(record[128 * beat +: 128], p == PARTICLES - 1 && beat == 1);
    end
    end_burst();
  endtask

  // resets, each pin moved at a chosen delay after an edge of its own clock

  task automatic both_resets();
    @(posedge pclk);
    #50ps presetn = 1'b0;
    @(posedge clk);
    #50ps rst_n = 1'b0;
    repeat (80) @(posedge clk);
    #50ps rst_n = 1'b1;
    @(posedge pclk);
    #50ps presetn = 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // a start on j-set 1 and i-set 1 that must be taken and run to its end
  task automatic run_sweep(input logic [31:0] word, input int sweeps_after);
    clear_result_watch();
    write_register(START, word);
    poll_register(SWEEPS, sweeps_after, "SWEEPS after the start");
    poll_register(STATUS, 0, "STATUS after the sweep");
    if (word[4])
      check(result_words == READBACK_WORDS,
            $sformatf("readback of %0d words, expected %0d", result_words, READBACK_WORDS));
  endtask

  // A: a START cut by the APB reset in its second access cycle

  task automatic cut_start();
    int          ready_seen;
    logic [31:0] value;
    begin_part("A, START cut by the APB reset");
    write_register(IRQ_ENABLE, 32'h1);
    expect_register(SWEEPS, 0, "SWEEPS before the cut start");
    expect_register(STATUS, 0, "STATUS before the cut start");
    clear_result_watch();

    // cycle 0 is the setup phase, cycles 1 and 2 the first two access cycles
    ready_seen = 0;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = START;
    apb_wdata = SWEEP;
    @(negedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk);
    #50ps;
    if (apb_ready !== 1'b0)
      ready_seen++;
    #2950ps presetn = 1'b0;

    // The master is reset with the bus and drops the transfer at its next falling edge.
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    for (int edge_count = 1; edge_count <= 16; edge_count++) begin
      @(posedge pclk);
      #50ps;
      if (apb_ready !== 1'b0)
        ready_seen++;
      if (edge_count == 5)
        #2950ps presetn = 1'b1;
    end
    check(ready_seen == 0, $sformatf("apb_ready high in %0d cycles of the cut transfer and its reset",
                                     ready_seen));

    wait_clk(9000);
    expect_register(SWEEPS, 0, "SWEEPS after the cut start");
    expect_register(STATUS, 0, "STATUS after the cut start");
    expect_register(ERROR, 0, "ERROR after the cut start");
    check(result_valid_cycles == 0, $sformatf("res_valid high in %0d cycles after the cut start",
                                              result_valid_cycles));

    // control: the same start written whole runs its sweep
    write_register(IRQ_ENABLE, 32'h1);
    run_sweep(SWEEP, 1);
    read_register(SWEEPS, value);
    check(value == 1, $sformatf("SWEEPS reads %0d after the control start", value));
    end_part();
  endtask

  // B: the first edge after a fall registers the reset values

  task automatic apb_first_edge(input int offset_ps, input bit first);
    logic [31:0] value;
    string       where;
    int          late;
    where = $sformatf("presetn falling %0d ps after a pclk edge", offset_ps);
    if (10000 - offset_ps < MARGIN_PS)
      where = {where, ", later than the 550 ps margin allows"};

    // IRQ bit 0 set and enabled, by part A's sweep for the first fall
    if (!first) begin
      write_register(IRQ_ENABLE, 32'h1);
      read_register(SWEEPS, value);
      run_sweep(SWEEP, value + 1);
    end
    check(apb_irq === 1'b1, $sformatf("apb_irq %b before %s", apb_irq, where));

    @(posedge pclk);
    #(offset_ps * 1ps) presetn = 1'b0;
    @(posedge pclk);
    #50ps;
    check(apb_irq === 1'b0, $sformatf("apb_irq %b after the first pclk edge, %s", apb_irq, where));
    late = 0;
    for (int edge_count = 2; edge_count <= 6; edge_count++) begin
      @(posedge pclk);
      #50ps;
      if (apb_irq !== 1'b0 || apb_ready !== 1'b0)
        late++;
      if (edge_count == 5)
        presetn = 1'b1;
    end
    check(late == 0, $sformatf("apb_irq or apb_ready high at %0d later edges, %s", late, where));
    expect_register(IRQ, 0, "IRQ after the APB reset");
  endtask

  task automatic core_first_edge(input int offset_ps);
    string where;
    int    late;
    bit    held;
    int    waited;
    where = $sformatf("rst_n falling %0d ps after a clk edge", offset_ps);
    if (CLK_PS - offset_ps < MARGIN_PS)
      where = {where, ", later than the 550 ps margin allows"};

    // a sum packet's header held by res_ready low, with the load port idle
    poll_register(STATUS, 0, "STATUS before the readback");
    @(negedge clk) res_ready = 1'b0;
    clear_result_watch();
    write_register(START, SWEEP_READBACK);
    waited = 0;
    while (res_valid !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    held = res_valid === 1'b1 && res_data[63:56] == 8'd1 && ld_ready === 1'b1;
    check(held, $sformatf("before %s: res_valid %b, res_data 0x%016h, ld_ready %b", where,
                          res_valid, res_data, ld_ready));
    wait_clk(20);

    @(posedge clk);
    #(offset_ps * 1ps) rst_n = 1'b0;
    @(posedge clk);
    #20ps;
    check(ld_ready === 1'b0 && res_valid === 1'b0,
          $sformatf("ld_ready %b res_valid %b after the first clk edge, %s", ld_ready, res_valid,
                    where));
    late = 0;
    for (int edge_count = 2; edge_count <= 70; edge_count++) begin
      @(posedge clk);
      #20ps;
      if (ld_ready !== 1'b0 || res_valid !== 1'b0)
        late++;
    end
    check(late == 0, $sformatf("ld_ready or res_valid high at %0d later edges, %s", late, where));

    // ld_ready rises at the third clk edge after rst_n rises
    @(posedge clk);
    #50ps rst_n = 1'b1;
    late = 0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #20ps;
      if (ld_ready !== (edge_count == 3))
        late++;
    end
    check(late == 0, $sformatf("ld_ready did not rise at the third clk edge after rst_n rose, %s",
                               where));
    @(negedge clk) res_ready = 1'b1;
  endtask

  // C: presetn falling late in a core reset while the request toggle is 1

  // lead_ps is how long before rst_n rises presetn falls, and a negative lead puts it after
  task automatic late_apb_reset(input int lead_ps, input bit start_after);
    realtime fall_at;
    realtime rise_at;
    realtime edge_before;
    string   where;
    logic [31:0] rdata;
    logic        slverr;
    int          ready_cycle;

    // toggle at 1 and nothing queued: both resets clear it, and one start runs to the end
    // of its readback
    both_resets();
    poll_register(STATUS, 0, "STATUS after both resets");
    run_sweep(SWEEP_READBACK, 1);

    // The clock is exactly periodic, so rst_n rises 50 ps after the last edge of the reset.
    @(posedge clk);
    #50ps rst_n = 1'b0;
    if (lead_ps > 0) begin
      #((RESET_CYCLES * CLK_PS - lead_ps) * 1ps) presetn = 1'b0;
      fall_at = $realtime;
      edge_before = pclk_edge;
      #(lead_ps * 1ps) rst_n = 1'b1;
      rise_at = $realtime;
    end else begin
      #((RESET_CYCLES * CLK_PS) * 1ps) rst_n = 1'b1;
      rise_at = $realtime;
      #(-lead_ps * 1ps) presetn = 1'b0;
      fall_at = $realtime;
      edge_before = pclk_edge;
    end
    repeat (5) @(posedge pclk);
    #50ps presetn = 1'b1;
    if (rise_at > fall_at)
      where = $sformatf("presetn falling %0.3f ns before rst_n rises", rise_at - fall_at);
    else
      where = $sformatf("presetn falling %0.3f ns after rst_n rises", fall_at - rise_at);
    where = $sformatf("%s, %0.3f ns after a pclk edge", where, fall_at - edge_before);
    if (start_after)
      where = {where, ", then a start"};
    $display("  %s", where);
    clear_result_watch();

    if (start_after) begin
      // the first transfer after presetn rises
      apb_transfer(1'b1, START, SWEEP_READBACK, rdata, slverr, ready_cycle);
      check(ready_cycle == 3 && slverr === 1'b0,
            $sformatf("start after both resets answered in access cycle %0d with apb_slverr %b, %s",
                      ready_cycle, slverr, where));
      poll_register(SWEEPS, 1, "SWEEPS after the start");
      poll_register(STATUS, 0, "STATUS after the start");
      check(result_words == READBACK_WORDS && result_headers[0][63:56] == 8'd1
            && result_headers[1][63:56] == 8'd2 && result_headers[0][39:32] == 8'(PIPES),
            $sformatf("readback of %0d words, headers 0x%016h and 0x%016h, after the start, %s",
                      result_words, result_headers[0], result_headers[1], where));
      expect_register(ERROR, 0, $sformatf("ERROR, %s", where));
      expect_register(IRQ, 32'h3, $sformatf("IRQ, %s", where));
    end else begin
      wait_clk(4000);
      expect_register(ERROR, 0, $sformatf("ERROR, %s", where));
      expect_register(IRQ, 0, $sformatf("IRQ, %s", where));
      expect_register(STATUS, 0, $sformatf("STATUS, %s", where));
      expect_register(SWEEPS, 0, $sformatf("SWEEPS, %s", where));
      check(result_valid_cycles == 0, $sformatf("res_valid high in %0d cycles, %s",
                                                result_valid_cycles, where));
    end
  endtask

  // power-up with both resets
  initial begin
    repeat (80) @(posedge clk);
    #50ps rst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge pclk);
    #50ps presetn = 1'b1;
  end

  // watchdog
  initial begin
    #3ms;
    $display("FAIL %s: watchdog after 3 ms", part);
    $display("RESET BENCH FAIL, PIPES=%0d", PIPES);
    $fatal(1, "watchdog");
  end

  initial begin
    int apb_offsets[$];
    int core_offsets[$];
    int leads[$];
    logic [31:0] value;

    // power-up, then j-set 1 and i-set 1
    wait (rst_n === 1'b1 && presetn === 1'b1);
    expect_register(ID, ID_VALUE, "ID");
    expect_register(CAPS, PIPES | (PARTICLES << 8), "CAPS");
    poll_register(STATUS, 0, "STATUS after power-up");
    load_jset(1);
    load_iset(1);
    poll_register(JBURSTS, 32'h0000_0100, "JBURSTS after the load");
    poll_register(IBURSTS, 32'h0000_0100, "IBURSTS after the load");

    cut_start();

    begin_part("B, APB reset at the first pclk edge");
    apb_offsets = '{1, 50, 800, 2000, 3000, 5000, 7000, 9000, 9450, 9800};
    foreach (apb_offsets[k])
      apb_first_edge(apb_offsets[k], k == 0);
    end_part();

    begin_part("B, core reset at the first clk edge");
    core_offsets = '{1, 50, 100, 140, 250, 400, 600};
    foreach (core_offsets[k])
      core_first_edge(core_offsets[k]);
    end_part();

    begin_part("C, APB reset late in a core reset");
    for (int lead = 36000; lead > 0; lead -= 1150)
      leads.push_back(lead);
    leads.push_back(100);
    leads = {leads, -300, -3000, -8000, -15000, -25000};
    foreach (leads[k])
      late_apb_reset(leads[k], 1'b0);
    late_apb_reset(20000, 1'b1);
    late_apb_reset(1000, 1'b1);
    late_apb_reset(-3000, 1'b1);
    end_part();

    if (failures == 0) begin
      $display("RESET BENCH PASS, PIPES=%0d, %0d checks", PIPES, checks);
      $finish;
    end else begin
      $display("RESET BENCH FAIL, PIPES=%0d, %0d of %0d checks failed", PIPES, failures, checks);
      $fatal(1, "reset bench failed");
    end
  end

endmodule
