--- a/tb/pcc_model_pkg.sv
+++ b/tb/pcc_model_pkg.sv
@@ -19,7 +19,9 @@
   localparam logic [11:0] ADDR_COUNT    = 12'h100;
 
   localparam logic [31:0] READ_SEL_MASK = 32'h0003_FF0F;
-  localparam logic [31:0] FLOOR_MASK    = 32'h0000_0F0F;
+  localparam logic [31:0] FLOOR_MASK    = 32'h00FF_0F0F;
+  localparam logic [31:0] FLOOR_FIELDS  = 32'h0000_0F0F;
+  localparam logic [31:0] REMAP_FIELDS  = 32'h00FF_0000;
   localparam longint unsigned COUNT_MASK = (64'd1 << 48) - 1;
 
   // register kinds
@@ -227,13 +229,16 @@
     return {4'(confidence), 4'(best_code)};
   endfunction
 
-  // Confidence floor on the four results of a beat. The FLOOR word holds the
-  // floor in bits 3:0 and the replacement class in bits 11:8.
+  // Confidence floor and class remap on the four results of a beat. The FLOOR
+  // word holds the floor in bits 3:0, the replacement class in bits 11:8, and
+  // the remap's from and to classes in bits 19:16 and 23:20. A replaced result
+  // is never remapped.
   function automatic logic [31:0] apply_floor(logic [31:0] results, logic [31:0] floor_word);
     /* verilator no_inline_task */
     logic [31:0] judged = results;
     for (int slot = 0; slot < 4; slot++) begin
       if (results[8*slot+4 +: 4] < floor_word[3:0]) judged[8*slot +: 8] = {4'b0, floor_word[11:8]};
+      else if (results[8*slot +: 4] == floor_word[19:16]) judged[8*slot +: 4] = floor_word[23:20];
     end
     return judged;
   endfunction
@@ -551,6 +556,13 @@
     if (apply_floor(32'hF1E2_0F10, 32'h0000_0C0F) !== 32'hF10C_0C0C) errors++;
     if (apply_floor(32'h10F3_0F01, 32'h0000_0201) !== 32'h10F3_0202) errors++;
 
+    // class remap: alone, under a floor whose code is the remapped class, and
+    // with from equal to to
+    if (apply_floor(32'h0453_5302, 32'h0052_0000) !== 32'h0453_5305) errors++;
+    if (apply_floor(32'h0452_5302, 32'h0052_0201) !== 32'h0255_5302) errors++;
+    if (apply_floor(32'h0453_5302, 32'h0033_0000) !== 32'h0453_5302) errors++;
+    if (apply_floor(32'hF0E0_0010, 32'h00F0_0F01) !== 32'hFFEF_0F1F) errors++;
+
     return errors;
   endfunction
 
--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -28,6 +28,9 @@
     logic [31:0]  floor_other;
     bit           floor_either;
     int           floor_epoch;
+    int           remap_low;
+    int           remap_high;
+    bit           remap_late;
   } sb_entry_t;
 
   // clocks and resets
@@ -159,6 +162,25 @@
   logic [31:0]  floor_arg = '0;
   localparam real FAR_NS = 1.0e30;
 
+  // Remap window. The remap fields act as results enter the output buffer, so
+  // up to its depth of beats presented after a write ends may still carry the
+  // old ones. Entry i holds the fields after write i, with that write's S and
+  // E and the beats presented since E. Each beat may carry entries remap_low to
+  // remap_high, and remap_index is the oldest entry that the stream may still
+  // be on.
+  localparam int REMAP_DEPTH = 32;
+  logic [31:0]  remap_values [$];
+  real          remap_setup_ns [$];
+  real          remap_end_ns [$];
+  int           remap_after_end [$];
+  int           remap_index = 0;
+  int           remap_either_beats = 0;
+  int           remap_telling = 0;
+  int           remap_late_old = 0;
+  int           remap_moved = 0;
+  int           remap_hits = 0;
+  bit           remap_set = 0;
+
   // what the tables are to hold
   logic [127:0] table_plan [8][256];
   bit           table_planned [8][256];
@@ -200,6 +222,7 @@
   always @(posedge pclk) begin
     if (floor_setup_armed && apb_psel && !apb_penable) begin
       floor_setup_ns = $realtime;
+      if (remap_setup_ns[$] == FAR_NS) remap_setup_ns[$] = $realtime;
       floor_setup_armed = 0;
     end
   end
@@ -284,6 +307,9 @@
     entry.floor_other = model.floor_word;
     entry.floor_either = 0;
     entry.floor_epoch = floor_epoch;
+    entry.remap_low = 0;
+    entry.remap_high = 0;
+    entry.remap_late = 0;
     sb.push_back(entry);
     accept_log.push_back(cycle);
     beats_in++;
@@ -321,8 +347,25 @@
     end
   endfunction
 
-  function automatic bit floor_match(logic [31:0] data, sb_entry_t head, logic [31:0] raw, logic [31:0] floor_word);
-    return data === apply_floor(raw, floor_word) || (head.has_alt && data === apply_floor(head.alt, floor_word));
+  function automatic bit floor_match(logic [31:0] data, sb_entry_t head, logic [31:0] raw, logic [31:0] floor_word,
+                                     int remap);
+    logic [31:0] word = (floor_word & FLOOR_FIELDS) | remap_values[remap];
+    return data === apply_floor(raw, word) || (head.has_alt && data === apply_floor(head.alt, word));
+  endfunction
+
+  function automatic string remap_text(sb_entry_t head);
+    string text = "";
+    for (int i = head.remap_low; i <= head.remap_high; i++) text = {text, $sformatf(" %h", remap_values[i])};
+    return text;
+  endfunction
+
+  function automatic void remap_tally(logic [31:0] raw, logic [31:0] word);
+    for (int slot = 0; slot < 4; slot++) begin
+      if (raw[8*slot+4 +: 4] >= word[3:0] && raw[8*slot +: 4] == word[19:16]) begin
+        remap_hits++;
+        if (word[19:16] != word[23:20]) remap_moved++;
+      end
+    end
   endfunction
 
   function automatic void floor_tally(logic [31:0] raw, logic [31:0] floor_word);
@@ -336,36 +379,73 @@
     sb_entry_t head;
     logic [31:0] raw;
     logic [31:0] expected;
+    logic [31:0] chosen_floor;
     int latency;
+    int first;
+    int old_remap = -1;
+    int new_remap = -1;
+    int chosen_remap;
+    bit old_match;
+    bit new_match;
     if (sb.size() == 0) begin
       fail($sformatf("result %h taken with no beat in flight", data));
       return;
     end
     head = sb.pop_front();
     raw = head.frozen ? head.expected : model_expect(head.beat);
-    expected = apply_floor(raw, head.floor_word);
+    first = (head.remap_low > remap_index) ? head.remap_low : remap_index;
+    expected = apply_floor(raw, (head.floor_word & FLOOR_FIELDS) | remap_values[head.remap_high]);
+
+    // oldest remap entry that matches under each FLOOR value allowed
+    for (int r = head.remap_high; r >= first; r--) begin
+      if (floor_match(data, head, raw, head.floor_word, r)) old_remap = r;
+      if (head.floor_either && floor_match(data, head, raw, head.floor_other, r)) new_remap = r;
+    end
+    old_match = (old_remap >= 0);
+    new_match = (new_remap >= 0);
+    chosen_floor = head.floor_word;
+    chosen_remap = old_remap;
     if (head.floor_either) begin
       // each beat wholly by one value, and no old value once the new one showed
-      bit old_match = floor_match(data, head, raw, head.floor_word);
-      bit new_match = floor_match(data, head, raw, head.floor_other);
       floor_either_beats++;
       if (old_match != new_match) floor_either_telling++;
       if (!old_match && !new_match) begin
-        fail({$sformatf("result beat %0d in a FLOOR window matches neither %h nor %h:", beats_out, head.floor_word,
-                        head.floor_other), beat_text(head.beat, data, expected)});
+        fail({$sformatf("result beat %0d in a FLOOR window matches neither %h nor %h with remap%s:", beats_out,
+                        head.floor_word, head.floor_other, remap_text(head)), beat_text(head.beat, data, expected)});
       end else if (new_match && !old_match) begin
         floor_switched_epoch = head.floor_epoch;
       end else if (old_match && !new_match && floor_switched_epoch == head.floor_epoch) begin
         fail($sformatf("result beat %0d judged by the old FLOOR %h after a beat judged by the new one", beats_out,
                        head.floor_word));
       end
-      floor_tally(raw, new_match ? head.floor_other : head.floor_word);
-    end else begin
-      if (!floor_match(data, head, raw, head.floor_word)) begin
-        fail({$sformatf("result beat %0d differs from the model (FLOOR %h):", beats_out, head.floor_word),
-              beat_text(head.beat, data, expected)});
+      if (new_match && (!old_match || floor_switched_epoch == head.floor_epoch)) begin
+        chosen_floor = head.floor_other;
+        chosen_remap = new_remap;
+      end else if (new_match && new_remap < old_remap) begin
+        chosen_remap = new_remap;
+      end
+    end else if (!old_match) begin
+      fail({$sformatf("result beat %0d differs from the model (FLOOR %h, remap%s):", beats_out, head.floor_word,
+                      remap_text(head)), beat_text(head.beat, data, expected)});
+    end
+    floor_tally(raw, chosen_floor);
+
+    // the remap changes once along the stream, within its window
+    if (chosen_remap >= 0) begin
+      int allowed = 0;
+      for (int r = first; r <= head.remap_high; r++) allowed += (remap_values[r] !== remap_values[first]);
+      if (allowed > 0) begin
+        remap_either_beats++;
+        for (int r = first; r <= head.remap_high; r++) begin
+          if (!floor_match(data, head, raw, chosen_floor, r)) begin
+            remap_telling++;
+            break;
+          end
+        end
       end
-      floor_tally(raw, head.floor_word);
+      if (head.remap_late && remap_values[chosen_remap] !== remap_values[head.remap_high]) remap_late_old++;
+      remap_index = chosen_remap;
+      remap_tally(raw, (chosen_floor & FLOOR_FIELDS) | remap_values[chosen_remap]);
     end
     beats_out++;
     model.count_beat(data);
@@ -420,6 +500,7 @@
         sb.delete();
         model.core_reset();
         floor_open = 0;
+        remap_restart();
         reset_flushed = 1;
         stream_blocked = 1;
         load_entered = 0;
@@ -447,6 +528,7 @@
       sb[0].shown = 1;
       sb[0].show_cycle = cycle + 1;
       floor_present();
+      remap_present();
     end
     if (load_entered && pix_valid && pix_ready === 1'b0) ready_low_run++;
     else ready_low_run = 0;
@@ -484,6 +566,10 @@
       floor_setup_ns = FAR_NS;
       floor_end_ns = FAR_NS;
       floor_setup_armed = 1;
+      remap_values.push_back(wdata & REMAP_FIELDS);
+      remap_setup_ns.push_back(FAR_NS);
+      remap_end_ns.push_back(FAR_NS);
+      remap_after_end.push_back(0);
     end
     // the core may start the stream before the acknowledge reaches the APB side
     if (write && info.kind == REG_MODE && !wdata[0] && !expected.error) begin
@@ -533,6 +619,43 @@
   int unsigned apb_requests = 0;
   int unsigned apb_completed = 0;
 
+  function automatic void remap_restart();
+    remap_values.delete();
+    remap_setup_ns.delete();
+    remap_end_ns.delete();
+    remap_after_end.delete();
+    remap_values.push_back('0);
+    remap_setup_ns.push_back(-FAR_NS);
+    remap_end_ns.push_back(-FAR_NS);
+    remap_after_end.push_back(REMAP_DEPTH);
+    remap_index = 0;
+  endfunction
+
+  // A change that the bench made to the model by hand, with no stream running
+  function automatic void remap_settle();
+    remap_values.push_back(model.floor_word & REMAP_FIELDS);
+    remap_setup_ns.push_back(-FAR_NS);
+    remap_end_ns.push_back(-FAR_NS);
+    remap_after_end.push_back(REMAP_DEPTH);
+  endfunction
+
+  // Remap entries allowed for the beat now first presented on res_*
+  function automatic void remap_present();
+    int low = 0;
+    int high = 0;
+    if (apb_requests == apb_completed && remap_values[$] !== (model.floor_word & REMAP_FIELDS)) remap_settle();
+    for (int i = 1; i < remap_values.size(); i++) begin
+      if (remap_setup_ns[i] <= clk_rise_ns) high = i;
+      if (remap_end_ns[i] < clk_rise_ns) begin
+        if (low == i - 1 && remap_after_end[i] >= REMAP_DEPTH) low = i;
+        remap_after_end[i]++;
+      end
+    end
+    sb[0].remap_low = low;
+    sb[0].remap_high = high;
+    sb[0].remap_late = (high > 0 && remap_end_ns[high] < clk_rise_ns);
+  endfunction
+
   // One process makes every transfer, so that callers stay small
   initial begin : apb_master
     forever begin
@@ -569,6 +692,10 @@
             if (response_error) floor_new = floor_old;
             floor_end_ns = $realtime;
           end
+          if (request_checked && remap_end_ns[$] == FAR_NS && request_write && request_addr[11:2] == ADDR_FLOOR[11:2]) begin
+            if (response_error) remap_values[$] = remap_values[$-1];
+            remap_end_ns[$] = $realtime;
+          end
           #1;
           break;
         end
@@ -1043,6 +1170,7 @@
     presetn = 1'b1;
     model.core_reset();
     model.apb_reset();
+    remap_restart();
     reset_flushed = 1;
     stream_blocked = 1;
     wait_cycles(2);
@@ -1375,8 +1503,12 @@
       if (info.kind inside {REG_NONE, REG_ID, REG_FLOOR, REG_READ, REG_COUNT_LO, REG_COUNT_HI}) begin
         logic [11:0] addr = 12'(4*word) | 12'(rng.range(0, 3));
         logic [31:0] wdata = rng.next();
-        // a floor of 8 or more, so that the results below show it
-        if (info.kind == REG_FLOOR) wdata[3] = 1'b1;
+        // a floor of 8 or more, so that the results below show it, and no
+        // remap, which the remap runs cover
+        if (info.kind == REG_FLOOR) begin
+          wdata[3] = 1'b1;
+          wdata[23:16] = 8'h0;
+        end
         apb_write(addr, wdata);
       end
       if (info.kind != REG_READ) apb_read(12'(4*word), data);
@@ -1865,6 +1997,11 @@
     floor_either_telling = 0;
     floor_replaced = 0;
     floor_kept = 0;
+    remap_either_beats = 0;
+    remap_telling = 0;
+    remap_late_old = 0;
+    remap_moved = 0;
+    remap_hits = 0;
   endfunction
 
   // The FLOOR register must read back as the model holds it, and a nonzero
@@ -1872,13 +2009,17 @@
   task automatic floor_report(input string run);
     logic [31:0] data;
     apb_read(ADDR_FLOOR, data);
-    $display("%s: FLOOR %h, %0d results replaced, %0d kept", run, model.floor_word, floor_replaced, floor_kept);
+    $display("%s: FLOOR %h, %0d results replaced, %0d kept, %0d remapped", run, model.floor_word, floor_replaced,
+             floor_kept, remap_moved);
     if (model.floor_word[3:0] != 0 && floor_replaced == 0) fail($sformatf("%s: FLOOR %h replaced no result", run, model.floor_word));
+    if (remap_set && model.floor_word[19:16] != model.floor_word[23:20] && remap_moved == 0) begin
+      fail($sformatf("%s: FLOOR %h remapped no result", run, model.floor_word));
+    end
   endtask
 
-  // Write with noise in the ignored bits
+  // Write with noise in the ignored bits, the remap fields kept
   task automatic floor_write(input int level, input int code);
-    apb_write(ADDR_FLOOR, floor_value(level, code) | (rng.next() & ~FLOOR_MASK));
+    apb_write(ADDR_FLOOR, floor_value(level, code) | (model.floor_word & REMAP_FIELDS) | (rng.next() & ~FLOOR_MASK));
   endtask
 
   task automatic floor_readback();
@@ -1996,12 +2137,13 @@
     int dropped = 0;
     floor_start();
 
-    // every bit, with the ignored bits set
-    apb_write(ADDR_FLOOR, 32'hFFFF_FFFF);
+    // every bit of floor and code, with the ignored bits set. The remap
+    // fields stay 0 here, because the remap runs cover them.
+    apb_write(ADDR_FLOOR, 32'hFF00_FFFF);
     floor_readback();
-    apb_write(ADDR_FLOOR, 32'h5A5A_A5A5);
+    apb_write(ADDR_FLOOR, 32'h5A00_A5A5);
     floor_readback();
-    apb_write(ADDR_FLOOR, 32'hA5A5_5A5A);
+    apb_write(ADDR_FLOOR, 32'hA500_5A5A);
     floor_readback();
     floor_traffic(100);
 
@@ -2183,6 +2325,412 @@
     $display("floor_full: %0d beats checked", beats_out);
   endtask
 
+  // Class remap
+
+  function automatic logic [31:0] remap_value(int from, int to);
+    return {8'b0, 4'(to), 4'(from), 16'b0};
+  endfunction
+
+  // Write with noise in the ignored bits
+  task automatic remap_write(input int level, input int code, input int from, input int to);
+    apb_write(ADDR_FLOOR, floor_value(level, code) | remap_value(from, to) | (rng.next() & ~FLOOR_MASK));
+  endtask
+
+  // A beat with a result that the word remaps, or any beat if none is found
+  function automatic logic [127:0] remap_beat(logic [31:0] word);
+    for (int tries = 0; tries < 300; tries++) begin
+      logic [127:0] beat = rng.chance(50) ? mixed_beat() : free_beat();
+      logic [31:0] results = model.expect_beat(beat);
+      for (int slot = 0; slot < 4; slot++) begin
+        if (results[8*slot+4 +: 4] >= word[3:0] && results[8*slot +: 4] == word[19:16]) return beat;
+      end
+    end
+    return mixed_beat();
+  endfunction
+
+  // A beat whose results differ between two remaps under one floor
+  function automatic logic [127:0] remap_telling_beat(logic [31:0] first, logic [31:0] second);
+    logic [127:0] beat;
+    for (int tries = 0; tries < 300; tries++) begin
+      logic [31:0] results;
+      beat = remap_beat(first);
+      results = model.expect_beat(beat);
+      if (apply_floor(results, first) !== apply_floor(results, second)) return beat;
+    end
+    fail($sformatf("no beat found that remaps %h and %h judge differently", first, second));
+    return beat;
+  endfunction
+
+  task automatic remap_traffic(input int count);
+    logic [127:0] beats [$];
+    for (int i = 0; i < count; i++) beats.push_back(rng.chance(50) ? remap_beat(model.floor_word) : mixed_beat());
+    send(beats);
+    drain(count * 10 + 2000);
+  endtask
+
+  // Traffic past the window of the last write, then a counted run
+  task automatic remap_settled_traffic(input int count);
+    remap_traffic(REMAP_DEPTH + 8);
+    floor_stats_clear();
+    remap_traffic(count);
+  endtask
+
+  // Writes that set, change and clear a remap at random points of a running
+  // stream, each beat judged against the windows of the writes around it
+  task automatic run_remap_window();
+    logic [127:0] beats [$];
+    int classes [6] = '{CODE_BELT, CODE_TOMATO, CODE_LEAF, CODE_PET, CODE_STRAW, CODE_STONE};
+    floor_start();
+    floor_stats_clear();
+    for (int i = 0; i < 2400; i++) beats.push_back(rng.chance(50) ? free_beat() : mixed_beat());
+    sink_mode = SINK_ON;
+    send(beats);
+    for (int i = 0; i < 18; i++) begin
+      int from = classes[rng.range(0, 5)];
+      int to = rng.chance(15) ? from : rng.range(0, 15);
+      wait_cycles(rng.range(5, 120));
+      if (i == 6) begin
+        sink_mode = SINK_RANDOM;
+        sink_percent = 60;
+      end
+      if (i == 12) sink_mode = SINK_BURST;
+      remap_write(rng.chance(60) ? 0 : rng.range(1, 8), rng.range(0, 15), from, to);
+      if (i % 4 == 3) floor_readback();
+    end
+    drain(30000);
+    sink_mode = SINK_ON;
+    snapshot_check(1'b0);
+    $display("remap_window: %0d beats checked, %0d with a choice of remap, %0d of them told old from new", beats_out,
+             remap_either_beats, remap_telling);
+    $display("remap_window: %0d beats presented after a write's end with the old remap, %0d results remapped", remap_late_old,
+             remap_moved);
+    if (remap_telling == 0) fail("no beat in a remap window told the old remap from the new one");
+    if (remap_moved == 0) fail("no result was remapped");
+  endtask
+
+  // from = to remaps nothing, also right after a remap that did
+  task automatic run_remap_same();
+    int settings [5][3] = '{'{0, CODE_TOMATO, 0}, '{0, CODE_PET, 0}, '{4, CODE_BELT, 11}, '{0, 0, 0},
+                            '{3, CODE_STONE, CODE_STONE}};
+    floor_start();
+    remap_write(0, 0, CODE_TOMATO, CODE_PET);
+    floor_readback();
+    remap_settled_traffic(150);
+    $display("remap_same: FLOOR %h, %0d results remapped", model.floor_word, remap_moved);
+    if (remap_moved == 0) fail("the remap before the test moved no result");
+    for (int step = 0; step < 5; step++) begin
+      int from = settings[step][1];
+      remap_write(settings[step][0], settings[step][2], from, from);
+      floor_readback();
+      remap_settled_traffic(150);
+      $display("remap_same: FLOOR %h, %0d results of class %0d left unchanged", model.floor_word, remap_hits, from);
+      if (remap_moved != 0) fail("from = to remapped results");
+      if (remap_hits == 0) fail($sformatf("no result of class %0d to show from = to", from));
+    end
+    $display("remap_same: %0d beats checked", beats_out);
+  endtask
+
+  // from = 0, with table cells of class 0 at every confidence, alone and
+  // under floors whose code is 0 or another class
+  task automatic run_remap_zero();
+    int settings [4][3] = '{'{0, 0, 7}, '{0, 0, 15}, '{5, 0, 12}, '{3, CODE_STONE, CODE_BELT}};
+    latency_armed = 0;
+    bring_up();
+    build_palette(4, 0);
+    zone_pool = {2, 27, 45, 61};
+    foreach (palette[i]) begin
+      int bank = palette[i] / 256;
+      int word = palette[i] % 256;
+      void'(planned_word(bank, word));
+      for (int byte_index = 0; byte_index < 16; byte_index += 3) begin
+        table_plan[bank][word][8*byte_index +: 8] = {4'(rng.range(0, 15)), 4'h0};
+      end
+    end
+    load_and_start();
+    for (int step = 0; step < 4; step++) begin
+      remap_write(settings[step][0], settings[step][1], 0, settings[step][2]);
+      floor_readback();
+      remap_settled_traffic(200);
+      $display("remap_zero: FLOOR %h, %0d results replaced, %0d remapped", model.floor_word, floor_replaced, remap_moved);
+      if (remap_moved == 0) fail($sformatf("FLOOR %h remapped no result of class 0", model.floor_word));
+      if (settings[step][0] > 0 && floor_replaced == 0) fail($sformatf("FLOOR %h replaced no result", model.floor_word));
+    end
+    $display("remap_zero: %0d beats checked", beats_out);
+  endtask
+
+  // from equal to code: replaced results leave as code, the others of class
+  // from as to
+  task automatic run_remap_code();
+    int settings [4][3] = '{'{6, CODE_TOMATO, CODE_PET}, '{4, CODE_PET, CODE_STONE}, '{15, CODE_BELT, CODE_LEAF},
+                            '{9, CODE_STRAW, 0}};
+    floor_start();
+    for (int step = 0; step < 4; step++) begin
+      remap_write(settings[step][0], settings[step][1], settings[step][1], settings[step][2]);
+      floor_readback();
+      remap_settled_traffic(200);
+      $display("remap_code: FLOOR %h, %0d results replaced, %0d remapped", model.floor_word, floor_replaced, remap_moved);
+      if (floor_replaced == 0 || remap_moved == 0) fail($sformatf("FLOOR %h did not both replace and remap", model.floor_word));
+    end
+    $display("remap_code: %0d beats checked", beats_out);
+  endtask
+
+  // to equal to a trained class: its counter counts both classes, and a floor
+  // whose code is to adds the replaced results
+  task automatic run_remap_counters();
+    int settings [3][4] = '{'{0, 0, CODE_TOMATO, CODE_PET}, '{0, 0, CODE_LEAF, CODE_BELT}, '{5, CODE_PET, CODE_TOMATO, CODE_PET}};
+    floor_start();
+    for (int step = 0; step < 3; step++) begin
+      int from = settings[step][2];
+      int to = settings[step][3];
+      longint unsigned wanted [16];
+      int raw_from = 0;
+      int raw_to = 0;
+      logic [127:0] beats [$];
+      remap_write(settings[step][0], settings[step][1], from, to);
+      remap_traffic(REMAP_DEPTH + 8);
+      snapshot_check(1'b1);
+      for (int k = 0; k < 16; k++) wanted[k] = 0;
+      for (int i = 0; i < 300; i++) begin
+        logic [127:0] beat = rng.chance(50) ? remap_beat(model.floor_word) : mixed_beat();
+        logic [31:0] results = model.expect_beat(beat);
+        logic [31:0] judged = apply_floor(results, model.floor_word);
+        for (int slot = 0; slot < 4; slot++) begin
+          wanted[judged[8*slot +: 4]]++;
+          if (results[8*slot +: 4] == from) raw_from++;
+          if (results[8*slot +: 4] == to) raw_to++;
+        end
+        beats.push_back(beat);
+      end
+      sink_mode = step[0] ? SINK_RANDOM : SINK_ON;
+      sink_percent = 60;
+      send(beats);
+      drain(6000);
+      sink_mode = SINK_ON;
+      snapshot_check(1'b0);
+      for (int k = 0; k < 16; k++) begin
+        if (model.snapshot[k] != wanted[k]) fail($sformatf("FLOOR %h: COUNT of class %0d is %0d, expected %0d", model.floor_word,
+                                                          k, model.snapshot[k], wanted[k]));
+      end
+      $display("remap_counters: FLOOR %h, class %0d counts %0d (results of class %0d %0d, of class %0d %0d), class %0d counts %0d",
+               model.floor_word, to, model.snapshot[to], from, raw_from, to, raw_to, from, model.snapshot[from]);
+      if (raw_from == 0 || raw_to == 0) fail("the counted run lacks one of the two classes");
+    end
+    $display("remap_counters: %0d beats checked", beats_out);
+  endtask
+
+  // All four fields read back, other bits 0 whatever was written there
+  task automatic run_remap_readback();
+    floor_start();
+    apb_write(ADDR_FLOOR, 32'hFFFF_FFFF);
+    floor_readback();
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      apb_write(ADDR_FLOOR, 32'h1 << bit_index);
+      floor_readback();
+      apb_write(ADDR_FLOOR, ~(32'h1 << bit_index));
+      floor_readback();
+    end
+    for (int i = 0; i < 24; i++) begin
+      apb_write(ADDR_FLOOR, rng.next());
+      floor_readback();
+    end
+    apb_write(ADDR_FLOOR, 32'hA5A5_5A5A);
+    floor_readback();
+    remap_settled_traffic(150);
+    floor_readback();
+    if (remap_moved == 0) fail("FLOOR a5a55a5a remapped no result");
+    $display("remap_readback: FLOOR %h, %0d results replaced, %0d remapped, %0d beats checked", model.floor_word,
+             floor_replaced, remap_moved, beats_out);
+  endtask
+
+  // After a core reset the remap is gone: class 2 leaves as class 2
+  task automatic remap_after_core_reset(input string run, input string why);
+    logic [127:0] beats [$];
+    floor_readback();
+    if (model.floor_word !== '0) fail($sformatf("model FLOOR not cleared by %s", why));
+    reload_and_start();
+    for (int i = 0; i < 200; i++) beats.push_back(rng.chance(50) ? remap_beat(32'h0052_0000) : mixed_beat());
+    send(beats);
+    drain(4000);
+    $display("%s: after %s, %0d results of class 2 left as class 2", run, why, model.counts[CODE_TOMATO]);
+    if (model.counts[CODE_TOMATO] == 0) fail($sformatf("no result of class 2 after %s", why));
+  endtask
+
+  task automatic remap_busy_stream();
+    logic [127:0] beats [$];
+    for (int i = 0; i < 300; i++) beats.push_back(rng.chance(50) ? remap_beat(32'h0052_0000) : mixed_beat());
+    sink_mode = SINK_RANDOM;
+    sink_percent = 60;
+    send(beats);
+    wait_cycles(rng.range(60, 160));
+  endtask
+
+  // Each reset alone and both in mid-traffic with FLOOR = 0x0052_0000, then
+  // an access at once, a read and a stream
+  task automatic run_remap_resets();
+    int taken = 0;
+    int dropped = 0;
+    floor_start();
+
+    // core reset alone
+    apb_write(ADDR_FLOOR, 32'h0052_0000);
+    floor_readback();
+    remap_busy_stream();
+    core_reset_pulse();
+    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read at once after a core reset");
+    sink_mode = SINK_ON;
+    wait_cycles(RESET_GRACE + 2);
+    clear_reset_seen();
+    remap_after_core_reset("remap_resets", "a core reset");
+
+    // APB reset alone keeps the remap
+    apb_write(ADDR_FLOOR, 32'h0052_0000);
+    remap_busy_stream();
+    floor_stats_clear();
+    apb_reset_pulse();
+    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read at once after an APB reset");
+    clear_reset_seen();
+    floor_readback();
+    drain(6000);
+    sink_mode = SINK_ON;
+    remap_traffic(100);
+    floor_readback();
+    $display("remap_resets: after an APB reset, FLOOR %h, %0d results remapped", model.floor_word, remap_moved);
+    if (remap_moved == 0) fail("no result remapped after an APB reset");
+
+    // both resets
+    remap_busy_stream();
+    both_reset_pulse();
+    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read at once after both resets");
+    sink_mode = SINK_ON;
+    wait_cycles(RESET_GRACE + 2);
+    clear_reset_seen();
+    remap_after_core_reset("remap_resets", "both resets");
+
+    // an APB reset at every few core cycles of a write: all four fields
+    // change together or not at all
+    for (int offset = 0; offset < 60; offset += 2) begin
+      logic [31:0] old_word = model.floor_word;
+      logic [31:0] new_word = floor_value(rng.range(0, 6), rng.range(0, 15)) | remap_value(rng.range(0, 9), rng.range(0, 15));
+      logic [31:0] data;
+      bit error;
+      bit aborted;
+      if (new_word[23:16] === old_word[23:16]) new_word[23:20] = ~new_word[23:20];
+      fork
+        apb_raw(1'b1, ADDR_FLOOR, new_word, data, error, aborted);
+        begin
+          @(negedge pclk);
+          repeat (offset) @(posedge clk);
+          #0.2;
+          apb_reset_pulse();
+        end
+      join
+      clear_reset_seen();
+      apb_raw(1'b0, ADDR_FLOOR, 32'h0, data, error, aborted);
+      if (error || aborted) begin
+        fail("FLOOR read after an APB reset failed");
+      end else if (data === new_word) begin
+        taken++;
+      end else if (data === old_word) begin
+        dropped++;
+      end else begin
+        fail($sformatf("FLOOR after an APB reset %0d cycles into its write is %h, neither %h nor %h", offset, data, old_word, new_word));
+      end
+      model.floor_word = data & FLOOR_MASK;
+      if (offset % 12 == 0) remap_traffic(40);
+    end
+    $display("remap_resets: APB reset in a write: %0d writes took effect, %0d were dropped", taken, dropped);
+    if (taken == 0 || dropped == 0) fail("the APB reset sweep missed one of the outcomes of a FLOOR write");
+
+    // core reset with the output buffer full and res_ready low
+    apb_write(ADDR_FLOOR, 32'h0052_0000);
+    remap_busy_stream();
+    sink_mode = SINK_OFF;
+    wait_cycles(200);
+    core_reset_pulse();
+    sink_mode = SINK_ON;
+    wait_cycles(RESET_GRACE + 2);
+    clear_reset_seen();
+    remap_after_core_reset("remap_resets", "a core reset with the buffer full");
+    $display("remap_resets: %0d beats checked", beats_out);
+  endtask
+
+  // FLOOR commands during a core reset and with core_reset_seen set change nothing
+  task automatic run_remap_reject();
+    logic [31:0] status;
+    floor_start();
+    remap_write(3, 7, CODE_TOMATO, CODE_PET);
+    floor_readback();
+    remap_busy_stream();
+    fork
+      begin
+        rst_n = 1'b0;
+        core_reset_cycle = cycle;
+        reset_flushed = 0;
+        #(3.0 * reset_ns);
+        rst_n = 1'b1;
+      end
+      begin
+        wait_pcycles(3);
+        apb_expect_error(1'b1, ADDR_FLOOR, floor_value(1, 2) | remap_value(CODE_LEAF, CODE_STONE), "FLOOR write during a core reset");
+        apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read during a core reset");
+        read_status(status);
+        if (status[3] !== 1'b1) fail("FLOOR commands during a core reset ended after it");
+      end
+    join
+    sink_mode = SINK_ON;
+    wait_cycles(RESET_GRACE + 2);
+    wait_core_running();
+    apb_expect_error(1'b1, ADDR_FLOOR, remap_value(CODE_LEAF, CODE_STONE), "FLOOR write with core_reset_seen set");
+    clear_reset_seen();
+    remap_after_core_reset("remap_reject", "a rejected write in a core reset");
+
+    // a remap set, an APB reset, then a write with the flag set
+    remap_write(0, 0, CODE_TOMATO, CODE_STRAW);
+    apb_reset_pulse();
+    apb_expect_error(1'b1, ADDR_FLOOR, remap_value(CODE_TOMATO, CODE_TOMATO), "FLOOR write after an APB reset");
+    apb_expect_error(1'b1, ADDR_FLOOR, floor_value(15, 1) | remap_value(CODE_PET, 0), "FLOOR write after an APB reset");
+    clear_reset_seen();
+    floor_readback();
+    floor_stats_clear();
+    remap_traffic(150);
+    $display("remap_reject: FLOOR %h kept, %0d results remapped", model.floor_word, remap_moved);
+    if (remap_moved == 0) fail("no result remapped after the rejected writes");
+    $display("remap_reject: %0d beats checked", beats_out);
+  endtask
+
+  // A write while res_ready is low and the output buffer full. The beat on
+  // res_data keeps both old values. The beats behind it take the new floor,
+  // and the first REMAP_DEPTH of them may keep the old remap.
+  task automatic run_remap_full();
+    logic [31:0] words [4] = '{32'h0000_0000, 32'h0052_0000, 32'h0091_0F07, 32'h0025_0402};
+    floor_start();
+    for (int round = 0; round < 3; round++) begin
+      logic [31:0] old_word = words[round];
+      logic [31:0] new_word = words[round + 1];
+      logic [127:0] beats [$];
+      int waiting;
+      if (model.floor_word !== old_word) apb_write(ADDR_FLOOR, old_word);
+      for (int i = 0; i < 60; i++) beats.push_back(remap_telling_beat((new_word & FLOOR_FIELDS) | (old_word & REMAP_FIELDS), new_word));
+      sink_mode = SINK_OFF;
+      send(beats);
+      wait_cycles(300);
+      if (res_valid !== 1'b1 || pix_ready !== 1'b0) fail("output buffer not full with res_ready low");
+      floor_stats_clear();
+      apb_write(ADDR_FLOOR, new_word | (rng.next() & ~FLOOR_MASK));
+      wait_cycles(10);
+      waiting = sb.size();
+      if (waiting < REMAP_DEPTH + 2 || !sb[0].shown || sb[0].remap_high != remap_values.size() - 2) begin
+        fail($sformatf("%0d beats waiting, and the beat on res_data not presented before the write", waiting));
+      end
+      sink_mode = SINK_ON;
+      drain(3000);
+      $display("remap_full: FLOOR %h to %h with %0d beats waiting, %0d presented after the write with the old remap",
+               old_word, new_word, waiting, remap_late_old);
+    end
+    floor_readback();
+    $display("remap_full: %0d beats checked", beats_out);
+  endtask
+
   // Main
 
   // Fresh bench state for the next run of a list
@@ -2212,6 +2760,7 @@
     src_pause = 0;
     load_entered = 0;
     floor_open = 0;
+    remap_restart();
     floor_stats_clear();
   endtask
 
@@ -2278,6 +2827,42 @@
         watchdog_ns = $realtime + 2.0e5;
         run_floor_full();
       end
+      "remap_window": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_window();
+      end
+      "remap_same": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_same();
+      end
+      "remap_zero": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_zero();
+      end
+      "remap_code": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_code();
+      end
+      "remap_counters": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_counters();
+      end
+      "remap_readback": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_readback();
+      end
+      "remap_resets": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_resets();
+      end
+      "remap_reject": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_reject();
+      end
+      "remap_full": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_remap_full();
+      end
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2288,6 +2873,8 @@
     int start = 0;
     int level;
     int code = 0;
+    int from_class;
+    int to_class = 0;
     if (!$value$plusargs("test=%s", test_name)) test_name = "selftest";
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("sweep=%d", sweep_cycles));
@@ -2297,6 +2884,12 @@
       floor_set = 1;
       floor_arg = floor_value(level, code);
     end
+    if ($value$plusargs("from=%d", from_class)) begin
+      void'($value$plusargs("to=%d", to_class));
+      floor_set = 1;
+      remap_set = 1;
+      floor_arg = floor_arg | remap_value(from_class, to_class);
+    end
     reset_ns = (64.0 * period_ns > 8.0 * PCLK_NS) ? 64.0 * period_ns : 8.0 * PCLK_NS;
     for (int i = 0; i <= test_name.len(); i++) begin
       if (i == test_name.len() || test_name[i] == ",") begin
@@ -2308,6 +2901,7 @@
     rng = new(seed);
     stream_rng = new(seed + 1000);
     plan_defaults();
+    remap_restart();
     foreach (names[i]) begin
       if (i > 0) bench_restart();
       run_test(names[i]);
