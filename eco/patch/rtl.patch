diff --git a/rtl/cfr.sv b/rtl/cfr.sv
index 8e8da33..224f58f 100644
--- a/rtl/cfr.sv
+++ b/rtl/cfr.sv
@@ -59,6 +59,7 @@ module cfr (
   logic        run;
   logic [15:0] threshold;
   logic [2:0]  iterations;
+  logic [15:0] step_scale;
   logic        busy;
   logic        stopped;
   logic [7:0]  tone_stopped;
@@ -105,6 +106,7 @@ module cfr (
   logic         load_done;
   logic         update_start;
   logic         update_first;
+  logic [15:0]  update_scale;
   logic         update_done;
   logic         gradient_busy;
   logic [255:0] mask;
@@ -207,6 +209,7 @@ module cfr (
     .run             (run),
     .threshold       (threshold),
     .iterations      (iterations),
+    .step_scale      (step_scale),
     .busy            (busy),
     .stopped         (stopped),
     .symbol_count    (symbol_count),
@@ -235,6 +238,7 @@ module cfr (
     .run               (run),
     .threshold         (threshold),
     .iterations        (iterations),
+    .step_scale        (step_scale),
     .table_busy        (table_busy),
     .accept            (accept),
     .symbol_first      (symbol_first),
@@ -260,6 +264,7 @@ module cfr (
     .load_done         (load_done),
     .update_start      (update_start),
     .update_first      (update_first),
+    .update_scale      (update_scale),
     .update_done       (update_done),
     .gradient_busy     (gradient_busy),
     .bank_owner        (bank_owner),
@@ -404,6 +409,7 @@ module cfr (
     .load_done    (load_done),
     .update_start (update_start),
     .first        (update_first),
+    .step_scale   (update_scale),
     .update_done  (update_done),
     .busy         (gradient_busy),
     .mask         (mask),
diff --git a/rtl/cfr_gradient.sv b/rtl/cfr_gradient.sv
index 9d0bca0..6982acb 100644
--- a/rtl/cfr_gradient.sv
+++ b/rtl/cfr_gradient.sv
@@ -8,6 +8,7 @@ module cfr_gradient (
   output logic         load_done,
   input  logic         update_start,
   input  logic         first,
+  input  logic [15:0]  step_scale,
   output logic         update_done,
   output logic         busy,
   output logic [255:0] mask,
@@ -138,6 +139,13 @@ module cfr_gradient (
     .quotient (divide_quotient)
   );
 
+  // Step scale: mu_s = min(rnd(mu * s, 14), 65535) on the step multiplier in the bank-clear wait. The edge that
+  // takes mu also puts s in the direction's place, the next edge forms the product, and the one after loads it.
+  logic [1:0] scale_q;
+  logic       scale_load;
+
+  assign scale_load = (state_q == MU) && divide_done;
+
   // Control registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -165,7 +173,9 @@ module cfr_gradient (
       cleared_q <= 1'b0;
       clear_address_q <= '0;
       divide_start_q <= 1'b0;
+      scale_q <= '0;
     end else begin
+      scale_q <= {scale_q[0], scale_load};
       load_done <= 1'b0;
       update_done <= 1'b0;
       divide_start_q <= 1'b0;
@@ -340,6 +350,9 @@ module cfr_gradient (
         word_part_q[part] <= tt_rdata[64 * (part / 2 + 1) + 18 * (part % 2) +: 18];
       end
     end
+    if (scale_load) begin
+      word_part_q[D_PART] <= {2'b00, step_scale};
+    end
   end
 
   // Gathered gradient
@@ -368,7 +381,10 @@ module cfr_gradient (
   assign d_im = word_part_q[D_PART+1];
 
   always_ff @(posedge clk_gated) begin
-    if ((state_q == IDLE) && update_start) begin
+    if (scale_q[1]) begin
+      coefficient_q[0] <= |scaled_re_q[19:16] ? 16'hffff : scaled_re_q[15:0];
+      coefficient_q[1] <= |scaled_re_q[19:16] ? 16'hffff : scaled_re_q[15:0];
+    end else if ((state_q == IDLE) && update_start) begin
       coefficient_q[0] <= '0;
       coefficient_q[1] <= '0;
     end else if (divide_done) begin
@@ -562,4 +578,8 @@ module cfr_gradient (
   clear_before_write: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
     coefficient_write |-> cleared_q);
 
+  // The scaled step is formed while the banks are cleared
+  scale_in_clear_wait: assert property (@(posedge clk) disable iff (!checks_on || !rst_n)
+    |scale_q |-> state_q == CLEAR_WAIT);
+
 endmodule
diff --git a/rtl/cfr_registers.sv b/rtl/cfr_registers.sv
index a300533..924b16b 100644
--- a/rtl/cfr_registers.sv
+++ b/rtl/cfr_registers.sv
@@ -30,6 +30,7 @@ module cfr_registers (
   output logic         run,
   output logic [15:0]  threshold,
   output logic [2:0]   iterations,
+  output logic [15:0]  step_scale,
 
   // Core status
   input  logic         busy,
@@ -69,6 +70,7 @@ module cfr_registers (
   localparam logic [9:0] IRQ_ENABLE = 10'h004;
   localparam logic [9:0] THRESHOLD = 10'h005;
   localparam logic [9:0] ITERATIONS = 10'h006;
+  localparam logic [9:0] STEP_SCALE = 10'h007;
   localparam logic [9:0] SYMBOL_COUNT = 10'h008;
   localparam logic [9:0] FRAMING_COUNT = 10'h009;
   localparam logic [9:0] LAST_ITERATIONS = 10'h00a;
@@ -190,7 +192,7 @@ module cfr_registers (
 
   always_comb begin
     case (write_address)
-      ID, CONTROL, STATUS, EVENTS, IRQ_ENABLE, THRESHOLD, ITERATIONS,
+      ID, CONTROL, STATUS, EVENTS, IRQ_ENABLE, THRESHOLD, ITERATIONS, STEP_SCALE,
       SYMBOL_COUNT, FRAMING_COUNT, LAST_ITERATIONS, LAST_STALL, LAST_CYCLES,
       TWIDDLE_DATA0, TWIDDLE_DATA1, TWIDDLE_DATA2: write_mapped = 1'b1;
       default: write_mapped = 1'b0;
@@ -214,6 +216,7 @@ module cfr_registers (
       irq_enable <= 2'b00;
       threshold <= 16'h4000;
       iterations <= 3'd6;
+      step_scale <= 16'h4000;
       clear_toggle <= 2'b00;
     end else if (write_perform) begin
       case (write_address)
@@ -222,6 +225,7 @@ module cfr_registers (
         IRQ_ENABLE: irq_enable <= write_data[1:0];
         THRESHOLD: threshold <= write_data[15:0];
         ITERATIONS: iterations <= write_data[2:0];
+        STEP_SCALE: step_scale <= write_data[15:0];
         default: ;
       endcase
     end
@@ -302,6 +306,7 @@ module cfr_registers (
       IRQ_ENABLE: read_value[1:0] = irq_enable;
       THRESHOLD: read_value[15:0] = threshold;
       ITERATIONS: read_value[2:0] = iterations;
+      STEP_SCALE: read_value[15:0] = step_scale;
       SYMBOL_COUNT: read_value[15:0] = symbol_count;
       FRAMING_COUNT: read_value[15:0] = framing_count;
       LAST_ITERATIONS: read_value[2:0] = last_iterations;
diff --git a/rtl/cfr_sequencer.sv b/rtl/cfr_sequencer.sv
index c464d95..7f2174b 100644
--- a/rtl/cfr_sequencer.sv
+++ b/rtl/cfr_sequencer.sv
@@ -8,6 +8,7 @@ module cfr_sequencer (
   input  logic        run,
   input  logic [15:0] threshold,
   input  logic [2:0]  iterations,
+  input  logic [15:0] step_scale,
   input  logic        table_busy,
 
   // Ingest
@@ -45,6 +46,7 @@ module cfr_sequencer (
   input  logic        load_done,
   output logic        update_start,
   output logic        update_first,
+  output logic [15:0] update_scale,
   input  logic        update_done,
   input  logic        gradient_busy,
 
@@ -93,6 +95,8 @@ module cfr_sequencer (
   logic [2:0][2:0]  buffer_iterations;
   logic [1:0][15:0] threshold_delayed;
   logic [1:0][2:0]  iterations_delayed;
+  logic [2:0][15:0] buffer_step_scale;
+  logic [1:0][15:0] step_scale_delayed;
 
   logic [2:0]  step;
   logic        launch;
@@ -142,6 +146,8 @@ module cfr_sequencer (
     threshold_delayed[1] <= threshold_delayed[0];
     iterations_delayed[0] <= iterations;
     iterations_delayed[1] <= iterations_delayed[0];
+    step_scale_delayed[0] <= step_scale;
+    step_scale_delayed[1] <= step_scale_delayed[0];
   end
 
   // Capture the settings of each symbol at its first beat
@@ -149,9 +155,14 @@ module cfr_sequencer (
     if (symbol_first) begin
       buffer_threshold[ingest_ptr] <= threshold_delayed[1];
       buffer_iterations[ingest_ptr] <= iterations_delayed[1] == 3'd7 ? 3'd6 : iterations_delayed[1];
+      buffer_step_scale[ingest_ptr] <= step_scale_delayed[1];
     end
   end
 
+  // The update reads the step scale of the symbol in process at each step; the pointer holds while its buffer is
+  // processed
+  assign update_scale = threshold_of(buffer_step_scale, process_ptr);
+
   // Buffer states
   assign process_begin = step == STEP_IDLE && entry_of(buffer_state, process_ptr) == FULL && !stopped;
   assign process_end = step == STEP_OUTPUT && peak_done;
