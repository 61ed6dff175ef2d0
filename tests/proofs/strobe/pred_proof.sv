// Miter of the predictor and its mutant under the specification's core reset rule
//
// Four checks read this file. CONTROL_CHECK (the default) proves the facts
// on the sequencer, the strobes and the control outputs. DATA_CHECK assumes
// those and proves that the registers behind each clock gate agree while
// they are live, and with them the broadcast particle and predict_sat.
// PORT_CHECK asserts the ports alone, for a bounded search for a
// difference, and COVER_CHECK reaches the cases that the proof is about.
`ifdef DATA_CHECK
  `define CONTROL_FACT(condition) assume (condition)
  `define DATA_FACT(condition) assert (condition)
  `define PORT_FACT(condition) assume (condition)
  `define OUTPUT_FACT(condition) assert (condition)
`elsif PORT_CHECK
  `define CONTROL_FACT(condition)
  `define DATA_FACT(condition)
  `define PORT_FACT(condition) assert (condition)
  `define OUTPUT_FACT(condition) assert (condition)
`elsif COVER_CHECK
  `define CONTROL_FACT(condition)
  `define DATA_FACT(condition)
  `define PORT_FACT(condition)
  `define OUTPUT_FACT(condition)
`else
  `define CONTROL_FACT(condition) assert (condition)
  `define DATA_FACT(condition)
  `define PORT_FACT(condition) assert (condition)
  `define OUTPUT_FACT(condition)
