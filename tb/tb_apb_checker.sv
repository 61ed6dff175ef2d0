// APB slave timing: apb_ready exactly in the third access cycle, apb_rdata held between reads,
// and apb_ready and apb_irq low during the APB reset
module tb_apb_checker (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr,
  input  logic        apb_irq,
  output int          errors
);

  localparam int REPORTED = 20;

  int          access_cycles;
  int          low_edges;
  int          high_edges;
  bit          live;
  logic [31:0] last_rdata;
  bit          expected_ready;
  bit          in_reset;
  bit          settling;

  initial begin
    errors = 0;
    access_cycles = 0;
    low_edges = 0;
    high_edges = 0;
    live = 1'b0;
    last_rdata = '0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= REPORTED)
      $error("%0t ns: APB: %s", $realtime, message);
  endtask

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      if (low_edges >= 4)
        live = 1'b1;
      low_edges = 0;
    end

    // the reset window runs from the second edge after presetn falls, which shows what the first one
    // registered, to the first edge after it rises
    in_reset = (low_edges >= 2) || (live && high_edges == 1);
    settling = (low_edges > 0) || (high_edges <= 3);

    if (apb_sel === 1'b1 && apb_enable === 1'b1)
      access_cycles++;
    else
      access_cycles = 0;
    expected_ready = (access_cycles == 3) && presetn === 1'b1;

    if (live) begin
      if ($isunknown({apb_ready, apb_irq}))
        report($sformatf("apb_ready %b apb_irq %b unknown", apb_ready, apb_irq));
      if (in_reset && (apb_ready !== 1'b0 || apb_irq !== 1'b0))
        report($sformatf("apb_ready %b apb_irq %b in the APB reset", apb_ready, apb_irq));
      if (!in_reset && apb_ready !== expected_ready)
        report($sformatf("apb_ready %b in access cycle %0d, expected %b", apb_ready, access_cycles,
                         expected_ready));
      if (apb_ready === 1'b1 && $isunknown(apb_slverr))
        report("apb_slverr unknown with apb_ready");
      if (apb_ready === 1'b1 && apb_write === 1'b0 && $isunknown(apb_rdata))
        report($sformatf("apb_rdata 0x%08h unknown with apb_ready", apb_rdata));
      if (!settling && apb_rdata !== last_rdata && !(apb_sel === 1'b1 && apb_write === 1'b0))
        report($sformatf("apb_rdata changed from 0x%08h to 0x%08h outside a read", last_rdata, apb_rdata));
    end
    last_rdata = apb_rdata;
  end

endmodule
