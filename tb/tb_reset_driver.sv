// Drives rst_n and presetn, each changing 50 ps after a rising edge of its own clock
module tb_reset_driver (
  input  logic clk,
  input  logic pclk,
  input  logic core_request,
  input  int   core_action,
  input  int   core_cycles,
  output logic core_done,
  input  logic apb_request,
  input  int   apb_action,
  input  int   apb_cycles,
  output logic apb_done,
  output logic rst_n,
  output logic presetn
);

  localparam int POWERUP = 0;
  localparam int PULSE = 1;
  localparam int ASSERT = 2;
  localparam int RELEASE = 3;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    core_done = 1'b0;
    apb_done = 1'b0;
  end

  // core reset
  initial begin
    #1ps;
    forever begin
      wait (core_request != core_done);
      if (core_action == POWERUP) begin
        repeat (core_cycles) @(posedge clk);
        #50ps;
        rst_n = 1'b1;
      end else begin
        @(posedge clk);
        #50ps;
        if (core_action == RELEASE) begin
          rst_n = 1'b1;
        end else begin
          rst_n = 1'b0;
          if (core_action == PULSE) begin
            repeat (core_cycles) @(posedge clk);
            #50ps;
            rst_n = 1'b1;
          end
        end
      end
      core_done = core_request;
    end
  end

  // APB reset
  initial begin
    #1ps;
    forever begin
      wait (apb_request != apb_done);
      if (apb_action == POWERUP) begin
        repeat (apb_cycles) @(posedge pclk);
        #50ps;
        presetn = 1'b1;
      end else begin
        @(posedge pclk);
        #50ps;
        if (apb_action == RELEASE) begin
          presetn = 1'b1;
        end else begin
          presetn = 1'b0;
          if (apb_action == PULSE) begin
            repeat (apb_cycles) @(posedge pclk);
            #50ps;
            presetn = 1'b1;
          end
        end
      end
      apb_done = apb_request;
    end
  end

endmodule
