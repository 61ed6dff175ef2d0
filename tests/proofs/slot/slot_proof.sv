// Claims on the engine and its tied mutant: ports and macro pins equal where they are used
module slot_proof #(
  parameter int TIES = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          ld_valid,
  input  logic          ld_last,
  input  logic [127:0]  ld_data,
  input  logic          res_ready,
  input  logic          apb_sel,
  input  logic          apb_enable,
  input  logic          apb_write,
  input  logic [11:0]   apb_addr,
  input  logic [31:0]   apb_wdata,
  input  logic [15:0]   scan_in,
  input  logic [1023:0] record_rd_out,
  input  logic [511:0]  idata_rd_out,
  input  logic [255:0]  list_rd_out,
  input  logic [639:0]  regfile_rdata_out
);

  logic [117:0] outputs_original;
  logic [117:0] outputs_mutant;

  logic [7:0]    record_ce_in_original, record_ce_in_mutant;
  logic [7:0]    record_we_in_original, record_we_in_mutant;
  logic [63:0]   record_addr_in_original, record_addr_in_mutant;
  logic [1023:0] record_wd_in_original, record_wd_in_mutant;

  logic [1:0]    idata_ce_in_original, idata_ce_in_mutant;
  logic [1:0]    idata_we_in_original, idata_we_in_mutant;
  logic [11:0]   idata_addr_in_original, idata_addr_in_mutant;
  logic [511:0]  idata_wd_in_original, idata_wd_in_mutant;

  logic [3:0]    list_ce_in_original, list_ce_in_mutant;
  logic [3:0]    list_we_in_original, list_we_in_mutant;
  logic [31:0]   list_addr_in_original, list_addr_in_mutant;
  logic [255:0]  list_wd_in_original, list_wd_in_mutant;

  logic [9:0]    regfile_ren_in_original, regfile_ren_in_mutant;
  logic [59:0]   regfile_raddr_in_original, regfile_raddr_in_mutant;
  logic [9:0]    regfile_wen_in_original, regfile_wen_in_mutant;
  logic [59:0]   regfile_waddr_in_original, regfile_waddr_in_mutant;
  logic [639:0]  regfile_wdata_in_original, regfile_wdata_in_mutant;
  logic [639:0]  regfile_wmask_in_original, regfile_wmask_in_mutant;

  logic [3:0]      slot_original;
  logic [3:0]      slot_mutant;
  logic            pair_valid;
  logic [TIES-1:0] tie_equal;

  slot_pair u_pair (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .pclk                       (pclk),
    .presetn                    (presetn),
    .ld_valid                   (ld_valid),
    .ld_last                    (ld_last),
    .ld_data                    (ld_data),
    .res_ready                  (res_ready),
    .apb_sel                    (apb_sel),
    .apb_enable                 (apb_enable),
    .apb_write                  (apb_write),
    .apb_addr                   (apb_addr),
    .apb_wdata                  (apb_wdata),
    .scan_in                    (scan_in),
    .outputs_original           (outputs_original),
    .outputs_mutant             (outputs_mutant),
    .record_ce_in_original      (record_ce_in_original),
    .record_ce_in_mutant        (record_ce_in_mutant),
    .record_we_in_original      (record_we_in_original),
    .record_we_in_mutant        (record_we_in_mutant),
    .record_addr_in_original    (record_addr_in_original),
    .record_addr_in_mutant      (record_addr_in_mutant),
    .record_wd_in_original      (record_wd_in_original),
    .record_wd_in_mutant        (record_wd_in_mutant),
    .record_rd_out              (record_rd_out),
    .idata_ce_in_original       (idata_ce_in_original),
    .idata_ce_in_mutant         (idata_ce_in_mutant),
    .idata_we_in_original       (idata_we_in_original),
    .idata_we_in_mutant         (idata_we_in_mutant),
    .idata_addr_in_original     (idata_addr_in_original),
    .idata_addr_in_mutant       (idata_addr_in_mutant),
    .idata_wd_in_original       (idata_wd_in_original),
    .idata_wd_in_mutant         (idata_wd_in_mutant),
    .idata_rd_out               (idata_rd_out),
    .list_ce_in_original        (list_ce_in_original),
    .list_ce_in_mutant          (list_ce_in_mutant),
    .list_we_in_original        (list_we_in_original),
    .list_we_in_mutant          (list_we_in_mutant),
    .list_addr_in_original      (list_addr_in_original),
    .list_addr_in_mutant        (list_addr_in_mutant),
    .list_wd_in_original        (list_wd_in_original),
    .list_wd_in_mutant          (list_wd_in_mutant),
    .list_rd_out                (list_rd_out),
    .regfile_ren_in_original    (regfile_ren_in_original),
    .regfile_ren_in_mutant      (regfile_ren_in_mutant),
    .regfile_raddr_in_original  (regfile_raddr_in_original),
    .regfile_raddr_in_mutant    (regfile_raddr_in_mutant),
    .regfile_wen_in_original    (regfile_wen_in_original),
    .regfile_wen_in_mutant      (regfile_wen_in_mutant),
    .regfile_waddr_in_original  (regfile_waddr_in_original),
    .regfile_waddr_in_mutant    (regfile_waddr_in_mutant),
    .regfile_wdata_in_original  (regfile_wdata_in_original),
    .regfile_wdata_in_mutant    (regfile_wdata_in_mutant),
    .regfile_wmask_in_original  (regfile_wmask_in_original),
    .regfile_wmask_in_mutant    (regfile_wmask_in_mutant),
    .regfile_rdata_out          (regfile_rdata_out),
    .loose_pair_slot_original   (slot_original),
    .loose_pair_slot_mutant     (slot_mutant),
    .probe_pair_valid           (pair_valid),
    .tie_equal                  (tie_equal)
  );

  // SRAM pins: enable always, the rest while enabled
  logic [7:0] record_equal;
  logic [1:0] idata_equal;
  logic [3:0] list_equal;
  logic [1:0] idata_address_equal;

  for (genvar m = 0; m < 8; m++) begin : g_record
    assign record_equal[m] = record_ce_in_original[m] == record_ce_in_mutant[m] && (!record_ce_in_original[m] ||
        record_we_in_original[m] == record_we_in_mutant[m] &&
        record_addr_in_original[8*m +: 8] == record_addr_in_mutant[8*m +: 8] &&
        record_wd_in_original[128*m +: 128] == record_wd_in_mutant[128*m +: 128]);
  end

  // ADDRESS_EVERY_CYCLE claims the i-data addresses equal while the enable is low
  // too, which must fail on mutant 103.
  for (genvar m = 0; m < 2; m++) begin : g_idata
    assign idata_address_equal[m] = idata_addr_in_original[6*m +: 6] == idata_addr_in_mutant[6*m +: 6];
