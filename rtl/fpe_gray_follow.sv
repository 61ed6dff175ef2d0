// Gray-coded copy of a binary count that moves one step per pace pulse
module fpe_gray_follow #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             step,
  input  logic [WIDTH-1:0] count,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] shown;
  logic [WIDTH-1:0] shown_next;

  assign shown_next = shown + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      shown <= '0;
      gray <= '0;
    end else if (step && shown != count) begin
      shown <= shown_next;
      gray <= shown_next ^ (shown_next >> 1);
    end
  end

endmodule
