// Scan shift through every chain of the routed netlist, against the lengths and inversions traced from it
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 200;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ld_ready;
  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;

  // shift mode: both clocks at 10 ns
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  ripple_fpe dut (
    .clk(clk), .rst_n(1'b0), .pclk(pclk), .presetn(1'b0),
    .ld_valid(1'b0), .ld_last(1'b0), .ld_data(128'd0), .ld_ready(ld_ready),
    .res_valid(res_valid), .res_last(res_last), .res_data(res_data), .res_ready(1'b0),
    .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_addr(12'd0),
    .apb_wdata(32'd0), .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr),
    .apb_irq(apb_irq), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int          length [CHAINS];
  int          inversions [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          first_known [CHAINS];
  logic [15:0] applied [];
  int          cycles;
  int          failed;

  task automatic read_chains();
    string path;
    string header;
    int    handle;
    int    chain;
    int    flops;
    int    count;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no +chains=FILE");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    void'($fgets(header, handle));
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(handle, "%d %d %d", chain, flops, count) != 3 || chain != k || flops < 1) begin
        $error("line %0d of %s is not chain %0d", k + 2, path, k);
        $finish;
      end
      length[k] = flops;
      inversions[k] = count;
    end
    $fclose(handle);
  endtask

  initial begin
    read_chains();
    cycles = 0;
    for (int k = 0; k < CHAINS; k++)
      if (length[k] > cycles)
        cycles = length[k];
    cycles += MARGIN;
    applied = new[cycles + 1];
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      first_known[k] = -1;
    end

    // Bit c of the sequence is on scan_in at rising edge c. After edge c, a chain of L flops
    // shows bit c - L + 1, inverted when it has an odd number of inversions.
    applied[0] = 16'($urandom());
    scan_in = applied[0];
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if (first_known[k] < 0 && !$isunknown(scan_out[k]))
          first_known[k] = c;
        if (c >= length[k] - 1) begin
          compared[k]++;
          if (scan_out[k] !== (applied[c - length[k] + 1][k] ^ inversions[k][0])) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0)
              first_mismatch[k] = c;
          end
        end
      end
      #1;
      applied[c + 1] = 16'($urandom());
      scan_in = applied[c + 1];
    end

    // verdict per chain
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && compared[k] >= MARGIN) begin
        $display("chain %2d: %4d flops, %s, %0d bits compared, output known from edge %0d: PASS",
                 k, length[k], inversions[k][0] ? "inverting" : "not inverting", compared[k], first_known[k]);
      end else begin
        $display("chain %2d: %4d flops, %s, %0d bits compared, %0d wrong or unknown from edge %0d, output known from edge %0d: FAIL",
                 k, length[k], inversions[k][0] ? "inverting" : "not inverting", compared[k], mismatches[k],
                 first_mismatch[k], first_known[k]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("%0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
