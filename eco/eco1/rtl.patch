diff -ru a/rtl/top/pcc_top.sv b/rtl/top/pcc_top.sv
--- a/rtl/top/pcc_top.sv
+++ b/rtl/top/pcc_top.sv
@@ -217,7 +217,10 @@
   assign scan_out[15:12] = '0;
 
   // output side
-  logic result_write;
+  logic       result_write;
+  logic       floor_write;
+  logic [7:0] floor_data;
+  logic [7:0] floor_value;
 
   assign result_write = result_valid[0];
 
@@ -230,7 +233,10 @@
     .res_valid     (res_valid),
     .res_data      (res_data),
     .res_ready     (res_ready),
-    .credit_return (credit_return)
+    .credit_return (credit_return),
+    .floor_write   (floor_write),
+    .floor_data    (floor_data),
+    .floor_value   (floor_value)
   );
 
   // class counters
@@ -284,6 +290,9 @@
     .snapshot_clear  (snapshot_clear),
     .count_index     (count_index),
     .count_word      (count_word),
+    .floor_write     (floor_write),
+    .floor_data      (floor_data),
+    .floor_value     (floor_value),
     .ld_valid        (ld_valid),
     .ld_op           (ld_op),
     .ld_sel          (ld_sel),
diff -ru a/rtl/top/pcc_top_apb.sv b/rtl/top/pcc_top_apb.sv
--- a/rtl/top/pcc_top_apb.sv
+++ b/rtl/top/pcc_top_apb.sv
@@ -46,6 +46,8 @@
   localparam logic [2:0] COMMAND_COMMIT = 3'd3;
   localparam logic [2:0] COMMAND_READ = 3'd4;
   localparam logic [2:0] COMMAND_COUNT = 3'd5;
+  localparam logic [2:0] COMMAND_FLOOR_WRITE = 3'd6;
+  localparam logic [2:0] COMMAND_FLOOR_READ = 3'd7;
 
   localparam logic [27:0] ID_CODE = 28'h5043431;
   localparam logic [3:0] TARGETS = 4'd10;
