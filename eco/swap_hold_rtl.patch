--- a/rtl/axc.sv
+++ b/rtl/axc.sv
@@ -124,6 +124,7 @@
   // REGISTERS
   logic        cancel_enable;
   logic        override;
+  logic        swap_hold;
   logic        override_write;
   logic        start_request;
   logic        ring_load_valid;
@@ -157,6 +158,7 @@
     .cross_rdata(cross_rdata),
     .cancel_enable(cancel_enable),
     .override(override),
+    .swap_hold(swap_hold),
     .override_write(override_write),
     .start_request(start_request),
     .ring_load_valid(ring_load_valid),
@@ -250,6 +252,7 @@
     .load_index(load_index),
     .load_data(load_data),
     .swap_armed(swap_armed),
+    .swap_hold(swap_hold),
     .swap_done(swap_done),
     .read_index(read_index),
     .shadow_data(shadow_data),
--- a/rtl/axc_csr.sv
+++ b/rtl/axc_csr.sv
@@ -14,6 +14,7 @@
   output logic [15:0] cross_rdata,
   output logic        cancel_enable,
   output logic        override,
+  output logic        swap_hold,
   output logic        override_write,
   output logic        start_request,
   output logic        ring_load_valid,
@@ -216,7 +217,7 @@
     if (select_identity)
       read_value = IDENTITY;
     if (select_control)
-      read_value = {14'd0, override, cancel_enable};
+      read_value = {13'd0, swap_hold, override, cancel_enable};
     if (select_status)
       read_value = {8'd0, status};
     if (select_cycles)
@@ -252,11 +253,13 @@
     if (reset) begin
       cancel_enable <= 1'b0;
       override <= 1'b0;
+      swap_hold <= 1'b0;
       capture_row <= 12'd0;
     end else if (register_write) begin
       if (select_control) begin
         cancel_enable <= csr_wdata[0];
         override <= csr_wdata[1];
+        swap_hold <= csr_wdata[2];
       end
       if (select_row)
         capture_row <= csr_wdata[11:0];
--- a/rtl/axc_predictor.sv
+++ b/rtl/axc_predictor.sv
@@ -13,6 +13,7 @@
   input  logic [5:0]  load_index,
   input  logic [11:0] load_data,
   input  logic        swap_armed,
+  input  logic        swap_hold,
   output logic        swap_done,
   input  logic [5:0]  read_index,
   output logic [11:0] shadow_data,
@@ -95,8 +96,9 @@
 
   // SWAP
   // A word written in the swap cycle would reach the matrix but not the taps,
-  // so a swap is not taken while a word is being written.
-  assign swap_take = smp_valid & smp_frame & swap_armed & ~load_valid & ~reset;
+  // so a swap is not taken while a word is being written. The hold keeps the
+  // arming and only stops the take.
+  assign swap_take = smp_valid & smp_frame & (swap_armed & ~swap_hold) & ~load_valid & ~reset;
 
   always_ff @(posedge clk) begin
     if (reset) begin
