// Broadcast rule of the predictor's pair stream, under the specification's core reset rule
//
// Whenever pair_valid is high with pair_slot other than 0, bc_x, bc_y and bc_z hold their
// values of the cycle before, and pair_valid was high in that cycle. FREE_START drops the
// reset rule, and COVER_CHECK reaches the pairs that the claim is about.
module broadcast_proof #(
  parameter int RESET_CYCLES = 64
) (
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
  input  logic [15:0]  sweep_jbase
);

  logic        jset_busy;
  logic        predict_sat;
  logic        pair_valid;
  logic [3:0]  pair_slot;
  logic        pair_first;
  logic        pair_last;
  logic [63:0] bc_x;
  logic [63:0] bc_y;
  logic [63:0] bc_z;
  logic [31:0] bc_mass;
  logic [15:0] bc_index;

  pred_functional u_pred (
    .clk         (clk),
    .rst         (rst),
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

  // reset rule
  logic [7:0] reset_count = 8'd0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst)
      reset_count <= 8'd0;
    else if (reset_count != 8'(RESET_CYCLES))
      reset_count <= reset_count + 8'd1;
  end

`ifndef FREE_START
  always_comb begin
    if (!started)
      assume (rst);
    if (reset_count != 8'd0 && reset_count != 8'(RESET_CYCLES))
      assume (rst);
  end
`endif

  // values of the cycle before
  logic [63:0] last_x;
  logic [63:0] last_y;
  logic [63:0] last_z;
  logic        last_valid;

  always_ff @(posedge clk) begin
    last_x <= bc_x;
    last_y <= bc_y;
    last_z <= bc_z;
    last_valid <= pair_valid;
  end

`ifndef COVER_CHECK
  always_comb begin
    if (started && pair_valid && pair_slot != 4'd0) begin
      assert (last_valid);
      assert (bc_x == last_x);
      assert (bc_y == last_y);
      assert (bc_z == last_z);
    end
  end
`else
  // the last pair of the first particle, and the second particle's pairs after bc_x has changed
  logic [1:0]  particles = 2'd0;
  logic [63:0] first_x;

  always_ff @(posedge clk) begin
    if (started && !rst && pair_valid && pair_slot == 4'd0 && particles != 2'd3) begin
      particles <= particles + 2'd1;
      if (particles == 2'd0)
        first_x <= bc_x;
    end
  end

  always_comb begin
    cover (started && pair_valid && pair_slot == 4'd15);
    cover (particles == 2'd2 && pair_valid && pair_slot == 4'd1 && bc_x != first_x);
  end
`endif

endmodule
