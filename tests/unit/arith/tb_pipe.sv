// Force pipeline bench: pairs from a stimulus file, results checked in order
module tb_pipe;

  localparam int LATENCY = 37;

  logic clk = 1'b0;
  logic rst;

  always #1 clk = ~clk;

  logic         iw_valid;
  logic [5:0]   iw_addr;
  logic [255:0] iw_data;
  logic [1:0]   sweep_iset;
  logic [31:0]  sweep_eps2;
  logic         pair_valid;
  logic [3:0]   pair_slot;
  logic         pair_first;
  logic         pair_last;
  logic [63:0]  bc_x;
  logic [63:0]  bc_y;
  logic [63:0]  bc_z;
  logic [31:0]  bc_mass;
  logic [15:0]  bc_index;
  logic         pre_valid;
  logic [3:0]   pre_slot;
  logic         out_valid;
  logic [3:0]   out_slot;
  logic         out_first;
  logic         out_last;
  logic [63:0]  out_fx;
  logic [63:0]  out_fy;
  logic [63:0]  out_fz;
  logic [63:0]  out_pot;
  logic [3:0]   out_sat;
  logic         out_hit;
  logic [15:0]  out_index;

  fpe_pipe dut (.*, .scan_en(1'b0));

  // Stimulus
  int cycle;
  int pending;
  bit finished;
  int sent_cycle [$];

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    string dir;
    string kind;
    int fd;
    int slot;
    int first;
    int last;
    logic [255:0] record;
    logic [63:0] x;
    logic [63:0] y;
    logic [63:0] z;
    logic [31:0] mass;
    logic [15:0] index;
    int addr;
    int iset;
    logic [31:0] eps2;

    cycle = 0;
    finished = 0;
    rst = 1'b1;
    iw_valid = 1'b0;
    pair_valid = 1'b0;
    sweep_iset = 2'd0;
    sweep_eps2 = 32'd0;
    if (!$value$plusargs("vectors=%s", dir))
      dir = "vectors";
    fd = $fopen({dir, "/pipe_stimulus.txt"}, "r");
    if (fd == 0)
      $fatal(1, "no stimulus file");
    repeat (4) @(posedge clk);
    rst = 1'b0;
    // Inputs change on the falling edge, clear of the gated clocks' rising edges
    while ($fscanf(fd, "%s", kind) == 1) begin
      @(negedge clk);
      iw_valid <= 1'b0;
      pair_valid <= 1'b0;
      if (kind == "W") begin
        void'($fscanf(fd, "%h %h", addr, record));
        iw_valid <= 1'b1;
        iw_addr <= 6'(addr);
        iw_data <= record;
      end else if (kind == "C") begin
        void'($fscanf(fd, "%h %h", iset, eps2));
        sweep_iset <= 2'(iset);
        sweep_eps2 <= eps2;
      end else if (kind == "P") begin
        void'($fscanf(fd, "%h %d %d %h %h %h %h %h", slot, first, last, x, y, z, mass, index));
        pair_valid <= 1'b1;
        pair_slot <= 4'(slot);
        pair_first <= first[0];
        pair_last <= last[0];
        bc_x <= x;
        bc_y <= y;
        bc_z <= z;
        bc_mass <= mass;
        bc_index <= index;
      end else if (kind == "D") begin
        repeat (2) @(posedge clk);
        while (pending != 0)
          @(posedge clk);
      end
    end
    @(negedge clk);
    iw_valid <= 1'b0;
    pair_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);
    finished = 1;
  end

  // Garbage on the broadcast bus between pairs must not matter; it changes
  // at the rising edge, where the pipeline must not take it.
  always @(posedge clk) begin
    if (!pair_valid) begin
      bc_x <= {$urandom, $urandom};
      bc_mass <= $urandom;
      pair_slot <= 4'($urandom);
    end
  end

  // Results
  int fd_expected;
  int passed;
  int failed;
  int expect_slot;
  int expect_first;
  int expect_last;
  logic [63:0] expect_fx;
  logic [63:0] expect_fy;
  logic [63:0] expect_fz;
  logic [63:0] expect_pot;
  int expect_sat;
  int expect_hit;
  logic [15:0] expect_index;
  logic [3:0] pre_slot_seen [$];
  int pre_cycle [$];

  assign pending = sent_cycle.size();

  initial begin
    string dir;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", dir))
      dir = "vectors";
    fd_expected = $fopen({dir, "/pipe_expected.txt"}, "r");
    if (fd_expected == 0)
      $fatal(1, "no expected file");
  end

  task automatic miss(input string what);
    failed++;
    if (failed < 10)
      $display("pair %0d: %s (slot %0d fx %h fy %h fz %h pot %h sat %h hit %0d index %h)", passed + failed,
               what, out_slot, out_fx, out_fy, out_fz, out_pot, out_sat, out_hit, out_index);
  endtask

  always @(posedge clk) begin
    if (pair_valid)
      sent_cycle.push_back(cycle);
    if (!rst && pre_valid) begin
      pre_slot_seen.push_back(pre_slot);
      pre_cycle.push_back(cycle);
    end
    if (!rst && out_valid) begin
      int sent;
      if (sent_cycle.size() == 0) begin
        miss("result without a pair");
      end else begin
        sent = sent_cycle.pop_front();
        if ($fscanf(fd_expected, "%h %d %d %h %h %h %h %h %d %h", expect_slot, expect_first, expect_last,
                    expect_fx, expect_fy, expect_fz, expect_pot, expect_sat, expect_hit, expect_index) != 10)
          miss("more results than expected");
        else if (cycle - sent != LATENCY)
          miss($sformatf("latency %0d", cycle - sent));
        else if (pre_cycle.size() == 0 || pre_cycle.pop_front() != cycle - 2 || pre_slot_seen.pop_front() != out_slot)
          miss("pre_valid or pre_slot not two cycles ahead");
        else if (out_slot != 4'(expect_slot) || out_first != expect_first[0] || out_last != expect_last[0])
          miss($sformatf("control, got %0d %0d %0d expected %0d %0d %0d", out_slot, out_first, out_last, expect_slot, expect_first, expect_last));
        else if (out_fx !== expect_fx || out_fy !== expect_fy || out_fz !== expect_fz || out_pot !== expect_pot)
          miss($sformatf("value, expected %h %h %h %h", expect_fx, expect_fy, expect_fz, expect_pot));
        else if (out_sat !== 4'(expect_sat) || out_hit !== expect_hit[0] || out_index !== expect_index)
          miss($sformatf("flags or index, expected sat %h hit %0d index %h", expect_sat, expect_hit, expect_index));
        else
          passed++;
      end
    end
  end

  initial begin
    wait (finished);
    if (pre_cycle.size() != 0)
      miss("pre_valid without a result");
    if (sent_cycle.size() != 0)
      miss("pairs without results");
    $display("pipe: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "watchdog expired");
  end

endmodule
