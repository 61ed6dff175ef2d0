// One accumulator per pipeline and component: register file, read register, add and write-back
module fpe_acc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  iset,
  input  logic        read,
  input  logic        rb_mode,
  input  logic [3:0]  rb_slot,
  input  logic [3:0]  pre_slot,
  input  logic        out_valid,
  input  logic [3:0]  out_slot,
  input  logic        restart,
  input  logic [63:0] out_value,
  output logic [63:0] value,
  output logic        overflow
);

  // read at the look-ahead slot, data lands beside the pair's result
  logic [5:0]  raddr;
  logic [63:0] rdata;
  logic        read_d;
  logic        value_clk;

  assign raddr = {iset, rb_mode ? rb_slot : pre_slot};

  always_ff @(posedge clk)
    read_d <= read;

  fpe_clock_gate u_value_gate (.clk(clk), .enable(read_d), .scan_en(scan_en), .gclk(value_clk));

  always_ff @(posedge value_clk)
    value <= rdata;

  // The add starts straight from the registers. A clearing sweep's first pass
  // takes the pair's value in place of the sum after the adder, which keeps
  // the restart select and its fanout off the carry path.
  logic [63:0] added;
  logic [63:0] total;

  assign added = value + out_value;
  assign total = restart ? out_value : added;
  assign overflow = out_valid & ~restart & (value[63] == out_value[63]) & (added[63] != value[63]);

  // write-back
  logic        write;
  logic [5:0]  waddr;
  logic [63:0] sum;
  logic        sum_clk;

  fpe_clock_gate u_sum_gate (.clk(clk), .enable(out_valid), .scan_en(scan_en), .gclk(sum_clk));

  always_ff @(posedge sum_clk) begin
    sum <= total;
    waddr <= {iset, out_slot};
  end

  always_ff @(posedge clk) begin
    if (rst)
      write <= 1'b0;
    else
      write <= out_valid;
  end

  fpe_rf_64x64 u_rf (
    .clk   (clk),
    .read  (read),
    .raddr (raddr),
    .rdata (rdata),
    .write (write),
    .waddr (waddr),
    .wdata (sum)
  );

endmodule
