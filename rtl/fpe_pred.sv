// Predictor and sweep sequencer
//
// A sweep reads one j-record every 16 cycles, all four banks at once, into
// the read register of its set. The record's three axes then enter the
// polynomial pipeline on consecutive cycles, and the predicted positions
// gather in the next-particle register. Each 16 cycles the next particle moves
// to the broadcast register and is paired with slots 0 to 15. Every step runs
// at a fixed offset from the record's read, kept by a chain of read strobes,
// so the first pair leaves 27 cycles after the start.
module fpe_pred (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         jw_valid,
  input  logic         jw_set,
  input  logic [1:0]   jw_bank,
  input  logic [7:0]   jw_addr,
  input  logic [127:0] jw_data,
  input  logic         sweep_start,
  input  logic         sweep_jset,
  input  logic [23:0]  sweep_tblk,
  input  logic [15:0]  sweep_jbase,
  output logic         jset_busy,
  output logic         predict_sat,
  output logic         pair_valid,
  output logic [3:0]   pair_slot,
  output logic         pair_first,
  output logic         pair_last,
  output logic [63:0]  bc_x,
  output logic [63:0]  bc_y,
  output logic [63:0]  bc_z,
  output logic [31:0]  bc_mass,
  output logic [15:0]  bc_index
);

  // Cycles after a record's read in which these registers take their data:
  // the time difference, the two stages of dt, the first axis's entry into
  // the polynomial, the copy of the position fields, and the broadcast.
  localparam int AT_DIFF = 2;
  localparam int AT_DT = 3;
  localparam int AT_AXES = 4;
  localparam int AT_POSITION = 15;
  localparam int AT_BROADCAST = 25;
  localparam int POLY = 18;

  // Sweep sequencer
  logic       active;
  logic       reading;
  logic       read_now;
  logic [1:0] read_set;
  logic       sweep_set;
  logic [7:0] read_addr;
  logic [3:0] phase;
  logic       final_read;
  logic       start;

  assign start = sweep_start && !active;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_now <= 1'b0;
      read_set <= 2'b00;
      sweep_set <= 1'b0;
      read_addr <= 8'd0;
      phase <= 4'd0;
      final_read <= 1'b0;
      jset_busy <= 1'b0;
    end else begin
      final_read <= read_now && (read_addr == 8'd255);
      if (final_read)
        jset_busy <= 1'b0;

      if (start) begin
        reading <= 1'b1;
        read_now <= 1'b1;
        read_set <= sweep_jset ? 2'b10 : 2'b01;
        sweep_set <= sweep_jset;
        read_addr <= 8'd0;
        phase <= 4'd0;
        jset_busy <= 1'b1;
      end else if (reading) begin
        phase <= phase + 4'd1;
        read_now <= 1'b0;
        if (phase == 4'd15) begin
          if (read_addr == 8'd255) begin
            reading <= 1'b0;
            read_set <= 2'b00;
          end else begin
            read_now <= 1'b1;
            read_addr <= read_addr + 8'd1;
          end
        end
      end else begin
        read_now <= 1'b0;
      end
    end
  end

  // Read strobes: strobe[k] is high k cycles after a read
  logic [AT_BROADCAST:0] strobe;
  logic [1:0]            capture;

  assign strobe[0] = read_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe[AT_BROADCAST:1] <= '0;
      capture <= 2'b00;
    end else begin
      strobe[AT_BROADCAST:1] <= strobe[AT_BROADCAST-1:0];
      capture <= read_now ? read_set : 2'b00;
    end
  end

  // j-record banks
  logic [511:0] rdata [2];

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic write;

      assign write = jw_valid && (jw_set == 1'(s)) && (jw_bank == 2'(b));

      fpe_ram_256x128 u_jmem (
        .clk    (clk),
        .enable (write || (read_now && read_set[s])),
        .write  (write),
        .addr   (write ? jw_addr : read_addr),
        .wdata  (jw_data),
        .rdata  (rdata[s][128*b+127:128*b])
      );
    end
  end

  // Read registers, one per set, next to their banks
  logic [511:0] record [2];

  for (genvar s = 0; s < 2; s++) begin : g_record
    logic         record_clk;
    logic [511:0] held;

    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (capture[s]),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      held <= rdata[s];
    end

    assign record[s] = held;
  end

  logic [511:0] current;

  assign current = record[sweep_set];

  // Clocks of the stages that run once a record
  logic diff_clk;
  logic [1:0] dt_clk;
  logic position_clk;
  logic broadcast_clk;

  fpe_clock_gate u_gate_diff (
    .clk     (clk),
    .enable  (strobe[AT_DIFF]),
    .scan_en (scan_en),
    .gclk    (diff_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_dt_gate
    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (strobe[AT_DT+k]),
      .scan_en (scan_en),
      .gclk    (dt_clk[k])
    );
  end

  fpe_clock_gate u_gate_position (
    .clk     (clk),
    .enable  (strobe[AT_POSITION]),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  fpe_clock_gate u_gate_broadcast (
    .clk     (clk),
    .enable  (strobe[AT_BROADCAST]),
    .scan_en (scan_en),
    .gclk    (broadcast_clk)
  );

  // Time step: sdt = (TBLK - tj) mod 2^24 as a signed word, then exactly to float
  logic [23:0] forward;
  logic [23:0] backward;
  logic [23:0] step_magnitude;
  logic        step_negative;
  logic [31:0] dt;

  assign forward = sweep_tblk - current[511:488];
  assign backward = current[511:488] - sweep_tblk;

  always_ff @(posedge diff_clk) begin
    step_magnitude <= forward[23] ? backward : forward;
    step_negative <= forward[23];
  end

  fpe_itof #(.W(24), .K(20)) u_dt (
    .stage_clk (dt_clk),
    .magnitude (step_magnitude),
    .negative  (step_negative),
    .value     (dt)
  );

  // Polynomial pipeline: one axis a cycle
  // Stage k of the polynomial holds an axis that entered k cycles ago.
  logic [POLY-1:0] poly_valid;
  logic [POLY-1:0] poly_clk;
  logic          entry;
  logic [1:0]    entry_axis;

  assign entry = strobe[AT_AXES] | strobe[AT_AXES+1] | strobe[AT_AXES+2];
  assign entry_axis = strobe[AT_AXES] ? 2'd0 : (strobe[AT_AXES+1] ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (rst)
      poly_valid <= '0;
    else
      poly_valid <= {poly_valid[POLY-2:0], entry};
  end

  fpe_clock_gate u_gate_entry (
    .clk     (clk),
    .enable  (entry),
    .scan_en (scan_en),
    .gclk    (poly_clk[0])
  );

  for (genvar k = 1; k < POLY; k++) begin : g_poly_gate
    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (poly_valid[k-1]),
      .scan_en (scan_en),
      .gclk    (poly_clk[k])
    );
  end

  for (genvar k = 0; k < POLY; k++) begin : g_axis
    logic [1:0] axis;

    if (k == 0) begin : g_entry
      always_ff @(posedge poly_clk[0]) begin
        axis <= entry_axis;
      end
    end else begin : g_next
      always_ff @(posedge poly_clk[k]) begin
        axis <= g_axis[k-1].axis;
      end
    end
  end

  // p1 = dt * j6
  logic [23:0] jerk;
  logic [31:0] p1;

  always_ff @(posedge poly_clk[0]) begin
    case (entry_axis)
      2'd0: jerk <= current[407:384];
      2'd1: jerk <= current[431:408];
      default: jerk <= current[455:432];
    endcase
  end

  fpe_fmul #(.AW(24), .BW(16), .PARTS(2), .STAGES(3)) u_p1 (
    .stage_clk (poly_clk[3:1]),
    .a         (dt),
    .b         (jerk),
    .product   (p1)
  );

  // p2 = a2 + p1
  logic [31:0] half_accel;
  logic [31:0] p2;

  always_ff @(posedge poly_clk[3]) begin
    case (g_axis[2].axis)
      2'd0: half_accel <= current[319:288];
      2'd1: half_accel <= current[351:320];
      default: half_accel <= current[383:352];
    endcase
  end

  fpe_fadd u_p2 (
    .stage_clk (poly_clk[6:4]),
    .a         (half_accel),
    .b         (p1),
    .sum       (p2)
  );

  // p3 = dt * p2
  logic [31:0] p3;

  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_p3 (
    .stage_clk (poly_clk[9:7]),
    .a         (dt),
    .b         (p2),
    .product   (p3)
  );

  // p4 = v + p3
  logic [31:0] velocity;
  logic [31:0] p4;

  always_ff @(posedge poly_clk[9]) begin
    case (g_axis[8].axis)
      2'd0: velocity <= current[223:192];
      2'd1: velocity <= current[255:224];
      default: velocity <= current[287:256];
    endcase
  end

  fpe_fadd u_p4 (
    .stage_clk (poly_clk[12:10]),
    .a         (velocity),
    .b         (p3),
    .sum       (p4)
  );

  // p5 = dt * p4, d = ftoi(p5, 32)
  logic [31:0] p5;
  logic [63:0] displacement;
  logic        saturated;

  fpe_fmul #(.AW(24), .BW(24), .PARTS(3), .STAGES(3)) u_p5 (
    .stage_clk (poly_clk[15:13]),
    .a         (dt),
    .b         (p4),
    .product   (p5)
  );

  fpe_ftoi #(.K(32)) u_displacement (
    .stage_clk (poly_clk[17:16]),
    .a         (p5),
    .clear     (1'b0),
    .value     (displacement),
    .saturated (saturated)
  );

  // Position fields
  // The read register takes the next record 16 cycles after this one, before
  // the last axis is done, so the position and mass are copied first.
  logic [63:0] position_x;
  logic [63:0] position_y;
  logic [63:0] position_z;
  logic [31:0] mass;

  always_ff @(posedge position_clk) begin
    position_x <= current[63:0];
    position_y <= current[127:64];
    position_z <= current[191:128];
    mass <= current[487:456];
  end

  // Next particle: xp = x + d, one axis a cycle
  logic [63:0] next_position [3];
  logic [63:0] position;
  logic [63:0] moved;

  always_comb begin
    case (g_axis[POLY-1].axis)
      2'd0: position = position_x;
      2'd1: position = position_y;
      default: position = position_z;
    endcase
  end

  assign moved = position + displacement;

  for (genvar a = 0; a < 3; a++) begin : g_next_axis
    logic        next_clk;
    logic [63:0] held;

    fpe_clock_gate u_gate (
      .clk     (clk),
      .enable  (poly_valid[POLY-1] && (g_axis[POLY-1].axis == 2'(a))),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge next_clk) begin
      held <= moved;
    end

    assign next_position[a] = held;
  end

  always_ff @(posedge clk) begin
    if (rst)
      predict_sat <= 1'b0;
    else
      predict_sat <= poly_valid[POLY-1] && saturated;
  end

  // Broadcast register
  logic [7:0] broadcast_j;

  always_ff @(posedge broadcast_clk) begin
    bc_x <= next_position[0];
    bc_y <= next_position[1];
    bc_z <= next_position[2];
    bc_mass <= mass;
    bc_index <= sweep_jbase + {8'd0, broadcast_j};
  end

  // Pair stream: each broadcast particle meets slots 0 to 15 in order
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      broadcast_j <= 8'd0;
      pair_valid <= 1'b0;
      pair_slot <= 4'd0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        broadcast_j <= 8'd0;
      end else if (pair_last) begin
        active <= 1'b0;
      end

      if (strobe[AT_BROADCAST]) begin
        broadcast_j <= broadcast_j + 8'd1;
        pair_valid <= 1'b1;
        pair_slot <= 4'd0;
        pair_first <= broadcast_j == 8'd0;
        pair_last <= 1'b0;
      end else if (pair_valid) begin
        pair_slot <= pair_slot + 4'd1;
        pair_last <= (pair_slot == 4'd14) && (broadcast_j == 8'd0);
        if (pair_slot == 4'd15) begin
          pair_valid <= 1'b0;
          pair_first <= 1'b0;
        end
      end
    end
  end

endmodule
