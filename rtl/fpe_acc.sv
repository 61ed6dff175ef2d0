// Accumulate unit: four accumulator lanes per pipeline, readback and result port
module fpe_acc #(
  parameter int PIPES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [1:0]           sweep_iset,
  input  logic                 sweep_clear,
  input  logic [7:0]           sweep_engine,
  input  logic                 sweep_readback,
  output logic                 sweep_end,
  output logic                 readback_end,

  input  logic [PIPES-1:0]     pre_valid,
  input  logic [4*PIPES-1:0]   pre_slot,
  input  logic [PIPES-1:0]     out_valid,
  input  logic [4*PIPES-1:0]   out_slot,
  input  logic [PIPES-1:0]     out_last,
  input  logic [64*PIPES-1:0]  out_fx,
  input  logic [64*PIPES-1:0]  out_fy,
  input  logic [64*PIPES-1:0]  out_fz,
  input  logic [64*PIPES-1:0]  out_pot,
  output logic [PIPES-1:0]     acc_overflow,

  output logic                 rb_mode,
  output logic [3:0]           rb_slot,
  output logic [PIPES-1:0]     count_read,
  input  logic [64*PIPES-1:0]  count_words,
  output logic                 list_request,
  output logic                 list_partial,
  output logic [4:0]           list_particle,
  output logic [4:0]           list_word,
  output logic [1:0]           list_fill,
  input  logic [63:0]          list_data,

  output logic                 res_valid,
  output logic                 res_last,
  output logic [63:0]          res_data,
  input  logic                 res_ready
);

  logic [5*PIPES-1:0]   rb_read;
  logic [256*PIPES-1:0] sums;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    // Sweep controls, copied beside the lane tail. They change only between
    // sweeps, long before the copies are used.
    logic       clear_here;
    logic [1:0] iset_here;
    logic       rb_here;

    always_ff @(posedge clk) begin
      clear_here <= sweep_clear;
      iset_here <= sweep_iset;
      rb_here <= rb_mode;
    end

    // The pair at the look-ahead stage belongs to the sweep's first j-particle
    // until its slot 15 has passed, and again once the sweep's last pair is out.
    logic leading;
    logic zero;

    always_ff @(posedge clk) begin
      if (rst)
        leading <= 1'b1;
      else if (out_valid[pipe] && out_last[pipe])
        leading <= 1'b1;
      else if (pre_valid[pipe] && pre_slot[4 * pipe +: 4] == 4'd15)
        leading <= 1'b0;
    end

    assign zero = pre_valid[pipe] & leading & clear_here;

    logic [3:0] lane_overflow;

    fpe_acc_lane u_fx (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .iset      (iset_here),
      .read      (pre_valid[pipe] | rb_read[5 * pipe]),
      .zero      (zero),
      .pass      (rb_here),
      .rb_mode   (rb_mode),
      .rb_slot   (rb_slot),
      .pre_slot  (pre_slot[4 * pipe +: 4]),
      .out_valid (out_valid[pipe]),
      .out_slot  (out_slot[4 * pipe +: 4]),
      .out_value (out_fx[64 * pipe +: 64]),
      .word      (sums[256 * pipe +: 64]),
      .overflow  (lane_overflow[0])
    );

    fpe_acc_lane u_fy (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .iset      (iset_here),
      .read      (pre_valid[pipe] | rb_read[5 * pipe + 1]),
      .zero      (zero),
      .pass      (rb_here),
      .rb_mode   (rb_mode),
      .rb_slot   (rb_slot),
      .pre_slot  (pre_slot[4 * pipe +: 4]),
      .out_valid (out_valid[pipe]),
      .out_slot  (out_slot[4 * pipe +: 4]),
      .out_value (out_fy[64 * pipe +: 64]),
      .word      (sums[256 * pipe + 64 +: 64]),
      .overflow  (lane_overflow[1])
    );

    fpe_acc_lane u_fz (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .iset      (iset_here),
      .read      (pre_valid[pipe] | rb_read[5 * pipe + 2]),
      .zero      (zero),
      .pass      (rb_here),
      .rb_mode   (rb_mode),
      .rb_slot   (rb_slot),
      .pre_slot  (pre_slot[4 * pipe +: 4]),
      .out_valid (out_valid[pipe]),
      .out_slot  (out_slot[4 * pipe +: 4]),
      .out_value (out_fz[64 * pipe +: 64]),
      .word      (sums[256 * pipe + 128 +: 64]),
      .overflow  (lane_overflow[2])
    );

    fpe_acc_lane u_pot (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .iset      (iset_here),
      .read      (pre_valid[pipe] | rb_read[5 * pipe + 3]),
      .zero      (zero),
      .pass      (rb_here),
      .rb_mode   (rb_mode),
      .rb_slot   (rb_slot),
      .pre_slot  (pre_slot[4 * pipe +: 4]),
      .out_valid (out_valid[pipe]),
      .out_slot  (out_slot[4 * pipe +: 4]),
      .out_value (out_pot[64 * pipe +: 64]),
      .word      (sums[256 * pipe + 192 +: 64]),
      .overflow  (lane_overflow[3])
    );

    // in the write cycle, beside the count word's write
    assign acc_overflow[pipe] = |lane_overflow;
    assign count_read[pipe] = rb_read[5 * pipe + 4];
  end

  // The last pair's sums are written two cycles after it leaves the pipelines.
  // A readback starts a cycle before that, from a copy of the command's flag:
  // its first reads come after the last write.
  logic last_written;
  logic last_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_seen <= 1'b0;
      last_written <= 1'b0;
    end else begin
      last_seen <= &(out_valid & out_last);
      last_written <= last_seen;
    end
  end

  assign sweep_end = last_written;

  logic readback_here;

  always_ff @(posedge clk)
    readback_here <= sweep_readback;

  // readback
  logic        push;
  logic [63:0] push_data;
  logic        push_last;
  logic        push_end;
  logic        push_ready;

  fpe_readback #(.PIPES(PIPES)) u_readback (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (last_seen & readback_here),
    .iset          (sweep_iset),
    .engine        (sweep_engine),
    .sums          (sums),
    .count_words   (count_words),
    .list_data     (list_data),
    .rb_mode       (rb_mode),
    .rb_slot       (rb_slot),
    .rb_read       (rb_read),
    .list_request  (list_request),
    .list_partial  (list_partial),
    .list_particle (list_particle),
    .list_word     (list_word),
    .list_fill     (list_fill),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .push_end      (push_end),
    .push_ready    (push_ready),
    .end_moved     (readback_end)
  );

  fpe_result_port u_result (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .push_last  (push_last),
    .push_end   (push_end),
    .push_ready (push_ready),
    .end_moved  (readback_end),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_ready  (res_ready)
  );

endmodule
