// Neighbor unit: count words, list gathers and list banks for each pipeline
//
// The count word of a pair's slot is read at pre_slot and lands in a register
// beside the pair's result, as zero in the first pass of a clearing sweep; we
// update it in one cycle and write it back on the next, with the accumulators'
// overflow flag of the same pair. A stored hit shifts the index into the
// slot's gather, and every fourth one writes the gathered word to the slot's
// list bank. At readback the readback sequencer reads count words, which reach
// it through the update register, and list words through the same ports,
// three cycles from its request to the word, and takes a slot's unfinished
// word from its gather with unused entries set to all ones.
module fpe_nbr #(
  parameter int PIPES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [1:0]          sweep_iset,
  input  logic                sweep_clear,

  input  logic [PIPES-1:0]    pre_valid,
  input  logic [4*PIPES-1:0]  pre_slot,
  input  logic [PIPES-1:0]    out_valid,
  input  logic [4*PIPES-1:0]  out_slot,
  input  logic [PIPES-1:0]    out_last,
  input  logic [PIPES-1:0]    out_hit,
  input  logic [16*PIPES-1:0] out_index,
  input  logic [4*PIPES-1:0]  out_sat,
  input  logic [PIPES-1:0]    acc_overflow,

  input  logic                rb_mode,
  input  logic [3:0]          rb_slot,
  input  logic [PIPES-1:0]    count_read,
  output logic [64*PIPES-1:0] count_word,

  input  logic                list_request,
  input  logic                list_partial,
  input  logic [4:0]          list_particle,
  input  logic [4:0]          list_word,
  input  logic [1:0]          list_fill,
  output logic [63:0]         list_data
);

  // count word fields
  localparam int HITS_BITS = 20;
  localparam int STATE_BITS = 26;

  function automatic logic [63:0] count_expand(input logic [STATE_BITS-1:0] state);
    logic [63:0] word;
    word = '0;
    word[19:0] = state[19:0];
    word[24] = state[20];
    word[29] = state[21];
    word[34] = state[22];
    word[39] = state[23];
    word[44] = state[24];
    word[49] = state[25];
    return word;
  endfunction

  function automatic logic [STATE_BITS-1:0] count_pack(input logic [63:0] word);
    return {word[49], word[44], word[39], word[34], word[29], word[24], word[19:0]};
  endfunction

  function automatic logic [63:0] partial_word(input logic [47:0] entries, input logic [1:0] fill);
    logic [63:0] word;
    case (fill)
      2'd1:    word = {48'hFFFF_FFFF_FFFF, entries[47:32]};
      2'd2:    word = {32'hFFFF_FFFF, entries[47:16]};
      default: word = {16'hFFFF, entries};
    endcase
    return word;
  endfunction

  // readback tags, three stages from request to word
  logic [PIPES-1:0] a_partial;
  logic [3:0]       a_slot;
  logic [1:0]       a_fill;
  logic [PIPES-1:0] b_partial;
  logic [1:0]       b_fill;
  logic [3*PIPES-1:0] c_source;

  logic [2*PIPES-1:0] list_ce;
  logic [2*PIPES-1:0] ram_captured;
  logic [64*PIPES-1:0] list_wdata;
  logic [128*PIPES-1:0] ram_words;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_partial <= '0;
      b_partial <= '0;
      ram_captured <= '0;
      c_source <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++)
        a_partial[pipe] <= list_partial & (list_particle[4] == pipe[0]);
      b_partial <= a_partial;
      ram_captured <= list_ce & {2 * PIPES{rb_mode}};
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        c_source[3 * pipe] <= ram_captured[2 * pipe];
        c_source[3 * pipe + 1] <= ram_captured[2 * pipe + 1];
        c_source[3 * pipe + 2] <= b_partial[pipe];
      end
    end
  end

  always_ff @(posedge clk) begin
    a_slot <= list_particle[3:0];
    a_fill <= list_fill;
    b_fill <= a_fill;
  end

  always_comb begin
    list_data = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (c_source[3 * pipe])
        list_data = list_data | ram_words[128 * pipe +: 64];
      if (c_source[3 * pipe + 1])
        list_data = list_data | ram_words[128 * pipe + 64 +: 64];
      if (c_source[3 * pipe + 2])
        list_data = list_data | list_wdata[64 * pipe +: 64];
    end
  end

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe

    // Sweep and readback controls, copied beside the lane tail. They change
    // long before the copies are used.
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

    always_ff @(posedge clk) begin
      if (rst)
        leading <= 1'b1;
      else if (out_valid[pipe] && out_last[pipe])
        leading <= 1'b1;
      else if (pre_valid[pipe] && pre_slot[4 * pipe +: 4] == 4'd15)
        leading <= 1'b0;
    end

    // Count register file. The read register and the update register share
    // one clock gate, open while data lands, a pair is counted or a readback
    // runs; the read data holds between reads.
    logic [5:0]            count_raddr;
    logic                  count_rread;
    logic [63:0]           count_rdata;
    logic                  count_read_d;
    logic                  count_zero;
    logic                  count_clk;
    logic [STATE_BITS-1:0] count_state;

    assign count_rread = pre_valid[pipe] | count_read[pipe];
    assign count_raddr = {iset_here, rb_mode ? rb_slot : pre_slot[4 * pipe +: 4]};

    always_ff @(posedge clk) begin
      count_read_d <= count_rread;
      count_zero <= pre_valid[pipe] & leading & clear_here;
    end

    fpe_clock_gate u_count_gate (
      .clk     (clk),
      .enable  (count_read_d | out_valid[pipe] | rb_here),
      .scan_en (scan_en),
      .gclk    (count_clk)
    );

    always_ff @(posedge count_clk)
      count_state <= count_zero ? '0 : count_pack(count_rdata);

    // count update
    logic                  valid;
    logic [3:0]            slot;
    logic [15:0]           index;
    logic [HITS_BITS-1:0]  hits;
    logic                  hit;
    logic                  stored_full;
    logic                  store;
    logic                  word_done;
    logic [STATE_BITS-1:0] count_next;

    assign valid = out_valid[pipe];
    assign slot = out_slot[4 * pipe +: 4];
    assign index = out_index[16 * pipe +: 16];
    assign hits = count_state[HITS_BITS-1:0];

    // The hit count plus one takes its carries from a prefix of five levels,
    // kept so that synthesis does not build a chain of them, which the clock
    // tree and hold repair leave too little time for after layout.
    (* keep *) logic [HITS_BITS-1:0] ones [6];
    logic [HITS_BITS-1:0] hits_up;
    logic                 saturated;

    assign ones[0] = hits;

    for (genvar level = 0; level < 5; level++) begin : g_ones
      for (genvar bit_index = 0; bit_index < HITS_BITS; bit_index++) begin : g_bit
        if (bit_index >= (1 << level)) begin : g_join
          assign ones[level + 1][bit_index] = ones[level][bit_index] & ones[level][bit_index - (1 << level)];
        end else begin : g_pass
          assign ones[level + 1][bit_index] = ones[level][bit_index];
        end
      end
    end

    assign hits_up = hits ^ {ones[5][HITS_BITS-2:0], 1'b1};
    assign saturated = ones[5][HITS_BITS-1];

    assign hit = valid & out_hit[pipe];
    assign stored_full = |hits[HITS_BITS-1:7];
    assign store = hit & ~stored_full;
    assign word_done = store & (hits[1:0] == 2'd3);

    assign count_next[HITS_BITS-1:0] = (hit && !saturated) ? hits_up : hits;
    assign count_next[20] = count_state[20] | (hit & stored_full);
    assign count_next[24:21] = count_state[24:21] | (out_sat[4 * pipe +: 4] & {4{valid}});
    assign count_next[25] = count_state[25];

    // The update register takes the next count under the same gate. At
    // readback, without pairs, it passes the read count a cycle later and is
    // the readback's count word, which keeps the long wires to the readback
    // off the update.
    logic                  count_write;
    logic [5:0]            count_waddr;
    logic [STATE_BITS-1:0] count_wstate;

    always_ff @(posedge count_clk) begin
      count_wstate <= count_next;
      count_waddr <= {iset_here, slot};
    end

    assign count_word[64 * pipe +: 64] = count_expand(count_wstate);

    logic [63:0] count_wdata;

    assign count_wdata = count_expand(count_wstate) | {14'd0, acc_overflow[pipe], 49'd0};

    always_ff @(posedge clk) begin
      if (rst)
        count_write <= 1'b0;
      else
        count_write <= valid;
    end

    fpe_rf_64x64 u_count (
      .clk   (clk),
      .read  (count_rread),
      .raddr (count_raddr),
      .rdata (count_rdata),
      .write (count_write),
      .waddr (count_waddr),
      .wdata (count_wdata)
    );

    // Gathers, one clock gate each. The gather of the coming pair's slot, or
    // of the readback's slot, is chosen a cycle ahead into a register; a
    // slot's gather changes only with that slot's pairs, 16 apart.
    logic [3:0]  slot_soon;
    logic        valid_soon;
    logic [15:0] slot_hot;
    logic [3:0]  chosen_slot;
    logic [47:0] gathered [16];
    logic [47:0] gather_chosen;
    logic        chosen_clk;

    assign chosen_slot = rb_here ? a_slot : slot_soon;

    always_ff @(posedge clk) begin
      slot_soon <= pre_slot[4 * pipe +: 4];
      valid_soon <= pre_valid[pipe];
      slot_hot <= 16'd1 << slot_soon;
    end

    for (genvar entry = 0; entry < 16; entry++) begin : g_slot
      fpe_gather u_gather (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (store & slot_hot[entry]),
        .index   (index),
        .entries (gathered[entry])
      );
    end

    fpe_clock_gate u_chosen_gate (
      .clk     (clk),
      .enable  (valid_soon | rb_here),
      .scan_en (scan_en),
      .gclk    (chosen_clk)
    );

    always_ff @(posedge chosen_clk)
      gather_chosen <= gathered[chosen_slot];

    // list bank inputs: gathered word in a sweep, read address at readback
    logic        read_here;
    logic [1:0]  bank_ce;
    logic        bank_we;
    logic [7:0]  bank_addr;
    logic        wdata_clk;

    assign read_here = list_request & (list_particle[4] == pipe);

    fpe_clock_gate u_wdata_gate (
      .clk     (clk),
      .enable  (word_done | b_partial[pipe]),
      .scan_en (scan_en),
      .gclk    (wdata_clk)
    );

    logic [63:0] bank_wdata;

    always_ff @(posedge wdata_clk) begin
      if (rb_here)
        bank_wdata <= partial_word(gather_chosen, b_fill);
      else
        bank_wdata <= {index, gather_chosen};
    end

    assign list_wdata[64 * pipe +: 64] = bank_wdata;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce <= '0;
        bank_we <= 1'b0;
      end else begin
        bank_ce[0] <= (word_done & ~slot[3]) | (read_here & ~list_particle[3]);
        bank_ce[1] <= (word_done & slot[3]) | (read_here & list_particle[3]);
        bank_we <= word_done;
      end
    end

    always_ff @(posedge clk) begin
      if (word_done)
        bank_addr <= {slot[2:0], hits[6:2]};
      else if (read_here)
        bank_addr <= {list_particle[2:0], list_word};
    end

    assign list_ce[2 * pipe +: 2] = bank_ce;

    // list banks, slots 0 to 7 and 8 to 15
    logic [63:0] low_rdata;
    logic [63:0] high_rdata;
    logic        low_clk;
    logic        high_clk;

    fpe_ram_256x64 u_list_lo (
      .clk    (clk),
      .enable (bank_ce[0]),
      .write  (bank_we),
      .addr   (bank_addr),
      .wdata  (bank_wdata),
      .rdata  (low_rdata)
    );

    fpe_ram_256x64 u_list_hi (
      .clk    (clk),
      .enable (bank_ce[1]),
      .write  (bank_we),
      .addr   (bank_addr),
      .wdata  (bank_wdata),
      .rdata  (high_rdata)
    );

    fpe_clock_gate u_low_gate (.clk(clk), .enable(ram_captured[2 * pipe]), .scan_en(scan_en), .gclk(low_clk));
    fpe_clock_gate u_high_gate (.clk(clk), .enable(ram_captured[2 * pipe + 1]), .scan_en(scan_en), .gclk(high_clk));

    logic [63:0] low_word;
    logic [63:0] high_word;

    always_ff @(posedge low_clk)
      low_word <= low_rdata;

    always_ff @(posedge high_clk)
      high_word <= high_rdata;

    assign ram_words[128 * pipe +: 128] = {high_word, low_word};

  end

endmodule