`endif

module pred_proof #(
  parameter int RESET_CYCLES = 64
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          jw_valid,
  input  logic          jw_set,
  input  logic [1:0]    jw_bank,
  input  logic [7:0]    jw_addr,
  input  logic [127:0]  jw_data,
  input  logic          sweep_start,
  input  logic          sweep_jset,
  input  logic [23:0]   sweep_tblk,
  input  logic [15:0]   sweep_jbase,
  input  logic [1023:0] original_rdata,
  input  logic [1023:0] mutant_rdata
);

  // Index 0 or the low half is the original, index 1 or the high half the mutant.
  logic [1:0]    jset_busy;
  logic [1:0]    predict_sat;
  logic [1:0]    pair_valid;
  logic [7:0]    pair_slot;
  logic [1:0]    pair_first;
  logic [1:0]    pair_last;
  logic [127:0]  bc_x;
  logic [127:0]  bc_y;
  logic [127:0]  bc_z;
  logic [63:0]   bc_mass;
  logic [31:0]   bc_index;
  logic [15:0]   ram_enable;
  logic [15:0]   ram_write;
  logic [127:0]  ram_addr;
  logic [2047:0] ram_wdata;
  logic [2047:0] ram_rdata;
  logic [1:0]    reading;
  logic [1:0]    read_now;
  logic [3:0]    read_set;
  logic [1:0]    sweep_set;
  logic [15:0]   read_addr;
  logic [7:0]    phase;
  logic [1:0]    final_read;
  logic [51:0]   strobe;
  logic [3:0]    capture;
  logic [35:0]   poly_valid;
  logic [1:0]    active;
  logic [15:0]   broadcast_j;
  logic [35:0]   axis;
  logic [27:0]   gate_equal;

  pred_pair u_pair (
    .clk               (clk),
    .rst               (rst),
    .jw_valid          (jw_valid),
    .jw_set            (jw_set),
    .jw_bank           (jw_bank),
    .jw_addr           (jw_addr),
    .jw_data           (jw_data),
    .sweep_start       (sweep_start),
    .sweep_jset        (sweep_jset),
    .sweep_tblk        (sweep_tblk),
    .sweep_jbase       (sweep_jbase),
    .jset_busy         (jset_busy),
    .predict_sat       (predict_sat),
    .pair_valid        (pair_valid),
    .pair_slot         (pair_slot),
    .pair_first        (pair_first),
    .pair_last         (pair_last),
    .bc_x              (bc_x),
    .bc_y              (bc_y),
    .bc_z              (bc_z),
    .bc_mass           (bc_mass),
    .bc_index          (bc_index),
    .ram_enable        (ram_enable),
    .ram_write         (ram_write),
    .ram_addr          (ram_addr),
    .ram_wdata         (ram_wdata),
    .ram_rdata         (ram_rdata),
    .probe_reading     (reading),
    .probe_read_now    (read_now),
    .probe_read_set    (read_set),
    .probe_sweep_set   (sweep_set),
    .probe_read_addr   (read_addr),
    .probe_phase       (phase),
    .probe_final_read  (final_read),
    .probe_strobe      (strobe),
    .probe_capture     (capture),
    .probe_poly_valid  (poly_valid),
    .probe_active      (active),
    .probe_broadcast_j (broadcast_j),
    .probe_axis        (axis),
    .gate_equal        (gate_equal)
  );

  // Reset rule: asserted in the first cycle, and held for RESET_CYCLES
  // cycles whenever asserted
  logic [7:0] reset_count = 8'd0;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst)
      reset_count <= 8'd0;
    else if (reset_count != 8'(RESET_CYCLES))
      reset_count <= reset_count + 8'd1;
  end

  always_comb begin
    if (!started)
      assume (rst);
    if (reset_count != 8'd0 && reset_count != 8'(RESET_CYCLES))
      assume (rst);
  end

  // j-record banks. Both copies use one memory, which only the inputs
  // write. A bank's read data is equal in both copies once both have read
  // the same address in the same cycle, and stays so while neither reads.
  // Until then each copy gets read data of its own.
  logic [7:0] same_data = 8'd0;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       enable_original;
    logic       enable_mutant;
    logic [7:0] addr_original;
    logic [7:0] addr_mutant;

    assign enable_original = ram_enable[bank];
    assign enable_mutant = ram_enable[8 + bank];
    assign addr_original = ram_addr[8*bank +: 8];
    assign addr_mutant = ram_addr[64 + 8*bank +: 8];

    always_ff @(posedge clk) begin
      if (enable_original || enable_mutant)
        same_data[bank] <= enable_original && enable_mutant && addr_original == addr_mutant;
    end

    assign ram_rdata[128*bank +: 128] = original_rdata[128*bank +: 128];
    assign ram_rdata[1024 + 128*bank +: 128] =
      same_data[bank] ? original_rdata[128*bank +: 128] : mutant_rdata[128*bank +: 128];

    always_comb begin
      `CONTROL_FACT(ram_write[bank] == ram_write[8 + bank]);
      if (ram_write[bank]) begin
        `CONTROL_FACT(enable_original && enable_mutant && addr_original == addr_mutant);
        `CONTROL_FACT(ram_wdata[128*bank +: 128] == ram_wdata[1024 + 128*bank +: 128]);
      end
      if (started) begin
        `CONTROL_FACT(enable_original == enable_mutant);
        if (enable_original)
          `CONTROL_FACT(addr_original == addr_mutant);
      end
    end
  end

  // The original's strobes, and the set under sweep as a bank select
  logic [25:0] strobe_original;
  logic [1:0]  set_select;

  assign strobe_original = strobe[25:0];
  assign set_select = sweep_set[0] ? 2'b10 : 2'b01;

  // The original's sequencer as a function of the cycles since its sweep
  // started. A sweep reads j-record j in cycle 16 j, broadcasts it in cycle
  // 16 j + 25 and pairs it in cycles 16 j + 26 to 16 j + 41, so the last
  // pair leaves in cycle 4121.
  logic        start_original;
  logic [12:0] cycle = 13'd0;
  logic [12:0] since_pairs;
  logic [8:0]  broadcasts;

  assign start_original = sweep_start && !active[0];
  assign since_pairs = cycle - 13'd26;
  assign broadcasts = (cycle < 13'd26) ? 9'd0 : 9'(since_pairs[12:4]) + 9'd1;

  always_ff @(posedge clk) begin
    if (rst || start_original)
      cycle <= 13'd0;
    else if (active[0])
      cycle <= cycle + 13'd1;
  end

  always_comb begin
    if (started && active[0]) begin
      `CONTROL_FACT(cycle <= 13'd4121);
      `CONTROL_FACT(reading[0] == (cycle < 13'd4096));
      `CONTROL_FACT(read_now[0] == (cycle < 13'd4096 && cycle[3:0] == 4'd0));
      `CONTROL_FACT(phase[3:0] == ((cycle < 13'd4096) ? cycle[3:0] : 4'd0));
      `CONTROL_FACT(read_addr[7:0] == ((cycle < 13'd4096) ? cycle[11:4] : 8'd255));
      `CONTROL_FACT(read_set[1:0] == ((cycle < 13'd4096) ? set_select : 2'b00));
      `CONTROL_FACT(final_read[0] == (cycle == 13'd4081));
      `CONTROL_FACT(jset_busy[0] == (cycle <= 13'd4081));
      for (int k = 1; k < 26; k++)
        `CONTROL_FACT(strobe_original[k] ==
                      (cycle >= 13'(k) && cycle - 13'(k) <= 13'd4080 && (cycle - 13'(k)) % 13'd16 == 13'd0));
      `CONTROL_FACT(broadcast_j[7:0] == broadcasts[7:0]);
      `CONTROL_FACT(pair_valid[0] == (cycle >= 13'd26));
      `CONTROL_FACT(pair_slot[3:0] == ((cycle >= 13'd26) ? since_pairs[3:0] : 4'd0));
      `CONTROL_FACT(pair_first[0] == (cycle >= 13'd26 && cycle <= 13'd41));
      `CONTROL_FACT(pair_last[0] == (cycle == 13'd4121));
    end
    if (started && !active[0]) begin
      `CONTROL_FACT(!reading[0] && !read_now[0] && read_set[1:0] == 2'b00 && phase[3:0] == 4'd0);
      `CONTROL_FACT(!final_read[0] && !jset_busy[0] && broadcast_j[7:0] == 8'd0);
      `CONTROL_FACT(strobe_original[25:1] == 25'd0 && capture[1:0] == 2'b00);
      `CONTROL_FACT(!pair_valid[0] && pair_slot[3:0] == 4'd0 && !pair_first[0] && !pair_last[0]);
    end
  end

  // Control: equal in both copies after the first cycle, but for the
  // strobes and captures, which the mutant keeps running in a reset until
  // the chain is empty
  always_comb begin
    if (started) begin
      `PORT_FACT(jset_busy[0] == jset_busy[1]);
      `PORT_FACT(pair_valid[0] == pair_valid[1]);
      `PORT_FACT(pair_slot[3:0] == pair_slot[7:4]);
      `PORT_FACT(pair_first[0] == pair_first[1]);
      `PORT_FACT(pair_last[0] == pair_last[1]);
      `CONTROL_FACT(reading[0] == reading[1]);
      `CONTROL_FACT(read_now[0] == read_now[1]);
      `CONTROL_FACT(read_set[1:0] == read_set[3:2]);
      `CONTROL_FACT(sweep_set[0] == sweep_set[1]);
      `CONTROL_FACT(read_addr[7:0] == read_addr[15:8]);
      `CONTROL_FACT(phase[3:0] == phase[7:4]);
      `CONTROL_FACT(final_read[0] == final_read[1]);
      `CONTROL_FACT(poly_valid[17:0] == poly_valid[35:18]);
      `CONTROL_FACT(active[0] == active[1]);
      `CONTROL_FACT(broadcast_j[7:0] == broadcast_j[15:8]);
      if (!rst) begin
        `CONTROL_FACT(strobe[25:1] == strobe[51:27]);
        `CONTROL_FACT(capture[1:0] == capture[3:2]);
      end

      // what the data facts rest on
      `CONTROL_FACT(capture[1:0] == (strobe_original[1] ? set_select : 2'b00));
      if (read_now[0])
        `CONTROL_FACT(read_set[1:0] == set_select);
      if (|strobe_original)
        `CONTROL_FACT(active[0]);
      if (strobe_original[1])
        `CONTROL_FACT(&same_data[4*sweep_set[0] +: 4]);
      for (int k = 0; k < 18; k++)
        `CONTROL_FACT(poly_valid[k] == |strobe_original[k+5 +: 3]);
      for (int k = 0; k < 25; k++) begin
        if (strobe_original[k])
          `CONTROL_FACT(((strobe_original >> (k + 1)) & 26'h7FFF) == 26'd0);
      end
    end
    if (rst && reset_count >= 8'd2)
      `CONTROL_FACT(capture[3:2] == 2'b00);
    for (int k = 1; k < 26; k++) begin
      if (rst && reset_count > 8'(k))
        `CONTROL_FACT(!strobe[26 + k]);
    end
  end

  // Data: the registers behind each clock gate agree from their load to
  // their last use, and the axis tags follow the strobes
  always_comb begin
    if (started) begin
      for (int s = 0; s < 2; s++) begin
        if ((|strobe_original[17:2]) && sweep_set[0] == 1'(s))
          `DATA_FACT(gate_equal[s]);
      end
      if (strobe_original[3])
        `DATA_FACT(gate_equal[2]);
      if (strobe_original[4])
        `DATA_FACT(gate_equal[3]);
      if (|strobe_original[20:5])
        `DATA_FACT(gate_equal[4]);
      for (int k = 0; k < 18; k++) begin
        if (poly_valid[k])
          `DATA_FACT(gate_equal[5 + k]);
        for (int i = 0; i < 3; i++) begin
          if (strobe_original[5 + i + k])
            `DATA_FACT(axis[2*k +: 2] == 2'(i));
        end
      end
      if (|strobe_original[25:16])
        `DATA_FACT(gate_equal[23]);
      for (int a = 0; a < 3; a++) begin
        if (|(strobe_original[25:0] >> (23 + a)))
          `DATA_FACT(gate_equal[24 + a]);
      end
      if (pair_valid[0])
        `DATA_FACT(gate_equal[27]);

      // the ports
      `OUTPUT_FACT(predict_sat[0] == predict_sat[1]);
      if (pair_valid[0]) begin
        `OUTPUT_FACT(bc_x[63:0] == bc_x[127:64]);
        `OUTPUT_FACT(bc_y[63:0] == bc_y[127:64]);
        `OUTPUT_FACT(bc_z[63:0] == bc_z[127:64]);
        `OUTPUT_FACT(bc_mass[31:0] == bc_mass[63:32]);
        `OUTPUT_FACT(bc_index[15:0] == bc_index[31:16]);
      end
    end
  end

`ifdef COVER_CHECK
  // Cases: a reset that cuts a sweep after its first pairs, with strobes in
  // flight that the mutant's chain keeps, and the pairs of the next sweep
  logic paired = 1'b0;
  logic cut = 1'b0;

  always_ff @(posedge clk) begin
    if (started && pair_valid[0])
      paired <= 1'b1;
    if (paired && rst && reset_count == 8'd0 && |strobe_original[24:0])
      cut <= 1'b1;
  end

  always_comb begin
    cover (cut && rst && strobe[25:1] != strobe[51:27]);
    cover (cut && !rst && pair_valid[0]);
  end
`endif

endmodule
