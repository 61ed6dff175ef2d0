// Self-checking bench of ripple_fpe. Each run reads its script, load beats and expected result
// words from tests/cases/RUN/ (+test=RUN), which the case generator writes from the reference
// model. The script plays the host on APB and steers the load source, the result sink and the
// resets, while the checkers watch every port in every cycle.
module ripple_fpe_tb;

  localparam int OPS = 4096;

  // script operations
  localparam int OP_HEADER = 'h01;
  localparam int OP_END = 'h02;
  localparam int OP_NOTE = 'h03;
  localparam int OP_WRITE = 'h10;
  localparam int OP_READ = 'h11;
  localparam int OP_POLL = 'h12;
  localparam int OP_PROBE = 'h13;
  localparam int OP_WAIT_CLK = 'h20;
  localparam int OP_WAIT_PCLK = 'h21;
  localparam int OP_POWERUP = 'h30;
  localparam int OP_CORE_RESET = 'h31;
  localparam int OP_APB_RESET = 'h32;
  localparam int OP_BOTH_RESET = 'h33;
  localparam int OP_CORE_ASSERT = 'h34;
  localparam int OP_CORE_RELEASE = 'h35;
  localparam int OP_APB_ASSERT = 'h36;
  localparam int OP_APB_RELEASE = 'h37;
  localparam int OP_LOAD_GO = 'h40;
  localparam int OP_LOAD_STOP = 'h41;
  localparam int OP_WAIT_BEATS = 'h42;
  localparam int OP_WAIT_LOADED = 'h43;
  localparam int OP_LOAD_GAPS = 'h44;
  localparam int OP_LOAD_STALL = 'h45;
  localparam int OP_SINK_READY = 'h50;
  localparam int OP_WAIT_WORDS = 'h51;
  localparam int OP_WAIT_READBACKS = 'h52;
  localparam int OP_NO_RESULT = 'h54;
  localparam int OP_CROSS = 'h60;
  localparam int OP_FIGURE_SWEEP = 'h70;
  localparam int OP_FIGURE_ISET = 'h71;
  localparam int OP_FIGURE_PEAK = 'h72;
  localparam int OP_MARK = 'h73;
  localparam int OP_IDLE = 'h74;
  localparam int OP_IRQ_PIN = 'h80;

  // reset driver actions
  localparam int POWERUP = 0;
  localparam int PULSE = 1;
  localparam int ASSERT = 2;
  localparam int RELEASE = 3;

  // APB master transfers
  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int PROBE = 2;

  // registers and fields the bench itself uses
  localparam logic [11:0] START = 12'h020;
  localparam logic [11:0] STATUS = 12'h024;
  localparam logic [11:0] ERROR = 12'h028;
  localparam logic [11:0] REFUSED = 12'h02C;
  localparam logic [11:0] SWEEPS = 12'h038;
  localparam logic [11:0] IRQ = 12'h040;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_040F;
  localparam logic [31:0] REFUSED_RESET = 32'h2;
  localparam logic [31:0] DROPPED = 32'h4;
  localparam logic [31:0] IRQ_SWEEP_READBACK = 32'h3;
  localparam logic [31:0] IRQ_ERROR = 32'h4;

  localparam int SWEEP_CYCLES_LIMIT = 4200;
  localparam int WAIT_LIMIT = 400000;

  // A clearing pass with every test hitting appends list entries for its first 128 j-particles,
  // 16 cycles each. The fill allowance is the specification's budget of 4,200 - 4,096 cycles.
  localparam int APPEND_CYCLES = 128 * 16;
  localparam int FILL_CYCLES = 104;
  localparam int IDLE_MIN_NS = 1000;
  localparam int MARKS = 4;
  localparam int PORT_FIELDS = 21;

  // ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         ld_valid;
  logic         ld_last;
  logic [127:0] ld_data;
  logic         ld_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // agent controls
  logic         core_request;
  int           core_action;
  int           core_cycles;
  logic         core_done;
  logic         apb_reset_request;
  int           apb_action;
  int           apb_cycles;
  logic         apb_reset_done;
  logic         apb_request;
  int           apb_kind;
  logic [11:0]  apb_address;
  logic [31:0]  apb_data;
  int           apb_probe_cycles;
  logic         apb_done;
  logic [31:0]  apb_seen;
  logic         apb_error_seen;
  int           load_allowed;
  int           load_stop;
  int           load_gaps;
  logic         load_hold;
  int           load_query;
  int           load_next;
  int           load_bursts;
  int           load_accepted;
  int           load_cuts;
  longint       load_start_ps;
  longint       load_end_ps;
  int           sink_words;
  int           sink_percent;
  int           sink_run;
  logic         sink_skip;
  logic         sink_skip_done;
  int           sink_query;
  int           sink_received;
  int           sink_position;
  int           sink_cuts;
  int           sink_skips;
  int           sink_consumed;
  int           sink_partial;
  longint       sink_cycle;
  longint       sink_start_cycle;
  longint       sink_end_cycle;
  longint       sink_start_ps;
  longint       sink_end_ps;
  int           master_errors;
  int           sink_errors;
  int           apb_check_errors;
  int           port_check_errors;

  // script state
  logic [127:0] ops [OPS];
  string        test;
  int           op_count;
  int           beat_count;
  int           watchdog_us;
  int           pc;
  int           note;
  int           errors;
  bit           finished;
  bit           trace;
  longint       marks [MARKS];

  // idle window watch
  logic [298:0] port_state;
  logic [298:0] idle_state;
  string        port_names [PORT_FIELDS];
  int           port_widths [PORT_FIELDS];
  // Gate-level runs start bench variables at random values, so the watch is cleared at its
  // declaration, ahead of the first port change at time zero.
  bit           idle_watch = 1'b0;
  longint       idle_from_ps;
  int           idle_moves;

  tb_clock_source u_clocks (
    .clk  (clk),
    .pclk (pclk)
  );

  tb_reset_driver u_resets (
    .clk          (clk),
    .pclk         (pclk),
    .core_request (core_request),
    .core_action  (core_action),
    .core_cycles  (core_cycles),
    .core_done    (core_done),
    .apb_request  (apb_reset_request),
    .apb_action   (apb_action),
    .apb_cycles   (apb_cycles),
    .apb_done     (apb_reset_done),
    .rst_n        (rst_n),
    .presetn      (presetn)
  );

  tb_apb_master u_apb (
    .pclk         (pclk),
    .request      (apb_request),
    .kind         (apb_kind),
    .address      (apb_address),
    .wdata        (apb_data),
    .probe_cycles (apb_probe_cycles),
    .done         (apb_done),
    .rdata        (apb_seen),
    .slverr       (apb_error_seen),
    .errors       (master_errors),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr)
  );

  tb_load_source u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .allowed        (load_allowed),
    .stop_at        (load_stop),
    .gap_percent    (load_gaps),
    .hold           (load_hold),
    .query          (load_query),
    .next_beat      (load_next),
    .bursts_done    (load_bursts),
    .accepted       (load_accepted),
    .cuts           (load_cuts),
    .query_start_ps (load_start_ps),
    .query_end_ps   (load_end_ps),
    .ld_valid       (ld_valid),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready)
  );

  tb_result_sink u_sink (
    .clk               (clk),
    .rst_n             (rst_n),
    .word_count        (sink_words),
    .ready_percent     (sink_percent),
    .run_length        (sink_run),
    .skip_request      (sink_skip),
    .skip_done         (sink_skip_done),
    .query             (sink_query),
    .received          (sink_received),
    .position          (sink_position),
    .cuts              (sink_cuts),
    .skips             (sink_skips),
    .consumed          (sink_consumed),
    .partial           (sink_partial),
    .errors            (sink_errors),
    .cycle             (sink_cycle),
    .query_start_cycle (sink_start_cycle),
    .query_end_cycle   (sink_end_cycle),
    .query_start_ps    (sink_start_ps),
    .query_end_ps      (sink_end_ps),
    .res_valid         (res_valid),
    .res_last          (res_last),
    .res_data          (res_data),
    .res_ready         (res_ready)
  );

  tb_apb_checker u_apb_checker (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .errors     (apb_check_errors)
  );

  tb_core_port_checker u_port_checker (
    .clk       (clk),
    .rst_n     (rst_n),
    .ld_ready  (ld_ready),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (res_ready),
    .errors    (port_check_errors)
  );

  ripple_fpe dut (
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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  function automatic int total_errors();
    return errors + master_errors + sink_errors + apb_check_errors + port_check_errors;
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("%0t ns: step %0d, op %0d: %s", $realtime, note, pc, message);
  endtask

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  task automatic clock_period(output longint period_ps);
    longint edge_ps;
    @(posedge clk);
    edge_ps = now_ps();
    @(posedge clk);
    period_ps = now_ps() - edge_ps;
  endtask

  // every port but the clocks and scan_out, whose netlist bits are the chains' last registers
  assign port_state = {rst_n, presetn, ld_valid, ld_last, ld_data, ld_ready, res_valid, res_last,
                       res_data, res_ready, apb_sel, apb_enable, apb_write, apb_addr, apb_wdata,
                       apb_rdata, apb_ready, apb_slverr, apb_irq, scan_en, scan_in};

  function automatic string moved_ports(input logic [298:0] held, input logic [298:0] seen);
    string names;
    int    top;
    names = "";
    top = 299;
    for (int field = 0; field < PORT_FIELDS; field++) begin
      for (int bit_index = top - port_widths[field]; bit_index < top; bit_index++) begin
        if (held[bit_index] !== seen[bit_index]) begin
          names = {names, " ", port_names[field]};
          break;
        end
      end
      top -= port_widths[field];
    end
    return names;
  endfunction

  always @(port_state) begin
    if (idle_watch && now_ps() >= idle_from_ps && port_state !== idle_state) begin
      idle_moves++;
      if (idle_moves <= 5)
        fail($sformatf("port moved in the idle window:%s", moved_ports(idle_state, port_state)));
      idle_state = port_state;
    end
  end

  task automatic finish_run();
    finished = 1'b1;
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // APB

  task automatic apb(input int kind, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic slverr);
    apb_kind = kind;
    apb_address = address;
    apb_data = data;
    apb_request = ~apb_request;
    wait (apb_done == apb_request);
    rdata = apb_seen;
    slverr = apb_error_seen;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic slverr;
    apb(READ, address, 32'h0, value, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("read of 0x%03h answered apb_slverr %b", address, slverr));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic        slverr;
    apb(WRITE, address, value, ignored, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h answered apb_slverr %b", value, address, slverr));
  endtask

  // resets

  task automatic core_reset(input int action, input int cycles);
    core_action = action;
    core_cycles = cycles;
    core_request = ~core_request;
    wait (core_done == core_request);
  endtask

  task automatic apb_reset(input int action, input int cycles);
    apb_action = action;
    apb_cycles = cycles;
    apb_reset_request = ~apb_reset_request;
    wait (apb_reset_done == apb_reset_request);
  endtask

  // waits with a limit

  task automatic wait_sink_position(input int target);
    int cycles;
    cycles = 0;
    while (sink_position < target && cycles < WAIT_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (sink_position < target)
      fail($sformatf("readback %0d not complete after %0d cycles, %0d words received",
                     target - 1, cycles, sink_received));
  endtask

  task automatic wait_quiet();
    logic [31:0] status;
    int          quiet;
    int          reads;
    quiet = 0;
    reads = 0;
    while (quiet < 2 && reads < 4000) begin
      repeat (10) @(posedge pclk);
      read_register(STATUS, status);
      reads++;
      quiet = ((status & STATUS_BUSY) == 0) ? quiet + 1 : 0;
    end
    if (quiet < 2)
      fail($sformatf("STATUS 0x%08h still busy after %0d reads", status, reads));
  endtask

  // a start whose crossing meets a core reset 'offset' pclk cycles from the start's completion

  task automatic start_across_reset(input int offset, input logic [31:0] word, input int allowed, input int cycles);
    logic [31:0] refused_before;
    logic [31:0] refused_after;
    logic [31:0] error_after;
    logic [31:0] sweeps_after;
    logic [31:0] irq_after;
    logic [31:0] ignored;
    logic        slverr;
    int          position_before;
    int          write_delay;
    int          reset_delay;
    int          outcome;
    string       name;

    write_register(ERROR, 32'h7F);
    write_register(IRQ, 32'h7);
    read_register(REFUSED, refused_before);
    position_before = sink_position;
    write_delay = (offset + 4 < 0) ? -(offset + 4) : 0;
    reset_delay = write_delay + 4 + offset;
    @(posedge pclk);
    fork
      begin
        repeat (reset_delay) @(posedge pclk);
        core_reset(PULSE, cycles);
      end
      begin
        repeat (write_delay) @(posedge pclk);
        apb(WRITE, START, word, ignored, slverr);
      end
    join
    repeat (4) @(posedge pclk);
    wait_quiet();
    read_register(REFUSED, refused_after);
    read_register(ERROR, error_after);
    read_register(SWEEPS, sweeps_after);
    read_register(IRQ, irq_after);

    if (slverr === 1'b1) begin
      outcome = 1;
      name = "refused";
      if (refused_after != refused_before + 1 || error_after != REFUSED_RESET || sweeps_after != 0
          || irq_after != IRQ_ERROR || sink_position != position_before)
        outcome = 0;
    end else if (slverr === 1'b0 && error_after == DROPPED) begin
      outcome = 2;
      name = "dropped";
      if (refused_after != refused_before || sweeps_after != 0 || irq_after != IRQ_ERROR
          || sink_position != position_before)
        outcome = 0;
    end else if (slverr === 1'b0 && error_after == 0) begin
      outcome = 4;
      name = "ran";
      if (refused_after != refused_before || sweeps_after != 1 || irq_after != IRQ_SWEEP_READBACK
          || sink_position != position_before + 1)
        outcome = 0;
    end else begin
      outcome = 0;
      name = "neither";
    end
    if (outcome == 0)
      name = "neither run nor reported";
    $display("%0t ns: core reset %0d pclk cycles from the start's completion: %s", $realtime, offset, name);
    if (outcome == 0 || (outcome & allowed) == 0)
      fail($sformatf("start with a core reset %0d pclk cycles from its completion: apb_slverr %b, REFUSED %0d to %0d, ERROR 0x%02h, SWEEPS %0d, IRQ 0x%01h, readbacks %0d to %0d, allowed outcomes 0x%0h",
                     offset, slverr, refused_before, refused_after, error_after, sweeps_after,
                     irq_after, position_before, sink_position, allowed));
    if (sink_position == position_before) begin
      sink_skip = ~sink_skip;
      wait (sink_skip_done == sink_skip);
    end
    write_register(ERROR, 32'h7F);
    write_register(IRQ, 32'h7);
  endtask

  // one script operation

  task automatic execute(input logic [127:0] op);
    int          code;
    int          a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    logic        slverr;
    int          count;
    int          previous;
    longint      sweep_cycles;
    longint      iset_cycles;
    longint      start_ps;
    longint      end_ps;
    longint      period_ps;
    longint      begun_ps;
    longint      running_ps;
    longint      appending_ps;
    longint      appended_ps;

    code = int'(op[127:120]);
    a = int'(op[119:96]);
    b = op[95:64];
    c = op[63:32];
    d = op[31:0];
    case (code)
      OP_NOTE: note = a;

      OP_WRITE: begin
        apb(WRITE, a[11:0], b, value, slverr);
        if (slverr !== c[0])
          fail($sformatf("write of 0x%08h to 0x%03h: apb_slverr %b, expected %b", b, a, slverr, c[0]));
      end

      OP_READ: begin
        apb(READ, a[11:0], 32'h0, value, slverr);
        if ((value & c) !== b || slverr !== d[0])
          fail($sformatf("read of 0x%03h: expected 0x%08h under mask 0x%08h slverr %b, seen 0x%08h slverr %b",
                         a, b, c, d[0], value, slverr));
      end

      OP_POLL: begin
        count = 0;
        value = '0;
        do begin
          read_register(a[11:0], value);
          count++;
        end while ((value & c) !== b && count < int'(d));
        if ((value & c) !== b)
          fail($sformatf("poll of 0x%03h for 0x%08h under mask 0x%08h: still 0x%08h after %0d reads",
                         a, b, c, value, count));
      end

      OP_PROBE: begin
        apb_probe_cycles = a;
        apb(PROBE, 12'h000, 32'h0, value, slverr);
      end

      OP_WAIT_CLK: repeat (a) @(posedge clk);
      OP_WAIT_PCLK: repeat (a) @(posedge pclk);

      OP_POWERUP: begin
        fork
          core_reset(POWERUP, a);
          apb_reset(POWERUP, int'(b));
        join
      end

      OP_CORE_RESET: begin
        previous = sink_cuts;
        count = load_cuts;
        fork
          core_reset(PULSE, a);
          if (b[2]) begin
            wait (rst_n === 1'b0);
            load_allowed++;
          end
        join
        if (sink_cuts - previous != int'(b[0]))
          fail($sformatf("core reset cut %0d readbacks, expected %0d", sink_cuts - previous, b[0]));
        if (load_cuts - count != int'(b[1]))
          fail($sformatf("core reset cut %0d load bursts, expected %0d", load_cuts - count, b[1]));
      end

      OP_APB_RESET: apb_reset(PULSE, a);
      OP_CORE_ASSERT: core_reset(ASSERT, 0);
      OP_CORE_RELEASE: core_reset(RELEASE, 0);
      OP_APB_ASSERT: apb_reset(ASSERT, 0);
      OP_APB_RELEASE: apb_reset(RELEASE, 0);

      OP_BOTH_RESET: begin
        fork
          core_reset(PULSE, a);
          apb_reset(PULSE, int'(b));
        join
      end

      OP_LOAD_GO: load_allowed += a;
      OP_LOAD_STOP: load_stop = (a == 'hFFFFFF) ? -1 : a;
      OP_LOAD_GAPS: load_gaps = a;

      OP_WAIT_BEATS: begin
        count = 0;
        while (load_next < a && count < WAIT_LIMIT) begin
          @(posedge clk);
          count++;
        end
        if (load_next < a)
          fail($sformatf("load source at beat %0d, not %0d, after %0d cycles", load_next, a, count));
      end

      OP_WAIT_LOADED: begin
        count = 0;
        while (load_bursts < load_allowed && count < WAIT_LIMIT) begin
          @(posedge clk);
          count++;
        end
        if (load_bursts < load_allowed)
          fail($sformatf("%0d of %0d load bursts sent after %0d cycles, at beat %0d",
                         load_bursts, load_allowed, count, load_next));
      end

      OP_LOAD_STALL: begin
        count = 0;
        while (ld_valid !== 1'b1 && count < 1000) begin
          @(posedge clk);
          count++;
        end
        previous = load_accepted;
        repeat (a / 2) @(posedge clk);
        count = load_accepted;
        repeat (a - a / 2) @(posedge clk);

        // the skid buffer may take up to two beats before ld_ready falls
        if (ld_valid !== 1'b1 || load_accepted - previous > 2 || load_accepted != count)
          fail($sformatf("load beats taken while the header should wait: %0d in %0d cycles, %0d in the last %0d",
                         load_accepted - previous, a, load_accepted - count, a - a / 2));
      end

      OP_SINK_READY: begin
        sink_percent = a;
        sink_run = int'(b);
      end

      OP_WAIT_WORDS: begin
        count = 0;
        while (sink_position == int'(b) && sink_partial < a && count < WAIT_LIMIT
               || sink_position < int'(b) && count < WAIT_LIMIT) begin
          @(posedge clk);
          count++;
        end
        if (sink_position != int'(b) || sink_partial < a)
          fail($sformatf("waiting for word %0d of readback %0d: at word %0d of readback %0d",
                         a, b, sink_partial, sink_position));
      end

      OP_WAIT_READBACKS: wait_sink_position(a);

      OP_NO_RESULT: begin
        previous = sink_received;
        count = 0;
        repeat (a) begin
          @(posedge clk);
          if (res_valid === 1'b1)
            count++;
        end
        if (count != 0 || sink_received != previous)
          fail($sformatf("res_valid high in %0d of %0d cycles where no result is due", count, a));
      end

      OP_CROSS: start_across_reset((a >= 'h800000) ? a - 'h1000000 : a, b, int'(c), int'(d));

      OP_FIGURE_SWEEP: begin
        sink_query = a - 1;
        @(posedge clk);
        sweep_cycles = -sink_end_cycle;
        sink_query = a;
        @(posedge clk);
        sweep_cycles += sink_start_cycle;
        $display("FIGURE sweep_cycles %0d", sweep_cycles);
        if (sweep_cycles > longint'(SWEEP_CYCLES_LIMIT) || sweep_cycles <= 0)
          fail($sformatf("sweep_cycles %0d, limit %0d", sweep_cycles, SWEEP_CYCLES_LIMIT));
      end

      OP_FIGURE_ISET: begin
        sink_query = a - 1;
        @(posedge clk);
        iset_cycles = -sink_end_cycle;
        sink_query = a;
        @(posedge clk);
        iset_cycles += sink_end_cycle;
        $display("FIGURE iset_cycles %0d", iset_cycles);
        if (iset_cycles <= 0)
          fail($sformatf("iset_cycles %0d", iset_cycles));
      end

      // The burst must lie where every list still appends. The pass begins no sooner than its
      // START write and the end of the readback before it, and runs by the STATUS read that
      // showed it, so its appends begin within the fill after that read and last at least
      // APPEND_CYCLES after the earliest start.
      OP_FIGURE_PEAK: begin
        load_query = a;
        sink_query = int'(b);
        clock_period(period_ps);
        start_ps = load_start_ps;
        end_ps = load_end_ps;
        begun_ps = (sink_end_ps > marks[c]) ? sink_end_ps : marks[c];
        running_ps = marks[d];
        appending_ps = running_ps + FILL_CYCLES * period_ps;
        appended_ps = begun_ps + APPEND_CYCLES * period_ps;
        $display("FIGURE peak_start_ns %0d", (start_ps + 999) / 1000);
        $display("FIGURE peak_end_ns %0d", end_ps / 1000);
        $display("peak window %0d to %0d ps, pass begins after %0d ps and runs by %0d ps, lists append from %0d to at least %0d ps",
                 start_ps, end_ps, begun_ps, running_ps, appending_ps, appended_ps);
        if (start_ps < 0 || end_ps <= start_ps || marks[c] < 0 || running_ps < 0 || sink_end_ps < 0)
          fail($sformatf("peak window %0d to %0d ps, or its pass's bounds, not seen", start_ps, end_ps));
        else if (running_ps < begun_ps)
          fail($sformatf("pass seen running at %0d ps, before it can begin at %0d ps", running_ps, begun_ps));
        else if (start_ps < appending_ps || end_ps >= appended_ps)
          fail($sformatf("peak window %0d to %0d ps leaves the lists' appending span, %0d to %0d ps",
                         start_ps, end_ps, appending_ps, appended_ps));
      end

      OP_MARK: marks[a] = now_ps();

      OP_IDLE: begin
        load_hold = 1'b1;
        repeat (2) @(posedge clk);
        start_ps = now_ps();
        idle_from_ps = (start_ps + 999) / 1000 * 1000;
        idle_state = port_state;
        idle_moves = 0;
        idle_watch = 1'b1;
        if (rst_n !== 1'b1 || presetn !== 1'b1)
          fail($sformatf("idle window with rst_n %b presetn %b", rst_n, presetn));
        while (now_ps() - idle_from_ps < longint'(a) * 1000)
          @(posedge clk);
        end_ps = now_ps();
        idle_watch = 1'b0;
        load_hold = 1'b0;
        $display("FIGURE idle_start_ns %0d", idle_from_ps / 1000);
        $display("FIGURE idle_end_ns %0d", end_ps / 1000);
        if (end_ps / 1000 - idle_from_ps / 1000 < IDLE_MIN_NS)
          fail($sformatf("idle window %0d to %0d ns shorter than %0d ns", idle_from_ps / 1000,
                         end_ps / 1000, IDLE_MIN_NS));
        if (idle_moves != 0)
          fail($sformatf("%0d port changes in the idle window", idle_moves));
      end

      OP_IRQ_PIN: begin
        repeat (3) @(posedge pclk);
        if (apb_irq !== a[0])
          fail($sformatf("apb_irq %b, expected %b", apb_irq, a[0]));
      end

      OP_END: begin
        if (load_bursts != load_allowed || load_allowed < 0)
          fail($sformatf("%0d of %0d load bursts sent at the end", load_bursts, load_allowed));
        if (load_next != beat_count)
          fail($sformatf("load source at beat %0d of %0d at the end", load_next, beat_count));
        if (sink_consumed != sink_words)
          fail($sformatf("%0d of %0d expected result words consumed at the end", sink_consumed, sink_words));
        finish_run();
      end

      default: fail($sformatf("unknown script operation 0x%02h", code));
    endcase
  endtask

  // script
  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    core_request = 1'b0;
    core_action = POWERUP;
    core_cycles = 64;
    apb_reset_request = 1'b0;
    apb_action = POWERUP;
    apb_cycles = 4;
    apb_request = 1'b0;
    apb_kind = READ;
    apb_address = '0;
    apb_data = '0;
    apb_probe_cycles = 0;
    load_allowed = 0;
    load_stop = -1;
    load_gaps = 0;
    load_hold = 1'b0;
    load_query = 0;
    sink_words = 0;
    sink_percent = 100;
    sink_run = 1;
    sink_skip = 1'b0;
    sink_query = 0;
    errors = 0;
    note = 0;
    pc = 0;
    finished = 1'b0;
    for (int slot = 0; slot < MARKS; slot++)
      marks[slot] = -1;
    idle_from_ps = 0;
    idle_moves = 0;
    port_names = '{"rst_n", "presetn", "ld_valid", "ld_last", "ld_data", "ld_ready", "res_valid",
                   "res_last", "res_data", "res_ready", "apb_sel", "apb_enable", "apb_write",
                   "apb_addr", "apb_wdata", "apb_rdata", "apb_ready", "apb_slverr", "apb_irq",
                   "scan_en", "scan_in"};
    port_widths = '{1, 1, 1, 1, 128, 1, 1, 1, 64, 1, 1, 1, 1, 12, 32, 32, 1, 1, 1, 1, 16};

    test = "workload";
    void'($value$plusargs("test=%s", test));
    trace = $test$plusargs("trace");
    $readmemh({"tests/cases/", test, "/ops.hex"}, ops);
    if (int'(ops[0][127:120]) != OP_HEADER) begin
      $error("no script for run %s in tests/cases/%s/ops.hex", test, test);
      $display("BENCH FAIL");
      $finish;
    end
    op_count = int'(ops[0][119:96]);
    beat_count = int'(ops[0][95:64]);
    sink_words = int'(ops[0][63:32]);
    watchdog_us = int'(ops[0][31:0]);
    $display("run %s: %0d operations, %0d beats, %0d result words", test, op_count, beat_count, sink_words);

    fork
      begin
        #(watchdog_us * 1us);
        if (!finished) begin
          $error("%0t ns: watchdog after %0d us, at step %0d, op %0d", $realtime, watchdog_us, note, pc);
          $display("BENCH FAIL");
          $finish;
        end
      end
      begin
        forever begin
          @(posedge pclk);
          if (total_errors() > 50 && !finished) begin
            $error("%0t ns: more than 50 errors, at step %0d, op %0d", $realtime, note, pc);
            $display("BENCH FAIL");
            $finish;
          end
        end
      end
    join_none

    for (pc = 1; pc < op_count && !finished; pc++) begin
      if (trace)
        $display("%0t ns: op %0d: %h", $realtime, pc, ops[pc]);
      execute(ops[pc]);
    end
    if (!finished) begin
      fail("script ended without its END operation");
      finish_run();
    end
  end

endmodule
