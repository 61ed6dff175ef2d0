// Models of the capture test: macros whose read data is held at a value drawn for each pattern, and a loadable flop
package capture_macros;

  int unsigned pattern;
  event        sample;
  string       seen [string];

  // The same macro in either netlist gets the same value: the name is taken below the netlist's top.
  function automatic string local_name(string path);
    int dots = 0;
    for (int k = 0; k < path.len(); k++) begin
      if (path[k] == ".")
        dots++;
      if (dots == 2)
        return path.substr(k + 1, path.len() - 1);
    end
    return path;
  endfunction

  function automatic logic [255:0] held(string path);
    string       name = local_name(path);
    int unsigned hash = 32'h811c9dc5 ^ pattern;
    logic [255:0] value;
    for (int k = 0; k < name.len(); k++)
      hash = (hash ^ name[k]) * 32'h01000193;
    for (int word = 0; word < 8; word++) begin
      hash ^= hash << 13;
      hash ^= hash >> 17;
      hash ^= hash << 5;
      value[32 * word +: 32] = hash;
    end
    return value;
  endfunction

  function automatic void record(string path, string inputs);
    seen[path] = inputs;
  endfunction

endpackage

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  always @(capture_macros::pattern)
    rd_out = capture_macros::held($sformatf("%m"))[127:0];
  always @(capture_macros::sample)
    capture_macros::record($sformatf("%m"), $sformatf("%b %b %h %h", ce_in, we_in, addr_in, wd_in));
endmodule

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
  always @(capture_macros::pattern)
    rd_out = capture_macros::held($sformatf("%m"));
  always @(capture_macros::sample)
    capture_macros::record($sformatf("%m"), $sformatf("%b %b %h %h", ce_in, we_in, addr_in, wd_in));
endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  always @(capture_macros::pattern)
    rd_out = capture_macros::held($sformatf("%m"))[63:0];
  always @(capture_macros::sample)
    capture_macros::record($sformatf("%m"), $sformatf("%b %b %h %h", ce_in, we_in, addr_in, wd_in));
endmodule

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);
  always @(capture_macros::pattern)
    rdata_out = capture_macros::held($sformatf("%m"))[63:0];
  always @(capture_macros::sample)
    capture_macros::record($sformatf("%m"), $sformatf("%b %h %b %h %h %h", ren_in, raddr_in, wen_in, waddr_in,
                                                      wdata_in, wmask_in));
endmodule

// Flop of the synthesized netlist, with a state that the bench loads by name
module capture_reference_flop (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  logic state;
  assign QN = ~state;
  always @(posedge CLK)
    state <= D;
endmodule
