// Load and result ports on the core clock: both ready and valid low in the core reset, result
// words held under back-pressure, and every packet framed as its header says.
module tb_core_port_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ld_ready,
  input  logic        res_valid,
  input  logic        res_last,
  input  logic [63:0] res_data,
  input  logic        res_ready,
  output int          errors
);

  localparam int PIPES = 2;
  localparam int PARTICLES = 16 * PIPES;
  localparam int REPORTED = 20;

  int          low_edges;
  int          high_edges;
  bit          live;
  bit          in_reset;
  bit          reset_seen;
  logic        last_valid;
  logic        last_ready;
  logic        last_last;
  logic [63:0] last_data;

  // framing state
  int          length;
  int          words;
  int          kind;
  int          expected_kind;
  logic [7:0]  engine;
  logic [7:0]  iset;
  int          stored [PARTICLES];
  int          hits [PARTICLES];
  int          list_words;

  initial begin
    errors = 0;
    low_edges = 0;
    high_edges = 0;
    live = 1'b0;
    reset_seen = 1'b1;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_last = 1'b0;
    last_data = '0;
    length = -1;
    words = 0;
    kind = 0;
    expected_kind = 1;
    engine = '0;
    iset = '0;
    list_words = 0;
    for (int p = 0; p < PARTICLES; p++) begin
      stored[p] = 0;
      hits[p] = 0;
    end
  end

  task automatic report(input string message);
    errors++;
    if (errors <= REPORTED)
      $error("%0t ns: core ports: %s", $realtime, message);
  endtask

  task automatic frame(input logic [63:0] data, input logic last);
    int count;
    if (length < 0) begin
      kind = int'(data[63:56]);
      length = int'(data[31:0]);
      words = 0;
      if (kind != expected_kind)
        report($sformatf("header 0x%016h has kind %0d, expected %0d", data, kind, expected_kind));
      if (int'(data[39:32]) != PIPES)
        report($sformatf("header 0x%016h gives PIPES %0d", data, data[39:32]));
      if (data[47:40] > 3)
        report($sformatf("header 0x%016h names i-set %0d", data, data[47:40]));
      if (kind == 1 && length != 5 * PARTICLES)
        report($sformatf("sum packet length %0d, expected %0d", length, 5 * PARTICLES));
      if (kind == 2 && (data[55:48] != engine || data[47:40] != iset))
        report($sformatf("list header 0x%016h differs from its sum header in engine or i-set", data));
      engine = data[55:48];
      iset = data[47:40];
      if (kind == 2 && length < 2 * PIPES)
        report($sformatf("list packet length %0d", length));
      if (last)
        report("res_last on a header word");
    end else begin
      words++;
      if (kind == 1 && words % 5 == 0)
        hits[words / 5 - 1] = int'(data[23:0]);
      if (kind == 2 && words <= 2 * PIPES) begin
        for (int slot = 0; slot < 8; slot++)
          stored[(words - 1) * 8 + slot] = int'(data[8 * slot +: 8]);
        if (words == 2 * PIPES) begin
          count = 0;
          for (int p = 0; p < PARTICLES; p++) begin
            if (stored[p] != ((hits[p] > 128) ? 128 : hits[p]))
              report($sformatf("particle %0d stores %0d entries with %0d hits", p, stored[p], hits[p]));
            count += (stored[p] + 3) / 4;
          end
          if (length != 2 * PIPES + count)
            report($sformatf("list packet length %0d, its stored counts give %0d", length,
                             2 * PIPES + count));
        end
      end
      if (last != (words == length))
        report($sformatf("res_last %b on word %0d of a packet of %0d", last, words, length));
      if (last || words >= length) begin
        length = -1;
        expected_kind = (kind == 1) ? 2 : 1;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
      reset_seen = 1'b1;
    end else begin
      high_edges++;
      if (low_edges >= 4)
        live = 1'b1;
      low_edges = 0;
    end
    in_reset = (low_edges >= 2) || (live && high_edges == 1);

    if (live) begin
      if ($isunknown({ld_ready, res_valid}))
        report($sformatf("ld_ready %b res_valid %b unknown", ld_ready, res_valid));
      if (in_reset && (ld_ready !== 1'b0 || res_valid !== 1'b0))
        report($sformatf("ld_ready %b res_valid %b in the core reset", ld_ready, res_valid));
      if (res_valid === 1'b1 && $isunknown({res_last, res_data}))
        report($sformatf("res_data 0x%016h res_last %b unknown with res_valid", res_data, res_last));

      // back-pressure holds the word
      if (rst_n === 1'b1 && !reset_seen && last_valid === 1'b1 && last_ready !== 1'b1) begin
        if (res_valid !== 1'b1)
          report("res_valid fell before its word was taken");
        else if (res_data !== last_data || res_last !== last_last)
          report($sformatf("word 0x%016h last %b changed to 0x%016h last %b under back-pressure",
                           last_data, last_last, res_data, res_last));
      end

      if (rst_n === 1'b1 && high_edges > 1 && res_valid === 1'b1 && res_ready === 1'b1)
        frame(res_data, res_last);
    end

    if (rst_n !== 1'b1) begin
      length = -1;
      expected_kind = 1;
    end
    if (rst_n === 1'b1)
      reset_seen = 1'b0;
    last_valid = res_valid;
    last_ready = res_ready;
    last_last = res_last;
    last_data = res_data;
  end

endmodule
