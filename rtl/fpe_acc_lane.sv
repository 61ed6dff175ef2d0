// One accumulator per pipeline and component: register file, read register, add and write-back
//
// The read register and the sum register share one clock gate, open while
// data lands, a pair is added or a readback runs, so that the add runs between
// registers of one branch of the clock tree. The register file's read data
// holds between reads. At readback the sum register passes the read value a
// cycle later and is the readback's word, which keeps the long wires to the
// readback off the add.
module fpe_acc_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  iset,
  input  logic        read,
  input  logic        zero,
  input  logic        pass,
  input  logic        rb_mode,
  input  logic [3:0]  rb_slot,
  input  logic [3:0]  pre_slot,
  input  logic        out_valid,
  input  logic [3:0]  out_slot,
  input  logic [63:0] out_value,
  output logic [63:0] word,
  output logic        overflow
);

  // Read at the look-ahead slot; data lands beside the pair's result. The
  // first pass of a clearing sweep loads zero in place of the read data, which
  // keeps the clear off the add.
  logic [5:0]  raddr;
  logic [63:0] rdata;
  logic        read_d;
  logic        zero_d;
  logic        lane_clk;
  logic [63:0] value;

  assign raddr = {iset, rb_mode ? rb_slot : pre_slot};

  always_ff @(posedge clk) begin
    read_d <= read;
    zero_d <= zero;
  end

  fpe_clock_gate u_lane_gate (.clk(clk), .enable(read_d | out_valid | pass), .scan_en(scan_en), .gclk(lane_clk));

  always_ff @(posedge lane_clk)
    value <= zero_d ? '0 : rdata;

  // The add is a Han-Carlson prefix network: the carries of the odd bits in
  // six levels, then one level for the even bits. Synthesis builds a plain sum
  // as a slow chain wherever its estimate shows time to spare, and the clock
  // tree and hold repair take that time after layout, so the levels are kept.
  (* keep *) logic [63:0] carry_generate [8];
  (* keep *) logic [63:0] carry_propagate [7];
  logic [63:0] added;

  assign carry_generate[0] = value & out_value;
  assign carry_propagate[0] = value ^ out_value;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_odd_pairs
    if (bit_index % 2 == 1) begin : g_join
      assign carry_generate[1][bit_index] = carry_generate[0][bit_index] |
                                            (carry_propagate[0][bit_index] & carry_generate[0][bit_index - 1]);
      assign carry_propagate[1][bit_index] = carry_propagate[0][bit_index] & carry_propagate[0][bit_index - 1];
    end else begin : g_pass
      assign carry_generate[1][bit_index] = carry_generate[0][bit_index];
      assign carry_propagate[1][bit_index] = carry_propagate[0][bit_index];
    end
  end

  for (genvar level = 1; level < 6; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
      if (bit_index % 2 == 1 && bit_index > (1 << level)) begin : g_join
        assign carry_generate[level + 1][bit_index] = carry_generate[level][bit_index] |
          (carry_propagate[level][bit_index] & carry_generate[level][bit_index - (1 << level)]);
        // the last level's propagate is not read
        if (level < 5) begin : g_propagate
          assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index] &
                                                         carry_propagate[level][bit_index - (1 << level)];
        end else begin : g_unread
          assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index];
        end
      end else begin : g_pass
        assign carry_generate[level + 1][bit_index] = carry_generate[level][bit_index];
        assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index];
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_even_bits
    if (bit_index % 2 == 0 && bit_index > 0) begin : g_join
      assign carry_generate[7][bit_index] = carry_generate[6][bit_index] |
                                            (carry_propagate[6][bit_index] & carry_generate[6][bit_index - 1]);
    end else begin : g_pass
      assign carry_generate[7][bit_index] = carry_generate[6][bit_index];
    end
  end

  assign added = carry_propagate[0] ^ {carry_generate[7][62:0], 1'b0};

  // Write-back. The overflow flag is formed in the write cycle from the
  // carry into the top bit and the signs, registered beside the sum: with
  // equal signs the top bit of the sum is that carry.
  logic        write;
  logic [5:0]  waddr;
  logic        top_carry;
  logic        same_signs;
  logic        value_sign;

  always_ff @(posedge lane_clk) begin
    word <= pass ? value : added;
    top_carry <= carry_generate[7][62];
    same_signs <= value[63] == out_value[63];
    value_sign <= value[63];
    waddr <= {iset, out_slot};
  end

  always_ff @(posedge clk) begin
    if (rst)
      write <= 1'b0;
    else
      write <= out_valid;
  end

  assign overflow = write & same_signs & (top_carry != value_sign);

  fpe_rf_64x64 u_rf (
    .clk   (clk),
    .read  (read),
    .raddr (raddr),
    .rdata (rdata),
    .write (write),
    .waddr (waddr),
    .wdata (word)
  );

endmodule
