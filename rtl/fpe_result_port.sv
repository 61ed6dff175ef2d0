// Result port: output register and one skid entry
//
// res_ready is the only input not registered before use. It reaches nothing
// but the output register's clock-gate enable and the valid flags, because a
// registered copy arrives a cycle after the word has moved and would send it
// twice. The sequencer pushes while the skid entry is empty, so one word
// pushed into a stalled port always fits. The valid flag has a copy for the
// port pin alone, since the result port's output budget leaves no room for a
// second load.
module fpe_result_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic        push_end,
  output logic        push_ready,
  output logic        end_moved,

  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready
);

  logic        out_valid;
  logic        skid_valid;
  logic        skid_last;
  logic        skid_end;
  logic [63:0] skid_data;
  logic        out_end;
  logic        load_out;
  logic        fill_skid;
  logic        out_clk;
  logic        skid_clk;

  assign push_ready = ~skid_valid;
  assign load_out = ~out_valid | res_ready;
  assign fill_skid = push & out_valid & ~res_ready;

  fpe_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (load_out & (skid_valid | push)),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // The skid entry takes every pushed word, which keeps res_ready off its
  // clock gate; only its valid flag depends on the port.
  fpe_clock_gate u_skid_gate (.clk(clk), .enable(push), .scan_en(scan_en), .gclk(skid_clk));

  always_ff @(posedge out_clk)
    res_data <= skid_valid ? skid_data : push_data;

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= push_last;
    skid_end <= push_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      out_end <= 1'b0;
      skid_valid <= 1'b0;
      end_moved <= 1'b0;
    end else begin
      end_moved <= out_valid & res_ready & out_end;
      if (load_out) begin
        out_valid <= skid_valid | push;
        res_valid <= skid_valid | push;
        res_last <= skid_valid ? skid_last : (push & push_last);
        out_end <= skid_valid ? skid_end : (push & push_end);
      end
      if (fill_skid)
        skid_valid <= 1'b1;
      else if (load_out)
        skid_valid <= 1'b0;
    end
  end

endmodule
