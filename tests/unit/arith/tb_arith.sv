// Unit bench of the float units against vectors from the reference model
module tb_arith;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  localparam int UNITS = 13;

  logic [UNITS-1:0] done;
  int               passed [UNITS];
  int               failed [UNITS];

  // Multiplies
  logic [63:0] mul_a_in;
  logic [31:0] mul_a_out;

  unit_check #(.IN_W(64), .OUT_W(32), .LATENCY(3), .NAME("fmul_24x24")) u_check_0 (
    .clk(clk), .stimulus(mul_a_in), .response(mul_a_out), .done(done[0]), .passed(passed[0]), .failed(failed[0]));
  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_fmul_24x24 (
    .stage_clk({3{clk}}), .a(mul_a_in[63:32]), .b(mul_a_in[31:0]), .product(mul_a_out));

  logic [55:0] mul_b_in;
  logic [31:0] mul_b_out;

  unit_check #(.IN_W(56), .OUT_W(32), .LATENCY(3), .NAME("fmul_24x16")) u_check_1 (
    .clk(clk), .stimulus(mul_b_in), .response(mul_b_out), .done(done[1]), .passed(passed[1]), .failed(failed[1]));
  fpe_fmul #(.AW(24), .BW(16), .PARTS(2), .STAGES(3)) u_fmul_24x16 (
    .stage_clk({3{clk}}), .a(mul_b_in[55:24]), .b(mul_b_in[23:0]), .product(mul_b_out));

  logic [52:0] mul_c_in;
  logic [31:0] mul_c_out;

  unit_check #(.IN_W(53), .OUT_W(32), .LATENCY(2), .NAME("fmul_13x24")) u_check_2 (
    .clk(clk), .stimulus(mul_c_in), .response(mul_c_out), .done(done[2]), .passed(passed[2]), .failed(failed[2]));
  fpe_fmul #(.AW(13), .BW(24), .PARTS(2), .STAGES(2)) u_fmul_13x24 (
    .stage_clk({2{clk}}), .a(mul_c_in[52:32]), .b(mul_c_in[31:0]), .product(mul_c_out));

  logic [63:0] mul_d_in;
  logic [31:0] mul_d_out;

  unit_check #(.IN_W(64), .OUT_W(32), .LATENCY(3), .NAME("fmul_half_neg")) u_check_3 (
    .clk(clk), .stimulus(mul_d_in), .response(mul_d_out), .done(done[3]), .passed(passed[3]), .failed(failed[3]));
  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3), .HALF(1'b1), .NEGATE(1'b1)) u_fmul_half_neg (
    .stage_clk({3{clk}}), .a(mul_d_in[63:32]), .b(mul_d_in[31:0]), .product(mul_d_out));

  // Squares
  logic [30:0] square_a_in;
  logic [30:0] square_a_out;

  unit_check #(.IN_W(31), .OUT_W(31), .LATENCY(3), .NAME("fsquare_24")) u_check_4 (
    .clk(clk), .stimulus(square_a_in), .response(square_a_out), .done(done[4]), .passed(passed[4]), .failed(failed[4]));
  fpe_fsquare #(.W(24), .SPLIT(1'b1), .STAGES(3)) u_fsquare_24 (
    .stage_clk({3{clk}}), .a(square_a_in), .square(square_a_out));

  logic [19:0] square_b_in;
  logic [30:0] square_b_out;

  unit_check #(.IN_W(20), .OUT_W(31), .LATENCY(2), .NAME("fsquare_13")) u_check_5 (
    .clk(clk), .stimulus(square_b_in), .response(square_b_out), .done(done[5]), .passed(passed[5]), .failed(failed[5]));
  fpe_fsquare #(.W(13), .SPLIT(1'b0), .STAGES(2)) u_fsquare_13 (
    .stage_clk({2{clk}}), .a(square_b_in), .square(square_b_out));

  // Sums
  logic [63:0] add_in;
  logic [31:0] add_out;

  unit_check #(.IN_W(64), .OUT_W(32), .LATENCY(3), .NAME("fadd")) u_check_6 (
    .clk(clk), .stimulus(add_in), .response(add_out), .done(done[6]), .passed(passed[6]), .failed(failed[6]));
  fpe_fadd u_fadd (
    .stage_clk({3{clk}}), .a(add_in[63:32]), .b(add_in[31:0]), .sum(add_out));

  logic [61:0] sum_in;
  logic [30:0] sum_out;

  unit_check #(.IN_W(62), .OUT_W(31), .LATENCY(2), .NAME("fsum")) u_check_7 (
    .clk(clk), .stimulus(sum_in), .response(sum_out), .done(done[7]), .passed(passed[7]), .failed(failed[7]));
  fpe_fsum u_fsum (
    .stage_clk({2{clk}}), .a(sum_in[61:31]), .b(sum_in[30:0]), .sum(sum_out));

  // Conversions
  logic [64:0] itof_a_in;
  logic [31:0] itof_a_out;

  unit_check #(.IN_W(65), .OUT_W(32), .LATENCY(2), .NAME("itof_65")) u_check_8 (
    .clk(clk), .stimulus(itof_a_in), .response(itof_a_out), .done(done[8]), .passed(passed[8]), .failed(failed[8]));
  fpe_itof #(.W(64), .K(32)) u_itof_65 (
    .stage_clk({2{clk}}), .magnitude(itof_a_in[64:1]), .negative(itof_a_in[0]), .value(itof_a_out));

  logic [24:0] itof_b_in;
  logic [31:0] itof_b_out;

  unit_check #(.IN_W(25), .OUT_W(32), .LATENCY(2), .NAME("itof_24")) u_check_9 (
    .clk(clk), .stimulus(itof_b_in), .response(itof_b_out), .done(done[9]), .passed(passed[9]), .failed(failed[9]));
  fpe_itof #(.W(24), .K(20)) u_itof_24 (
    .stage_clk({2{clk}}), .magnitude(itof_b_in[24:1]), .negative(itof_b_in[0]), .value(itof_b_out));

  logic [32:0] ftoi_in;
  logic [64:0] ftoi_out;

  unit_check #(.IN_W(33), .OUT_W(65), .LATENCY(2), .NAME("ftoi")) u_check_10 (
    .clk(clk), .stimulus(ftoi_in), .response(ftoi_out), .done(done[10]), .passed(passed[10]), .failed(failed[10]));
  fpe_ftoi #(.K(32)) u_ftoi (
    .stage_clk({2{clk}}), .a(ftoi_in[32:1]), .clear(ftoi_in[0]), .value(ftoi_out[64:1]), .saturated(ftoi_out[0]));

  // Difference
  logic [127:0] diff_in;
  logic [65:0]  diff_out;

  unit_check #(.IN_W(128), .OUT_W(66), .LATENCY(1), .NAME("diff")) u_check_11 (
    .clk(clk), .stimulus(diff_in), .response(diff_out), .done(done[11]), .passed(passed[11]), .failed(failed[11]));
  fpe_diff #(.W(64)) u_diff (
    .clk(clk), .a(diff_in[127:64]), .b(diff_in[63:0]), .magnitude(diff_out[65:2]), .negative(diff_out[1]),
    .zero(diff_out[0]));

  // Inverse square root
  logic [30:0] rsqrt_in;
  logic [31:0] rsqrt_out;

  unit_check #(.IN_W(31), .OUT_W(32), .LATENCY(11), .NAME("rsqrt")) u_check_12 (
    .clk(clk), .stimulus(rsqrt_in), .response(rsqrt_out), .done(done[12]), .passed(passed[12]), .failed(failed[12]));
  fpe_rsqrt u_rsqrt (
    .stage_clk({11{clk}}), .r2(rsqrt_in), .y1(rsqrt_out));

  // Totals
  initial begin
    int total_passed;
    int total_failed;

    wait (&done);
    @(posedge clk);
    total_passed = 0;
    total_failed = 0;
    for (int i = 0; i < UNITS; i++) begin
      total_passed += passed[i];
      total_failed += failed[i];
    end
    $display("units: fmul_24x24 %0d/%0d, fmul_24x16 %0d/%0d, fmul_13x24 %0d/%0d, fmul_half_neg %0d/%0d",
             passed[0], failed[0], passed[1], failed[1], passed[2], failed[2], passed[3], failed[3]);
    $display("units: fsquare_24 %0d/%0d, fsquare_13 %0d/%0d, fadd %0d/%0d, fsum %0d/%0d",
             passed[4], failed[4], passed[5], failed[5], passed[6], failed[6], passed[7], failed[7]);
    $display("units: itof_65 %0d/%0d, itof_24 %0d/%0d, ftoi %0d/%0d, diff %0d/%0d, rsqrt %0d/%0d",
             passed[8], failed[8], passed[9], failed[9], passed[10], failed[10], passed[11], failed[11],
             passed[12], failed[12]);
    $display("%0d passed, %0d failed", total_passed, total_failed);
    $finish;
  end

  initial begin
    #10000000;
    $display("watchdog expired");
    $fatal(1);
  end

endmodule