`ifdef ADDRESS_EVERY_CYCLE
    assign idata_equal[m] = idata_ce_in_original[m] == idata_ce_in_mutant[m] && idata_address_equal[m] &&
        (!idata_ce_in_original[m] || idata_we_in_original[m] == idata_we_in_mutant[m] &&
        idata_wd_in_original[256*m +: 256] == idata_wd_in_mutant[256*m +: 256]);
`else
    assign idata_equal[m] = idata_ce_in_original[m] == idata_ce_in_mutant[m] && (!idata_ce_in_original[m] ||
        idata_we_in_original[m] == idata_we_in_mutant[m] && idata_address_equal[m] &&
        idata_wd_in_original[256*m +: 256] == idata_wd_in_mutant[256*m +: 256]);
`endif
  end

  for (genvar m = 0; m < 4; m++) begin : g_list
    assign list_equal[m] = list_ce_in_original[m] == list_ce_in_mutant[m] && (!list_ce_in_original[m] ||
        list_we_in_original[m] == list_we_in_mutant[m] &&
        list_addr_in_original[8*m +: 8] == list_addr_in_mutant[8*m +: 8] &&
        list_wd_in_original[64*m +: 64] == list_wd_in_mutant[64*m +: 64]);
  end

  // register file pins: each port's enable always, its address and data while enabled
  logic [9:0] regfile_equal;

  for (genvar m = 0; m < 10; m++) begin : g_regfile
    assign regfile_equal[m] = regfile_ren_in_original[m] == regfile_ren_in_mutant[m] &&
        regfile_wen_in_original[m] == regfile_wen_in_mutant[m] && (!regfile_ren_in_original[m] ||
        regfile_raddr_in_original[6*m +: 6] == regfile_raddr_in_mutant[6*m +: 6]) && (!regfile_wen_in_original[m] ||
        regfile_waddr_in_original[6*m +: 6] == regfile_waddr_in_mutant[6*m +: 6] &&
        regfile_wdata_in_original[64*m +: 64] == regfile_wdata_in_mutant[64*m +: 64] &&
        regfile_wmask_in_original[64*m +: 64] == regfile_wmask_in_mutant[64*m +: 64]);
  end

  // The mutant's pair_slot is its own register, which may differ from the original's
  // while no pair flows. The first step is any state in which that holds, so the
  // base case checks every claim on every such state, and in its second step that
  // the relation holds again after an edge.
  logic outputs_equal;
  logic slot_related;
  logic tied;

  assign outputs_equal = outputs_original == outputs_mutant;
  assign slot_related = !pair_valid || slot_original == slot_mutant;
  assign tied = &tie_equal;

  initial assume (slot_related);

  // The tied pair follows the two engines exactly until a tie first fails.
  logic faithful = 1'b1;

  always @(posedge clk) begin
    faithful <= faithful && tied;
  end

  // PORT_CHECK asserts the ports and pins alone while every tie has held, for a
  // bounded search for a true difference. COVER_CHECK reaches the cases that the
  // proof is about from any related state, and RESET_COVER the first of them after
  // the specification's power-up reset.
`ifdef PORT_CHECK
  always @* begin
    if (faithful) begin
      assert (outputs_equal);
      assert (&record_equal);
      assert (&idata_equal);
      assert (&list_equal);
      assert (&regfile_equal);
    end
  end
`elsif COVER_CHECK
  logic apart_seen = 1'b0;

  always @(posedge clk) begin
    if (faithful && idata_ce_in_original == 2'b00 && !(&idata_address_equal))
      apart_seen <= 1'b1;
  end

  always @* begin
    cover (faithful && slot_original != slot_mutant && idata_ce_in_original == 2'b00 && !(&idata_address_equal));
    cover (faithful && apart_seen && pair_valid && (&idata_ce_in_original) && (&idata_address_equal));
  end
`elsif RESET_COVER
  // Both resets start together, the core reset for 64 cycles and the APB reset for 4.
  logic [6:0] cycle = '0;

  always @(posedge clk) begin
    if (cycle != 7'd127)
      cycle <= cycle + 7'd1;
  end

  always @* begin
    if (cycle < 7'd64)
      assume (!rst_n);
    if (cycle < 7'd4)
      assume (!presetn);
    cover (faithful && cycle >= 7'd64 && slot_original != slot_mutant && idata_ce_in_original == 2'b00 &&
           !(&idata_address_equal));
  end
`else
  always @* begin
    assert (tied);
    assert (slot_related);
    assert (outputs_equal);
    assert (&record_equal);
    assert (&idata_equal);
    assert (&list_equal);
    assert (&regfile_equal);
  end
`endif

endmodule
