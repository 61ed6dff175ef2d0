// Unit bench of the neighbor and accumulate units: sweeps from a scripted pair stream, packets checked word by word
`timescale 1ns/1ps
module acc_tb;

  parameter int PIPES = 2;
  localparam int PARTICLES = 16 * PIPES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.37 clk = ~clk;

  // stimulus state
  logic [1:0]          sweep_iset = '0;
  logic                sweep_clear = 1'b0;
  logic [7:0]          sweep_engine = '0;
  logic                sweep_readback = 1'b0;
  logic                sweep_end;
  logic                readback_end;
  logic [PIPES-1:0]    pre_valid = '0;
  logic [4*PIPES-1:0]  pre_slot = '0;
  logic [PIPES-1:0]    out_valid = '0;
  logic [4*PIPES-1:0]  out_slot = '0;
  logic [PIPES-1:0]    out_last = '0;
  logic [64*PIPES-1:0] out_fx = '0;
  logic [64*PIPES-1:0] out_fy = '0;
  logic [64*PIPES-1:0] out_fz = '0;
  logic [64*PIPES-1:0] out_pot = '0;
  logic [4*PIPES-1:0]  out_sat = '0;
  logic [PIPES-1:0]    out_hit = '0;
  logic [16*PIPES-1:0] out_index = '0;
  logic                res_valid;
  logic                res_last;
  logic [63:0]         res_data;
  logic                res_ready = 1'b0;

  logic                rb_mode;
  logic [3:0]          rb_slot;
  logic [PIPES-1:0]    count_read;
  logic [64*PIPES-1:0] count_words;
  logic [PIPES-1:0]    acc_overflow;
  logic                list_request;
  logic                list_partial;
  logic [4:0]          list_particle;
  logic [4:0]          list_word;
  logic [1:0]          list_fill;
  logic [63:0]         list_data;

  fpe_nbr #(.PIPES(PIPES)) u_nbr (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .sweep_iset(sweep_iset), .sweep_clear(sweep_clear),
    .pre_valid(pre_valid), .pre_slot(pre_slot), .out_valid(out_valid), .out_slot(out_slot),
    .out_last(out_last), .out_hit(out_hit), .out_index(out_index), .out_sat(out_sat),
    .acc_overflow(acc_overflow), .rb_mode(rb_mode), .rb_slot(rb_slot), .count_read(count_read),
    .count_word(count_words), .list_request(list_request), .list_partial(list_partial),
    .list_particle(list_particle), .list_word(list_word), .list_fill(list_fill), .list_data(list_data)
  );

  fpe_acc #(.PIPES(PIPES)) u_acc (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .sweep_iset(sweep_iset), .sweep_clear(sweep_clear), .sweep_engine(sweep_engine),
    .sweep_readback(sweep_readback), .sweep_end(sweep_end), .readback_end(readback_end),
    .pre_valid(pre_valid), .pre_slot(pre_slot), .out_valid(out_valid), .out_slot(out_slot),
    .out_last(out_last), .out_fx(out_fx), .out_fy(out_fy), .out_fz(out_fz),
    .out_pot(out_pot), .acc_overflow(acc_overflow), .rb_mode(rb_mode), .rb_slot(rb_slot),
    .count_read(count_read), .count_words(count_words), .list_request(list_request),
    .list_partial(list_partial), .list_particle(list_particle), .list_word(list_word),
    .list_fill(list_fill), .list_data(list_data), .res_valid(res_valid), .res_last(res_last),
    .res_data(res_data), .res_ready(res_ready)
  );

  // expected state
  logic [63:0] exp_acc [4][PARTICLES][4];
  logic [63:0] exp_count [4][PARTICLES];
  logic [15:0] exp_list [PARTICLES][$];
  logic [64:0] expected [$];
  int          errors = 0;
  int          corrupt = 0;
  int          ready_percent = 100;
  int          seed = 1;

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // one pair result of one pipeline
  typedef struct packed {
    logic [63:0] fx;
    logic [63:0] fy;
    logic [63:0] fz;
    logic [63:0] pot;
    logic [3:0]  sat;
    logic        hit;
  } result_t;

  function automatic logic [63:0] pick_value(int style);
    logic [63:0] value;
    case (style)
      0: value = 64'($signed($urandom_range(0, 2000)) - 1000);
      1: value = random64();
      2: value = {1'b0, {63{1'b1}}} - 64'($urandom_range(0, 3));
      default: value = {$urandom_range(0, 1) ? 5'b00001 : 5'b11110, 59'(random64())};
    endcase
    return value;
  endfunction

  function automatic result_t make_result(int style, int hit_percent);
    result_t result;
    result.fx = pick_value(style);
    result.fy = pick_value(style);
    result.fz = pick_value(style);
    result.pot = pick_value(style);
    result.sat = ($urandom_range(0, 99) < 3) ? 4'($urandom_range(1, 15)) : 4'd0;
    result.hit = $urandom_range(0, 99) < hit_percent;
    if ($urandom_range(0, 99) < 2)
      result = '0;
    return result;
  endfunction

  task automatic model_pair(int iset, int p, logic first, result_t result, logic [15:0] index);
    logic [63:0] word;
    logic [63:0] values [4];
    logic [23:0] hits;
    if (first && sweep_clear) begin
      for (int k = 0; k < 4; k++)
        exp_acc[iset][p][k] = '0;
      exp_count[iset][p] = '0;
      exp_list[p].delete();
    end
    word = exp_count[iset][p];
    values[0] = result.fx;
    values[1] = result.fy;
    values[2] = result.fz;
    values[3] = result.pot;
    for (int k = 0; k < 4; k++) begin
      logic [63:0] old_sum;
      logic [63:0] total;
      old_sum = exp_acc[iset][p][k];
      total = old_sum + values[k];
      if (old_sum[63] == values[k][63] && total[63] != old_sum[63])
        word[49] = 1'b1;
      exp_acc[iset][p][k] = total;
      if (result.sat[k])
        word[29 + 5 * k] = 1'b1;
    end
    if (result.hit) begin
      hits = word[23:0];
      if (exp_list[p].size() < 128)
        exp_list[p].push_back(index);
      if (hits < 24'hFFFFF)
        hits = hits + 1;
      if (hits > 128)
        word[24] = 1'b1;
      word[23:0] = hits;
    end
    exp_count[iset][p] = word;
  endtask

  // pair stream: pre at one edge, results two edges later
  typedef struct packed {
    logic [PIPES-1:0]        valid;
    logic [3:0]              slot;
    logic                    first;
    logic                    last;
    result_t [PIPES-1:0]     result;
    logic [15:0]             index;
  } stage_t;

  stage_t stage1;
  stage_t stage2;
  stage_t next_pair;

  always @(posedge clk) begin
    pre_valid <= next_pair.valid;
    for (int q = 0; q < PIPES; q++)
      pre_slot[4 * q +: 4] <= next_pair.slot;
    stage1 <= next_pair;
    stage2 <= stage1;
    out_valid <= stage2.valid;
    for (int q = 0; q < PIPES; q++) begin
      out_slot[4 * q +: 4] <= stage2.slot;
      out_last[q] <= stage2.last;
      out_fx[64 * q +: 64] <= stage2.result[q].fx;
      out_fy[64 * q +: 64] <= stage2.result[q].fy;
      out_fz[64 * q +: 64] <= stage2.result[q].fz;
      out_pot[64 * q +: 64] <= stage2.result[q].pot;
      out_sat[4 * q +: 4] <= stage2.result[q].sat;
      out_hit[q] <= stage2.result[q].hit;
      out_index[16 * q +: 16] <= stage2.index;
    end
  end

  // A sweep with the readback flag starts its readback as it ends.
  task automatic run_sweep(int iset, logic clear, logic with_readback, logic [7:0] engine, int records, int style,
                           int hit_percent, int gap_percent, logic [15:0] jbase);
    sweep_iset = 2'(iset);
    sweep_clear = clear;
    sweep_readback = with_readback;
    sweep_engine = engine;
    for (int j = 0; j < records; j++) begin
      for (int slot = 0; slot < 16; slot++) begin
        stage_t pair;
        while ($urandom_range(0, 99) < gap_percent) begin
          next_pair = '0;
          @(posedge clk);
          #0.01;
        end
        pair = '0;
        pair.valid = '1;
        pair.slot = 4'(slot);
        pair.first = j == 0;
        pair.last = (j == records - 1) && slot == 15;
        pair.index = jbase + 16'(j);
        for (int q = 0; q < PIPES; q++) begin
          pair.result[q] = make_result(style, hit_percent);
          model_pair(iset, 16 * q + slot, pair.first, pair.result[q], pair.index);
        end
        next_pair = pair;
        @(posedge clk);
        #0.01;
      end
    end
    next_pair = '0;
    wait (sweep_end);
    @(posedge clk);
    #0.01;
  endtask

  // expected packets
  task automatic expect_readback(int iset, logic [7:0] engine);
    logic [63:0] count_words_expected [4];
    logic [63:0] list_words [$];
    for (int p = 0; p < PARTICLES; p++) begin
      logic [63:0] word;
      logic uneven;
      uneven = 1'b0;
      for (int k = 0; k < 4; k++)
        uneven |= (exp_acc[iset][p][k][63:59] != 5'd0) && (exp_acc[iset][p][k][63:59] != 5'h1F);
      word = exp_count[iset][p] | (uneven ? 64'(1) << 54 : 64'd0);
      if (p == 0)
        expected.push_back({1'b0, 8'd1, engine, 8'(iset), 8'(PIPES), 32'(80 * PIPES)});
      for (int k = 0; k < 4; k++)
        expected.push_back({1'b0, exp_acc[iset][p][k]});
      expected.push_back({p == PARTICLES - 1, word});
    end
    for (int w = 0; w < 2 * PIPES; w++)
      count_words_expected[w] = '0;
    for (int p = 0; p < PARTICLES; p++) begin
      int stored;
      int padded;
      stored = exp_list[p].size();
      count_words_expected[p / 8][8 * (p % 8) +: 8] = 8'(stored);
      padded = (stored + 3) / 4 * 4;
      for (int e = 0; e < padded; e += 4) begin
        logic [63:0] word;
        for (int n = 0; n < 4; n++)
          word[16 * n +: 16] = (e + n < stored) ? exp_list[p][e + n] : 16'hFFFF;
        list_words.push_back(word);
      end
    end
    expected.push_back({1'b0, 8'd2, engine, 8'(iset), 8'(PIPES), 32'(2 * PIPES + list_words.size())});
    for (int w = 0; w < 2 * PIPES; w++)
      expected.push_back({(w == 2 * PIPES - 1) && list_words.size() == 0, count_words_expected[w]});
    for (int w = 0; w < list_words.size(); w++)
      expected.push_back({w == list_words.size() - 1, list_words[w]});
    if (corrupt != 0) begin
      int position;
      logic [64:0] flipped;
      position = $urandom_range(0, expected.size() - 1);
      flipped = expected[position] ^ (65'(1) << $urandom_range(0, 63));
      expected[position] = flipped;
    end
  endtask

  // result port: random back-pressure, words checked as they move
  logic        held_valid = 1'b0;
  logic [64:0] held_word;
  int          packet_cycles;
  int          words_seen;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && !(res_valid && {res_last, res_data} == held_word)) begin
        $error("result word changed while stalled: %h -> %b %h", held_word, res_last, res_data);
        errors++;
      end
      if (res_valid && res_ready) begin
        words_seen++;
        if (expected.size() == 0) begin
          $error("unexpected result word %h", res_data);
          errors++;
        end else begin
          if ({res_last, res_data} !== expected[0]) begin
            $error("result word %0d: got %b %h, expected %b %h", words_seen, res_last, res_data,
                   expected[0][64], expected[0][63:0]);
            errors++;
          end
          void'(expected.pop_front());
        end
      end
      held_valid <= res_valid & ~res_ready;
      held_word <= {res_last, res_data};
      res_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // expected packets of a readback that started as its sweep ended
  task automatic readback(int iset, logic [7:0] engine);
    int words;
    expect_readback(iset, engine);
    words = expected.size();
    words_seen = 0;
    packet_cycles = 1;
    while (!readback_end) begin
      @(posedge clk);
      #0.01;
      packet_cycles++;
      if (packet_cycles > 400000) begin
        $error("readback did not end");
        errors++;
        break;
      end
    end
    if (expected.size() != 0) begin
      $error("%0d expected words not sent", expected.size());
      errors++;
      expected.delete();
    end
    if (ready_percent == 100 && packet_cycles != words + 4)
      $display("note: readback of %0d words took %0d cycles", words, packet_cycles);
    $display("readback iset %0d: %0d words in %0d cycles", iset, words, packet_cycles);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($urandom(seed));
    next_pair = '0;
    repeat (8) @(posedge clk);
    #0.01;
    rst = 1'b0;
    repeat (4) @(posedge clk);
    #0.01;

    // clearing sweep with readback, then passes that add onto it
    run_sweep(1, 1'b1, 1'b1, 8'h5A, 256, 0, 60, 0, 16'h1000);
    readback(1, 8'h5A);
    run_sweep(1, 1'b0, 1'b1, 8'h5A, 40, 3, 30, 20, 16'h2000);
    readback(1, 8'h5A);
    run_sweep(1, 1'b0, 1'b1, 8'hA5, 3, 1, 10, 0, 16'h3000);
    readback(1, 8'hA5);

    // a clearing sweep on another set, with few hits and wide values
    run_sweep(2, 1'b1, 1'b1, 8'h01, 5, 1, 15, 10, 16'h0400);
    readback(2, 8'h01);

    // a clearing sweep without readback sends nothing; the pass after it
    // adds onto it
    run_sweep(0, 1'b1, 1'b0, 8'h0F, 6, 0, 40, 0, 16'h0500);
    repeat (300) @(posedge clk);
    #0.01;
    if (res_valid) begin
      $error("a sweep without readback sent words");
      errors++;
    end
    run_sweep(0, 1'b0, 1'b1, 8'h0F, 7, 3, 40, 5, 16'h0600);
    readback(0, 8'h0F);

    // the first set's sums survive, and overflow near the top
    run_sweep(1, 1'b1, 1'b1, 8'h02, 4, 2, 0, 0, 16'h0000);
    readback(1, 8'h02);
    run_sweep(3, 1'b1, 1'b1, 8'h03, 2, 0, 0, 0, 16'h0000);
    readback(3, 8'h03);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