@@ -134,6 +136,9 @@
     end else if (word_address == 10'h005) begin
       select_write = apb_pwrite;
       local_data = read_select;
+    end else if (word_address == 10'h006) begin
+      command = 1'b1;
+      command_op = apb_pwrite ? COMMAND_FLOOR_WRITE : COMMAND_FLOOR_READ;
     end else if (word_address[9:3] == 7'h01) begin
       command = apb_pwrite;
       command_op = COMMAND_SLICE;
diff -ru a/rtl/top/pcc_top_command.sv b/rtl/top/pcc_top_command.sv
--- a/rtl/top/pcc_top_command.sv
+++ b/rtl/top/pcc_top_command.sv
@@ -31,6 +31,11 @@
   output logic [3:0]       count_index,
   input  logic [47:0]      count_word,
 
+  // confidence floor
+  output logic             floor_write,
+  output logic [7:0]       floor_data,
+  input  logic [7:0]       floor_value,
+
   // load port
   output logic             ld_valid,
   output logic [1:0]       ld_op,
@@ -50,6 +55,8 @@
   localparam logic [2:0] COMMAND_COMMIT = 3'd3;
   localparam logic [2:0] COMMAND_READ = 3'd4;
   localparam logic [2:0] COMMAND_COUNT = 3'd5;
+  localparam logic [2:0] COMMAND_FLOOR_WRITE = 3'd6;
+  localparam logic [2:0] COMMAND_FLOOR_READ = 3'd7;
 
   localparam logic [1:0] LOAD_STAGE = 2'd0;
   localparam logic [1:0] LOAD_COMMIT = 2'd1;
@@ -125,6 +132,7 @@
   assign read_valid = target[3] ? lane_rvalid[lane] : frontend_rvalid;
   assign read_data = target[3] ? lane_rdata[lane] : frontend_rdata;
   assign count_index = command_index;
+  assign floor_data = {command_data[11:8], command_data[3:0]};
 
   // execution
   logic        finish;
@@ -134,6 +142,7 @@
   logic [1:0]  issue_op;
   logic        mode_write;
   logic        snapshot_next;
+  logic        floor_write_next;
 
   always_comb begin
     state_next = state;
@@ -144,6 +153,7 @@
     issue_op = LOAD_NONE;
     mode_write = 1'b0;
     snapshot_next = 1'b0;
+    floor_write_next = 1'b0;
 
     case (state)
       IDLE: begin
@@ -190,9 +200,12 @@
           COMMAND_COUNT: begin
             state_next = COUNTING;
           end
-          default: begin
+          COMMAND_FLOOR_WRITE: begin
+            floor_write_next = 1'b1;
+            finish = 1'b1;
+          end
+          COMMAND_FLOOR_READ: begin
             finish = 1'b1;
-            finish_error = 1'b1;
           end
         endcase
       end
@@ -247,26 +260,34 @@
     .gated_clk   (response_clk)
   );
 
+  // The FLOOR read is merged behind the released response select, which is
+  // kept as a net with its reset, so that the ECO adds only the merge.
+  (* keep *) logic [31:0] response_base;
+  logic        floor_read;
+  logic [31:0] floor_response;
+
+  assign response_base = receiver_reset_n ? finish_data : '0;
+  assign floor_read = receiver_reset_n && state == EXECUTE && command_op == COMMAND_FLOOR_READ;
+  assign floor_response = floor_read ? {20'b0, floor_value[7:4], 4'b0, floor_value[3:0]} : '0;
+
   always_ff @(posedge response_clk) begin
-    if (!receiver_reset_n) begin
-      response_data <= '0;
-    end else begin
-      response_data <= finish_data;
-    end
+    response_data <= response_base | floor_response;
   end
 
-  // mode and snapshot strobe
+  // mode, snapshot and floor write strobes
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       load_mode <= 1'b1;
       snapshot <= 1'b0;
       snapshot_clear <= 1'b0;
+      floor_write <= 1'b0;
     end else begin
       if (mode_write) begin
         load_mode <= command_data[0];
       end
       snapshot <= snapshot_next;
       snapshot_clear <= snapshot_next & command_data[0];
+      floor_write <= floor_write_next;
     end
   end
 
diff -ru a/rtl/top/pcc_top_output.sv b/rtl/top/pcc_top_output.sv
--- a/rtl/top/pcc_top_output.sv
+++ b/rtl/top/pcc_top_output.sv
@@ -1,7 +1,10 @@
 // Output FIFO of result beats with the registered res_valid and res_data. The
 // four lanes' results of one beat are written as one entry, and the head entry
 // moves into the output register whenever it is empty or being taken. Every
-// beat that leaves returns one credit to the input side, a cycle later.
+// beat that leaves returns one credit to the input side, a cycle later. The
+// FLOOR register is applied as the head entry moves into the output register:
+// each result whose confidence lies below the floor leaves as the replacement
+// class with confidence 0, so that every beat is judged by one FLOOR value.
 module pcc_top_output #(
   parameter int DEPTH = 32
 ) (
@@ -13,7 +16,12 @@
   output logic        res_valid,
   output logic [31:0] res_data,
   input  logic        res_ready,
-  output logic        credit_return
+  output logic        credit_return,
+
+  // FLOOR register: bits 3:0 floor, bits 7:4 replacement class
+  input  logic        floor_write,
+  input  logic [7:0]  floor_data,
+  output logic [7:0]  floor_value
 );
 
   localparam int POINTER_BITS = $clog2(DEPTH);
@@ -65,6 +73,46 @@
     assign entries[entry] = entry_data;
   end
 
+  // FLOOR register
+  logic       floor_clk;
+  logic [3:0] floor_level;
+  logic [3:0] floor_code;
+
+  pcc_clock_gate u_floor_gate (
+    .clk         (clk),
+    .enable      (floor_write | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (floor_clk)
+  );
+
+  always_ff @(posedge floor_clk) begin
+    if (!rst_n) begin
+      floor_level <= '0;
+      floor_code <= '0;
+    end else begin
+      floor_level <= floor_data[3:0];
+      floor_code <= floor_data[7:4];
+    end
+  end
+
+  assign floor_value = {floor_code, floor_level};
+
+  // confidence floor on the head entry
+  // head_data is the released output register's input, reset included, and
+  // is kept as a net, so that the floor goes in behind the routed head
+  // multiplexer instead of a new one.
+  (* keep *) logic [31:0] head_data;
+  logic [31:0] head_judged;
+
+  assign head_data = rst_n ? entries[read_pointer[POINTER_BITS-1:0]] : '0;
+
+  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
+    logic below;
+
+    assign below = head_data[8*slot+4 +: 4] < floor_level;
+    assign head_judged[8*slot +: 8] = below ? {4'b0, floor_code} : head_data[8*slot +: 8];
+  end
+
   // output register
   logic output_clk;
 
@@ -79,11 +127,16 @@
     if (!rst_n) begin
       res_data <= '0;
     end else begin
-      res_data <= entries[read_pointer[POINTER_BITS-1:0]];
+      res_data <= head_judged;
     end
   end
 
   // checks
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write & full));
 
+  // The output register does not load in the cycle after the core reset is
+  // released, which the constraints' multicycle path from the reset
+  // synchronizer through the floor's select relies on.
+  assert property (@(posedge clk) $rose(rst_n) |-> !load);
+
 endmodule
