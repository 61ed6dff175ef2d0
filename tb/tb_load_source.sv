// Load source: sends the released bursts of beats.hex with seeded gaps, and abandons an open burst at a core reset
module tb_load_source #(
  parameter int BEATS = 16384,
  parameter int BURSTS = 1024
) (
  input  logic         clk,
  input  logic         rst_n,
  input  int           allowed,
  input  int           stop_at,
  input  int           gap_percent,
  input  logic         hold,
  input  int           query,
  output int           next_beat,
  output int           bursts_done,
  output int           accepted,
  output int           cuts,
  output longint       query_start_ps,
  output longint       query_end_ps,
  output logic         ld_valid,
  output logic         ld_last,
  output logic [127:0] ld_data,
  input  logic         ld_ready
);

  logic [131:0] beats [BEATS];
  longint       start_ps [BURSTS];
  longint       end_ps [BURSTS];
  string        test;
  bit           open_burst;
  bit           took;
  longint       took_ps;
  logic [31:0]  random;
  int unsigned  seed;

  function automatic logic [31:0] shuffle(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  initial begin
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    $readmemh({"tests/cases/", test, "/beats.hex"}, beats);
    random = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random == 0)
      random = 1;
    next_beat = 0;
    bursts_done = 0;
    accepted = 0;
    cuts = 0;
    open_burst = 1'b0;
    took = 1'b0;
    took_ps = 0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    ld_data = '0;
    for (int i = 0; i < BURSTS; i++) begin
      start_ps[i] = -1;
      end_ps[i] = -1;
    end
  end

  assign query_start_ps = start_ps[query];
  assign query_end_ps = end_ps[query];

  // handshake at the rising edge
  always @(posedge clk) begin
    took = (ld_valid === 1'b1 && ld_ready === 1'b1);
    took_ps = longint'($realtime / 1ps);
  end

  // bookkeeping and the next beat, at the falling edge
  always @(negedge clk) begin
    if (took) begin
      accepted = accepted + 1;
      if (!open_burst)
        start_ps[bursts_done] = took_ps;
      if (beats[next_beat][128]) begin
        end_ps[bursts_done] = took_ps;
        bursts_done = bursts_done + 1;
        open_burst = 1'b0;
      end else begin
        open_burst = 1'b1;
      end
      next_beat = next_beat + 1;
    end

    random = shuffle(random);
    if (rst_n !== 1'b1) begin
      ld_valid = 1'b0;
      if (open_burst) begin
        while (!beats[next_beat][128])
          next_beat = next_beat + 1;
        next_beat = next_beat + 1;
        bursts_done = bursts_done + 1;
        open_burst = 1'b0;
        cuts = cuts + 1;
      end
    end else if (ld_valid && !took) begin
      ld_valid = 1'b1;
    end else if (bursts_done < allowed && next_beat != stop_at && (random % 100) >= gap_percent) begin
      ld_valid = 1'b1;
      ld_last = beats[next_beat][128];
      ld_data = beats[next_beat][127:0];
    end else if (hold) begin
      // idle window: data and last keep their values between beats
      ld_valid = 1'b0;
    end else begin
      ld_valid = 1'b0;
      ld_last = random[7];
      ld_data = {random, ~random, random ^ 32'h0F0F_0F0F, random + 32'h1234_5678};
    end
  end

endmodule
