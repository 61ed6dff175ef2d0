// Drives one vector a cycle into a unit and checks its output LATENCY cycles later
module unit_check #(
  parameter int    IN_W = 32,
  parameter int    OUT_W = 32,
  parameter int    LATENCY = 1,
  parameter string NAME = "unit"
) (
  input  logic             clk,
  output logic [IN_W-1:0]  stimulus,
  input  logic [OUT_W-1:0] response,
  output logic             done,
  output int               passed,
  output int               failed
);

  logic [IN_W-1:0]  inputs [$];
  logic [OUT_W-1:0] expected [$];
  int               cycle;
  int               count;
  bit               loaded;

  initial begin
    string dir;
    string path;
    int fd;
    logic [IN_W-1:0] in_word;
    logic [OUT_W-1:0] out_word;

    if (!$value$plusargs("vectors=%s", dir))
      dir = "vectors";
    path = {dir, "/", NAME, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("unit %s: cannot open %s", NAME, path);
      $fatal(1);
    end
    while ($fscanf(fd, "%h %h\n", in_word, out_word) == 2) begin
      inputs.push_back(in_word);
      expected.push_back(out_word);
    end
    $fclose(fd);
    count = inputs.size();
    if (count == 0) begin
      $display("unit %s: no vectors in %s", NAME, path);
      $fatal(1);
    end
    loaded = 1;
  end

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    done = 0;
    stimulus = '0;
  end

  always @(posedge clk) begin
    if (loaded && !done) begin
      if (cycle < count)
        stimulus <= inputs[cycle];
      if (cycle - 1 - LATENCY >= 0) begin
        if (response === expected[cycle-1-LATENCY]) begin
          passed <= passed + 1;
        end else begin
          failed <= failed + 1;
          if (failed < 5)
            $display("unit %s: vector %0d in %h gave %h, expected %h", NAME, cycle - 1 - LATENCY,
                     inputs[cycle-1-LATENCY], response, expected[cycle-1-LATENCY]);
        end
      end
      if (cycle - 1 - LATENCY == count - 1)
        done <= 1;
      cycle <= cycle + 1;
    end
  end

endmodule
