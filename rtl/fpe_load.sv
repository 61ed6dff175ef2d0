// Load port: port registers, two-entry skid buffer and burst parser
//
// Beats land in the port registers and go straight to the parser, or into the
// skid buffer while the parser holds a header whose set cannot open. ld_ready
// is registered and stays high only while the skid buffer is empty, so the two
// beats still in flight when the parser stops always fit. The parser writes
// j-record beats to the predictor one a cycle, and i-records to their pipeline
// as one 256-bit word when the second beat arrives.
module fpe_load #(
  parameter int PIPES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               ld_valid,
  input  logic               ld_last,
  input  logic [127:0]       ld_data,
  output logic               ld_ready,

  input  logic [1:0]         jset_lock,
  input  logic               iset_lock,

  output logic               jw_valid,
  output logic               jw_set,
  output logic [1:0]         jw_bank,
  output logic [7:0]         jw_addr,
  output logic [127:0]       jw_data,

  output logic [PIPES-1:0]   iw_valid,
  output logic [5:0]         iw_addr,
  output logic [255:0]       iw_data,

  output logic [1:0]         open_j,
  output logic [3:0]         open_i,
  output logic [1:0]         busy_j,
  output logic               busy_i,
  output logic               header_present,
  output logic               waiting,
  output logic [15:0]        jbursts,
  output logic [31:0]        ibursts,
  output logic               burst_closed,
  output logic               load_target,
  output logic               load_overrun
);

  localparam int PARTICLES = 16 * PIPES;

  typedef enum logic [1:0] {
    KIND_DISCARD = 2'd0,
    KIND_J       = 2'd1,
    KIND_I       = 2'd2
  } burst_kind_t;

  // Port registers. The header's lock class, a j-set or an i-set, is decoded
  // from the port register, and the skid entries keep it beside their beats,
  // which keeps the skid's header select out of the accept loop.
  logic         port_valid;
  logic         port_last;
  logic [127:0] port_data;
  logic         port_to_j;
  logic         port_to_i;

  // ld_ready drives only the pin, and its copy gates the port register
  logic ready;

  always_ff @(posedge clk) begin
    port_valid <= ld_valid & ready;
    port_last <= ld_last;
    port_data <= ld_data;
  end

  assign port_to_j = port_data[3:1] == 3'b000;
  assign port_to_i = port_data[3:2] == 2'b10;

  // skid buffer
  logic [1:0]   skid_count;
  logic         skid_write;
  logic         skid_read;
  logic [127:0] skid_data [2];
  logic [1:0]   skid_last;
  logic [1:0]   skid_to_j;
  logic [1:0]   skid_to_i;
  logic [1:0]   skid_clk;

  logic         head_valid;
  logic         head_last;
  logic [127:0] head_data;
  logic         head_from_skid;
  logic         accept;
  logic         stall;
  logic         push;
  logic         pop_skid;
  logic [1:0]   skid_count_next;
  logic         skid_empty_next;

  // The header fields and the last flag are chosen by copies of the skid
  // state, so that the wide data select does not load the parser's decisions.
  // Both copies are registers beside the skid count, not decoded from it.
  logic         control_from_skid;
  logic         control_read;
  logic [11:0]  head_header;

  assign head_valid = control_from_skid | port_valid;
  assign head_data = head_from_skid ? skid_data[skid_read] : port_data;
  assign head_header = control_from_skid ? {skid_data[control_read][15:8], skid_data[control_read][3:0]} :
                                           {port_data[15:8], port_data[3:0]};
  assign head_last = control_from_skid ? skid_last[control_read] : port_last;

  // A header holds while its set is locked. The stall is formed for either
  // source of the head, and the source is chosen last.
  logic in_burst;
  logic port_blocked;
  logic skid_blocked;
  logic blocked;
  logic stall_port;
  logic stall_skid;

  assign port_blocked = (port_to_j & jset_lock[port_data[0]]) | (port_to_i & iset_lock);
  assign skid_blocked = (skid_to_j[control_read] & jset_lock[skid_data[control_read][0]]) |
                        (skid_to_i[control_read] & iset_lock);
  assign blocked = control_from_skid ? skid_blocked : port_blocked;
  assign stall_port = ~in_burst & port_blocked;
  assign stall_skid = ~in_burst & skid_blocked;
  assign stall = control_from_skid ? stall_skid : stall_port;

  assign push = port_valid & (control_from_skid | stall);
  assign pop_skid = control_from_skid & ~stall;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop_skid};

  // The skid empties only from one entry that is popped while nothing comes
  // in, and stays empty unless the port's beat stalls.
  assign skid_empty_next = control_from_skid ? (skid_count == 2'd1) & ~port_valid & ~stall_skid :
                                               ~(port_valid & stall_port);

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (skid_write == entry)),
      .scan_en (scan_en),
      .gclk    (skid_clk[entry])
    );

    logic [127:0] entry_data;
    logic         entry_last;
    logic         entry_to_j;
    logic         entry_to_i;

    always_ff @(posedge skid_clk[entry]) begin
      entry_data <= port_data;
      entry_last <= port_last;
      entry_to_j <= port_to_j;
      entry_to_i <= port_to_i;
    end

    assign skid_data[entry] = entry_data;
    assign skid_last[entry] = entry_last;
    assign skid_to_j[entry] = entry_to_j;
    assign skid_to_i[entry] = entry_to_i;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      control_from_skid <= 1'b0;
      head_from_skid <= 1'b0;
      control_read <= 1'b0;
      ready <= 1'b0;
      ld_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      control_from_skid <= ~skid_empty_next;
      head_from_skid <= ~skid_empty_next;
      if (push)
        skid_write <= ~skid_write;
      if (pop_skid) begin
        skid_read <= ~skid_read;
        control_read <= ~control_read;
      end
      ready <= skid_empty_next;
      ld_ready <= skid_empty_next;
    end
  end

  // header decode
  logic [3:0]  target;
  logic [7:0]  first;
  logic        target_j;
  logic        target_i;
  logic        can_open;
  logic        header;
  logic        data_beat;

  assign target = head_header[3:0];
  assign first = head_header[11:4];
  assign target_j = target[3:1] == 3'b000;
  assign target_i = target[3:2] == 2'b10;
  assign can_open = ~blocked;
  assign header = head_valid & ~in_burst;
  assign accept = head_valid & ~stall;
  assign data_beat = head_valid & in_burst;
  assign header_present = header;

  // burst state
  burst_kind_t kind;
  logic [1:0]  set;
  logic [7:0]  record;
  logic [1:0]  beat;
  logic        past_end;
  logic        overrun_seen;

  logic        open_burst;
  logic        close_burst;
  logic        write_j;
  logic        write_i;
  logic        keep_beat0;
  logic        overrun_beat;

  assign open_burst = header & can_open;
  assign close_burst = accept & head_last;
  assign write_j = data_beat & (kind == KIND_J) & ~past_end;
  assign write_i = data_beat & (kind == KIND_I) & ~past_end & beat[0];
  assign keep_beat0 = data_beat & (kind == KIND_I) & ~past_end & ~beat[0];
  assign overrun_beat = data_beat & (kind != KIND_DISCARD) & past_end;

  burst_kind_t header_kind;
  logic [1:0]  header_set;
  logic        closing_kind_j;
  logic        closing_kind_i;
  logic [1:0]  closing_set;

  always_comb begin
    header_kind = KIND_DISCARD;
    if (target_j)
      header_kind = KIND_J;
    else if (target_i)
      header_kind = KIND_I;
  end

  assign header_set = target_j ? {1'b0, target[0]} : target[1:0];
  assign closing_kind_j = header ? (header_kind == KIND_J) : (kind == KIND_J);
  assign closing_kind_i = header ? (header_kind == KIND_I) : (kind == KIND_I);
  assign closing_set = header ? header_set : set;

  // A closed burst is counted a cycle later, from registers. The control
  // unit compares the counts a cycle late, so burst_closed is held through
  // both cycles after the close, until that comparison has seen the new count.
  logic [1:0] closed_j;
  logic [3:0] closed_i;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_burst <= 1'b0;
      open_j <= '0;
      open_i <= '0;
      jbursts <= '0;
      ibursts <= '0;
      load_target <= 1'b0;
      load_overrun <= 1'b0;
      waiting <= 1'b0;
      burst_closed <= 1'b0;
      closed_j <= '0;
      closed_i <= '0;
    end else begin
      for (int count = 0; count < 2; count++)
        closed_j[count] <= close_burst & closing_kind_j & (closing_set[0] == count[0]);
      for (int count = 0; count < 4; count++)
        closed_i[count] <= close_burst & closing_kind_i & (closing_set == count[1:0]);
      burst_closed <= (close_burst & (closing_kind_j | closing_kind_i)) | (|closed_j) | (|closed_i);
      load_target <= open_burst & (header_kind == KIND_DISCARD);
      load_overrun <= overrun_beat & ~overrun_seen;
      waiting <= header & ~can_open;

      if (open_burst && !head_last) begin
        in_burst <= 1'b1;
        if (header_kind == KIND_J)
          open_j[header_set[0]] <= 1'b1;
        if (header_kind == KIND_I)
          open_i[header_set] <= 1'b1;
      end

      if (close_burst && data_beat) begin
        in_burst <= 1'b0;
        open_j <= '0;
        open_i <= '0;
      end

      for (int count = 0; count < 2; count++)
        if (closed_j[count])
          jbursts[8 * count +: 8] <= jbursts[8 * count +: 8] + 8'd1;
      for (int count = 0; count < 4; count++)
        if (closed_i[count])
          ibursts[8 * count +: 8] <= ibursts[8 * count +: 8] + 8'd1;
    end
  end

  // Record position. For j-sets past_end is raised after the last beat of
  // record 255; for i-sets at the header when first is already beyond the
  // set, or after the last particle.
  always_ff @(posedge clk) begin
    if (open_burst) begin
      kind <= header_kind;
      set <= header_set;
      record <= first;
      beat <= 2'd0;
      past_end <= (header_kind == KIND_I) && (first >= 8'(PARTICLES));
      overrun_seen <= 1'b0;
    end else if (data_beat) begin
      if (overrun_beat)
        overrun_seen <= 1'b1;
      if (kind == KIND_J) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          record <= record + 8'd1;
          if (record == 8'd255)
            past_end <= 1'b1;
        end
      end else begin
        beat[0] <= ~beat[0];
        if (beat[0]) begin
          record <= record + 8'd1;
          if (record == 8'(PARTICLES - 1))
            past_end <= 1'b1;
        end
      end
    end
  end

  // write registers
  logic         beat0_clk;
  logic         write_clk;
  logic [127:0] beat0;

  fpe_clock_gate u_beat0_gate (.clk(clk), .enable(keep_beat0), .scan_en(scan_en), .gclk(beat0_clk));
  fpe_clock_gate u_write_gate (.clk(clk), .enable(write_j | write_i), .scan_en(scan_en), .gclk(write_clk));

  always_ff @(posedge beat0_clk)
    beat0 <= head_data;

  always_ff @(posedge write_clk) begin
    jw_data <= head_data;
    jw_set <= set[0];
    jw_bank <= beat;
    jw_addr <= record;
    iw_addr <= {set, record[3:0]};
  end

  assign iw_data = {jw_data, beat0};

  always_ff @(posedge clk) begin
    if (rst) begin
      jw_valid <= 1'b0;
      iw_valid <= '0;
    end else begin
      jw_valid <= write_j;
      for (int pipe = 0; pipe < PIPES; pipe++)
        iw_valid[pipe] <= write_i & (record[4] == pipe[0]);
    end
  end

  // a burst counts as busy until its last write has left the port
  assign busy_j[0] = open_j[0] | (jw_valid & ~jw_set);
  assign busy_j[1] = open_j[1] | (jw_valid & jw_set);
  assign busy_i = (|open_i) | (|iw_valid);

endmodule
