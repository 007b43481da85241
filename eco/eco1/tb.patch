--- a/tb/pcc_model_pkg.sv
+++ b/tb/pcc_model_pkg.sv
@@ -13,11 +13,13 @@
   localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
   localparam logic [11:0] ADDR_COMMIT   = 12'h010;
   localparam logic [11:0] ADDR_READ_SEL = 12'h014;
+  localparam logic [11:0] ADDR_FLOOR    = 12'h018;
   localparam logic [11:0] ADDR_SLICE    = 12'h020;
   localparam logic [11:0] ADDR_READ     = 12'h040;
   localparam logic [11:0] ADDR_COUNT    = 12'h100;
 
   localparam logic [31:0] READ_SEL_MASK = 32'h0003_FF0F;
+  localparam logic [31:0] FLOOR_MASK    = 32'h0000_0F0F;
   localparam longint unsigned COUNT_MASK = (64'd1 << 48) - 1;
 
   // register kinds
@@ -29,6 +31,7 @@
     REG_SNAPSHOT,
     REG_COMMIT,
     REG_READ_SEL,
+    REG_FLOOR,
     REG_SLICE,
     REG_READ,
     REG_COUNT_LO,
@@ -224,6 +227,17 @@
     return {4'(confidence), 4'(best_code)};
   endfunction
 
+  // Confidence floor on the four results of a beat. The FLOOR word holds the
+  // floor in bits 3:0 and the replacement class in bits 11:8.
+  function automatic logic [31:0] apply_floor(logic [31:0] results, logic [31:0] floor_word);
+    /* verilator no_inline_task */
+    logic [31:0] judged = results;
+    for (int slot = 0; slot < 4; slot++) begin
+      if (results[8*slot+4 +: 4] < floor_word[3:0]) judged[8*slot +: 8] = {4'b0, floor_word[11:8]};
+    end
+    return judged;
+  endfunction
+
   // Address decode of the register map
   function automatic reg_decode_t decode(logic [11:0] addr);
     /* verilator no_inline_task */
@@ -237,6 +251,7 @@
     else if (word == 3) result.kind = REG_SNAPSHOT;
     else if (word == 4) result.kind = REG_COMMIT;
     else if (word == 5) result.kind = REG_READ_SEL;
+    else if (word == 6) result.kind = REG_FLOOR;
     else if (word >= 8 && word < 16) begin
       result.kind = REG_SLICE;
       result.index = word - 8;
@@ -262,6 +277,7 @@
     bit load_mode;
     bit core_reset_seen;
     logic [31:0] read_sel;
+    logic [31:0] floor_word;
 
     longint unsigned counts [16];
     longint unsigned snapshot [16];
@@ -292,6 +308,7 @@
         end
       end
       staged = '0;
+      floor_word = '0;
       load_mode = 1;
       core_reset_seen = 1;
       for (int k = 0; k < 16; k++) begin
@@ -389,6 +406,11 @@
             if (!load_mode || int'(wdata[3:0]) >= 10) result.error = 1;
           end
         end
+        REG_FLOOR: begin
+          result.command = 1;
+          result.rdata = floor_word & FLOOR_MASK;
+          if (core_reset_seen) result.error = 1;
+        end
         REG_READ, REG_COUNT_LO, REG_COUNT_HI: begin
           if (write) begin
             result.error = 1;
@@ -435,6 +457,7 @@
         REG_STATUS: if (wdata[2]) core_reset_seen = 0;
         REG_MODE: load_mode = wdata[0];
         REG_READ_SEL: read_sel = wdata;
+        REG_FLOOR: floor_word = wdata & FLOOR_MASK;
         REG_SLICE: staged[32*reg_info.index +: 32] = wdata;
         REG_COMMIT: begin
           target = int'(wdata[3:0]);
@@ -522,6 +545,12 @@
     if (slot_d2(slots[0], 255, 255, 255) != 16777215) errors++;
     if (ellipsoid_confidence(16777215, 16777215) != 0) errors++;
 
+    // confidence floor: the example of floor 5 and code 15, then the extremes
+    if (apply_floor(32'h0453_5300, 32'h0000_0F05) !== 32'h0F53_530F) errors++;
+    if (apply_floor(32'h0453_5300, 32'hFFFF_F0F0) !== 32'h0453_5300) errors++;
+    if (apply_floor(32'hF1E2_0F10, 32'h0000_0C0F) !== 32'hF10C_0C0C) errors++;
+    if (apply_floor(32'h10F3_0F01, 32'h0000_0201) !== 32'h10F3_0202) errors++;
+
     return errors;
   endfunction
 
--- a/tb/pcc_tb.sv
+++ b/tb/pcc_tb.sv
@@ -24,6 +24,10 @@
     logic [31:0]  expected;
     bit           has_alt;
     logic [31:0]  alt;
+    logic [31:0]  floor_word;
+    logic [31:0]  floor_other;
+    bit           floor_either;
+    int           floor_epoch;
   } sb_entry_t;
 
   // clocks and resets
@@ -136,6 +140,25 @@
   bit              snap_window_active = 0;
   longint unsigned snap_window [$];
 
+  // FLOOR write window: setup edge S and pready edge E of the last write, as
+  // times. Each beat takes its allowed FLOOR values when first presented.
+  bit           floor_open = 0;
+  bit           floor_setup_armed = 0;
+  int           floor_epoch = 0;
+  int           floor_switched_epoch = -1;
+  logic [31:0]  floor_old = '0;
+  logic [31:0]  floor_new = '0;
+  real          floor_setup_ns = 0.0;
+  real          floor_end_ns = 0.0;
+  real          clk_rise_ns = 0.0;
+  int           floor_either_beats = 0;
+  int           floor_either_telling = 0;
+  int           floor_replaced = 0;
+  int           floor_kept = 0;
+  bit           floor_set = 0;
+  logic [31:0]  floor_arg = '0;
+  localparam real FAR_NS = 1.0e30;
+
   // what the tables are to hold
   logic [127:0] table_plan [8][256];
   bit           table_planned [8][256];
@@ -170,8 +193,17 @@
   end
 
   always @(posedge clk) cycle <= cycle + 1;
+  always @(posedge clk) clk_rise_ns = $realtime;
   always @(posedge pclk) pcycle <= pcycle + 1;
 
+  // setup edge of a FLOOR write
+  always @(posedge pclk) begin
+    if (floor_setup_armed && apb_psel && !apb_penable) begin
+      floor_setup_ns = $realtime;
+      floor_setup_armed = 0;
+    end
+  end
+
   // Ending a run
 
   function automatic void finish_run();
@@ -248,6 +280,10 @@
     entry.expected = 'x;
     entry.has_alt = 0;
     entry.alt = 'x;
+    entry.floor_word = model.floor_word;
+    entry.floor_other = model.floor_word;
+    entry.floor_either = 0;
+    entry.floor_epoch = floor_epoch;
     sb.push_back(entry);
     accept_log.push_back(cycle);
     beats_in++;
@@ -268,8 +304,37 @@
     return text;
   endfunction
 
+  // FLOOR values allowed for the beat now first presented on res_*
+  function automatic void floor_present();
+    sb[0].floor_epoch = floor_epoch;
+    sb[0].floor_either = 0;
+    if (!floor_open) begin
+      sb[0].floor_word = model.floor_word;
+      sb[0].floor_other = model.floor_word;
+    end else if (clk_rise_ns > floor_end_ns) begin
+      sb[0].floor_word = floor_new;
+      sb[0].floor_other = floor_old;
+    end else begin
+      sb[0].floor_word = floor_old;
+      sb[0].floor_other = floor_new;
+      sb[0].floor_either = (clk_rise_ns >= floor_setup_ns);
+    end
+  endfunction
+
+  function automatic bit floor_match(logic [31:0] data, sb_entry_t head, logic [31:0] raw, logic [31:0] floor_word);
+    return data === apply_floor(raw, floor_word) || (head.has_alt && data === apply_floor(head.alt, floor_word));
+  endfunction
+
+  function automatic void floor_tally(logic [31:0] raw, logic [31:0] floor_word);
+    for (int slot = 0; slot < 4; slot++) begin
+      if (raw[8*slot+4 +: 4] < floor_word[3:0]) floor_replaced++;
+      else floor_kept++;
+    end
+  endfunction
+
   function automatic void take_result(logic [31:0] data);
     sb_entry_t head;
+    logic [31:0] raw;
     logic [31:0] expected;
     int latency;
     if (sb.size() == 0) begin
@@ -277,9 +342,30 @@
       return;
     end
     head = sb.pop_front();
-    expected = head.frozen ? head.expected : model_expect(head.beat);
-    if (data !== expected && !(head.has_alt && data === head.alt)) begin
-      fail({$sformatf("result beat %0d differs from the model:", beats_out), beat_text(head.beat, data, expected)});
+    raw = head.frozen ? head.expected : model_expect(head.beat);
+    expected = apply_floor(raw, head.floor_word);
+    if (head.floor_either) begin
+      // each beat wholly by one value, and no old value once the new one showed
+      bit old_match = floor_match(data, head, raw, head.floor_word);
+      bit new_match = floor_match(data, head, raw, head.floor_other);
+      floor_either_beats++;
+      if (old_match != new_match) floor_either_telling++;
+      if (!old_match && !new_match) begin
+        fail({$sformatf("result beat %0d in a FLOOR window matches neither %h nor %h:", beats_out, head.floor_word,
+                        head.floor_other), beat_text(head.beat, data, expected)});
+      end else if (new_match && !old_match) begin
+        floor_switched_epoch = head.floor_epoch;
+      end else if (old_match && !new_match && floor_switched_epoch == head.floor_epoch) begin
+        fail($sformatf("result beat %0d judged by the old FLOOR %h after a beat judged by the new one", beats_out,
+                       head.floor_word));
+      end
+      floor_tally(raw, new_match ? head.floor_other : head.floor_word);
+    end else begin
+      if (!floor_match(data, head, raw, head.floor_word)) begin
+        fail({$sformatf("result beat %0d differs from the model (FLOOR %h):", beats_out, head.floor_word),
+              beat_text(head.beat, data, expected)});
+      end
+      floor_tally(raw, head.floor_word);
     end
     beats_out++;
     model.count_beat(data);
@@ -333,6 +419,7 @@
       if (!reset_flushed) begin
         sb.delete();
         model.core_reset();
+        floor_open = 0;
         reset_flushed = 1;
         stream_blocked = 1;
         load_entered = 0;
@@ -359,6 +446,7 @@
     if (res_valid === 1'b1 && sb.size() > 0 && !sb[0].shown) begin
       sb[0].shown = 1;
       sb[0].show_cycle = cycle + 1;
+      floor_present();
     end
     if (load_entered && pix_valid && pix_ready === 1'b0) ready_low_run++;
     else ready_low_run = 0;
@@ -388,6 +476,15 @@
     reg_decode_t info = decode(addr);
     if (info.kind == REG_STATUS && pcycle - mode_ack_pcycle < 6) expected.mask[0] = 1'b0;
     if (write && info.kind == REG_COMMIT && !expected.error) sb_freeze_for_commit();
+    if (write && info.kind == REG_FLOOR && !expected.error) begin
+      floor_epoch++;
+      floor_open = 1;
+      floor_old = model.floor_word;
+      floor_new = wdata & FLOOR_MASK;
+      floor_setup_ns = FAR_NS;
+      floor_end_ns = FAR_NS;
+      floor_setup_armed = 1;
+    end
     // the core may start the stream before the acknowledge reaches the APB side
     if (write && info.kind == REG_MODE && !wdata[0] && !expected.error) begin
       stream_blocked = 0;
@@ -468,6 +565,10 @@
           response_rdata = apb_prdata;
           response_error = apb_pslverr;
           @(posedge pclk);
+          if (request_checked && floor_open && floor_end_ns == FAR_NS && request_write && request_addr[11:2] == ADDR_FLOOR[11:2]) begin
+            if (response_error) floor_new = floor_old;
+            floor_end_ns = $realtime;
+          end
           #1;
           break;
         end
@@ -1115,6 +1216,7 @@
              conflicted_beats(scene.beats));
 
     bring_up();
+    if (floor_set) apb_write(ADDR_FLOOR, floor_arg);
     load_wanted();
     check_readback(8, 5, 0);
     check_readback(9, 63, 3);
@@ -1135,11 +1237,13 @@
     $display("workload: %0d beats checked, class counts belt %0d tomato %0d leaf %0d PET %0d straw %0d stone %0d unknown %0d",
              beats_out, model.counts[CODE_BELT], model.counts[CODE_TOMATO], model.counts[CODE_LEAF],
              model.counts[CODE_PET], model.counts[CODE_STRAW], model.counts[CODE_STONE], model.counts[CODE_UNKNOWN]);
+    if (floor_set) floor_report("workload");
   endtask
 
   task automatic run_latency();
     logic [127:0] beats [$];
     bring_up();
+    if (floor_set) apb_write(ADDR_FLOOR, floor_arg);
     build_palette(4);
     for (int zone = 0; zone < 64; zone += 3) zone_pool.push_back(zone);
     load_and_start();
@@ -1164,6 +1268,7 @@
     $display("FIGURE latency_cycles %0d", max_latency);
     if (max_latency != 21) $display("NOTE latency %0d cycles, the specification gives 21", max_latency);
     if (max_latency > 26) fail($sformatf("latency %0d cycles is over the limit of 26", max_latency));
+    if (floor_set) floor_report("latency");
   endtask
 
   task automatic run_conflict();
@@ -1267,8 +1372,12 @@
     // every listed and unlisted word of the first half, and random ones above
     for (int word = 0; word < 128; word++) begin
       reg_decode_t info = decode(12'(4*word));
-      if (info.kind inside {REG_NONE, REG_ID, REG_READ, REG_COUNT_LO, REG_COUNT_HI}) begin
-        apb_write(12'(4*word) | 12'(rng.range(0, 3)), rng.next());
+      if (info.kind inside {REG_NONE, REG_ID, REG_FLOOR, REG_READ, REG_COUNT_LO, REG_COUNT_HI}) begin
+        logic [11:0] addr = 12'(4*word) | 12'(rng.range(0, 3));
+        logic [31:0] wdata = rng.next();
+        // a floor of 8 or more, so that the results below show it
+        if (info.kind == REG_FLOOR) wdata[3] = 1'b1;
+        apb_write(addr, wdata);
       end
       if (info.kind != REG_READ) apb_read(12'(4*word), data);
     end
@@ -1357,9 +1466,12 @@
     apb_expect_error(1'b0, ADDR_COUNT, 32'h0, "core_reset_seen set");
     apb_expect_error(1'b1, ADDR_SLICE, 32'h1, "core_reset_seen set");
     apb_expect_error(1'b1, ADDR_MODE, 32'h1, "core_reset_seen set");
+    apb_expect_error(1'b1, ADDR_FLOOR, ~model.floor_word, "core_reset_seen set");
+    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "core_reset_seen set");
     apb_read(ADDR_ID, data);
     clear_reset_seen();
     snapshot_check(1'b0);
+    floor_report("registers");
     $display("registers: %0d beats checked", beats_out);
   endtask
 
@@ -1742,63 +1854,464 @@
     $display("both_resets: %0d beats checked", beats_out);
   endtask
 
+  // Confidence floor
+
+  function automatic logic [31:0] floor_value(int level, int code);
+    return {20'b0, 4'(code), 4'b0, 4'(level)};
+  endfunction
+
+  function automatic void floor_stats_clear();
+    floor_either_beats = 0;
+    floor_either_telling = 0;
+    floor_replaced = 0;
+    floor_kept = 0;
+  endfunction
+
+  // The FLOOR register must read back as the model holds it, and a nonzero
+  // floor must have replaced something, or the run showed nothing
+  task automatic floor_report(input string run);
+    logic [31:0] data;
+    apb_read(ADDR_FLOOR, data);
+    $display("%s: FLOOR %h, %0d results replaced, %0d kept", run, model.floor_word, floor_replaced, floor_kept);
+    if (model.floor_word[3:0] != 0 && floor_replaced == 0) fail($sformatf("%s: FLOOR %h replaced no result", run, model.floor_word));
+  endtask
+
+  // Write with noise in the ignored bits
+  task automatic floor_write(input int level, input int code);
+    apb_write(ADDR_FLOOR, floor_value(level, code) | (rng.next() & ~FLOOR_MASK));
+  endtask
+
+  task automatic floor_readback();
+    logic [31:0] data;
+    apb_read(ADDR_FLOOR, data);
+  endtask
+
+  // A beat that two FLOOR values judge differently
+  function automatic logic [127:0] telling_beat(logic [31:0] first, logic [31:0] second);
+    logic [127:0] beat;
+    for (int tries = 0; tries < 200; tries++) begin
+      logic [31:0] results;
+      beat = mixed_beat();
+      results = model.expect_beat(beat);
+      if (apply_floor(results, first) !== apply_floor(results, second)) return beat;
+    end
+    fail($sformatf("no beat found that FLOOR %h and %h judge differently", first, second));
+    return beat;
+  endfunction
+
+  task automatic floor_traffic(input int count);
+    logic [127:0] beats [$];
+    for (int i = 0; i < count; i++) beats.push_back(mixed_beat());
+    send(beats);
+    drain(count * 10 + 2000);
+  endtask
+
+  // After a core reset the macros hold nothing, so load again
+  task automatic reload_and_start();
+    for (int zone = 0; zone < 64; zone++) want_coef[zone] = 0;
+    for (int bank = 0; bank < 8; bank++) for (int word = 0; word < 256; word++) want_table[bank][word] = 0;
+    src_queue.delete();
+    if (pix_valid) want_beat(pix_data);
+    load_and_start();
+  endtask
+
+  task automatic floor_start();
+    latency_armed = 0;
+    bring_up();
+    build_palette(4, 0);
+    zone_pool = {2, 27, 45, 61};
+    load_and_start();
+  endtask
+
+  // Writes at random points of a running stream, each beat judged against
+  // the window of its write
+  task automatic run_floor_window();
+    logic [127:0] beats [$];
+    int idle_writes = 0;
+    floor_start();
+    floor_stats_clear();
+    for (int i = 0; i < 1800; i++) beats.push_back(rng.chance(50) ? free_beat() : mixed_beat());
+    sink_mode = SINK_ON;
+    send(beats);
+    for (int i = 0; i < 12; i++) begin
+      wait_cycles(rng.range(5, 90));
+      if (i == 7) begin
+        sink_mode = SINK_RANDOM;
+        sink_percent = 60;
+      end
+      if (src_queue.size() == 0) idle_writes++;
+      floor_write(rng.chance(85) ? rng.range(1, 15) : 0, rng.range(0, 15));
+      if (i % 4 == 3) floor_readback();
+    end
+    drain(20000);
+    snapshot_check(1'b0);
+    $display("floor_window: %0d beats checked, %0d in a window, %0d of them told old from new, %0d writes after the stream",
+             beats_out, floor_either_beats, floor_either_telling, idle_writes);
+    if (floor_either_telling == 0) fail("no beat in a FLOOR window told the old value from the new one");
+  endtask
+
+  // Floors 0, 1 and 15 and codes of trained classes, each with its counters
+  task automatic run_floor_levels();
+    int settings [8][2] = '{'{1, 12}, '{15, CODE_TOMATO}, '{0, 9}, '{8, CODE_PET}, '{4, 10}, '{2, CODE_BELT},
+                            '{12, 15}, '{1, CODE_UNKNOWN}};
+    int histogram [16];
+    floor_start();
+    for (int i = 0; i < 16; i++) histogram[i] = 0;
+    for (int step = 0; step < 8; step++) begin
+      int level = settings[step][0];
+      int boundary = 0;
+      logic [127:0] beats [$];
+      floor_write(level, settings[step][1]);
+      floor_readback();
+      floor_stats_clear();
+      for (int i = 0; i < 150; i++) begin
+        logic [127:0] beat = mixed_beat();
+        logic [31:0] results = model.expect_beat(beat);
+        for (int slot = 0; slot < 4; slot++) begin
+          int confidence = int'(results[8*slot+4 +: 4]);
+          histogram[confidence]++;
+          if (level > 0 && (confidence == level || confidence == level - 1)) boundary++;
+        end
+        beats.push_back(beat);
+      end
+      sink_mode = step[0] ? SINK_RANDOM : SINK_ON;
+      sink_percent = 70;
+      send(beats);
+      drain(5000);
+      snapshot_check(1'b1);
+      $display("floor_levels: FLOOR %h, %0d results replaced, %0d kept, %0d at the boundary", model.floor_word,
+               floor_replaced, floor_kept, boundary);
+      if (level > 0 && (floor_replaced == 0 || boundary == 0)) fail($sformatf("FLOOR %h met no weak result", model.floor_word));
+      if (level == 0 && floor_replaced != 0) fail("floor 0 replaced results");
+    end
+    $display("floor_levels: %0d beats checked, confidence histogram %p", beats_out, histogram);
+  endtask
+
+  // Readback after a write, after each reset alone, after both, and after an
+  // APB reset that hits the write
+  task automatic run_floor_readback();
+    logic [31:0] data;
+    logic [127:0] beats [$];
+    int taken = 0;
+    int dropped = 0;
+    floor_start();
+
+    // every bit, with the ignored bits set
+    apb_write(ADDR_FLOOR, 32'hFFFF_FFFF);
+    floor_readback();
+    apb_write(ADDR_FLOOR, 32'h5A5A_A5A5);
+    floor_readback();
+    apb_write(ADDR_FLOOR, 32'hA5A5_5A5A);
+    floor_readback();
+    floor_traffic(100);
+
+    // APB reset alone in traffic keeps the floor
+    floor_write(6, 13);
+    for (int i = 0; i < 300; i++) beats.push_back(mixed_beat());
+    sink_mode = SINK_RANDOM;
+    sink_percent = 70;
+    send(beats);
+    wait_cycles(100);
+    apb_reset_pulse();
+    clear_reset_seen();
+    floor_readback();
+    drain(5000);
+    sink_mode = SINK_ON;
+
+    // core reset alone clears it
+    core_reset_pulse();
+    wait_cycles(RESET_GRACE + 2);
+    clear_reset_seen();
+    floor_readback();
+    if (model.floor_word !== '0) fail("model FLOOR not cleared by a core reset");
+    reload_and_start();
+    floor_traffic(100);
+
+    // both resets with a floor set
+    floor_write(11, 7);
+    floor_traffic(50);
+    both_reset_pulse();
+    wait_cycles(RESET_GRACE + 2);
+    clear_reset_seen();
+    floor_readback();
+    reload_and_start();
+    floor_traffic(50);
+
+    // an APB reset at every few core cycles of a write; the readback tells
+    // whether it took effect, and the results follow the readback
+    for (int offset = 0; offset < 60; offset += 2) begin
+      logic [31:0] old_word = model.floor_word;
+      logic [31:0] new_word = floor_value(rng.range(1, 15), rng.range(0, 15));
+      bit error;
+      bit aborted;
+      if (new_word === old_word) new_word[3:0] = ~new_word[3:0];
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
+      if (offset % 12 == 0) floor_traffic(40);
+    end
+    floor_traffic(60);
+    $display("floor_readback: %0d beats checked; APB reset in a write: %0d writes took effect, %0d were dropped",
+             beats_out, taken, dropped);
+    if (taken == 0 || dropped == 0) fail("the APB reset sweep missed one of the outcomes of a FLOOR write");
+  endtask
+
+  // FLOOR commands during a core reset and with core_reset_seen set
+  task automatic run_floor_reject();
+    logic [31:0] data;
+    logic [31:0] status;
+    floor_start();
+    floor_write(9, 14);
+    floor_readback();
+
+    // during a long core reset, then with the flag set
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
+        apb_expect_error(1'b1, ADDR_FLOOR, floor_value(3, 5), "FLOOR write during a core reset");
+        apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read during a core reset");
+        read_status(status);
+        if (status[3] !== 1'b1) fail("FLOOR commands during a core reset ended after it");
+      end
+    join
+    wait_cycles(RESET_GRACE + 2);
+    wait_core_running();
+    apb_expect_error(1'b1, ADDR_FLOOR, floor_value(3, 5), "FLOOR write with core_reset_seen set");
+    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read with core_reset_seen set");
+    clear_reset_seen();
+    floor_readback();
+
+    // a floor set, an APB reset, then commands with the flag set change nothing
+    reload_and_start();
+    floor_write(7, 12);
+    apb_reset_pulse();
+    apb_expect_error(1'b1, ADDR_FLOOR, floor_value(1, 2), "FLOOR write after an APB reset");
+    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read after an APB reset");
+    apb_expect_error(1'b1, ADDR_FLOOR, floor_value(0, 0), "FLOOR write after an APB reset");
+    clear_reset_seen();
+    floor_readback();
+    floor_traffic(120);
+
+    // a write waiting for the core when the core is reset
+    for (int offset = 0; offset < 90; offset += 6) begin
+      bit error;
+      bit aborted;
+      floor_write(rng.range(1, 15), rng.range(0, 15));
+      fork
+        apb_raw(1'b1, ADDR_FLOOR, floor_value(rng.range(1, 15), rng.range(0, 15)), data, error, aborted);
+        begin
+          @(negedge pclk);
+          repeat (offset) @(posedge clk);
+          #0.2;
+          core_reset_pulse();
+        end
+      join
+      if (aborted) fail($sformatf("FLOOR write with a core reset %0d cycles in did not end", offset));
+      wait_cycles(RESET_GRACE + 2);
+      wait_core_running();
+      apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read before core_reset_seen is cleared");
+      clear_reset_seen();
+      floor_readback();
+    end
+    reload_and_start();
+    floor_write(5, 3);
+    floor_traffic(100);
+    $display("floor_reject: %0d beats checked", beats_out);
+  endtask
+
+  // A write while res_ready is low and the output buffer full: the beat on
+  // res_data keeps the old value, every beat behind it takes the new one
+  task automatic run_floor_full();
+    int settings [4][2] = '{'{0, 0}, '{8, 15}, '{15, CODE_LEAF}, '{1, 10}};
+    floor_start();
+    for (int round = 0; round < 3; round++) begin
+      logic [31:0] old_word = floor_value(settings[round][0], settings[round][1]);
+      logic [31:0] new_word = floor_value(settings[round + 1][0], settings[round + 1][1]);
+      logic [127:0] beats [$];
+      int behind = 0;
+      int waiting;
+      if (model.floor_word !== old_word) floor_write(settings[round][0], settings[round][1]);
+      beats.push_back(telling_beat(old_word, new_word));
+      for (int i = 0; i < 59; i++) beats.push_back(mixed_beat());
+      sink_mode = SINK_OFF;
+      send(beats);
+      wait_cycles(300);
+      if (res_valid !== 1'b1 || pix_ready !== 1'b0) fail("output buffer not full with res_ready low");
+      floor_write(settings[round + 1][0], settings[round + 1][1]);
+      wait_cycles(10);
+      waiting = sb.size();
+      if (waiting < 2 || !sb[0].shown || sb[0].floor_either || sb[0].floor_word !== old_word) begin
+        fail("the beat on res_data was not presented before the FLOOR write");
+      end
+      for (int i = 1; i < sb.size(); i++) begin
+        logic [31:0] results = model.expect_beat(sb[i].beat);
+        if (sb[i].shown) fail("a beat behind the output register was presented");
+        if (apply_floor(results, old_word) !== apply_floor(results, new_word)) behind++;
+      end
+      if (behind == 0) fail("no beat behind the output register tells the two FLOOR values apart");
+      sink_mode = SINK_ON;
+      drain(3000);
+      $display("floor_full: FLOOR %h to %h with %0d beats waiting, %0d behind the first judged differently", old_word,
+               new_word, waiting, behind);
+    end
+    floor_readback();
+    $display("floor_full: %0d beats checked", beats_out);
+  endtask
+
   // Main
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "selftest";
-    void'($value$plusargs("seed=%d", seed));
-    void'($value$plusargs("sweep=%d", sweep_cycles));
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
-    reset_ns = (64.0 * period_ns > 8.0 * PCLK_NS) ? 64.0 * period_ns : 8.0 * PCLK_NS;
+  // Fresh bench state for the next run of a list
+  task automatic bench_restart();
+    monitor_on = 0;
+    @(negedge clk);
     model = new();
     rng = new(seed);
     stream_rng = new(seed + 1000);
     plan_defaults();
-    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
+    palette.delete();
+    zone_pool.delete();
+    sb.delete();
+    src_queue.delete();
+    accept_log.delete();
+    pix_valid = 1'b0;
+    res_ready = 1'b0;
+    pix_take = 0;
+    res_take = 0;
+    res_prev_valid = 0;
+    beats_in = 0;
+    beats_out = 0;
+    max_latency = 0;
+    latency_armed = 1;
+    sink_mode = SINK_ON;
+    src_gap_percent = 0;
+    src_pause = 0;
+    load_entered = 0;
+    floor_open = 0;
+    floor_stats_clear();
+  endtask
 
-    case (test_name)
+  task automatic run_test(input string name);
+    $display("test %s seed %0d clk %0.3f ns", name, seed, period_ns);
+    case (name)
       "selftest": begin
-        watchdog_ns = 2.0e5;
+        watchdog_ns = $realtime + 2.0e5;
         run_selftest();
       end
       "workload": begin
-        watchdog_ns = 6.0e5;
+        watchdog_ns = $realtime + 6.0e5;
         run_workload();
       end
       "latency": begin
-        watchdog_ns = 1.0e5;
+        watchdog_ns = $realtime + 1.0e5;
         run_latency();
       end
       "conflict": begin
-        watchdog_ns = 2.0e5;
+        watchdog_ns = $realtime + 2.0e5;
         run_conflict();
       end
       "backpressure": begin
-        watchdog_ns = 2.0e5;
+        watchdog_ns = $realtime + 2.0e5;
         run_backpressure();
       end
       "registers": begin
-        watchdog_ns = 2.0e5;
+        watchdog_ns = $realtime + 2.0e5;
         run_registers();
       end
       "load_drain": begin
-        watchdog_ns = 2.0e5;
+        watchdog_ns = $realtime + 2.0e5;
         run_load_drain();
       end
       "core_reset": begin
-        watchdog_ns = 4.0e5;
+        watchdog_ns = $realtime + 4.0e5;
         run_core_reset();
       end
       "apb_reset": begin
-        watchdog_ns = 4.0e5;
+        watchdog_ns = $realtime + 4.0e5;
         run_apb_reset();
       end
       "both_resets": begin
-        watchdog_ns = 2.0e5;
+        watchdog_ns = $realtime + 2.0e5;
         run_both_resets();
       end
-      default: fail($sformatf("unknown test %s", test_name));
+      "floor_window": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_floor_window();
+      end
+      "floor_levels": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_floor_levels();
+      end
+      "floor_readback": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_floor_readback();
+      end
+      "floor_reject": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_floor_reject();
+      end
+      "floor_full": begin
+        watchdog_ns = $realtime + 2.0e5;
+        run_floor_full();
+      end
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // +test takes one name or several separated by commas, run in turn
+  initial begin
+    string names [$];
+    int start = 0;
+    int level;
+    int code = 0;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "selftest";
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("sweep=%d", sweep_cycles));
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
+    if ($value$plusargs("floor=%d", level)) begin
+      void'($value$plusargs("code=%d", code));
+      floor_set = 1;
+      floor_arg = floor_value(level, code);
+    end
+    reset_ns = (64.0 * period_ns > 8.0 * PCLK_NS) ? 64.0 * period_ns : 8.0 * PCLK_NS;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i == test_name.len() || test_name[i] == ",") begin
+        names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    model = new();
+    rng = new(seed);
+    stream_rng = new(seed + 1000);
+    plan_defaults();
+    foreach (names[i]) begin
+      if (i > 0) bench_restart();
+      run_test(names[i]);
+    end
     finish_run();
   end
 
