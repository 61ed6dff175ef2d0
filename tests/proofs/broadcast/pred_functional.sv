// The predictor alone in functional mode, for the broadcast proof
module pred_functional (
  input  logic         clk,
  input  logic         rst,
  input  logic         jw_valid,
  input  logic         jw_set,
  input  logic [1:0]   jw_bank,
  input  logic [7:0]   jw_addr,
  input  logic [127:0] jw_data,
  input  logic         sweep_start,
  input  logic         sweep_jset,
  input  logic [23:0]  sweep_tblk,
  input  logic [15:0]  sweep_jbase,
  output logic         jset_busy,
  output logic         predict_sat,
  output logic         pair_valid,
  output logic [3:0]   pair_slot,
  output logic         pair_first,
  output logic         pair_last,
  output logic [63:0]  bc_x,
  output logic [63:0]  bc_y,
  output logic [63:0]  bc_z,
  output logic [31:0]  bc_mass,
  output logic [15:0]  bc_index
);

  fpe_pred u_pred (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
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

endmodule
