// APB register slave and the pclk side of the command and status crossings
//
// A transfer is answered in its third access cycle: the registered bus shows
// the setup cycle and then the first access cycle, and we register the answer
// on the edge after that. A start copies the command and the configuration
// into hold registers and flips the request toggle; the core's acknowledge
// toggle and status come back through two-stage synchronizers, and events are
// taken from changes of the core's Gray-coded counters.
module fpe_apb #(
  parameter int PIPES = 2
) (
  input  logic        pclk,
  input  logic        prst,
  input  logic        core_reset_seen,
  input  logic        scan_en,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  output logic        cmd_request,
  input  logic        cmd_acknowledge,
  output logic        cmd_clearing,
  output logic [6:0]  hold_command,
  output logic [7:0]  hold_engine,
  output logic [31:0] hold_eps2,
  output logic [23:0] hold_tblk,
  output logic [15:0] hold_jbase0,
  output logic [15:0] hold_jbase1,
  output logic [15:0] hold_wait,

  input  logic [8:0]  core_levels,
  input  logic [15:0] core_jbursts,
  input  logic [31:0] core_ibursts,
  input  logic [15:0] core_sweeps,
  input  logic [9:0]  core_events
);

  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_ENGINE     = 10'h001;
  localparam logic [9:0] ADDR_EPS2       = 10'h002;
  localparam logic [9:0] ADDR_TBLK       = 10'h003;
  localparam logic [9:0] ADDR_JBASE0     = 10'h004;
  localparam logic [9:0] ADDR_JBASE1     = 10'h005;
  localparam logic [9:0] ADDR_WAIT       = 10'h006;
  localparam logic [9:0] ADDR_CAPS       = 10'h007;
  localparam logic [9:0] ADDR_START      = 10'h008;
  localparam logic [9:0] ADDR_STATUS     = 10'h009;
  localparam logic [9:0] ADDR_ERROR      = 10'h00A;
  localparam logic [9:0] ADDR_REFUSED    = 10'h00B;
  localparam logic [9:0] ADDR_JBURSTS    = 10'h00C;
  localparam logic [9:0] ADDR_IBURSTS    = 10'h00D;
  localparam logic [9:0] ADDR_SWEEPS     = 10'h00E;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h00F;
  localparam logic [9:0] ADDR_IRQ        = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h4650_4531;
  localparam logic [31:0] CAPS_VALUE = {16'd0, 8'(16 * PIPES), 6'd0, 2'(PIPES)};

  function automatic logic [7:0] gray_to_binary8(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [15:0] gray_to_binary16(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // bus registers
  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic        setup_seen;

  // Neither these nor setup_seen are reset, so that a transfer whose setup
  // cycle falls while the APB reset is still leaving its synchronizer is
  // answered normally.
  always_ff @(posedge pclk) begin
    sel_q <= apb_sel;
    enable_q <= apb_enable;
    write_q <= apb_write;
    addr_q <= apb_addr[11:2];
    wdata_q <= apb_wdata;
    setup_seen <= sel_q & ~enable_q;
  end

  // the first access cycle after a setup cycle
  logic respond;
  logic write_now;
  logic read_now;

  assign respond = ~prst & sel_q & enable_q & setup_seen;
  assign write_now = respond & write_q;
  assign read_now = respond & ~write_q;

  // synchronized core state
  logic       acknowledge_synced;
  logic [8:0] levels_synced;
  logic [15:0] jbursts_synced;
  logic [31:0] ibursts_synced;
  logic [15:0] sweeps_synced;
  logic [9:0]  events_synced;

  fpe_sync #(.WIDTH(1))  u_acknowledge_sync (.clk(pclk), .d(cmd_acknowledge), .q(acknowledge_synced));
  fpe_sync #(.WIDTH(9))  u_level_sync       (.clk(pclk), .d(core_levels),     .q(levels_synced));
  fpe_sync #(.WIDTH(16)) u_jburst_sync      (.clk(pclk), .d(core_jbursts),    .q(jbursts_synced));
  fpe_sync #(.WIDTH(32)) u_iburst_sync      (.clk(pclk), .d(core_ibursts),    .q(ibursts_synced));
  fpe_sync #(.WIDTH(16)) u_sweep_sync       (.clk(pclk), .d(core_sweeps),     .q(sweeps_synced));
  fpe_sync #(.WIDTH(10)) u_event_sync       (.clk(pclk), .d(core_events),     .q(events_synced));

  logic queued;
  assign queued = cmd_request ^ acknowledge_synced;

  // The hold registers and the request toggle have no reset of their own. They
  // are cleared while both resets are seen, but only from the second cycle of
  // that, because the core must first see the clearing flag and follow the
  // toggle again. The flag falls a cycle after the last clear, and a start is
  // refused while it is up, so no start can flip the toggle while the core
  // still follows it. Both margins are a pclk period against three clk periods.
  logic clearing;
  logic clear_hold;

  always_ff @(posedge pclk)
    clearing <= prst & core_reset_seen;

  assign cmd_clearing = clearing;
  assign clear_hold = clearing & prst & core_reset_seen;

  // the core as STATUS shows it
  logic core_reset;
  assign core_reset = core_reset_seen | clearing;

  // core reset window and queue history
  logic reset_seen_d1;
  logic reset_seen_d2;
  logic queued_d1;
  logic queued_d2;
  logic queued_d3;

  always_ff @(posedge pclk) begin
    reset_seen_d1 <= core_reset;
    reset_seen_d2 <= reset_seen_d1;
    queued_d1 <= queued;
    queued_d2 <= queued_d1;
    queued_d3 <= queued_d2;
  end

  logic ignore_core;
  logic dropped_event;

  assign ignore_core = core_reset | reset_seen_d1 | reset_seen_d2;
  // A reset first seen in the cycle the queue empties, or up to two cycles
  // later, drops the command: the last queued cycle is then up to three back.
  assign dropped_event = core_reset & ~reset_seen_d1 & (queued | queued_d1 | queued_d2 | queued_d3);

  // counter changes
  logic [15:0] sweeps_previous;
  logic [9:0]  events_previous;

  always_ff @(posedge pclk) begin
    sweeps_previous <= sweeps_synced;
    events_previous <= events_synced;
  end

  logic sweep_event;
  logic readback_event;
  logic list_iset_event;
  logic load_target_event;
  logic load_overrun_event;
  logic predict_sat_event;

  assign sweep_event = ~ignore_core & (sweeps_synced != sweeps_previous);
  assign readback_event = ~ignore_core & (events_synced[1:0] != events_previous[1:0]);
  assign list_iset_event = ~ignore_core & (events_synced[3:2] != events_previous[3:2]);
  assign load_target_event = ~ignore_core & (events_synced[5:4] != events_previous[5:4]);
  assign load_overrun_event = ~ignore_core & (events_synced[7:6] != events_previous[7:6]);
  assign predict_sat_event = ~ignore_core & (events_synced[9:8] != events_previous[9:8]);

  // start
  logic start_write;
  logic start_taken;
  logic start_refused;

  assign start_write = write_now & (addr_q == ADDR_START);
  assign start_refused = start_write & (queued | core_reset);
  assign start_taken = start_write & ~queued & ~core_reset;

  // configuration registers
  logic [7:0]  engine;
  logic [31:0] eps2;
  logic [23:0] tblk;
  logic [15:0] jbase0;
  logic [15:0] jbase1;
  logic [15:0] wait_counts;
  logic [2:0]  irq_enable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      engine <= '0;
      eps2 <= '0;
      tblk <= '0;
      jbase0 <= '0;
      jbase1 <= '0;
      wait_counts <= '0;
      irq_enable <= '0;
    end else if (write_now) begin
      if (addr_q == ADDR_ENGINE)
        engine <= wdata_q[7:0];
      if (addr_q == ADDR_EPS2)
        eps2 <= wdata_q;
      if (addr_q == ADDR_TBLK)
        tblk <= wdata_q[23:0];
      if (addr_q == ADDR_JBASE0)
        jbase0 <= wdata_q[15:0];
      if (addr_q == ADDR_JBASE1)
        jbase1 <= wdata_q[15:0];
      if (addr_q == ADDR_WAIT)
        wait_counts <= wdata_q[15:0];
      if (addr_q == ADDR_IRQ_ENABLE)
        irq_enable <= wdata_q[2:0];
    end
  end

  // hold registers and request toggle
  logic hold_enable;
  logic hold_clk;

  assign hold_enable = clear_hold | start_taken;

  fpe_clock_gate u_hold_gate (.clk(pclk), .enable(hold_enable), .scan_en(scan_en), .gclk(hold_clk));

  always_ff @(posedge hold_clk) begin
    if (clear_hold) begin
      hold_command <= '0;
      hold_engine <= '0;
      hold_eps2 <= '0;
      hold_tblk <= '0;
      hold_jbase0 <= '0;
      hold_jbase1 <= '0;
      hold_wait <= '0;
    end else begin
      hold_command <= wdata_q[6:0];
      hold_engine <= engine;
      hold_eps2 <= eps2;
      hold_tblk <= tblk;
      hold_jbase0 <= jbase0;
      hold_jbase1 <= jbase1;
      hold_wait <= wait_counts;
    end
  end

  always_ff @(posedge pclk) begin
    if (clear_hold)
      cmd_request <= 1'b0;
    else if (start_taken)
      cmd_request <= ~cmd_request;
  end

  // error, interrupt and refusal state
  logic [6:0]  error;
  logic [2:0]  irq;
  logic [15:0] refused;
  logic [6:0]  error_set;
  logic [6:0]  error_clear;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic [6:0]  error_next;
  logic [2:0]  irq_next;
  logic [2:0]  irq_enable_next;

  assign error_set = {predict_sat_event, load_overrun_event, load_target_event, list_iset_event,
                      dropped_event, start_refused & core_reset, start_refused & queued};
  assign error_clear = (write_now && addr_q == ADDR_ERROR) ? wdata_q[6:0] : 7'd0;
  assign irq_set = {|error_set, readback_event, sweep_event};
  assign irq_clear = (write_now && addr_q == ADDR_IRQ) ? wdata_q[2:0] : 3'd0;

  // a new event wins over a clearing write in the same cycle
  assign error_next = (error & ~error_clear) | error_set;
  assign irq_next = (irq & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_now && addr_q == ADDR_IRQ_ENABLE) ? wdata_q[2:0] : irq_enable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      error <= '0;
      irq <= '0;
      refused <= '0;
      apb_irq <= 1'b0;
    end else begin
      error <= error_next;
      irq <= irq_next;
      apb_irq <= |(irq_next & irq_enable_next);
      if (start_refused)
        refused <= refused + 16'd1;
    end
  end

  // read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {21'd0, levels_synced[8:2], core_reset, levels_synced[1:0], queued};

  always_comb begin
    read_value = 32'd0;
    case (addr_q)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_ENGINE:     read_value = {24'd0, engine};
      ADDR_EPS2:       read_value = eps2;
      ADDR_TBLK:       read_value = {8'd0, tblk};
      ADDR_JBASE0:     read_value = {16'd0, jbase0};
      ADDR_JBASE1:     read_value = {16'd0, jbase1};
      ADDR_WAIT:       read_value = {16'd0, wait_counts};
      ADDR_CAPS:       read_value = CAPS_VALUE;
      ADDR_STATUS:     read_value = status;
      ADDR_ERROR:      read_value = {25'd0, error};
      ADDR_REFUSED:    read_value = {16'd0, refused};
      ADDR_JBURSTS:    read_value = {16'd0, gray_to_binary8(jbursts_synced[15:8]),
                                     gray_to_binary8(jbursts_synced[7:0])};
      ADDR_IBURSTS:    read_value = {gray_to_binary8(ibursts_synced[31:24]), gray_to_binary8(ibursts_synced[23:16]),
                                     gray_to_binary8(ibursts_synced[15:8]), gray_to_binary8(ibursts_synced[7:0])};
      ADDR_SWEEPS:     read_value = {16'd0, gray_to_binary16(sweeps_synced)};
      ADDR_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      ADDR_IRQ:        read_value = {29'd0, irq};
      default:         read_value = 32'd0;
    endcase
  end

  // response
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= respond;
      apb_slverr <= start_refused;
      if (read_now)
        apb_rdata <= read_value;
    end
  end

endmodule
