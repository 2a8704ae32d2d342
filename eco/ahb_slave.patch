Drop interrupt of release 1.2: IRQ_STATUS[2] set by a drop or a flush discard, IRQ_ENABLE[2], irq and the register read

--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -87,6 +87,10 @@
     logic [3:0][1:0]  drop_increment;
     logic [3:0][8:0]  drop_low;
     logic [3:0][23:0] drop_high_next;
+    logic        drop_event;
+    logic        drop_irq;
+    logic        drop_irq_enable;
+    logic        drop_read;
 
     logic [3:0]  ctrl_enable_next;
     logic        flush_next;
@@ -212,6 +216,25 @@
         end
     end
 
+    // Flag drops and flush discards for the interrupt, a new one winning over a clear
+    assign drop_event = |(drop_seen | discard);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            drop_irq <= 1'b0;
+            drop_irq_enable <= 1'b0;
+        end else begin
+            if (drop_event) begin
+                drop_irq <= 1'b1;
+            end else if (phase_write & (phase_index == IRQ_STATUS) & hwdata[2]) begin
+                drop_irq <= 1'b0;
+            end
+            if (phase_write & (phase_index == IRQ_ENABLE)) begin
+                drop_irq_enable <= hwdata[2];
+            end
+        end
+    end
+
     // Start BIST only with the lanes off and idle, the packer empty and no buffer read
     always_comb begin
         start_request = phase_write & (phase_index == BIST_CTRL) & hwdata[0];
@@ -252,7 +275,7 @@
         end
     end
 
-    assign irq = (threshold_hit & irq_enable[0]) | (done_irq & irq_enable[1]);
+    assign irq = (threshold_hit & irq_enable[0]) | (done_irq & irq_enable[1]) | (drop_irq & drop_irq_enable);
 
     // Read the register of the data phase
     always_comb begin
@@ -275,6 +298,8 @@
         endcase
     end
 
-    assign hrdata = phase_buffer ? read_data : register_value;
+    // OR bit 2 of IRQ_STATUS or IRQ_ENABLE into the register read
+    assign drop_read = ((phase_index == IRQ_STATUS) & drop_irq) | ((phase_index == IRQ_ENABLE) & drop_irq_enable);
+    assign hrdata = phase_buffer ? read_data : (register_value | {29'd0, drop_read, 2'd0});
 
 endmodule
