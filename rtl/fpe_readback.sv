// Readback sequencer: sum packet, then list packet, pushed into the result port
//
// Sum words come from the accumulators' sum registers, which pass the read
// value at readback, a cycle after it lands. When word k of one particle is
// pushed we read register file k for the next particle, so each read has five
// pushes to land and pass and no word waits on a read. The sum word or word
// of stored counts to be pushed is staged in a register a cycle ahead. The
// readback starts a cycle before the sweep's end and waits two cycles longer
// for the first reads, so the packet leaves at the cycle it always did. The
// list packet's stored counts are kept from the count words as they pass,
// with the total list length. List words are fetched three cycles ahead
// through the neighbor unit; a word that reaches the port while it cannot be
// pushed is dropped with those behind it, and the walk restarts from that
// word.
module fpe_readback #(
  parameter int PIPES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 start,
  input  logic [1:0]           iset,
  input  logic [7:0]           engine,

  input  logic [256*PIPES-1:0] sums,
  input  logic [64*PIPES-1:0]  count_words,
  input  logic [63:0]          list_data,

  output logic                 rb_mode,
  output logic [3:0]           rb_slot,
  output logic [5*PIPES-1:0]   rb_read,

  output logic                 list_request,
  output logic                 list_partial,
  output logic [4:0]           list_particle,
  output logic [4:0]           list_word,
  output logic [1:0]           list_fill,

  output logic                 push,
  output logic [63:0]          push_data,
  output logic                 push_last,
  output logic                 push_end,
  input  logic                 push_ready,
  input  logic                 end_moved
);

  localparam int PARTICLES = 16 * PIPES;
  localparam int COUNT_WORDS = 2 * PIPES;
  localparam logic [7:0] KIND_SUM = 8'd1;
  localparam logic [7:0] KIND_LIST = 8'd2;

  // phases, one flag each
  localparam int IDLE = 0;
  localparam int FETCH = 1;
  localparam int LAND = 2;
  localparam int PASS = 3;
  localparam int SUM_HEADER = 4;
  localparam int SUM_WORDS = 5;
  localparam int LIST_HEADER = 6;
  localparam int LIST_COUNTS = 7;
  localparam int LIST_WORDS = 8;
  localparam int DRAIN = 9;
  localparam int PHASES = 10;

  logic [PHASES-1:0] phase;
  logic [4:0]        particle;
  logic [4:0]        component;
  logic [PIPES-1:0]  pipe_hot;
  logic              headroom;
  logic [10:0]       list_total;
  logic [10:0]       list_length;
  logic [10:0]       list_last;
  logic [1:0]        count_index;
  logic [10:0]       list_sent;

  // header fields, copied beside the port
  logic [7:0] header_engine;
  logic [1:0] header_iset;

  always_ff @(posedge clk) begin
    header_engine <= engine;
    header_iset <= iset;
  end

  logic        sum_push;
  logic        last_component;
  logic        last_particle;
  logic [4:0]  particle_next;

  assign last_component = component[4];
  assign last_particle = particle == 5'(PARTICLES - 1);
  assign particle_next = particle + 5'd1;

  // Stored count and list words of each pipeline's count word, registered a
  // cycle after the word passes, which is no later than its push, and of the
  // particle being sent.
  logic [8*PIPES-1:0] stored_pipe;
  logic [6*PIPES-1:0] words_pipe;
  logic [7:0]         stored_now;
  logic [5:0]         words_now;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_count
    logic [19:0] hits;
    logic        full;

    assign hits = count_words[64 * pipe +: 20];
    assign full = |hits[19:7];

    always_ff @(posedge clk) begin
      stored_pipe[8 * pipe +: 8] <= full ? 8'd128 : {1'b0, hits[6:0]};
      words_pipe[6 * pipe +: 6] <= full ? 6'd32 : {1'b0, hits[6:2]} + 6'(|hits[1:0]);
    end
  end

  always_comb begin
    stored_now = '0;
    words_now = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      if (pipe_hot[pipe]) begin
        stored_now = stored_pipe[8 * pipe +: 8];
        words_now = words_pipe[6 * pipe +: 6];
      end
    end
  end

  // stored counts, one byte and clock gate per particle
  logic [8*PARTICLES-1:0] stored;
  logic                   store_count;

  assign store_count = sum_push & last_component;

  for (genvar p = 0; p < PARTICLES; p++) begin : g_stored
    logic       byte_clk;
    logic [7:0] stored_byte;

    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (store_count & (particle == p)),
      .scan_en (scan_en),
      .gclk    (byte_clk)
    );

    always_ff @(posedge byte_clk)
      stored_byte <= stored_now;

    assign stored[8 * p +: 8] = stored_byte;
  end

  // Headroom flags of the sum words, a cycle after each passes; a word is
  // pushed at least a cycle after it passes.
  logic [4*PIPES-1:0] lane_uneven;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_uneven
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [4:0] top;

      assign top = sums[256 * pipe + 64 * lane + 59 +: 5];

      always_ff @(posedge clk)
        lane_uneven[4 * pipe + lane] <= (top != 5'd0) && (top != 5'h1F);
    end
  end

  logic uneven;

  always_comb begin
    uneven = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++)
      for (int lane = 0; lane < 4; lane++)
        uneven = uneven | (pipe_hot[pipe] & component[lane] & lane_uneven[4 * pipe + lane]);
  end

  // next word select and headroom, as the registers take them
  logic [4:0]       component_next;
  logic [PIPES-1:0] pipe_hot_next;
  logic             headroom_next;

  always_comb begin
    component_next = component;
    pipe_hot_next = pipe_hot;
    headroom_next = headroom;
    if (phase[IDLE]) begin
      component_next = 5'd1;
      pipe_hot_next = PIPES'(1);
    end else if (sum_push) begin
      component_next = {component[3:0], component[4]};
      headroom_next = (component[0] ? 1'b0 : headroom) | uneven;
      if (last_component)
        for (int pipe = 0; pipe < PIPES; pipe++)
          pipe_hot_next[pipe] = particle_next[4] == pipe[0];
    end
  end

  // The staged word: the next sum word, chosen by the next one-hot pipeline
  // and component, or in the list packet the next word of stored counts.
  logic [63:0] sum_chosen;
  logic [1:0]  count_index_next;
  logic [63:0] staged_word;

  always_comb begin
    sum_chosen = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < 4; lane++)
        if (pipe_hot_next[pipe] && component_next[lane])
          sum_chosen = sum_chosen | sums[256 * pipe + 64 * lane +: 64];
      if (pipe_hot_next[pipe] && component_next[4])
        sum_chosen = sum_chosen | count_words[64 * pipe +: 64] | {9'd0, headroom_next, 54'd0};
    end
  end

  always_comb begin
    count_index_next = count_index;
    if (phase[IDLE])
      count_index_next = '0;
    else if (push && phase[LIST_COUNTS])
      count_index_next = count_index + 2'd1;
  end

  logic [63:0] counts_chosen;

  always_comb begin
    counts_chosen = '0;
    for (int word = 0; word < COUNT_WORDS; word++)
      if (count_index_next == 2'(word))
        counts_chosen = stored[64 * word +: 64];
  end

  always_ff @(posedge clk) begin
    if (phase[LIST_HEADER] || phase[LIST_COUNTS])
      staged_word <= counts_chosen;
    else
      staged_word <= sum_chosen;
  end

  // read the next particle's copy of the component being pushed
  logic               read_next;
  logic [5*PIPES-1:0] read_strobe;

  assign read_next = sum_push & ~last_particle;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_read
    for (genvar lane = 0; lane < 5; lane++) begin : g_lane
      assign read_strobe[5 * pipe + lane] = read_next & (particle_next[4] == 1'(pipe)) & component[lane];
    end
  end

  // List walk, three cycles from request to word. The stored count of the
  // walked particle is kept in a register. The counts it may take next are
  // chosen apart from the walk's decision, which picks between them last.
  logic [5:0]  walk_particle;
  logic [4:0]  walk_word;
  logic [7:0]  walk_stored;
  logic [5:0]  walk_full;
  logic        walk_partial;
  logic [3:0]  pushes_ahead;
  logic        walk_go;
  logic        issue_ram;
  logic        issue_partial;
  logic        next_particle;
  logic        rewind;

  logic [2:0]  tag_valid;
  logic [4:0]  tag_particle [3];
  logic [4:0]  tag_word [3];

  function automatic logic [7:0] stored_at(input logic [8*PARTICLES-1:0] counts, input logic [5:0] index);
    logic [7:0] count;
    count = '0;
    for (int p = 0; p < PARTICLES; p++)
      if (index == 6'(p))
        count = counts[8 * p +: 8];
    return count;
  endfunction

  (* keep *) logic [7:0] stored_following;
  (* keep *) logic [7:0] stored_rewound;

  assign stored_following = stored_at(stored, walk_particle + 6'd1);
  assign stored_rewound = stored_at(stored, {1'b0, tag_particle[2]});

  assign walk_full = walk_stored[7:2];
  assign walk_partial = |walk_stored[1:0];

  always_comb begin
    pushes_ahead = 4'd0;
    if (phase[LIST_HEADER])
      pushes_ahead = 4'(1 + COUNT_WORDS);
    else if (phase[LIST_COUNTS])
      pushes_ahead = 4'(COUNT_WORDS) - {2'd0, count_index};
  end

  // A list word at the port while the port is full, or before its turn, is
  // dropped with everything behind it and requested again.
  assign rewind = tag_valid[2] & ~(phase[LIST_WORDS] & push_ready);

  assign walk_go = (phase[LIST_HEADER] | phase[LIST_COUNTS] | phase[LIST_WORDS]) & (list_total != 11'd0) &
                   (pushes_ahead <= 4'd3) & (walk_particle != 6'(PARTICLES)) & ~rewind;
  assign issue_ram = walk_go & ({1'b0, walk_word} < walk_full);
  assign issue_partial = walk_go & ~issue_ram & walk_partial;
  assign next_particle = walk_go & (issue_partial | ~walk_partial & ({1'b0, walk_word} + 6'd1 >= walk_full));

  assign list_request = issue_ram;
  assign list_partial = issue_partial;
  assign list_particle = walk_particle[4:0];
  assign list_word = walk_word;
  assign list_fill = walk_stored[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid[0] <= (issue_ram | issue_partial) & ~rewind;
      tag_valid[1] <= tag_valid[0] & ~rewind;
      tag_valid[2] <= tag_valid[1] & ~rewind;
    end
  end

  always_ff @(posedge clk) begin
    tag_particle[0] <= walk_particle[4:0];
    tag_word[0] <= walk_word;
    tag_particle[1] <= tag_particle[0];
    tag_word[1] <= tag_word[0];
    tag_particle[2] <= tag_particle[1];
    tag_word[2] <= tag_word[1];
  end

  always_ff @(posedge clk) begin
    if (phase[SUM_WORDS]) begin
      walk_particle <= '0;
      walk_word <= '0;
      walk_stored <= stored_at(stored, 6'd0);
    end else if (rewind) begin
      walk_particle <= {1'b0, tag_particle[2]};
      walk_word <= tag_word[2];
      walk_stored <= stored_rewound;
    end else if (next_particle) begin
      walk_particle <= walk_particle + 6'd1;
      walk_word <= '0;
      walk_stored <= stored_following;
    end else if (issue_ram) begin
      walk_word <= walk_word + 5'd1;
    end
  end

  // push
  logic        push_valid;
  logic [63:0] sum_header;
  logic [63:0] list_header;
  logic        counts_last;
  logic        words_last;

  assign sum_header = {KIND_SUM, header_engine, 6'd0, header_iset, 8'(PIPES), 32'(80 * PIPES)};
  assign list_header = {KIND_LIST, header_engine, 6'd0, header_iset, 8'(PIPES), 21'd0, list_length};
  assign counts_last = (count_index == 2'(COUNT_WORDS - 1)) & (list_total == 11'd0);
  assign words_last = list_sent == list_last;

  assign push_valid = phase[SUM_HEADER] | phase[SUM_WORDS] | phase[LIST_HEADER] | phase[LIST_COUNTS] |
                      (phase[LIST_WORDS] & tag_valid[2]);
  assign push = push_valid & push_ready;
  assign sum_push = push & phase[SUM_WORDS];

  always_comb begin
    push_data = '0;
    if (phase[SUM_HEADER])
      push_data = push_data | sum_header;
    if (phase[SUM_WORDS] || phase[LIST_COUNTS])
      push_data = push_data | staged_word;
    if (phase[LIST_HEADER])
      push_data = push_data | list_header;
    if (phase[LIST_WORDS])
      push_data = push_data | list_data;
  end

  assign push_last = (phase[SUM_WORDS] & last_component & last_particle) | (phase[LIST_COUNTS] & counts_last) |
                     (phase[LIST_WORDS] & words_last);
  assign push_end = (phase[LIST_COUNTS] & counts_last) | (phase[LIST_WORDS] & words_last);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASES'(1) << IDLE;
      rb_mode <= 1'b0;
      rb_read <= '0;
    end else begin
      rb_read <= read_strobe;
      if (phase[IDLE] && start) begin
        phase <= PHASES'(1) << FETCH;
        rb_mode <= 1'b1;
        rb_read[4:0] <= 5'b11111;
      end
      if (phase[FETCH])
        phase <= PHASES'(1) << LAND;
      if (phase[LAND])
        phase <= PHASES'(1) << PASS;
      if (phase[PASS])
        phase <= PHASES'(1) << SUM_HEADER;
      if (phase[SUM_HEADER] && push)
        phase <= PHASES'(1) << SUM_WORDS;
      if (sum_push && last_component && last_particle)
        phase <= PHASES'(1) << LIST_HEADER;
      if (phase[LIST_HEADER] && push)
        phase <= PHASES'(1) << LIST_COUNTS;
      if (phase[LIST_COUNTS] && push && counts_last)
        phase <= PHASES'(1) << DRAIN;
      else if (phase[LIST_COUNTS] && push && count_index == 2'(COUNT_WORDS - 1))
        phase <= PHASES'(1) << LIST_WORDS;
      if (phase[LIST_WORDS] && push && words_last)
        phase <= PHASES'(1) << DRAIN;
      if (phase[DRAIN] && end_moved) begin
        phase <= PHASES'(1) << IDLE;
        rb_mode <= 1'b0;
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (start)
      rb_slot <= 4'd0;
    else if (sum_push)
      rb_slot <= particle_next[3:0];
  end

  always_ff @(posedge clk) begin
    component <= component_next;
    pipe_hot <= pipe_hot_next;
    headroom <= headroom_next;
    count_index <= count_index_next;
  end

  always_ff @(posedge clk) begin
    if (phase[IDLE]) begin
      particle <= '0;
      list_total <= '0;
      list_length <= 11'(COUNT_WORDS);
      list_last <= '1;
      list_sent <= '0;
    end else if (push) begin
      if (phase[SUM_WORDS]) begin
        if (last_component) begin
          particle <= particle_next;
          list_total <= list_total + 11'(words_now);
          list_length <= list_length + 11'(words_now);
          list_last <= list_last + 11'(words_now);
        end
      end
      if (phase[LIST_WORDS])
        list_sent <= list_sent + 11'd1;
    end
  end

endmodule
