// Predictor bench: both j-sets loaded, sweeps checked against predicted particles
module tb_pred;

  localparam int FIRST_PAIR = 27;

  logic clk = 1'b0;
  logic rst;

  always #1 clk = ~clk;

  logic         jw_valid;
  logic         jw_set;
  logic [1:0]   jw_bank;
  logic [7:0]   jw_addr;
  logic [127:0] jw_data;
  logic         sweep_start;
  logic         sweep_jset;
  logic [23:0]  sweep_tblk;
  logic [15:0]  sweep_jbase;
  logic         jset_busy;
  logic         predict_sat;
  logic         pair_valid;
  logic [3:0]   pair_slot;
  logic         pair_first;
  logic         pair_last;
  logic [63:0]  bc_x;
  logic [63:0]  bc_y;
  logic [63:0]  bc_z;
  logic [31:0]  bc_mass;
  logic [15:0]  bc_index;

  fpe_pred dut (.*, .scan_en(1'b0));

  int cycle;
  int passed;
  int failed;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic miss(input string what);
    failed++;
    if (failed < 10)
      $display("cycle %0d: %s", cycle, what);
  endtask

  // Inputs change on the falling edge
  task automatic write_record(input int set, input int j, input logic [511:0] record);
    for (int b = 0; b < 4; b++) begin
      @(negedge clk);
      jw_valid <= 1'b1;
      jw_set <= set[0];
      jw_bank <= 2'(b);
      jw_addr <= 8'(j);
      jw_data <= record[128*b+:128];
    end
    @(negedge clk);
    jw_valid <= 1'b0;
  endtask

  // Pair stream monitor
  int sweep_index;
  int start_cycle;
  int pairs;
  int saturations;
  bit in_sweep;
  int fd_expected;
  logic [63:0] expect_x;
  logic [63:0] expect_y;
  logic [63:0] expect_z;
  logic [31:0] expect_mass;
  logic [15:0] expect_index;

  // Cycles are counted from the one in which the start is high to the one in
  // which the first pair is valid.
  always @(posedge clk) begin
    if (!rst && sweep_start && pairs == 0)
      start_cycle = cycle;
    if (!rst && predict_sat)
      saturations++;
    if (!rst && in_sweep) begin
      if (pairs == 0 && pair_valid && cycle - start_cycle != FIRST_PAIR)
        miss($sformatf("first pair %0d cycles after the start", cycle - start_cycle));
      if (pairs > 0 && pairs < 4096 && !pair_valid)
        miss("gap in the pair stream");
      if (pair_valid) begin
        if (pair_slot != 4'(pairs % 16) || pair_first != (pairs < 16) || pair_last != (pairs == 4095))
          miss($sformatf("pair %0d: slot %0d first %0d last %0d", pairs, pair_slot, pair_first, pair_last));
        if (pairs % 16 == 0) begin
          void'($fscanf(fd_expected, "%h %h %h %h %h", expect_x, expect_y, expect_z, expect_mass, expect_index));
        end
        if (bc_x !== expect_x || bc_y !== expect_y || bc_z !== expect_z || bc_mass !== expect_mass
            || bc_index !== expect_index) begin
          if (pairs % 16 == 0)
            miss($sformatf("sweep %0d j %0d: %h %h %h %h %h, expected %h %h %h %h %h", sweep_index, pairs / 16,
                           bc_x, bc_y, bc_z, bc_mass, bc_index, expect_x, expect_y, expect_z, expect_mass,
                           expect_index));
          else
            miss($sformatf("sweep %0d j %0d: broadcast changed within a particle", sweep_index, pairs / 16));
        end else if (pairs % 16 == 15) begin
          passed++;
        end
        pairs++;
      end
    end
  end

  // Sweeps
  initial begin
    string dir;
    int fd;
    int set;
    int j;
    int tblk;
    int jbase;
    int expect_saturations;
    int write_sweep;
    string write_kind;
    int write_set;
    int write_j;
    logic [511:0] record;
    int fd_writes;
    int fd_sweeps;
    bit have_write;

    cycle = 0;
    passed = 0;
    failed = 0;
    in_sweep = 0;
    rst = 1'b1;
    jw_valid = 1'b0;
    sweep_start = 1'b0;
    sweep_jset = 1'b0;
    sweep_tblk = 24'd0;
    sweep_jbase = 16'd0;
    if (!$value$plusargs("vectors=%s", dir))
      dir = "vectors";
    fd_expected = $fopen({dir, "/pred_expected.txt"}, "r");
    fd_sweeps = $fopen({dir, "/pred_sweeps.txt"}, "r");
    fd_writes = $fopen({dir, "/pred_writes.txt"}, "r");
    fd = $fopen({dir, "/pred_load.txt"}, "r");
    if (fd == 0 || fd_expected == 0 || fd_sweeps == 0 || fd_writes == 0)
      $fatal(1, "missing vector files");
    repeat (4) @(negedge clk);
    rst = 1'b0;

    while ($fscanf(fd, "%d %h %h", set, j, record) == 3)
      write_record(set, j, record);
    $fclose(fd);

    have_write = $fscanf(fd_writes, "%d %s %d %h %h", write_sweep, write_kind, write_set, write_j, record) == 5;
    sweep_index = 0;
    while ($fscanf(fd_sweeps, "%d %h %h %d", set, tblk, jbase, expect_saturations) == 4) begin
      @(negedge clk);
      sweep_jset <= set[0];
      sweep_tblk <= 24'(tblk);
      sweep_jbase <= 16'(jbase);
      sweep_start <= 1'b1;
      pairs = 0;
      saturations = 0;
      in_sweep = 1;
      @(negedge clk);
      sweep_start <= 1'b0;
      if (!jset_busy)
        miss("jset_busy did not rise after the start");

      // A second start while the sweep runs is ignored
      repeat (100) @(negedge clk);
      sweep_start <= 1'b1;
      @(negedge clk);
      sweep_start <= 1'b0;

      // Loads into the idle set while the sweep runs
      while (have_write && write_sweep == sweep_index && write_kind == "D") begin
        write_record(write_set, write_j, record);
        have_write = $fscanf(fd_writes, "%d %s %d %h %h", write_sweep, write_kind, write_set, write_j,
                             record) == 5;
      end

      // Loads into the swept set as soon as its last record has been read
      while (jset_busy)
        @(negedge clk);
      if (cycle - start_cycle > 256 * 16 + 4)
        miss($sformatf("jset_busy fell %0d cycles after the start", cycle - start_cycle));
      while (have_write && write_sweep == sweep_index && write_kind == "A") begin
        write_record(write_set, write_j, record);
        have_write = $fscanf(fd_writes, "%d %s %d %h %h", write_sweep, write_kind, write_set, write_j,
                             record) == 5;
      end

      while (pairs < 4096)
        @(negedge clk);
      repeat (30) @(negedge clk);
      if (pair_valid)
        miss("pairs after the last");
      if (saturations != expect_saturations)
        miss($sformatf("sweep %0d: %0d saturation events, expected %0d", sweep_index, saturations,
                       expect_saturations));
      else
        passed++;
      in_sweep = 0;
      sweep_index++;
    end

    $display("pred: %0d sweeps, %0d passed, %0d failed", sweep_index, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "watchdog expired");
  end

endmodule
