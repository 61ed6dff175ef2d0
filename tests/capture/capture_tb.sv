// Capture test: the routed netlist loaded and unloaded through its chains, the synthesized netlist loaded by name
//
// The two netlists run in separate simulations, because the simulator slows by an order of
// magnitude with both in one. The routed run draws every pattern and writes a record, and the
// run of the synthesized netlist (REFERENCE defined) repeats each capture from it and compares.
`timescale 1ns/1ps
module capture_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int OUTPUTS = 102;
  localparam int HALF = 5;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n;
  logic          presetn;
  logic          ld_valid;
  logic          ld_last;
  logic [127:0]  ld_data;
  logic          res_ready;
  logic          apb_sel;
  logic          apb_enable;
  logic          apb_write;
  logic [11:0]   apb_addr;
  logic [31:0]   apb_wdata;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;
  logic [OUTPUTS-1:0] outputs;

  ripple_fpe dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .ld_valid(ld_valid), .ld_last(ld_last), .ld_data(ld_data), .ld_ready(outputs[0]),
    .res_valid(outputs[1]), .res_last(outputs[2]), .res_data(outputs[66:3]), .res_ready(res_ready),
    .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
    .apb_wdata(apb_wdata), .apb_rdata(outputs[98:67]), .apb_ready(outputs[99]),
    .apb_slverr(outputs[100]), .apb_irq(outputs[101]),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // flop table, states and the netlist's own load and read tasks
  `include "capture_loader.svh"

  int          flop_chain [FLOPS];
  int          flop_position [FLOPS];
  bit          parity_in [FLOPS];
  bit          parity_out [FLOPS];
  int          length [CHAINS];
  int          at [CHAINS][MAX_LENGTH];
  int          longest;

  // one pattern
  logic [179:0] inputs;
  string        domain;
  logic         unloaded [FLOPS];
  logic         captured [FLOPS];
  logic [OUTPUTS-1:0] outputs_before;
  logic [OUTPUTS-1:0] outputs_after;
  string        macro_inputs [string];

  int           patterns;
  int           errors [string];
  int           chain_errors [CHAINS];
  int           compared;
  int           changed_total;
  int           reports;
  int           record;

  task automatic read_table();
    string path;
    string header;
    int    handle;
    int    count;
    int    chains;
    if (!$value$plusargs("flops=%s", path)) begin
      $error("no +flops=FILE");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    void'($fgets(header, handle));
    if ($fscanf(handle, "%d %d", count, chains) != 2 || count != FLOPS || chains != CHAINS) begin
      $error("%s is for %0d flops on %0d chains, the loader for %0d on %0d", path, count, chains, FLOPS, CHAINS);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    for (int i = 0; i < FLOPS; i++) begin
      int chain, position, into, out;
      if ($fscanf(handle, "%d %d %d %d", chain, position, into, out) != 4 || chain >= CHAINS
          || position >= MAX_LENGTH || position != length[chain]) begin
        $error("line %0d of %s is no flop in chain order", i + 3, path);
        $finish;
      end
      flop_chain[i] = chain;
      flop_position[i] = position;
      parity_in[i] = into[0];
      parity_out[i] = out[0];
      at[chain][position] = i;
      length[chain]++;
    end
    $fclose(handle);
    longest = 0;
    for (int k = 0; k < CHAINS; k++)
      if (length[k] > longest)
        longest = length[k];
  endtask

  task automatic miss(string kind, string text, int chain = -1);
    if (!errors.exists(kind))
      errors[kind] = 0;
    errors[kind]++;
    if (chain >= 0)
      chain_errors[chain]++;
    if (reports < 40)
      $display("  %s: %s", kind, text);
    reports++;
  endtask

  task automatic apply_inputs();
    {rst_n, presetn, ld_valid, ld_last, ld_data, res_ready, apb_sel, apb_enable, apb_write, apb_addr,
     apb_wdata} = inputs;
  endtask

  task automatic pulse(string which);
    if (which == "clk")
      clk = 1'b1;
    else
      pclk = 1'b1;
    #HALF;
    clk = 1'b0;
    pclk = 1'b0;
    #HALF;
  endtask

  task automatic sample_macros();
    capture_macros::seen.delete();
    ->capture_macros::sample;
    #1;
    macro_inputs.delete();
    foreach (capture_macros::seen[path])
      macro_inputs[capture_macros::local_name(path)] = capture_macros::seen[path];
    if (macro_inputs.size() != 24)
      miss("macros", $sformatf("%0d macros recorded their inputs, not 24", macro_inputs.size()));
  endtask

  task automatic write_bits(logic values [FLOPS]);
    for (int i = 0; i < FLOPS; i++)
      $fwrite(record, "%b", values[i]);
    $fwrite(record, "\n");
  endtask

  task automatic read_bits(string line, output logic values [FLOPS]);
    if (line.len() < FLOPS)
      miss("record", $sformatf("a state line holds %0d bits, not %0d", line.len(), FLOPS));
    for (int i = 0; i < FLOPS; i++)
      values[i] = (i < line.len() && line[i] == "1") ? 1'b1 : (i < line.len() && line[i] == "0") ? 1'b0 : 1'bx;
  endtask

  function automatic string record_path();
    string path;
    if (!$value$plusargs("record=%s", path))
      path = "capture_record.txt";
    return path;
  endfunction

