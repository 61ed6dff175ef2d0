// Delay line of N stages kept as N - 1 entries and an output register
//
// We write each word into the entry that the pointer names, through that
// entry's own clock gate, and the output register loads the entry under the
// same pointer on the line's last stage clock. The pipeline's valid bits shift
// every cycle, so a word written at edge c is taken by the output register at
// edge c + N - 1, which is exactly when the pointer comes back to its entry
// and before anything else can overwrite it.
module fpe_delay_buffer #(
  parameter int W = 1,
  parameter int N = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         valid_in,
  input  logic         out_clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  localparam int M = N - 1;
  localparam int PW = $clog2(M);
  localparam int POINTER_VALUES = 2 ** PW;

  // Pointer
  logic [PW-1:0] pointer;

  always_ff @(posedge clk) begin
    if (rst || pointer == PW'(M - 1))
      pointer <= '0;
    else
      pointer <= pointer + 1'b1;
  end

  // Entries
  logic [W-1:0] entry [POINTER_VALUES];

  for (genvar e = 0; e < M; e++) begin : g_entry
    logic         entry_clk;
    logic [W-1:0] held;

    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (valid_in && pointer == PW'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= d;
    end

    assign entry[e] = held;
  end

  // Pointer values past the last entry, which the pointer takes only before
  // reset, read zero, so that the read is defined for every pointer value.
  for (genvar e = M; e < POINTER_VALUES; e++) begin : g_past_end
    assign entry[e] = '0;
  end

  // Output register
  always_ff @(posedge out_clk) begin
    q <= entry[pointer];
  end

endmodule
