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

  typedef enum logic [2:0] {
    PHASE_IDLE        = 3'd0,
    PHASE_FETCH       = 3'd1,
    PHASE_SUM_HEADER  = 3'd2,
    PHASE_SUM_WORDS   = 3'd3,
    PHASE_LIST_HEADER = 3'd4,
    PHASE_LIST_COUNTS = 3'd5,
    PHASE_LIST_WORDS  = 3'd6,
    PHASE_DRAIN       = 3'd7
  } phase_t;

  phase_t      phase;
  logic [4:0]  particle;
  logic [2:0]  component;
  logic        headroom;
  logic [10:0] list_total;
  logic [1:0]  count_index;
  logic [10:0] list_sent;

  // sum words
  logic        pipe_sel;
  logic [63:0] sum_word;
  logic [63:0] count_with_headroom;
  logic [19:0] hits;
  logic [7:0]  stored_now;
  logic [5:0]  words_now;
  logic        uneven;
  logic [4:0]  particle_next;

  assign pipe_sel = (PIPES == 2) ? particle[4] : 1'b0;
  assign hits = count_words[64 * pipe_sel +: 20];
  assign stored_now = (|hits[19:7]) ? 8'd128 : {1'b0, hits[6:0]};
  assign words_now = 6'((stored_now + 8'd3) >> 2);
  assign count_with_headroom = count_words[64 * pipe_sel +: 64] | {9'd0, headroom, 54'd0};
  assign sum_word = (component == 3'd4) ? count_with_headroom : sums[256 * pipe_sel + 64 * component[1:0] +: 64];
  assign uneven = ~(&push_data[63:59]) & (|push_data[63:59]);
  assign particle_next = particle + 5'd1;

  // read the next particle's copy of the component being pushed
  logic             read_next;
  logic [5*PIPES-1:0] read_strobe;

  assign read_next = push & (phase == PHASE_SUM_WORDS) & (particle != 5'(PARTICLES - 1));

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_read
    for (genvar lane = 0; lane < 5; lane++) begin : g_lane
      assign read_strobe[5 * pipe + lane] = read_next & (particle_next[4] == 1'(pipe)) & (component == 3'(lane));
    end
  end

  // stored counts, one byte and clock gate per particle
  logic [8*PARTICLES-1:0] stored;
  logic                   store_count;

  assign store_count = push & (phase == PHASE_SUM_WORDS) & (component == 3'd4);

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
    if (phase == PHASE_LIST_HEADER)
      pushes_ahead = 4'(1 + COUNT_WORDS);
    else if (phase == PHASE_LIST_COUNTS)
      pushes_ahead = 4'(COUNT_WORDS) - {2'd0, count_index};
  end

  // A list word at the port while the port is full, or before its turn, is
  // dropped with everything behind it and requested again.
  assign rewind = tag_valid[2] & ~((phase == PHASE_LIST_WORDS) & push_ready);

  assign walk_go = ((phase == PHASE_LIST_HEADER) | (phase == PHASE_LIST_COUNTS) | (phase == PHASE_LIST_WORDS)) &
                   (list_total != 11'd0) & (pushes_ahead <= 4'd3) & (walk_particle != 6'(PARTICLES)) & ~rewind;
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
    if (phase == PHASE_SUM_WORDS) begin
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
  logic push_valid;
  logic [63:0] sum_header;
  logic [63:0] list_header;

  assign sum_header = {KIND_SUM, engine, 6'd0, iset, 8'(PIPES), 32'(80 * PIPES)};
  assign list_header = {KIND_LIST, engine, 6'd0, iset, 8'(PIPES), 21'd0, list_total + 11'(COUNT_WORDS)};

  always_comb begin
    push_valid = 1'b0;
    push_data = '0;
    push_last = 1'b0;
    push_end = 1'b0;
    case (phase)
      PHASE_SUM_HEADER: begin
        push_valid = 1'b1;
        push_data = sum_header;
      end
      PHASE_SUM_WORDS: begin
        push_valid = 1'b1;
        push_data = sum_word;
        push_last = (component == 3'd4) & (particle == 5'(PARTICLES - 1));
      end
      PHASE_LIST_HEADER: begin
        push_valid = 1'b1;
        push_data = list_header;
      end
      PHASE_LIST_COUNTS: begin
        push_valid = 1'b1;
        push_data = stored[64 * count_index +: 64];
        push_last = (count_index == 2'(COUNT_WORDS - 1)) & (list_total == 11'd0);
        push_end = push_last;
      end
      PHASE_LIST_WORDS: begin
        push_valid = tag_valid[2];
        push_data = list_data;
        push_last = list_sent == list_total - 11'd1;
        push_end = push_last;
      end
      default: begin
        push_valid = 1'b0;
      end
    endcase
  end

  assign push = push_valid & push_ready;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      rb_mode <= 1'b0;
      rb_read <= '0;
    end else begin
      rb_read <= read_strobe;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_FETCH;
            rb_mode <= 1'b1;
            rb_read[4:0] <= 5'b11111;
          end
        end
        PHASE_FETCH: begin
          phase <= PHASE_SUM_HEADER;
        end
        PHASE_SUM_HEADER: begin
          if (push)
            phase <= PHASE_SUM_WORDS;
        end
        PHASE_SUM_WORDS: begin
          if (push && component == 3'd4 && particle == 5'(PARTICLES - 1))
            phase <= PHASE_LIST_HEADER;
        end
        PHASE_LIST_HEADER: begin
          if (push)
            phase <= PHASE_LIST_COUNTS;
        end
        PHASE_LIST_COUNTS: begin
          if (push && push_last)
            phase <= PHASE_DRAIN;
          else if (push && count_index == 2'(COUNT_WORDS - 1))
            phase <= PHASE_LIST_WORDS;
        end
        PHASE_LIST_WORDS: begin
          if (push && push_last)
            phase <= PHASE_DRAIN;
        end
        PHASE_DRAIN: begin
          if (end_moved) begin
            phase <= PHASE_IDLE;
            rb_mode <= 1'b0;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (start)
      rb_slot <= 4'd0;
    else if (push && phase == PHASE_SUM_WORDS)
      rb_slot <= particle_next[3:0];
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_IDLE) begin
      particle <= '0;
      component <= '0;
      list_total <= '0;
      count_index <= '0;
      list_sent <= '0;
    end else if (push) begin
      if (phase == PHASE_SUM_WORDS) begin
        headroom <= ((component == 3'd0) ? 1'b0 : headroom) | uneven;
        if (component == 3'd4) begin
          component <= '0;
          particle <= particle_next;
          list_total <= list_total + 11'(words_now);
        end else begin
          component <= component + 3'd1;
        end
      end
      if (phase == PHASE_LIST_COUNTS)
        count_index <= count_index + 2'd1;
      if (phase == PHASE_LIST_WORDS)
        list_sent <= list_sent + 11'd1;
    end
  end

endmodule
