// Ripple-FPE force engine, top level
module ripple_fpe #(
  parameter int PIPES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         ld_valid,
  input  logic         ld_last,
  input  logic [127:0] ld_data,
  output logic         ld_ready,

  output logic         res_valid,
  output logic         res_last,
  output logic [63:0]  res_data,
  input  logic         res_ready,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic rst;
  logic prst;
  logic core_reset_seen;

  fpe_reset_sync u_core_reset_sync (.clk(clk),  .rst_n_in(rst_n),   .rst(rst));
  fpe_reset_sync u_apb_reset_sync  (.clk(pclk), .rst_n_in(presetn), .rst(prst));

  // rst_n is asynchronous to pclk, so the APB side sees the core reset only
  // through both stages of a synchronizer, its assertion included.
  fpe_sync #(.WIDTH(1)) u_core_reset_seen (.clk(pclk), .d(~rst_n), .q(core_reset_seen));

  // command crossing and status
  logic        cmd_request;
  logic        cmd_acknowledge;
  logic        cmd_clearing;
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
    .pclk            (pclk),
    .prst            (prst),
    .core_reset_seen (core_reset_seen),
    .scan_en         (scan_en),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .apb_irq         (apb_irq),
    .cmd_request     (cmd_request),
    .cmd_acknowledge (cmd_acknowledge),
    .cmd_clearing    (cmd_clearing),
    .hold_command    (hold_command),
    .hold_engine     (hold_engine),
    .hold_eps2       (hold_eps2),
    .hold_tblk       (hold_tblk),
    .hold_jbase0     (hold_jbase0),
    .hold_jbase1     (hold_jbase1),
    .hold_wait       (hold_wait),
    .core_levels     (status_levels),
    .core_jbursts    (status_jbursts),
    .core_ibursts    (status_ibursts),
    .core_sweeps     (status_sweeps),
    .core_events     (status_events)
  );

  // load port
  logic               jw_valid;
  logic               jw_set;
  logic [1:0]         jw_bank;
  logic [7:0]         jw_addr;
  logic [127:0]       jw_data;
  logic [PIPES-1:0]   iw_valid;
  logic [5:0]         iw_addr;
  logic [255:0]       iw_data;
  logic [1:0]         open_j;
  logic [3:0]         open_i;
  logic [1:0]         busy_j;
  logic               busy_i;
  logic               header_present;
  logic               waiting;
  logic [15:0]        jbursts;
  logic [31:0]        ibursts;
  logic               burst_closed;
  logic               load_target;
  logic               load_overrun;
  logic [1:0]         jset_lock;
  logic               iset_lock;

  fpe_load #(.PIPES(PIPES)) u_load (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ld_valid       (ld_valid),
    .ld_last        (ld_last),
    .ld_data        (ld_data),
    .ld_ready       (ld_ready),
    .jset_lock      (jset_lock),
    .iset_lock      (iset_lock),
    .jw_valid       (jw_valid),
    .jw_set         (jw_set),
    .jw_bank        (jw_bank),
    .jw_addr        (jw_addr),
    .jw_data        (jw_data),
    .iw_valid       (iw_valid),
    .iw_addr        (iw_addr),
    .iw_data        (iw_data),
    .open_j         (open_j),
    .open_i         (open_i),
    .busy_j         (busy_j),
    .busy_i         (busy_i),
    .header_present (header_present),
    .waiting        (waiting),
    .jbursts        (jbursts),
    .ibursts        (ibursts),
    .burst_closed   (burst_closed),
    .load_target    (load_target),
    .load_overrun   (load_overrun)
  );

  // control
  logic        sweep_start;
  logic        sweep_jset;
  logic [23:0] sweep_tblk;
  logic [15:0] sweep_jbase;
  logic [1:0]  sweep_iset;
  logic [31:0] sweep_eps2;
  logic        sweep_clear;
  logic [7:0]  sweep_engine;
  logic        sweep_readback;
  logic        sweep_end;
  logic        readback_end;
  logic        jset_busy;
  logic        predict_sat;

  fpe_ctrl u_ctrl (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_request     (cmd_request),
    .cmd_acknowledge (cmd_acknowledge),
    .cmd_clearing    (cmd_clearing),
    .hold_command    (hold_command),
    .hold_engine     (hold_engine),
    .hold_eps2       (hold_eps2),
    .hold_tblk       (hold_tblk),
    .hold_jbase0     (hold_jbase0),
    .hold_jbase1     (hold_jbase1),
    .hold_wait       (hold_wait),
    .open_j          (open_j),
    .open_i          (open_i),
    .busy_j          (busy_j),
    .busy_i          (busy_i),
    .header_present  (header_present),
    .waiting         (waiting),
    .jbursts         (jbursts),
    .ibursts         (ibursts),
    .burst_closed    (burst_closed),
    .load_target     (load_target),
    .load_overrun    (load_overrun),
    .jset_lock       (jset_lock),
    .iset_lock       (iset_lock),
    .sweep_start     (sweep_start),
    .sweep_jset      (sweep_jset),
    .sweep_tblk      (sweep_tblk),
    .sweep_jbase     (sweep_jbase),
    .jset_busy       (jset_busy),
    .predict_sat     (predict_sat),
    .sweep_iset      (sweep_iset),
    .sweep_eps2      (sweep_eps2),
    .sweep_clear     (sweep_clear),
    .sweep_engine    (sweep_engine),
    .sweep_readback  (sweep_readback),
    .sweep_end       (sweep_end),
    .readback_end    (readback_end),
    .status_levels   (status_levels),
    .status_jbursts  (status_jbursts),
    .status_ibursts  (status_ibursts),
    .status_sweeps   (status_sweeps),
    .status_events   (status_events)
  );

  // predictor
  logic        pair_valid;
  logic [3:0]  pair_slot;
  logic        pair_first;
  logic        pair_last;
  logic [63:0] bc_x;
  logic [63:0] bc_y;
  logic [63:0] bc_z;
  logic [31:0] bc_mass;
  logic [15:0] bc_index;

  fpe_pred u_pred (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .jw_valid    (jw_valid),
    .jw_set      (jw_set),
    .jw_bank     (jw_bank),
    .jw_addr     (jw_addr),
    .jw_data     (jw_data),
    .sweep_start (sweep_start),
    .sweep_jset  (sweep_jset),
    .sweep_tblk  (sweep_tblk),
    .sweep_jbase (sweep_jbase),
    .jset_busy   (jset_busy),
    .predict_sat (predict_sat),
    .pair_valid  (pair_valid),
    .pair_slot   (pair_slot),
    .pair_first  (pair_first),
    .pair_last   (pair_last),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .bc_z        (bc_z),
    .bc_mass     (bc_mass),
    .bc_index    (bc_index)
  );

  // force pipelines
  logic [PIPES-1:0]    pre_valid;
  logic [4*PIPES-1:0]  pre_slot;
  logic [PIPES-1:0]    out_valid;
  logic [4*PIPES-1:0]  out_slot;
  logic [PIPES-1:0]    out_first;
  logic [PIPES-1:0]    out_last;
  logic [64*PIPES-1:0] out_fx;
  logic [64*PIPES-1:0] out_fy;
  logic [64*PIPES-1:0] out_fz;
  logic [64*PIPES-1:0] out_pot;
  logic [4*PIPES-1:0]  out_sat;
  logic [PIPES-1:0]    out_hit;
  logic [16*PIPES-1:0] out_index;

  fpe_pipe u_pipe0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .iw_valid   (iw_valid[0]),
    .iw_addr    (iw_addr),
    .iw_data    (iw_data),
    .sweep_iset (sweep_iset),
    .sweep_eps2 (sweep_eps2),
    .pair_valid (pair_valid),
    .pair_slot  (pair_slot),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .bc_x       (bc_x),
    .bc_y       (bc_y),
    .bc_z       (bc_z),
    .bc_mass    (bc_mass),
    .bc_index   (bc_index),
    .pre_valid  (pre_valid[0]),
    .pre_slot   (pre_slot[3:0]),
    .out_valid  (out_valid[0]),
    .out_slot   (out_slot[3:0]),
    .out_first  (out_first[0]),
    .out_last   (out_last[0]),
    .out_fx     (out_fx[63:0]),
    .out_fy     (out_fy[63:0]),
    .out_fz     (out_fz[63:0]),
    .out_pot    (out_pot[63:0]),
    .out_sat    (out_sat[3:0]),
    .out_hit    (out_hit[0]),
    .out_index  (out_index[15:0])
  );

  if (PIPES == 2) begin : g_pipe1
    fpe_pipe u_pipe1 (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .iw_valid   (iw_valid[1]),
      .iw_addr    (iw_addr),
      .iw_data    (iw_data),
      .sweep_iset (sweep_iset),
      .sweep_eps2 (sweep_eps2),
      .pair_valid (pair_valid),
      .pair_slot  (pair_slot),
      .pair_first (pair_first),
      .pair_last  (pair_last),
      .bc_x       (bc_x),
      .bc_y       (bc_y),
      .bc_z       (bc_z),
      .bc_mass    (bc_mass),
      .bc_index   (bc_index),
      .pre_valid  (pre_valid[1]),
      .pre_slot   (pre_slot[7:4]),
      .out_valid  (out_valid[1]),
      .out_slot   (out_slot[7:4]),
      .out_first  (out_first[1]),
      .out_last   (out_last[1]),
      .out_fx     (out_fx[127:64]),
      .out_fy     (out_fy[127:64]),
      .out_fz     (out_fz[127:64]),
      .out_pot    (out_pot[127:64]),
      .out_sat    (out_sat[7:4]),
      .out_hit    (out_hit[1]),
      .out_index  (out_index[31:16])
    );
  end

  // neighbor unit
  logic                rb_mode;
  logic [3:0]          rb_slot;
  logic [PIPES-1:0]    count_read;
  logic [64*PIPES-1:0] count_words;
  logic [PIPES-1:0]    acc_overflow;
  logic                list_request;
  logic                list_partial;
  logic [4:0]          list_particle;
  logic [4:0]          list_word;
  logic [1:0]          list_fill;
  logic [63:0]         list_data;

  fpe_nbr #(.PIPES(PIPES)) u_nbr (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .sweep_iset    (sweep_iset),
    .sweep_clear   (sweep_clear),
    .pre_valid     (pre_valid),
    .pre_slot      (pre_slot),
    .out_valid     (out_valid),
    .out_slot      (out_slot),
    .out_last      (out_last),
    .out_hit       (out_hit),
    .out_index     (out_index),
    .out_sat       (out_sat),
    .acc_overflow  (acc_overflow),
    .rb_mode       (rb_mode),
    .rb_slot       (rb_slot),
    .count_read    (count_read),
    .count_word    (count_words),
    .list_request  (list_request),
    .list_partial  (list_partial),
    .list_particle (list_particle),
    .list_word     (list_word),
    .list_fill     (list_fill),
    .list_data     (list_data)
  );

  // accumulators, readback and result port
  fpe_acc #(.PIPES(PIPES)) u_acc (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sweep_iset     (sweep_iset),
    .sweep_clear    (sweep_clear),
    .sweep_engine   (sweep_engine),
    .sweep_readback (sweep_readback),
    .sweep_end      (sweep_end),
    .readback_end   (readback_end),
    .pre_valid      (pre_valid),
    .pre_slot       (pre_slot),
    .out_valid      (out_valid),
    .out_slot       (out_slot),
    .out_last       (out_last),
    .out_fx         (out_fx),
    .out_fy         (out_fy),
    .out_fz         (out_fz),
    .out_pot        (out_pot),
    .acc_overflow   (acc_overflow),
    .rb_mode        (rb_mode),
    .rb_slot        (rb_slot),
    .count_read     (count_read),
    .count_words    (count_words),
    .list_request   (list_request),
    .list_partial   (list_partial),
    .list_particle  (list_particle),
    .list_word      (list_word),
    .list_fill      (list_fill),
    .list_data      (list_data),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

endmodule
