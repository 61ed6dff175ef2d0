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
  input  logic                 readback_start,
  output logic                 sweep_end,
  output logic                 readback_end,

  input  logic [PIPES-1:0]     pre_valid,
  input  logic [4*PIPES-1:0]   pre_slot,
  input  logic [PIPES-1:0]     out_valid,
  input  logic [4*PIPES-1:0]   out_slot,
  input  logic [PIPES-1:0]     out_first,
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
    logic       restart;
    logic [3:0] lane_overflow;

    assign restart = out_first[pipe] & sweep_clear;

    fpe_acc_lane u_fx (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .iset      (sweep_iset),
      .read      (pre_valid[pipe] | rb_read[5 * pipe]),
      .rb_mode   (rb_mode),
      .rb_slot   (rb_slot),
      .pre_slot  (pre_slot[4 * pipe +: 4]),
      .out_valid (out_valid[pipe]),
      .out_slot  (out_slot[4 * pipe +: 4]),
      .restart   (restart),
      .out_value (out_fx[64 * pipe +: 64]),
      .value     (sums[256 * pipe +: 64]),
      .overflow  (lane_overflow[0])
    );

    fpe_acc_lane u_fy (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .iset      (sweep_iset),
      .read      (pre_valid[pipe] | rb_read[5 * pipe + 1]),
      .rb_mode   (rb_mode),
      .rb_slot   (rb_slot),
      .pre_slot  (pre_slot[4 * pipe +: 4]),
      .out_valid (out_valid[pipe]),
      .out_slot  (out_slot[4 * pipe +: 4]),
      .restart   (restart),
      .out_value (out_fy[64 * pipe +: 64]),
      .value     (sums[256 * pipe + 64 +: 64]),
      .overflow  (lane_overflow[1])
    );

    fpe_acc_lane u_fz (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .iset      (sweep_iset),
      .read      (pre_valid[pipe] | rb_read[5 * pipe + 2]),
      .rb_mode   (rb_mode),
      .rb_slot   (rb_slot),
      .pre_slot  (pre_slot[4 * pipe +: 4]),
      .out_valid (out_valid[pipe]),
      .out_slot  (out_slot[4 * pipe +: 4]),
      .restart   (restart),
      .out_value (out_fz[64 * pipe +: 64]),
      .value     (sums[256 * pipe + 128 +: 64]),
      .overflow  (lane_overflow[2])
    );

    fpe_acc_lane u_pot (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .iset      (sweep_iset),
      .read      (pre_valid[pipe] | rb_read[5 * pipe + 3]),
      .rb_mode   (rb_mode),
      .rb_slot   (rb_slot),
      .pre_slot  (pre_slot[4 * pipe +: 4]),
      .out_valid (out_valid[pipe]),
      .out_slot  (out_slot[4 * pipe +: 4]),
      .restart   (restart),
      .out_value (out_pot[64 * pipe +: 64]),
      .value     (sums[256 * pipe + 192 +: 64]),
      .overflow  (lane_overflow[3])
    );

    assign acc_overflow[pipe] = |lane_overflow;
    assign count_read[pipe] = rb_read[5 * pipe + 4];
  end

  // the last pair's sums are written two cycles after it leaves the pipelines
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
    .start         (readback_start),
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