`ifndef REFERENCE

  logic next_loaded [FLOPS];

  // Shift: the next pattern's bits go in while the last capture comes out. Bit e of chain k
  // leaves after e edges and belongs to position length - 1 - e, so it is read before edge e + 1.
  task automatic shift(bit unload, bit load);
    for (int edge_count = 0; edge_count < longest; edge_count++) begin
      logic [15:0] bits;
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        int position = length[k] - 1 - edge_count;
        if (unload && position >= 0) begin
          int i = at[k][position];
          unloaded[i] = scan_out[k] ^ parity_out[i];
          compared++;
        end
        position = longest - 1 - edge_count;
        bits[k] = 1'($urandom());
        if (load && position < length[k]) begin
          int i = at[k][position];
          bits[k] = next_loaded[i] ^ parity_in[i];
        end
      end
      scan_in = bits;
      #(HALF - 1);
      clk = 1'b1;
      pclk = 1'b1;
      #HALF;
      clk = 1'b0;
      pclk = 1'b0;
    end
  endtask

  task automatic write_pattern();
    $fwrite(record, "pattern %0d %s\n", patterns, domain);
    $fwrite(record, "%h\n", inputs);
    write_bits(loaded);
    $fwrite(record, "%h\n%h\n", outputs_before, outputs_after);
    foreach (macro_inputs[name])
      $fwrite(record, "macro %s|%s\n", name, macro_inputs[name]);
    write_bits(unloaded);
    write_bits(captured);
  endtask

  // patterns on clk first, then on pclk, each unloaded while the next loads
  task automatic run(int per_domain);
    record = $fopen(record_path(), "w");
    if (record == 0) begin
      $error("cannot write %s", record_path());
      $finish;
    end
    $fwrite(record, "// Capture record of the routed netlist, %0d patterns\n", 2 * per_domain);
    for (int p = 0; p <= 2 * per_domain; p++) begin
      for (int i = 0; i < FLOPS; i++)
        next_loaded[i] = 1'($urandom());
      shift(p > 0, p < 2 * per_domain);
      if (p > 0) begin
        for (int i = 0; i < FLOPS; i++)
          if (captured[i] !== unloaded[i])
            miss("unload", $sformatf("pattern %0d: chain %0d position %0d (%s) unloads %b, holds %b", patterns,
                                     flop_chain[i], flop_position[i], flop_name(i), unloaded[i], captured[i]),
                 flop_chain[i]);
        write_pattern();
        patterns++;
      end
      if (p == 2 * per_domain)
        break;
      loaded = next_loaded;

      // load check, capture with scan_en low, and the flops read once more directly
      domain = p < per_domain ? "clk" : "pclk";
      capture_macros::pattern = p + 1;
      scan_en = 1'b0;
      inputs = 180'({$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()});
      apply_inputs();
      #HALF;
      read_state();
      for (int i = 0; i < FLOPS; i++)
        if (state[i] !== loaded[i])
          miss("load", $sformatf("chain %0d position %0d (%s) holds %b, loaded %b", flop_chain[i],
                                 flop_position[i], flop_name(i), state[i], loaded[i]), flop_chain[i]);
      outputs_before = outputs;
      sample_macros();
      pulse(domain);
      outputs_after = outputs;
      read_state();
      captured = state;
      scan_en = 1'b1;
    end
    $fclose(record);
  endtask

`else

  // The synthesized netlist repeats each recorded capture from its loaded state.
  task automatic run(int per_domain);
    string line;
    string name;
    int    number;
    logic  expected [FLOPS];
    logic  direct [FLOPS];
    logic [OUTPUTS-1:0] routed_before;
    logic [OUTPUTS-1:0] routed_after;
    string routed_macros [string];
    record = $fopen(record_path(), "r");
    if (record == 0) begin
      $error("cannot read %s", record_path());
      $finish;
    end
    void'($fgets(line, record));
    scan_en = 1'b0;
    while ($fgets(line, record)) begin
      int changed = 0;
      if ($sscanf(line, "pattern %d %s", number, domain) != 2) begin
        miss("record", $sformatf("no pattern line: %s", line));
        break;
      end
      void'($fgets(line, record));
      void'($sscanf(line, "%h", inputs));
      void'($fgets(line, record));
      read_bits(line, loaded);
      void'($fgets(line, record));
      void'($sscanf(line, "%h", routed_before));
      void'($fgets(line, record));
      void'($sscanf(line, "%h", routed_after));
      routed_macros.delete();
      for (int m = 0; m < 24; m++) begin
        int bar;
        void'($fgets(line, record));
        bar = 0;
        while (bar < line.len() && line[bar] != "|")
          bar++;
        routed_macros[line.substr(6, bar - 1)] = line.substr(bar + 1, line.len() - 2);
      end
      void'($fgets(line, record));
      read_bits(line, expected);
      void'($fgets(line, record));
      read_bits(line, direct);

      // the same capture here
      capture_macros::pattern = number + 1;
      apply_inputs();
      load_state();
      #HALF;
      if (outputs !== routed_before)
        miss("outputs", $sformatf("pattern %0d before the capture edge: %h routed, %h synthesized", number,
                                  routed_before, outputs));
      sample_macros();
      foreach (macro_inputs[macro])
        if (!routed_macros.exists(macro) || routed_macros[macro] != macro_inputs[macro])
          miss("macros", $sformatf("pattern %0d: inputs of %s differ", number, macro));
      pulse(domain);
      if (outputs !== routed_after)
        miss("outputs", $sformatf("pattern %0d after the capture edge: %h routed, %h synthesized", number,
                                  routed_after, outputs));
      read_state();
      for (int i = 0; i < FLOPS; i++) begin
        compared++;
        if (state[i] !== loaded[i])
          changed++;
        if ($isunknown(state[i]))
          miss("capture", $sformatf("pattern %0d: %s is unknown after the capture", number, flop_name(i)),
               flop_chain[i]);
        else if (expected[i] !== state[i])
          miss("capture", $sformatf("pattern %0d on %s: chain %0d position %0d (%s) unloads %b, synthesized %b",
                                    number, domain, flop_chain[i], flop_position[i], flop_name(i), expected[i],
                                    state[i]), flop_chain[i]);
      end
      changed_total += changed;
      $display("pattern %0d: capture on %s, %0d of %0d flops changed", number, domain, changed, FLOPS);
      patterns++;
    end
    $fclose(record);
    if (patterns != 2 * per_domain)
      miss("record", $sformatf("%0d patterns in the record, not %0d", patterns, 2 * per_domain));
    if (changed_total == 0)
      miss("capture", "no flop changed in any capture");
  endtask

