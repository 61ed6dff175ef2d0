// Sweep control: core side of the command crossing, start rules and status
//
// A new request toggle is seen only while the core is idle; we then copy the
// hold words into the command registers, which stay unchanged until the sweep
// and its readback have ended. The command is taken when its sets are closed,
// no load header waits and its burst counts are met; taking it returns the
// acknowledge toggle and either starts the sweep or refuses it for the lists'
// i-set rule. Status for the APB side leaves from registers, counters in Gray
// code paced so that at most one bit changes per pclk period.
module fpe_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cmd_request,
  output logic        cmd_acknowledge,
  input  logic        cmd_clearing,
  input  logic [6:0]  hold_command,
  input  logic [7:0]  hold_engine,
  input  logic [31:0] hold_eps2,
  input  logic [23:0] hold_tblk,
  input  logic [15:0] hold_jbase0,
  input  logic [15:0] hold_jbase1,
  input  logic [15:0] hold_wait,

  input  logic [1:0]  open_j,
  input  logic [3:0]  open_i,
  input  logic [1:0]  busy_j,
  input  logic        busy_i,
  input  logic        header_present,
  input  logic        waiting,
  input  logic [15:0] jbursts,
  input  logic [31:0] ibursts,
  input  logic        burst_closed,
  input  logic        load_target,
  input  logic        load_overrun,
  output logic [1:0]  jset_lock,
  output logic        iset_lock,

  output logic        sweep_start,
  output logic        sweep_jset,
  output logic [23:0] sweep_tblk,
  output logic [15:0] sweep_jbase,
  input  logic        jset_busy,
  input  logic        predict_sat,

  output logic [1:0]  sweep_iset,
  output logic [31:0] sweep_eps2,
  output logic        sweep_clear,
  output logic [7:0]  sweep_engine,
  output logic        sweep_readback,
  input  logic        sweep_end,
  input  logic        readback_end,

  output logic [8:0]  status_levels,
  output logic [15:0] status_jbursts,
  output logic [31:0] status_ibursts,
  output logic [15:0] status_sweeps,
  output logic [9:0]  status_events
);

  // request toggle
  logic request_synced;
  logic request_seen;

  fpe_sync #(.WIDTH(1)) u_request_sync (.clk(clk), .d(cmd_request), .q(request_synced));

  // While the APB side clears the toggle we follow it as in our own reset, since
  // that clear can come after our reset has ended.
  logic clearing_synced;

  fpe_sync #(.WIDTH(1)) u_clearing_sync (.clk(clk), .d(cmd_clearing), .q(clearing_synced));

  // state
  logic held;
  logic running;
  logic reading;
  logic idle;
  logic copy;

  assign idle = ~held & ~running & ~reading;
  assign copy = idle & ~clearing_synced & (request_synced != request_seen);

  // Command registers, loaded from the hold words. The take rules use their
  // own copies of the set numbers and flags, and the lane tails keep copies of
  // the sweep's outputs.
  logic       command_jset;
  logic [1:0] command_iset;
  logic       command_clear;
  logic       command_readback;
  logic       command_wait_j;
  logic       command_wait_i;
  logic [7:0] command_jcount;
  logic [7:0] command_icount;
  logic       command_clk;

  fpe_clock_gate u_command_gate (.clk(clk), .enable(copy), .scan_en(scan_en), .gclk(command_clk));

  always_ff @(posedge command_clk) begin
    sweep_jset <= hold_command[0];
    sweep_iset <= hold_command[2:1];
    command_jset <= hold_command[0];
    command_iset <= hold_command[2:1];
    sweep_clear <= hold_command[3];
    command_clear <= hold_command[3];
    sweep_readback <= hold_command[4];
    command_readback <= hold_command[4];
    command_wait_j <= hold_command[5];
    command_wait_i <= hold_command[6];
    sweep_engine <= hold_engine;
    sweep_eps2 <= hold_eps2;
    sweep_tblk <= hold_tblk;
    sweep_jbase <= hold_command[0] ? hold_jbase1 : hold_jbase0;
    command_jcount <= hold_wait[7:0];
    command_icount <= hold_wait[15:8];
  end

  // Take rules. The count and list checks are registered a cycle ahead; a
  // burst that closed in either of the last two cycles voids the count check,
  // and the check counts only from the second cycle of a held command. Open
  // sets and a waiting header are taken as they are now, so that a header
  // accepted in the same cycle always goes first.
  logic       sets_closed;
  logic [7:0] jcount;
  logic [7:0] icount;
  logic       counts_met;
  logic       counts_checked;
  logic       lists_valid;
  logic [1:0] lists_iset;
  logic       lists_allow;
  logic       held_before;
  logic       take;
  logic       refuse;
  logic       start;

  assign sets_closed = ~busy_j[command_jset] & ~busy_i;
  assign jcount = command_jset ? jbursts[15:8] : jbursts[7:0];
  assign icount = ibursts[8 * command_iset +: 8];
  assign counts_met = (~command_wait_j | (jcount == command_jcount)) & (~command_wait_i | (icount == command_icount));

  always_ff @(posedge clk) begin
    counts_checked <= counts_met;
    lists_allow <= command_clear | (lists_valid & (lists_iset == command_iset));
  end

  assign take = held_before & counts_checked & ~burst_closed & sets_closed & ~header_present;
  assign refuse = take & ~lists_allow;
  assign start = take & lists_allow;

  // The j-set lock covers the whole time the predictor reads the set: it is set
  // with the start and released once the predictor's busy flag has been seen
  // and has fallen, or when the sweep ends.
  logic busy_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= request_synced;
      cmd_acknowledge <= request_synced;
      held <= 1'b0;
      held_before <= 1'b0;
      running <= 1'b0;
      reading <= 1'b0;
      sweep_start <= 1'b0;
      lists_valid <= 1'b0;
      lists_iset <= 2'd0;
      jset_lock <= 2'd0;
      busy_seen <= 1'b0;
    end else begin
      sweep_start <= start;
      held_before <= held & ~take;

      if (clearing_synced) begin
        request_seen <= request_synced;
        cmd_acknowledge <= request_synced;
      end

      if (copy) begin
        request_seen <= request_synced;
        held <= 1'b1;
      end

      if (take) begin
        held <= 1'b0;
        cmd_acknowledge <= request_seen;
      end

      if (start && command_clear) begin
        lists_valid <= 1'b1;
        lists_iset <= command_iset;
      end

      if (start)
        running <= 1'b1;
      else if (sweep_end)
        running <= 1'b0;

      if (running && sweep_end && command_readback)
        reading <= 1'b1;
      else if (readback_end)
        reading <= 1'b0;

      if (start) begin
        jset_lock <= command_jset ? 2'b10 : 2'b01;
        busy_seen <= 1'b0;
      end else begin
        if (jset_busy)
          busy_seen <= 1'b1;
        if ((busy_seen && !jset_busy) || !running)
          jset_lock <= 2'd0;
      end
    end
  end

  assign iset_lock = running;

  // Pace for the Gray counters: one step every 16 cycles, none in the first
  // 128 cycles after a reset. The APB side ignores counter changes until two
  // pclk cycles after it sees the reset end; holding the first step back keeps
  // an early event from falling into that window.
  logic [6:0] pace;
  logic       paced;
  logic       step;

  always_ff @(posedge clk) begin
    if (rst) begin
      pace <= '0;
      paced <= 1'b0;
    end else begin
      pace <= pace + 7'd1;
      if (pace == 7'd127)
        paced <= 1'b1;
    end
  end

  assign step = paced & (pace[3:0] == 4'd0);

  // burst counts
  for (genvar set = 0; set < 2; set++) begin : g_jburst
    fpe_gray_follow #(.WIDTH(8)) u_follow (
      .clk   (clk),
      .rst   (rst),
      .step  (step),
      .count (jbursts[8 * set +: 8]),
      .gray  (status_jbursts[8 * set +: 8])
    );
  end

  for (genvar set = 0; set < 4; set++) begin : g_iburst
    fpe_gray_follow #(.WIDTH(8)) u_follow (
      .clk   (clk),
      .rst   (rst),
      .step  (step),
      .count (ibursts[8 * set +: 8]),
      .gray  (status_ibursts[8 * set +: 8])
    );
  end

  // events, each a two-bit Gray count
  logic [4:0] event_now;
  logic [4:0] event_pending;

  assign event_now = {predict_sat, load_overrun, load_target, refuse, reading & readback_end};

  for (genvar kind = 0; kind < 5; kind++) begin : g_event
    always_ff @(posedge clk) begin
      if (rst) begin
        event_pending[kind] <= 1'b0;
        status_events[2 * kind +: 2] <= 2'd0;
      end else if (step && event_pending[kind]) begin
        event_pending[kind] <= event_now[kind];
        status_events[2 * kind +: 2] <= {status_events[2 * kind], ~status_events[2 * kind + 1]};
      end else if (event_now[kind]) begin
        event_pending[kind] <= 1'b1;
      end
    end
  end

  // completed sweeps
  logic [15:0] sweeps;
  logic [15:0] sweeps_next;

  assign sweeps_next = sweeps + 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeps <= '0;
      status_sweeps <= '0;
    end else begin
      if (running && sweep_end)
        sweeps <= sweeps_next;
      status_sweeps <= sweeps ^ (sweeps >> 1);
    end
  end

  // single-bit states, all straight from registers
  assign status_levels = {waiting, open_i, open_j, reading, running};

endmodule
