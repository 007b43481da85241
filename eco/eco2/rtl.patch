diff -ru a/rtl/top/pcc_top.sv b/rtl/top/pcc_top.sv
--- a/rtl/top/pcc_top.sv
+++ b/rtl/top/pcc_top.sv
@@ -221,6 +221,7 @@
   logic       floor_write;
   logic [7:0] floor_data;
   logic [7:0] floor_value;
+  logic [7:0] remap_value;
 
   assign result_write = result_valid[0];
 
@@ -236,7 +237,8 @@
     .credit_return (credit_return),
     .floor_write   (floor_write),
     .floor_data    (floor_data),
-    .floor_value   (floor_value)
+    .floor_value   (floor_value),
+    .remap_value   (remap_value)
   );
 
   // class counters
@@ -290,9 +292,11 @@
     .snapshot_clear  (snapshot_clear),
     .count_index     (count_index),
     .count_word      (count_word),
+    .floor_reset_n   (core_reset_n),
     .floor_write     (floor_write),
     .floor_data      (floor_data),
     .floor_value     (floor_value),
+    .remap_value     (remap_value),
     .ld_valid        (ld_valid),
     .ld_op           (ld_op),
     .ld_sel          (ld_sel),
diff -ru a/rtl/top/pcc_top_command.sv b/rtl/top/pcc_top_command.sv
--- a/rtl/top/pcc_top_command.sv
+++ b/rtl/top/pcc_top_command.sv
@@ -3,6 +3,8 @@
 // payload is then captured from the APB side's held registers. The command
 // acts on the core's own state or on the partitions' load port, and the
 // acknowledge toggle with its response is held until the next command ends.
+// The class remap fields of FLOOR (from and to) are held here, and its floor
+// and code in u_output beside the output register.
 module pcc_top_command (
   input  logic             clk,
   input  logic             rst_n,
@@ -31,10 +33,12 @@
   output logic [3:0]       count_index,
   input  logic [47:0]      count_word,
 
-  // confidence floor
+  // FLOOR register
+  input  logic             floor_reset_n,
   output logic             floor_write,
   output logic [7:0]       floor_data,
   input  logic [7:0]       floor_value,
+  output logic [7:0]       remap_value,
 
   // load port
   output logic             ld_valid,
@@ -210,7 +214,7 @@
           end
           COMMAND_FLOOR_READ: begin
             finish = 1'b1;
-            finish_data = {20'b0, floor_value[7:4], 4'b0, floor_value[3:0]};
+            finish_data = {8'b0, remap_value, 4'b0, floor_value[7:4], 4'b0, floor_value[3:0]};
           end
         endcase
       end
@@ -290,6 +294,27 @@
     end
   end
 
+  // class remap fields
+  // Bits 3:0 hold from and bits 7:4 hold to. They take u_output's core reset,
+  // a cycle ahead of rst_n here, through both gate and data, so that rst_n
+  // clears all four fields of FLOOR on the same edge.
+  logic remap_clk;
+
+  pcc_clock_gate u_remap_gate (
+    .clk         (clk),
+    .enable      (floor_write | ~floor_reset_n),
+    .test_enable (scan_en),
+    .gated_clk   (remap_clk)
+  );
+
+  always_ff @(posedge remap_clk) begin
+    if (!floor_reset_n) begin
+      remap_value <= '0;
+    end else begin
+      remap_value <= command_data[23:16];
+    end
+  end
+
   // drain count
   logic       move_seen;
   logic       write_seen;
diff -ru a/rtl/top/pcc_top_output.sv b/rtl/top/pcc_top_output.sv
--- a/rtl/top/pcc_top_output.sv
+++ b/rtl/top/pcc_top_output.sv
@@ -2,9 +2,11 @@
 // four lanes' results of one beat are written as one entry, and the head entry
 // moves into the output register whenever it is empty or being taken. Every
 // beat that leaves returns one credit to the input side, a cycle later. The
-// FLOOR register is applied as the head entry moves into the output register:
-// each result whose confidence lies below the floor leaves as the replacement
-// class with confidence 0, so that every beat is judged by one FLOOR value.
+// class remap of FLOOR is applied as a beat is written: each class equal to
+// from is stored as to. The floor and code of FLOOR are applied as the head
+// entry moves into the output register: each result whose confidence lies
+// below the floor leaves as the replacement class with confidence 0, so that a
+// replaced result is never remapped.
 module pcc_top_output #(
   parameter int DEPTH = 32
 ) (
@@ -21,7 +23,10 @@
   // FLOOR register: bits 3:0 floor, bits 7:4 replacement class
   input  logic        floor_write,
   input  logic [7:0]  floor_data,
-  output logic [7:0]  floor_value
+  output logic [7:0]  floor_value,
+
+  // class remap, held in u_command: bits 3:0 from, bits 7:4 to
+  input  logic [7:0]  remap_value
 );
 
   localparam int POINTER_BITS = $clog2(DEPTH);
@@ -54,6 +59,25 @@
     end
   end
 
+  // class remap on the written beat
+  // The fields come from u_command, far from the buffer in the layout, so a
+  // local copy loads on every edge. It has no reset and follows its source a
+  // cycle later, so it also clears a cycle after the source.
+  logic [7:0]  remap_copy;
+  logic [31:0] write_remapped;
+
+  always_ff @(posedge clk) begin
+    remap_copy <= remap_value;
+  end
+
+  for (genvar slot = 0; slot < 4; slot++) begin : g_remap
+    logic match;
+
+    assign match = write_data[8*slot +: 4] == remap_copy[3:0];
+    assign write_remapped[8*slot +: 4] = match ? remap_copy[7:4] : write_data[8*slot +: 4];
+    assign write_remapped[8*slot+4 +: 4] = write_data[8*slot+4 +: 4];
+  end
+
   // storage
   for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
     logic        entry_clk;
@@ -67,7 +91,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      entry_data <= write_data;
+      entry_data <= write_remapped;
     end
 
     assign entries[entry] = entry_data;
