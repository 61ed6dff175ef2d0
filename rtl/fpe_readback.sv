// Readback sequencer: sum packet, then list packet, pushed into the result port
//
// Sum words come from the accumulators' read registers. When word k of one
// particle is pushed we read register file k for the next particle, so each
// read has five pushes to land and no word waits on a read. The list packet's
// stored counts are kept from the count words as they pass, with the total
// list length. List words are fetched three cycles ahead through the neighbor
// unit; a word that reaches the port while it cannot be pushed is dropped
// with those behind it, and the walk restarts from that word.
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
  localparam int SUM_HEADER = 2;
  localparam int SUM_WORDS = 3;
  localparam int LIST_HEADER = 4;
  localparam int LIST_COUNTS = 5;
  localparam int LIST_WORDS = 6;
  localparam int DRAIN = 7;

  logic [7:0]  phase;
  logic [4:0]  particle;
  logic [4:0]  component;
  logic [PIPES-1:0] pipe_hot;
  logic        headroom;
  logic [10:0] list_total;
  logic [1:0]  count_index;
  logic [10:0] list_sent;

  logic        sum_push;
  logic        last_component;
  logic        last_particle;
  logic [4:0]  particle_next;

  assign last_component = component[4];
  assign last_particle = particle == 5'(PARTICLES - 1);
  assign particle_next = particle + 5'd1;

  // Stored count and list words of each pipeline's count word, and of the
  // particle being sent. A count word lands at least four cycles before it is
  // pushed, so these registers are ready in time and keep the list length's
  // adder and the stored bytes' inputs short.
  logic [8*PIPES-1:0] stored_pipe;
  logic [6*PIPES-1:0] words_pipe;
  logic [7:0]         stored_now;
  logic [5:0]         words_now;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_count
    logic [19:0] hits;
    logic [7:0]  stored;

    assign hits = count_words[64 * pipe +: 20];
    assign stored = (|hits[19:7]) ? 8'd128 : {1'b0, hits[6:0]};

    always_ff @(posedge clk) begin
      stored_pipe[8 * pipe +: 8] <= stored;
      words_pipe[6 * pipe +: 6] <= 6'((stored + 8'd3) >> 2);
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

  logic [7:0] stored_sent;
  logic [5:0] words_sent;

  always_ff @(posedge clk) begin
    stored_sent <= stored_now;
    words_sent <= words_now;
  end

  // sum words, chosen by the one-hot pipeline and component
  logic [63:0] sum_word;
  logic        uneven;

  always_comb begin
    sum_word = '0;
    uneven = 1'b0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pipe_hot[pipe] && component[lane]) begin
          sum_word = sum_word | sums[256 * pipe + 64 * lane +: 64];
          uneven = uneven | (sums[256 * pipe + 64 * lane + 59 +: 5] != 5'd0 && sums[256 * pipe + 64 * lane + 59 +: 5] != 5'h1F);
        end
      end
      if (pipe_hot[pipe] && component[4])
        sum_word = sum_word | count_words[64 * pipe +: 64] | {9'd0, headroom, 54'd0};
    end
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
      stored_byte <= stored_sent;

    assign stored[8 * p +: 8] = stored_byte;
  end

  // list walk, three cycles from request to word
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

  assign walk_stored = stored[8 * walk_particle[4:0] +: 8];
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
    end else if (rewind) begin
      walk_particle <= {1'b0, tag_particle[2]};
      walk_word <= tag_word[2];
    end else if (next_particle) begin
      walk_particle <= walk_particle + 6'd1;
      walk_word <= '0;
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

  assign sum_header = {KIND_SUM, engine, 6'd0, iset, 8'(PIPES), 32'(80 * PIPES)};
  assign list_header = {KIND_LIST, engine, 6'd0, iset, 8'(PIPES), 21'd0, list_total + 11'(COUNT_WORDS)};
  assign counts_last = (count_index == 2'(COUNT_WORDS - 1)) & (list_total == 11'd0);
  assign words_last = list_sent == list_total - 11'd1;

  assign push_valid = phase[SUM_HEADER] | phase[SUM_WORDS] | phase[LIST_HEADER] | phase[LIST_COUNTS] |
                      (phase[LIST_WORDS] & tag_valid[2]);
  assign push = push_valid & push_ready;
  assign sum_push = push & phase[SUM_WORDS];

  always_comb begin
    push_data = '0;
    if (phase[SUM_HEADER])
      push_data = push_data | sum_header;
    if (phase[SUM_WORDS])
      push_data = push_data | sum_word;
    if (phase[LIST_HEADER])
      push_data = push_data | list_header;
    if (phase[LIST_COUNTS])
      push_data = push_data | stored[64 * count_index +: 64];
    if (phase[LIST_WORDS])
      push_data = push_data | list_data;
  end

  assign push_last = (phase[SUM_WORDS] & last_component & last_particle) | (phase[LIST_COUNTS] & counts_last) |
                     (phase[LIST_WORDS] & words_last);
  assign push_end = (phase[LIST_COUNTS] & counts_last) | (phase[LIST_WORDS] & words_last);

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 8'd1 << IDLE;
      rb_mode <= 1'b0;
      rb_read <= '0;
    end else begin
      rb_read <= read_strobe;
      if (phase[IDLE] && start) begin
        phase <= 8'd1 << FETCH;
        rb_mode <= 1'b1;
        rb_read[4:0] <= 5'b11111;
      end
      if (phase[FETCH])
        phase <= 8'd1 << SUM_HEADER;
      if (phase[SUM_HEADER] && push)
        phase <= 8'd1 << SUM_WORDS;
      if (sum_push && last_component && last_particle)
        phase <= 8'd1 << LIST_HEADER;
      if (phase[LIST_HEADER] && push)
        phase <= 8'd1 << LIST_COUNTS;
      if (phase[LIST_COUNTS] && push && counts_last)
        phase <= 8'd1 << DRAIN;
      else if (phase[LIST_COUNTS] && push && count_index == 2'(COUNT_WORDS - 1))
        phase <= 8'd1 << LIST_WORDS;
      if (phase[LIST_WORDS] && push && words_last)
        phase <= 8'd1 << DRAIN;
      if (phase[DRAIN] && end_moved) begin
        phase <= 8'd1 << IDLE;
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
    if (phase[IDLE]) begin
      particle <= '0;
      component <= 5'd1;
      pipe_hot <= PIPES'(1);
      list_total <= '0;
      count_index <= '0;
      list_sent <= '0;
    end else if (push) begin
      if (phase[SUM_WORDS]) begin
        headroom <= (component[0] ? 1'b0 : headroom) | uneven;
        component <= {component[3:0], component[4]};
        if (last_component) begin
          particle <= particle_next;
          for (int pipe = 0; pipe < PIPES; pipe++)
            pipe_hot[pipe] <= particle_next[4] == pipe[0];
          list_total <= list_total + 11'(words_sent);
        end
      end
      if (phase[LIST_COUNTS])
        count_index <= count_index + 2'd1;
      if (phase[LIST_WORDS])
        list_sent <= list_sent + 11'd1;
    end
  end

endmodule
