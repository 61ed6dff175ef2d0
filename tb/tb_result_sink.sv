// Result sink: compares every word and res_last with words.hex, with seeded back-pressure.
// Readbacks follow one another in the file. A core reset in mid-readback drops the rest of
// that readback, and the bench can skip a readback that the file marks optional.
module tb_result_sink #(
  parameter int WORDS = 32768,
  parameter int READBACKS = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          word_count,
  input  int          ready_percent,
  input  int          run_length,
  input  logic        skip_request,
  output logic        skip_done,
  input  int          query,
  output int          received,
  output int          position,
  output int          cuts,
  output int          skips,
  output int          consumed,
  output int          partial,
  output int          errors,
  output longint      cycle,
  output longint      query_start_cycle,
  output longint      query_end_cycle,
  output longint      query_start_ps,
  output longint      query_end_ps,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  output logic        res_ready
);

  localparam int LAST = 64;
  localparam int FIRST = 65;
  localparam int OPTIONAL = 66;
  localparam int REPORTED = 20;

  logic [67:0] words [WORDS];
  longint      start_cycle [READBACKS];
  longint      end_cycle [READBACKS];
  longint      start_ps [READBACKS];
  longint      end_ps [READBACKS];
  string       test;
  int unsigned seed;
  logic [31:0] random;
  int          pointer;
  int          readback_words;
  int          run_left;
  bit          in_reset;
  bit          took;
  logic [63:0] took_data;
  logic        took_last;
  longint      took_ps;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int next_readback(input int from);
    int index;
    index = from + 1;
    while (index < word_count && !words[index][FIRST])
      index++;
    return index;
  endfunction

  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    $readmemh({"tests/cases/", test, "/words.hex"}, words);
    random = 32'h6C07_8965 ^ (seed * 32'h85EB_CA6B);
    if (random == 0)
      random = 1;
    received = 0;
    position = 0;
    cuts = 0;
    skips = 0;
    errors = 0;
    cycle = 0;
    pointer = 0;
    readback_words = 0;
    run_left = 0;
    in_reset = 1'b1;
    took = 1'b0;
    took_data = '0;
    took_last = 1'b0;
    took_ps = 0;
    skip_done = 1'b0;
    res_ready = 1'b0;
    for (int i = 0; i < READBACKS; i++) begin
      start_cycle[i] = -1;
      end_cycle[i] = -1;
      start_ps[i] = -1;
      end_ps[i] = -1;
    end
  end

  assign consumed = pointer;
  assign partial = readback_words;
  assign query_start_cycle = start_cycle[query];
  assign query_end_cycle = end_cycle[query];
  assign query_start_ps = start_ps[query];
  assign query_end_ps = end_ps[query];

  // handshake at the rising edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    took = (res_valid === 1'b1 && res_ready === 1'b1);
    took_data = res_data;
    took_last = res_last;
    took_ps = longint'($realtime / 1ps);
  end

  // comparison and the next ready, at the falling edge
  always @(negedge clk) begin
    if (took) begin
      received = received + 1;
      if (pointer >= word_count) begin
        errors = errors + 1;
        if (errors <= REPORTED)
          $error("%0t ns: result word %0d, 0x%016h last %b, arrived after the last expected word",
                 $realtime, received, took_data, took_last);
      end else begin
        if (words[pointer][FIRST]) begin
          start_cycle[position] = cycle;
          start_ps[position] = took_ps;
        end
        if (took_data !== words[pointer][63:0] || took_last !== words[pointer][LAST]) begin
          errors = errors + 1;
          if (errors <= REPORTED)
            $error("%0t ns: readback %0d word %0d: expected 0x%016h last %b, seen 0x%016h last %b",
                   $realtime, position, readback_words, words[pointer][63:0], words[pointer][LAST],
                   took_data, took_last);
        end
        readback_words = readback_words + 1;
        if (pointer + 1 >= word_count || words[pointer + 1][FIRST]) begin
          end_cycle[position] = cycle;
          end_ps[position] = took_ps;
          position = position + 1;
          readback_words = 0;
        end
        pointer = pointer + 1;
      end
    end

    // a core reset drops the rest of a readback in progress
    if (rst_n !== 1'b1 && readback_words > 0) begin
      pointer = next_readback(pointer - 1);
      position = position + 1;
      readback_words = 0;
      cuts = cuts + 1;
    end

    if (skip_request != skip_done) begin
      if (readback_words == 0 && pointer < word_count && words[pointer][FIRST] && words[pointer][OPTIONAL]) begin
        pointer = next_readback(pointer);
        position = position + 1;
        skips = skips + 1;
      end else begin
        errors = errors + 1;
        $error("%0t ns: skip of readback %0d requested, but the next expected word is not an optional readback",
               $realtime, position);
      end
      skip_done = skip_request;
    end

    // ready in the first cycle after a reset, then seeded back-pressure
    random = shuffle(random);
    if (rst_n !== 1'b1) begin
      res_ready = 1'b0;
      run_left = 0;
      in_reset = 1'b1;
    end else if (in_reset) begin
      res_ready = 1'b1;
      in_reset = 1'b0;
    end else if (run_left > 0) begin
      run_left = run_left - 1;
    end else begin
      res_ready = (random % 100) < ready_percent;
      run_left = (run_length > 1) ? int'(random[23:16]) % run_length : 0;
    end
  end

endmodule
