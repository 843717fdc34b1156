Descriptor flags: LAST from desc_last and FIRST from first_pending into desc_data[220:219]

--- a/rtl/tsu_write_stage.sv
+++ b/rtl/tsu_write_stage.sv
@@ -196,11 +196,25 @@
   assign eye_write_entry0 = write_entry;
   assign eye_write_entry1 = write_entry;
 
+  // FIRST flag of the next descriptor
+  // Keep this a single register with its reset in the D logic, because the
+  // metal-only change maps it onto a spare flop that has no reset pin.
+  logic first_pending;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      first_pending <= 1'b1;
+    end else if (desc_load) begin
+      first_pending <= desc_last;
+    end
+  end
+
   // Descriptor port registers run on the ungated clock. desc_data loads every
   // cycle, because the rasterizer reads it only with desc_valid, so between
   // descriptors it shows the fields of the job in the descriptor slot.
   always_ff @(posedge clk) begin
-    desc_data <= {37'd0, desc_det_negative, desc_tag, write_entry, desc_region, desc_eye, desc_edges};
+    desc_data <= {35'd0, first_pending, desc_last, desc_det_negative, desc_tag, write_entry, desc_region,
+                  desc_eye, desc_edges};
   end
 
   logic desc_close;
