// Unit bench of the load port: random bursts and set locks, memories and counts checked against a burst model
`timescale 1ns/1ps
module load_tb;

  parameter int PIPES = 2;
  localparam int PARTICLES = 16 * PIPES;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.37 clk = ~clk;

  logic               ld_valid = 1'b0;
  logic               ld_last = 1'b0;
  logic [127:0]       ld_data = '0;
  logic               ld_ready;
  logic [1:0]         jset_lock = '0;
  logic               iset_lock = 1'b0;
  logic               jw_valid;
  logic               jw_set;
  logic [1:0]         jw_bank;
  logic [7:0]         jw_addr;
  logic [127:0]       jw_data;
  logic [PIPES-1:0]   iw_valid;
  logic [5:0]         iw_addr;
  logic [255:0]       iw_data;
  logic [1:0]         open_j;
  logic [3:0]         open_i;
  logic [1:0]         busy_j;
  logic               busy_i;
  logic               header_present;
  logic               waiting;
  logic [15:0]        jbursts;
  logic [31:0]        ibursts;
  logic               burst_closed;
  logic               load_target;
  logic               load_overrun;

  fpe_load #(.PIPES(PIPES)) u_load (.*, .scan_en(1'b0));

  // memories as written by the port, and as the model writes them
  logic [127:0] jmem [2][4][256];
  logic [255:0] imem [PIPES][64];
  logic [127:0] jref [2][4][256];
  logic [255:0] iref [PIPES][64];
  int           ref_jbursts [2];
  int           ref_ibursts [4];
  int           ref_target = 0;
  int           ref_overrun = 0;
  int           seen_target = 0;
  int           seen_overrun = 0;
  int           errors = 0;
  int           corrupt = 0;
  int           seed = 1;
  int           lock_percent = 30;

  always @(posedge clk) begin
    if (jw_valid) begin
      jmem[jw_set][jw_bank][jw_addr] <= jw_data;
      if (jset_lock[jw_set]) begin
        $error("j-set %0d written while locked", jw_set);
        errors++;
      end
    end
    for (int q = 0; q < PIPES; q++)
      if (iw_valid[q]) begin
        imem[q][iw_addr] <= iw_data;
        if (iset_lock) begin
          $error("i-data written while a sweep runs");
          errors++;
        end
      end
    if (load_target)
      seen_target++;
    if (load_overrun)
      seen_overrun++;
  end

  // The control unit takes a count check made a cycle earlier, so burst_closed
  // must be high in exactly the cycles where the counts a cycle back differ
  // from those a cycle on.
  logic [47:0] counts_back [2];
  logic        closed_back;
  int          settled = 0;

  always @(posedge clk) begin
    counts_back[0] <= {jbursts, ibursts};
    counts_back[1] <= counts_back[0];
    closed_back <= burst_closed;
    settled <= rst ? 0 : settled + 1;
    if (settled >= 2 && closed_back != (counts_back[1] != {jbursts, ibursts})) begin
      $error("burst_closed %0d with counts %h before and %h after", closed_back, counts_back[1], {jbursts, ibursts});
      errors++;
    end
  end

  // Sweep locks follow the control unit's rule: a set is locked only while it
  // has no open burst or write in flight and no header is at the port.
  always @(posedge clk) begin
    if (!rst) begin
      if (jset_lock == 2'b00 && !iset_lock) begin
        if ($urandom_range(0, 999) < lock_percent && !header_present) begin
          int set;
          set = $urandom_range(0, 1);
          if (!busy_j[set] && !busy_i) begin
            jset_lock[set] <= 1'b1;
            iset_lock <= 1'b1;
          end
        end
      end else if ($urandom_range(0, 99) < 3) begin
        if ($urandom_range(0, 1) == 0)
          jset_lock <= '0;
        else begin
          jset_lock <= '0;
          iset_lock <= 1'b0;
        end
      end
    end
  end

  // burst model, beats in the order the port takes them
  int  model_open = 0;
  int  model_target;
  int  model_first;
  int  model_beat;
  logic model_overrun;
  logic [127:0] model_beat0;

  int last_set;
  int last_bank;
  int last_record;

  task automatic model_take(logic [127:0] data, logic last);
    if (!model_open) begin
      model_target = int'(data[3:0]);
      model_first = int'(data[15:8]);
      model_beat = 0;
      model_overrun = 1'b0;
      model_open = 1;
      if (!(model_target inside {0, 1, 8, 9, 10, 11}))
        ref_target++;
    end else begin
      int record;
      if (model_target inside {0, 1}) begin
        record = model_first + model_beat / 4;
        if (record >= 256) begin
          if (!model_overrun)
            ref_overrun++;
          model_overrun = 1'b1;
        end else begin
          jref[model_target][model_beat % 4][record] = data;
          last_set = model_target;
          last_bank = model_beat % 4;
          last_record = record;
        end
      end else if (model_target inside {8, 9, 10, 11}) begin
        record = model_first + model_beat / 2;
        if (record >= PARTICLES) begin
          if (!model_overrun)
            ref_overrun++;
          model_overrun = 1'b1;
        end else if (model_beat % 2 == 0) begin
          model_beat0 = data;
        end else begin
          iref[record / 16][{2'(model_target - 8), 4'(record % 16)}] = {data, model_beat0};
        end
      end
      model_beat++;
    end
    if (last) begin
      if (model_target inside {0, 1})
        ref_jbursts[model_target]++;
      if (model_target inside {8, 9, 10, 11})
        ref_ibursts[model_target - 8]++;
      model_open = 0;
    end
  endtask

  // source: holds each beat until it moves
  logic [128:0] beats [$];
  int           valid_percent = 80;

  always @(posedge clk) begin
    logic moved;
    moved = ld_valid & ld_ready;
    if (moved) begin
      model_take(ld_data, ld_last);
      void'(beats.pop_front());
    end
    if (ld_valid && !moved) begin
      ld_valid <= 1'b1;
    end else if (beats.size() != 0 && $urandom_range(0, 99) < valid_percent) begin
      ld_valid <= 1'b1;
      ld_last <= beats[0][128];
      ld_data <= beats[0][127:0];
    end else begin
      ld_valid <= 1'b0;
      ld_data <= random128();
    end
  end

  task automatic burst(int target, int first, int data_beats);
    beats.push_back({data_beats == 0, 120'(random128()), 8'(first), 4'(target)});
    for (int b = 0; b < data_beats; b++)
      beats.push_back({b == data_beats - 1, random128()});
  endtask

  function automatic logic [127:0] random128();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("locks=%d", lock_percent));
    void'($value$plusargs("valid=%d", valid_percent));
    void'($urandom(seed));
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 4; b++)
        for (int r = 0; r < 256; r++) begin
          jmem[s][b][r] = '0;
          jref[s][b][r] = '0;
        end
    for (int q = 0; q < PIPES; q++)
      for (int a = 0; a < 64; a++) begin
        imem[q][a] = '0;
        iref[q][a] = '0;
      end
    ref_jbursts = '{0, 0};
    ref_ibursts = '{0, 0, 0, 0};
    repeat (8) @(posedge clk);
    rst = 1'b0;

    // whole sets, then random bursts of every kind
    burst(0, 0, 1024);
    burst(9, 0, 2 * PARTICLES);
    for (int n = 0; n < 300; n++) begin
      int kind;
      kind = $urandom_range(0, 9);
      case (kind)
        0, 1, 2: burst($urandom_range(0, 1), $urandom_range(0, 255), $urandom_range(0, 20));
        3, 4, 5: burst($urandom_range(8, 11), $urandom_range(0, PARTICLES + 2), $urandom_range(0, 9));
        6:       burst($urandom_range(0, 1), $urandom_range(250, 255), $urandom_range(20, 40));
        7:       burst($urandom_range(2, 7), $urandom_range(0, 255), $urandom_range(0, 5));
        8:       burst($urandom_range(12, 15), 0, 0);
        default: burst($urandom_range(8, 11), PARTICLES - 2, $urandom_range(3, 8));
      endcase
    end

    while (beats.size() != 0)
      @(posedge clk);
    jset_lock = '0;
    iset_lock = 1'b0;
    repeat (10) @(posedge clk);

    // with +corrupt the model's last j-beat has a flipped bit, to see the checks fail
    if (corrupt != 0)
      jref[last_set][last_bank][last_record][5] = ~jref[last_set][last_bank][last_record][5];

    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 4; b++)
        for (int r = 0; r < 256; r++)
          if (jmem[s][b][r] !== jref[s][b][r]) begin
            $error("j-set %0d bank %0d record %0d: %h, expected %h", s, b, r, jmem[s][b][r], jref[s][b][r]);
            errors++;
          end
    for (int q = 0; q < PIPES; q++)
      for (int a = 0; a < 64; a++)
        if (imem[q][a] !== iref[q][a]) begin
          $error("i-data pipe %0d address %0d: %h, expected %h", q, a, imem[q][a], iref[q][a]);
          errors++;
        end
    for (int s = 0; s < 2; s++)
      if (jbursts[8 * s +: 8] != 8'(ref_jbursts[s])) begin
        $error("j-set %0d bursts %0d, expected %0d", s, jbursts[8 * s +: 8], ref_jbursts[s]);
        errors++;
      end
    for (int s = 0; s < 4; s++)
      if (ibursts[8 * s +: 8] != 8'(ref_ibursts[s])) begin
        $error("i-set %0d bursts %0d, expected %0d", s, ibursts[8 * s +: 8], ref_ibursts[s]);
        errors++;
      end
    if (seen_target != ref_target || seen_overrun != ref_overrun) begin
      $error("events: target %0d/%0d, overrun %0d/%0d", seen_target, ref_target, seen_overrun, ref_overrun);
      errors++;
    end
    if (open_j != 0 || open_i != 0) begin
      $error("sets left open");
      errors++;
    end
    $display("bursts j %0d %0d, i %0d %0d %0d %0d, target events %0d, overrun events %0d",
             ref_jbursts[0], ref_jbursts[1], ref_ibursts[0], ref_ibursts[1], ref_ibursts[2], ref_ibursts[3],
             ref_target, ref_overrun);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
