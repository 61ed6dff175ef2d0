--- a/rtl/fpe_ctrl.sv
+++ b/rtl/fpe_ctrl.sv
@@ -42,6 +42,7 @@
   output logic [15:0] sweep_jbase,
   input  logic        jset_busy,
   input  logic        predict_sat,
+  input  logic        list_drop,
 
   output logic [1:0]  sweep_iset,
   output logic [31:0] sweep_eps2,
@@ -247,7 +248,7 @@
   logic [4:0] event_now;
   logic [4:0] event_pending;
 
-  assign event_now = {predict_sat, load_overrun, load_target, refuse, reading & readback_end};
+  assign event_now = {predict_sat | list_drop, load_overrun, load_target, refuse, reading & readback_end};
 
   for (genvar kind = 0; kind < 5; kind++) begin : g_event
     always_ff @(posedge clk) begin
--- a/rtl/fpe_nbr.sv
+++ b/rtl/fpe_nbr.sv
@@ -39,7 +39,8 @@
   input  logic [4:0]          list_particle,
   input  logic [4:0]          list_word,
   input  logic [1:0]          list_fill,
-  output logic [63:0]         list_data
+  output logic [63:0]         list_data,
+  output logic                list_drop
 );
 
   // count word fields
@@ -123,6 +124,8 @@
     end
   end
 
+  logic [PIPES-1:0] drop_now;
+
   for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
 
     // Sweep and readback controls, copied beside the lane tail. They change
@@ -223,7 +226,8 @@
     assign word_done = store & (hits[1:0] == 2'd3);
 
     assign count_next[HITS_BITS-1:0] = (hit && !saturated) ? hits_up : hits;
-    assign count_next[20] = count_state[20] | (hit & stored_full);
+    assign drop_now[pipe] = hit & stored_full & ~count_state[20];
+    assign count_next[20] = count_state[20] | drop_now[pipe];
     assign count_next[24:21] = count_state[24:21] | (out_sat[4 * pipe +: 4] & {4{valid}});
     assign count_next[25] = count_state[25];
 
@@ -389,4 +393,12 @@
 
   end
 
+  // a list's first dropped hit, in any pipeline
+  always_ff @(posedge clk) begin
+    if (rst)
+      list_drop <= 1'b0;
+    else
+      list_drop <= |drop_now;
+  end
+
 endmodule
--- a/rtl/ripple_fpe.sv
+++ b/rtl/ripple_fpe.sv
@@ -158,6 +158,7 @@
   logic        readback_end;
   logic        jset_busy;
   logic        predict_sat;
+  logic        list_drop;
 
   fpe_ctrl u_ctrl (
     .clk             (clk),
@@ -191,6 +192,7 @@
     .sweep_jbase     (sweep_jbase),
     .jset_busy       (jset_busy),
     .predict_sat     (predict_sat),
+    .list_drop       (list_drop),
     .sweep_iset      (sweep_iset),
     .sweep_eps2      (sweep_eps2),
     .sweep_clear     (sweep_clear),
@@ -362,7 +364,8 @@
     .list_particle (list_particle),
     .list_word     (list_word),
     .list_fill     (list_fill),
-    .list_data     (list_data)
+    .list_data     (list_data),
+    .list_drop     (list_drop)
   );
 
   // accumulators, readback and result port