`endif

  initial begin
    int per_domain;
    int failed;
    read_table();
    if (!$value$plusargs("patterns=%d", per_domain))
      per_domain = 4;
    patterns = 0;
    compared = 0;
    changed_total = 0;
    reports = 0;
    for (int k = 0; k < CHAINS; k++)
      chain_errors[k] = 0;
    inputs = '0;
    apply_inputs();

    run(per_domain);

    // verdict
    failed = 0;
    for (int k = 0; k < CHAINS; k++)
      $display("chain %2d: %4d flops, %0d mismatches", k, length[k], chain_errors[k]);
    foreach (errors[kind]) begin
      $display("mismatches in %s: %0d", kind, errors[kind]);
      failed += errors[kind];
    end
    if (compared != patterns * FLOPS) begin
      $error("%0d flop states compared, expected %0d", compared, patterns * FLOPS);
      failed++;
    end
`ifndef REFERENCE
    $display("%0d patterns, %0d flops loaded and unloaded in each", patterns, FLOPS);
    if (failed == 0) begin
      $display("SCAN CAPTURE ROUTED PASS: %0d patterns on clk, %0d on pclk", per_domain, per_domain);
`else
    $display("%0d patterns, %0d flop states compared", patterns, compared);
    if (failed == 0) begin
      $display("SCAN CAPTURE PASS: %0d patterns on clk, %0d on pclk", per_domain, per_domain);
`endif
    end else begin
      $error("%0d mismatches", failed);
      $display("SCAN CAPTURE FAIL: %0d mismatches", failed);
    end
    $finish;
  end

endmodule
