// Force pipeline: one pair a cycle, 37 stages from pair_valid to out_valid
//
// Stage k holds the pair that entered k cycles ago, and its registers run on
// a clock gated by the valid bit of stage k - 1, so an idle pipeline does not
// toggle. The i-data memory is read at the pair's slot as the pair arrives,
// and its read data lands in the stage 2 register beside the head copy of the
// broadcast particle. Mass and list index change only once per j-particle, so
// they are kept in a four-entry table by j-particle and read where needed
// instead of riding along every stage.
module fpe_pipe (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         iw_valid,
  input  logic [5:0]   iw_addr,
  input  logic [255:0] iw_data,
  input  logic [1:0]   sweep_iset,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  sweep_eps2,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         pair_valid,
  input  logic [3:0]   pair_slot,
  input  logic         pair_first,
  input  logic         pair_last,
  input  logic [63:0]  bc_x,
  input  logic [63:0]  bc_y,
  input  logic [63:0]  bc_z,
  input  logic [31:0]  bc_mass,
  input  logic [15:0]  bc_index,
  output logic         pre_valid,
  output logic [3:0]   pre_slot,
  output logic         out_valid,
  output logic [3:0]   out_slot,
  output logic         out_first,
  output logic         out_last,
  output logic [63:0]  out_fx,
  output logic [63:0]  out_fy,
  output logic [63:0]  out_fz,
  output logic [63:0]  out_pot,
  output logic [3:0]   out_sat,
  output logic         out_hit,
  output logic [15:0]  out_index
);

  localparam int DEPTH = 37;

  // Valid chain and stage clocks
  logic [DEPTH:0] valid;
  logic [DEPTH:1] gclk;

  assign valid[0] = pair_valid;

  always_ff @(posedge clk) begin
    if (rst)
      valid[DEPTH:1] <= '0;
    else
      valid[DEPTH:1] <= valid[DEPTH-1:0];
  end

  for (genvar k = 1; k <= DEPTH; k++) begin : g_gate
    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid[k-1]),
      .scan_en (scan_en),
      .gclk    (gclk[k])
    );
  end

  // Head: copy of the broadcast particle and the pair's control
  logic [63:0] head_x;
  logic [63:0] head_y;
  logic [63:0] head_z;
  logic [31:0] head_mass;
  logic [15:0] head_index;
  logic [3:0]  head_slot;
  logic        head_first;
  logic        head_last;
  logic [1:0]  head_tag;
  logic [30:0] eps2;
  logic        eps2_zero;

  // The predictor changes bc_x, bc_y and bc_z only where it starts a particle
  // at slot 0, so the position copy loads there and holds for slots 1 to 15.
  logic head_clk;

  fpe_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (pair_valid && pair_slot == 4'd0),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_x <= bc_x;
    head_y <= bc_y;
    head_z <= bc_z;
  end

  always_ff @(posedge gclk[1]) begin
    head_mass <= bc_mass;
    head_index <= bc_index;
    head_slot <= pair_slot;
    head_first <= pair_first;
    head_last <= pair_last;
    eps2 <= sweep_eps2[30:0];
    eps2_zero <= sweep_eps2[30:23] == 8'd0;
  end

  // The tag counts j-particles modulo 4: it steps at each slot 0.
  always_ff @(posedge gclk[1]) begin
    if (pair_first)
      head_tag <= 2'd0;
    else if (pair_slot == 4'd0)
      head_tag <= head_tag + 2'd1;
  end

  // Particle table
  // An entry is written by every pair of its j-particle and read by the
  // last of them at most 36 cycles later. The particle four ahead reuses the
  // entry no earlier than 49 cycles after that last pair entered.
  logic [47:0] table_entry [4];

  for (genvar e = 0; e < 4; e++) begin : g_table
    logic        table_clk;
    logic [47:0] entry;

    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid[1] && head_tag == 2'(e)),
      .scan_en (scan_en),
      .gclk    (table_clk)
    );

    always_ff @(posedge table_clk) begin
      entry <= {head_mass, head_index};
    end

    assign table_entry[e] = entry;
  end

  // i-data memory, read at the arriving pair's slot
  logic         imem_enable;
  logic [5:0]   imem_addr;
  // The sign of h2 and the reserved bits are not read.
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] imem_rdata;
  // verilator lint_on UNUSEDSIGNAL

  assign imem_enable = pair_valid | iw_valid;
  assign imem_addr = iw_valid ? iw_addr : {sweep_iset, pair_slot};

  fpe_ram_64x256 u_imem (
    .clk    (clk),
    .enable (imem_enable),
    .write  (iw_valid),
    .addr   (imem_addr),
    .wdata  (iw_data),
    .rdata  (imem_rdata)
  );

  // Stage 2: i-particle beside the particle copy
  logic [63:0] i_x;
  logic [63:0] i_y;
  logic [63:0] i_z;
  logic [30:0] i_h2;
  logic [15:0] i_self_index;
  logic        i_self_valid;
  logic [63:0] j_x;
  logic [63:0] j_y;
  logic [63:0] j_z;

  always_ff @(posedge gclk[2]) begin
    i_x <= imem_rdata[63:0];
    i_y <= imem_rdata[127:64];
    i_z <= imem_rdata[191:128];
    i_h2 <= imem_rdata[222:192];
    i_self_index <= imem_rdata[239:224];
    i_self_valid <= imem_rdata[240];
  end

  // The head position changes only behind a slot 0 pair.
  logic j_clk;

  fpe_clock_gate u_gate_j (
    .clk     (clk),
    .enable  (valid[1] && head_slot == 4'd0),
    .scan_en (scan_en),
    .gclk    (j_clk)
  );

  fpe_delay #(.W(192), .N(1)) u_j_delay (
    .stage_clk (j_clk),
    .d         ({head_x, head_y, head_z}),
    .q         ({j_x, j_y, j_z})
  );

  // Control along the pipeline: {tag, slot, first, last}, tapped where needed
  logic [7:0] control_1;
  logic [7:0] control_2;
  logic [7:0] control_23;
  logic [7:0] control_28;
  logic [7:0] control_34;
  logic [7:0] control_35;
  logic [7:0] control_36;

  assign control_1 = {head_tag, head_slot, head_first, head_last};

  fpe_delay #(.W(8), .N(1)) u_control_2 (
    .stage_clk (gclk[2]),
    .d         (control_1),
    .q         (control_2)
  );

  fpe_delay_buffer #(.W(8), .N(21)) u_control_23 (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid_in (valid[2]),
    .out_clk  (gclk[23]),
    .d        (control_2),
    .q        (control_23)
  );

  fpe_delay #(.W(8), .N(5)) u_control_28 (
    .stage_clk (gclk[28:24]),
    .d         (control_23),
    .q         (control_28)
  );

  fpe_delay #(.W(8), .N(6)) u_control_34 (
    .stage_clk (gclk[34:29]),
    .d         (control_28),
    .q         (control_34)
  );

  // pre_slot leaves from stage 35, so the last two stages hold true values.
  always_ff @(posedge gclk[35]) begin
    control_35 <= control_34;
  end

  always_ff @(posedge gclk[36]) begin
    control_36 <= control_35;
  end

  // Stage 3: differences and the self test
  logic [63:0] dx_magnitude;
  logic [63:0] dy_magnitude;
  logic [63:0] dz_magnitude;
  logic        dx_negative;
  logic        dy_negative;
  logic        dz_negative;
  logic        dx_zero;
  logic        dy_zero;
  logic        dz_zero;
  logic [15:0] index_2;
  logic        self_3;
  logic [30:0] h2_3;

  fpe_diff #(.W(64)) u_diff_x (
    .clk       (gclk[3]),
    .a         (j_x),
    .b         (i_x),
    .magnitude (dx_magnitude),
    .negative  (dx_negative),
    .zero      (dx_zero)
  );

  fpe_diff #(.W(64)) u_diff_y (
    .clk       (gclk[3]),
    .a         (j_y),
    .b         (i_y),
    .magnitude (dy_magnitude),
    .negative  (dy_negative),
    .zero      (dy_zero)
  );

  fpe_diff #(.W(64)) u_diff_z (
    .clk       (gclk[3]),
    .a         (j_z),
    .b         (i_z),
    .magnitude (dz_magnitude),
    .negative  (dz_negative),
    .zero      (dz_zero)
  );

  assign index_2 = table_entry[control_2[7:6]][15:0];

  always_ff @(posedge gclk[3]) begin
    self_3 <= i_self_valid && (i_self_index == index_2);
    h2_3 <= i_h2;
  end

  // Stages 4 and 5: conversion to float
  logic [31:0] fdx;
  logic [31:0] fdy;
  logic [31:0] fdz;

  fpe_itof #(.W(64), .K(32)) u_itof_x (
    .stage_clk (gclk[5:4]),
    .magnitude (dx_magnitude),
    .negative  (dx_negative),
    .value     (fdx)
  );

  fpe_itof #(.W(64), .K(32)) u_itof_y (
    .stage_clk (gclk[5:4]),
    .magnitude (dy_magnitude),
    .negative  (dy_negative),
    .value     (fdy)
  );

  fpe_itof #(.W(64), .K(32)) u_itof_z (
    .stage_clk (gclk[5:4]),
    .magnitude (dz_magnitude),
    .negative  (dz_negative),
    .value     (fdz)
  );

  // A pair is skipped for its own index, or at zero distance without softening.
  // The skip bit rides in the fd buffer from stage 6 to 32.
  logic skip_4;
  logic skip_5;
  logic skip_32;
  logic skip_35;

  always_ff @(posedge gclk[4]) begin
    skip_4 <= self_3 || (dx_zero && dy_zero && dz_zero && eps2_zero);
  end

  always_ff @(posedge gclk[5]) begin
    skip_5 <= skip_4;
  end

  fpe_delay #(.W(1), .N(3)) u_skip_delay (
    .stage_clk (gclk[35:33]),
    .d         (skip_32),
    .q         (skip_35)
  );

  // Stages 6 and 7: squares
  logic [30:0] square_x;
  logic [30:0] square_y;
  logic [30:0] square_z;

  fpe_fsquare #(.W(24), .SPLIT(1'b1), .STAGES(2)) u_square_x (
    .stage_clk (gclk[7:6]),
    .a         (fdx[30:0]),
    .square    (square_x)
  );

  fpe_fsquare #(.W(24), .SPLIT(1'b1), .STAGES(2)) u_square_y (
    .stage_clk (gclk[7:6]),
    .a         (fdy[30:0]),
    .square    (square_y)
  );

  fpe_fsquare #(.W(24), .SPLIT(1'b1), .STAGES(2)) u_square_z (
    .stage_clk (gclk[7:6]),
    .a         (fdz[30:0]),
    .square    (square_z)
  );

  // Stages 8 to 11: s2
  logic [30:0] square_xy;
  logic [30:0] square_z_late;
  logic [30:0] s2;

  fpe_fsum u_sum_xy (
    .stage_clk (gclk[9:8]),
    .a         (square_x),
    .b         (square_y),
    .sum       (square_xy)
  );

  fpe_delay #(.W(31), .N(2)) u_square_z_delay (
    .stage_clk (gclk[9:8]),
    .d         (square_z),
    .q         (square_z_late)
  );

  fpe_fsum u_sum_xyz (
    .stage_clk (gclk[11:10]),
    .a         (square_xy),
    .b         (square_z_late),
    .sum       (s2)
  );

  // Stage 12: neighbor test on the unsoftened s2
  // Both are magnitudes, and s2 is +0 when zero, so the words compare as
  // integers once an h2 with exponent field 0 counts as zero.
  logic [30:0] h2_11;
  logic        hit_12;
  logic        hit_36;

  fpe_delay_buffer #(.W(31), .N(8)) u_h2_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid_in (valid[3]),
    .out_clk  (gclk[11]),
    .d        (h2_3),
    .q        (h2_11)
  );

  always_ff @(posedge gclk[12]) begin
    hit_12 <= (h2_11[30:23] != 8'd0) && (s2 < h2_11);
  end

  fpe_delay #(.W(1), .N(24)) u_hit_delay (
    .stage_clk (gclk[36:13]),
    .d         (hit_12),
    .q         (hit_36)
  );

  // Stages 12 and 13: softening
  logic [30:0] r2;

  fpe_fsum u_soften (
    .stage_clk (gclk[13:12]),
    .a         (s2),
    .b         (eps2),
    .sum       (r2)
  );

  // Stages 14 to 24: inverse square root
  logic [31:0] y1;

  fpe_rsqrt u_rsqrt (
    .stage_clk (gclk[24:14]),
    .r2        (r2),
    .y1        (y1)
  );

  // Stages 25 to 29: cube
  logic [31:0] mass_24;
  logic [30:0] y1_square;
  logic [31:0] y1_26;
  logic [31:0] y3;

  always_ff @(posedge gclk[24]) begin
    mass_24 <= table_entry[control_23[7:6]][47:16];
  end

  fpe_fsquare #(.W(24), .SPLIT(1'b1), .STAGES(2)) u_y1_square (
    .stage_clk (gclk[26:25]),
    .a         (y1[30:0]),
    .square    (y1_square)
  );

  fpe_delay #(.W(32), .N(2)) u_y1_delay (
    .stage_clk (gclk[26:25]),
    .d         (y1),
    .q         (y1_26)
  );

  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_cube (
    .stage_clk (gclk[29:27]),
    .a         ({1'b0, y1_square}),
    .b         (y1_26),
    .product   (y3)
  );

  // Stages 25 to 32: mass products
  logic [31:0] mr1;
  logic [31:0] mr1_35;
  logic [31:0] mass_29;
  logic [31:0] mr3;

  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_mass_y1 (
    .stage_clk (gclk[27:25]),
    .a         (mass_24),
    .b         (y1),
    .product   (mr1)
  );

  fpe_delay_buffer #(.W(32), .N(8)) u_mr1_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid_in (valid[27]),
    .out_clk  (gclk[35]),
    .d        (mr1),
    .q        (mr1_35)
  );

  always_ff @(posedge gclk[29]) begin
    mass_29 <= table_entry[control_28[7:6]][47:16];
  end

  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_mass_y3 (
    .stage_clk (gclk[32:30]),
    .a         (mass_29),
    .b         (y3),
    .product   (mr3)
  );

  // Stages 33 to 35: force components
  logic [95:0] fd_32;
  logic [31:0] force_x;
  logic [31:0] force_y;
  logic [31:0] force_z;

  fpe_delay_buffer #(.W(97), .N(27)) u_fd_delay (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .valid_in (valid[5]),
    .out_clk  (gclk[32]),
    .d        ({skip_5, fdx, fdy, fdz}),
    .q        ({skip_32, fd_32})
  );

  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_force_x (
    .stage_clk (gclk[35:33]),
    .a         (mr3),
    .b         (fd_32[95:64]),
    .product   (force_x)
  );

  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_force_y (
    .stage_clk (gclk[35:33]),
    .a         (mr3),
    .b         (fd_32[63:32]),
    .product   (force_y)
  );

  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_force_z (
    .stage_clk (gclk[35:33]),
    .a         (mr3),
    .b         (fd_32[31:0]),
    .product   (force_z)
  );

  // Stages 36 and 37: fixed point; a skipped pair converts as zero
  fpe_ftoi #(.K(32)) u_ftoi_x (
    .stage_clk (gclk[37:36]),
    .a         (force_x),
    .clear     (skip_35),
    .value     (out_fx),
    .saturated (out_sat[0])
  );

  fpe_ftoi #(.K(32)) u_ftoi_y (
    .stage_clk (gclk[37:36]),
    .a         (force_y),
    .clear     (skip_35),
    .value     (out_fy),
    .saturated (out_sat[1])
  );

  fpe_ftoi #(.K(32)) u_ftoi_z (
    .stage_clk (gclk[37:36]),
    .a         (force_z),
    .clear     (skip_35),
    .value     (out_fz),
    .saturated (out_sat[2])
  );

  // The potential is -mr1, and neg leaves a zero word as zero.
  fpe_ftoi #(.K(32)) u_ftoi_pot (
    .stage_clk (gclk[37:36]),
    .a         ({~mr1_35[31], mr1_35[30:0]}),
    .clear     (skip_35),
    .value     (out_pot),
    .saturated (out_sat[3])
  );

  // Outputs
  logic skip_36;

  always_ff @(posedge gclk[36]) begin
    skip_36 <= skip_35;
  end

  assign pre_valid = valid[DEPTH-2];
  assign pre_slot = control_35[5:2];
  assign out_valid = valid[DEPTH];

  // The control outputs are reset, so they sit on the free clock with an enable.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_slot <= 4'd0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_hit <= 1'b0;
    end else if (valid[DEPTH-1]) begin
      out_slot <= control_36[5:2];
      out_first <= control_36[1];
      out_last <= control_36[0];
      out_hit <= hit_36 && !skip_36;
    end
  end

  always_ff @(posedge gclk[DEPTH]) begin
    out_index <= table_entry[control_36[7:6]][15:0];
  end

endmodule
