// APB master: one transfer per request, inputs driven at the falling edge of pclk
module tb_apb_master (
  input  logic        pclk,
  input  logic        request,
  input  int          kind,
  input  logic [11:0] address,
  input  logic [31:0] wdata,
  input  int          probe_cycles,
  output logic        done,
  output logic [31:0] rdata,
  output logic        slverr,
  output int          errors,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [11:0] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic [31:0] apb_rdata,
  input  logic        apb_ready,
  input  logic        apb_slverr
);

  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int PROBE = 2;
  localparam int ACCESS_LIMIT = 16;

  int access_cycles;
  bit answered;

  initial begin
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    errors = 0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    #1ps;
    forever begin
      wait (request != done);
      @(negedge pclk);

      // setup phase
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = (kind == WRITE);
      apb_addr = address;
      apb_wdata = wdata;
      @(negedge pclk);
      apb_enable = 1'b1;

      // access phase
      access_cycles = 0;
      answered = 1'b0;
      while (!answered) begin
        @(posedge pclk);
        access_cycles++;
        if (kind == PROBE) begin
          if (apb_ready !== 1'b0) begin
            errors++;
            $error("%0t ns: apb_ready %b in access cycle %0d of a transfer during the APB reset",
                   $realtime, apb_ready, access_cycles);
          end
          answered = (access_cycles >= probe_cycles);
        end else if (apb_ready === 1'b1) begin
          rdata = apb_rdata;
          slverr = apb_slverr;
          answered = 1'b1;
        end else if (access_cycles >= ACCESS_LIMIT) begin
          errors++;
          $error("%0t ns: no apb_ready within %0d access cycles at address 0x%03h",
                 $realtime, ACCESS_LIMIT, address);
          rdata = 'x;
          slverr = 1'bx;
          answered = 1'b1;
        end
      end

      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_wdata = {apb_wdata[15:0], apb_wdata[31:16]} ^ 32'h5A5A_A5A5;
      done = request;
    end
  end

endmodule
