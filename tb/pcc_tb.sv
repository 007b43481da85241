// Self-checking testbench of pcc_top, run by name with +test=NAME
`timescale 1ns/1ps

module pcc_tb;

  import pcc_model_pkg::*;
  import pcc_scene_pkg::*;

  localparam real PCLK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.71;
  localparam int  RESET_GRACE = 5;
  localparam int  APB_RESET_GRACE = 3;
  localparam int  APB_WAIT_LIMIT = 400;
  localparam int  MAX_ERRORS = 20;

  typedef enum int {SINK_ON, SINK_OFF, SINK_RANDOM, SINK_BURST} sink_mode_t;

  typedef struct {
    logic [127:0] beat;
    int unsigned  accept_cycle;
    int unsigned  show_cycle;
    bit           shown;
    bit           frozen;
    logic [31:0]  expected;
    bit           has_alt;
    logic [31:0]  alt;
    logic [31:0]  floor_word;
    logic [31:0]  floor_other;
    bit           floor_either;
    int           floor_epoch;
    int           remap_low;
    int           remap_high;
    bit           remap_late;
  } sb_entry_t;

  // clocks and resets
  real  period_ns = 0.943;
  real  reset_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // streams
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  wire          pix_ready;
  wire          res_valid;
  wire  [31:0]  res_data;
  logic         res_ready = 1'b0;

  // APB
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  // scan, held off
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  pcc_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_ready   (pix_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // bench state
  pcc_model  model;
  pcc_random rng;
  pcc_random stream_rng;
  string     test_name;
  int        seed = 1;
  int        errors = 0;
  real       watchdog_ns = 4.0e6;
  bit        finished = 0;
  int        sweep_cycles = 110;

  int unsigned cycle = 0;
  int unsigned pcycle = 0;

  // stream source and sink
  logic [127:0] src_queue [$];
  int           src_gap_percent = 0;
  bit           src_pause = 0;
  sink_mode_t   sink_mode = SINK_ON;
  int           sink_percent = 50;
  int           burst_left = 0;
  bit           burst_state = 0;

  // monitor
  bit           monitor_on = 0;
  bit           pix_take = 0;
  bit           res_take = 0;
  logic [31:0]  res_seen;
  bit           res_prev_valid = 0;
  bit           res_prev_taken = 0;
  logic [31:0]  res_prev_data;
  sb_entry_t    sb [$];
  int unsigned  accept_log [$];
  int           beats_in = 0;
  int           beats_out = 0;
  int           max_latency = 0;
  bit           latency_armed = 1;

  // resets as seen by the monitor
  int unsigned  core_reset_cycle = 0;
  bit           reset_flushed = 1;
  bit           stream_blocked = 1;
  int unsigned  apb_reset_pcycle = 0;
  bit           apb_abort_on_reset = 1;

  // load mode as seen by the bench
  bit           load_entered = 0;
  int           accepted_in_load = 0;
  int           ready_low_run = 0;
  int unsigned  mode_ack_pcycle = 0;

  // snapshot window: counter vectors of every result beat while SNAPSHOT crosses
  bit              snap_window_active = 0;
  longint unsigned snap_window [$];

  // FLOOR write window: setup edge S and pready edge E of the last write, as
  // times. Each beat takes its allowed FLOOR values when first presented.
  bit           floor_open = 0;
  bit           floor_setup_armed = 0;
  int           floor_epoch = 0;
  int           floor_switched_epoch = -1;
  logic [31:0]  floor_old = '0;
  logic [31:0]  floor_new = '0;
  real          floor_setup_ns = 0.0;
  real          floor_end_ns = 0.0;
  real          clk_rise_ns = 0.0;
  int           floor_either_beats = 0;
  int           floor_either_telling = 0;
  int           floor_replaced = 0;
  int           floor_kept = 0;
  bit           floor_set = 0;
  logic [31:0]  floor_arg = '0;
  localparam real FAR_NS = 1.0e30;

  // Remap window. The remap fields act as results enter the output buffer, so
  // up to its depth of beats presented after a write ends may still carry the
  // old ones. Entry i holds the fields after write i, with that write's S and
  // E and the beats presented since E. Each beat may carry entries remap_low to
  // remap_high, and remap_index is the oldest entry that the stream may still
  // be on.
  localparam int REMAP_DEPTH = 32;
  logic [31:0]  remap_values [$];
  real          remap_setup_ns [$];
  real          remap_end_ns [$];
  int           remap_after_end [$];
  int           remap_index = 0;
  int           remap_either_beats = 0;
  int           remap_telling = 0;
  int           remap_late_old = 0;
  int           remap_moved = 0;
  int           remap_hits = 0;
  bit           remap_set = 0;

  // what the tables are to hold
  logic [127:0] table_plan [8][256];
  bit           table_planned [8][256];
  logic [255:0] coef_plan [2][64];
  bit           want_table [8][256];
  bit           want_coef [64];
  int           palette [$];
  int           zone_pool [$];

  // Clocks

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) clk_rise_ns = $realtime;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // setup edge of a FLOOR write
  always @(posedge pclk) begin
    if (floor_setup_armed && apb_psel && !apb_penable) begin
      floor_setup_ns = $realtime;
      if (remap_setup_ns[$] == FAR_NS) remap_setup_ns[$] = $realtime;
      floor_setup_armed = 0;
    end
  end

  // Ending a run

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endfunction

  initial begin
    #1;
    while ($realtime < watchdog_ns) #1000;
    fail($sformatf("watchdog: run still going at %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Scoreboard

  function automatic logic [31:0] model_expect(logic [127:0] beat);
    if (!model.beat_known(beat)) begin
      fail($sformatf("beat %h uses a table or coefficient word that was never loaded", beat));
      return 'x;
    end
    return model.expect_beat(beat);
  endfunction

  // Called before a COMMIT: beats in the front end and lanes were looked up
  // with the old contents. The last two may still sit in the input buffer.
  function automatic void sb_freeze_for_commit();
    int count = sb.size();
    bit buffer_full = (ready_low_run >= 4);
    for (int i = 0; i < count; i++) begin
      if (!sb[i].frozen) begin
        if (i >= count - 2) begin
          if (!buffer_full && !sb[i].has_alt) begin
            sb[i].alt = model_expect(sb[i].beat);
            sb[i].has_alt = 1;
          end
        end else begin
          sb[i].expected = model_expect(sb[i].beat);
          sb[i].frozen = 1;
        end
      end
    end
  endfunction

  function automatic void sb_freeze_all();
    foreach (sb[i]) begin
      if (!sb[i].frozen) begin
        sb[i].expected = model_expect(sb[i].beat);
        sb[i].frozen = 1;
      end
    end
  endfunction

  function automatic void accept_beat(logic [127:0] beat);
    sb_entry_t entry;
    entry.beat = beat;
    entry.accept_cycle = cycle;
    entry.show_cycle = 0;
    entry.shown = 0;
    entry.frozen = 0;
    entry.expected = 'x;
    entry.has_alt = 0;
    entry.alt = 'x;
    entry.floor_word = model.floor_word;
    entry.floor_other = model.floor_word;
    entry.floor_either = 0;
    entry.floor_epoch = floor_epoch;
    entry.remap_low = 0;
    entry.remap_high = 0;
    entry.remap_late = 0;
    sb.push_back(entry);
    accept_log.push_back(cycle);
    beats_in++;
    if (load_entered) begin
      accepted_in_load++;
      if (accepted_in_load > 2) fail("more than two beats taken after load mode was entered");
    end
  endfunction

  function automatic string beat_text(logic [127:0] beat, logic [31:0] got, logic [31:0] expected);
    string text = "";
    for (int slot = 0; slot < 4; slot++) begin
      logic [31:0] pixel = beat[32*slot +: 32];
      text = {text, $sformatf(" [slot %0d rgb %0d,%0d,%0d zone %0d cell %h: got %h want %h]", slot,
                              pixel_r(pixel), pixel_g(pixel), pixel_b(pixel), pixel_zone(pixel),
                              model.table_cell(pixel), got[8*slot +: 8], expected[8*slot +: 8])};
    end
    return text;
  endfunction

  // FLOOR values allowed for the beat now first presented on res_*
  function automatic void floor_present();
    sb[0].floor_epoch = floor_epoch;
    sb[0].floor_either = 0;
    if (!floor_open) begin
      sb[0].floor_word = model.floor_word;
      sb[0].floor_other = model.floor_word;
    end else if (clk_rise_ns > floor_end_ns) begin
      sb[0].floor_word = floor_new;
      sb[0].floor_other = floor_old;
    end else begin
      sb[0].floor_word = floor_old;
      sb[0].floor_other = floor_new;
      sb[0].floor_either = (clk_rise_ns >= floor_setup_ns);
    end
  endfunction

  function automatic bit floor_match(logic [31:0] data, sb_entry_t head, logic [31:0] raw, logic [31:0] floor_word,
                                     int remap);
    logic [31:0] word = (floor_word & FLOOR_FIELDS) | remap_values[remap];
    return data === apply_floor(raw, word) || (head.has_alt && data === apply_floor(head.alt, word));
  endfunction

  function automatic string remap_text(sb_entry_t head);
    string text = "";
    for (int i = head.remap_low; i <= head.remap_high; i++) text = {text, $sformatf(" %h", remap_values[i])};
    return text;
  endfunction

  function automatic void remap_tally(logic [31:0] raw, logic [31:0] word);
    for (int slot = 0; slot < 4; slot++) begin
      if (raw[8*slot+4 +: 4] >= word[3:0] && raw[8*slot +: 4] == word[19:16]) begin
        remap_hits++;
        if (word[19:16] != word[23:20]) remap_moved++;
      end
    end
  endfunction

  function automatic void floor_tally(logic [31:0] raw, logic [31:0] floor_word);
    for (int slot = 0; slot < 4; slot++) begin
      if (raw[8*slot+4 +: 4] < floor_word[3:0]) floor_replaced++;
      else floor_kept++;
    end
  endfunction

  function automatic void take_result(logic [31:0] data);
    sb_entry_t head;
    logic [31:0] raw;
    logic [31:0] expected;
    logic [31:0] chosen_floor;
    int latency;
    int first;
    int old_remap = -1;
    int new_remap = -1;
    int chosen_remap;
    bit old_match;
    bit new_match;
    if (sb.size() == 0) begin
      fail($sformatf("result %h taken with no beat in flight", data));
      return;
    end
    head = sb.pop_front();
    raw = head.frozen ? head.expected : model_expect(head.beat);
    first = (head.remap_low > remap_index) ? head.remap_low : remap_index;
    expected = apply_floor(raw, (head.floor_word & FLOOR_FIELDS) | remap_values[head.remap_high]);

    // oldest remap entry that matches under each FLOOR value allowed
    for (int r = head.remap_high; r >= first; r--) begin
      if (floor_match(data, head, raw, head.floor_word, r)) old_remap = r;
      if (head.floor_either && floor_match(data, head, raw, head.floor_other, r)) new_remap = r;
    end
    old_match = (old_remap >= 0);
    new_match = (new_remap >= 0);
    chosen_floor = head.floor_word;
    chosen_remap = old_remap;
    if (head.floor_either) begin
      // each beat wholly by one value, and no old value once the new one showed
      floor_either_beats++;
      if (old_match != new_match) floor_either_telling++;
      if (!old_match && !new_match) begin
        fail({$sformatf("result beat %0d in a FLOOR window matches neither %h nor %h with remap%s:", beats_out,
                        head.floor_word, head.floor_other, remap_text(head)), beat_text(head.beat, data, expected)});
      end else if (new_match && !old_match) begin
        floor_switched_epoch = head.floor_epoch;
      end else if (old_match && !new_match && floor_switched_epoch == head.floor_epoch) begin
        fail($sformatf("result beat %0d judged by the old FLOOR %h after a beat judged by the new one", beats_out,
                       head.floor_word));
      end
      if (new_match && (!old_match || floor_switched_epoch == head.floor_epoch)) begin
        chosen_floor = head.floor_other;
        chosen_remap = new_remap;
      end else if (new_match && new_remap < old_remap) begin
        chosen_remap = new_remap;
      end
    end else if (!old_match) begin
      fail({$sformatf("result beat %0d differs from the model (FLOOR %h, remap%s):", beats_out, head.floor_word,
                      remap_text(head)), beat_text(head.beat, data, expected)});
    end
    floor_tally(raw, chosen_floor);

    // the remap changes once along the stream, within its window
    if (chosen_remap >= 0) begin
      int allowed = 0;
      for (int r = first; r <= head.remap_high; r++) allowed += (remap_values[r] !== remap_values[first]);
      if (allowed > 0) begin
        remap_either_beats++;
        for (int r = first; r <= head.remap_high; r++) begin
          if (!floor_match(data, head, raw, chosen_floor, r)) begin
            remap_telling++;
            break;
          end
        end
      end
      if (head.remap_late && remap_values[chosen_remap] !== remap_values[head.remap_high]) remap_late_old++;
      remap_index = chosen_remap;
      remap_tally(raw, (chosen_floor & FLOOR_FIELDS) | remap_values[chosen_remap]);
    end
    beats_out++;
    model.count_beat(data);
    if (snap_window_active) begin
      for (int k = 0; k < 16; k++) snap_window.push_back(model.counts[k]);
    end
    latency = int'(head.show_cycle) - int'(head.accept_cycle);
    if (head.shown && latency_armed && latency > max_latency) max_latency = latency;
  endfunction

  // Stream monitor. Everything happens at the falling edge of clk, where the
  // registered outputs are settled and the inputs for the next rising edge are
  // set, so a transfer at that edge is known half a cycle ahead.

  function automatic void drive_source(bit taken);
    if (pix_valid && !taken) return;
    if (src_queue.size() > 0 && !src_pause && !stream_rng.chance(src_gap_percent)) begin
      pix_valid = 1'b1;
      pix_data = src_queue.pop_front();
    end else begin
      pix_valid = 1'b0;
      pix_data = {stream_rng.next(), stream_rng.next(), stream_rng.next(), stream_rng.next()};
    end
  endfunction

  function automatic void drive_sink();
    case (sink_mode)
      SINK_ON: res_ready = 1'b1;
      SINK_OFF: res_ready = 1'b0;
      SINK_RANDOM: res_ready = stream_rng.chance(sink_percent);
      default: begin
        if (burst_left == 0) begin
          burst_state = !burst_state;
          burst_left = stream_rng.range(1, 40);
        end
        burst_left--;
        res_ready = burst_state;
      end
    endcase
  endfunction

  function automatic void stream_step();
    // transfers at the rising edge just passed
    if (pix_take) accept_beat(pix_data);
    if (res_take) take_result(res_seen);

    // core reset
    if (!rst_n && cycle - core_reset_cycle >= RESET_GRACE) begin
      if (pix_ready !== 1'b0) fail("pix_ready high during a core reset");
      if (res_valid !== 1'b0) fail("res_valid high during a core reset");
      if (!reset_flushed) begin
        sb.delete();
        model.core_reset();
        floor_open = 0;
        remap_restart();
        reset_flushed = 1;
        stream_blocked = 1;
        load_entered = 0;
      end
    end
    if (rst_n && stream_blocked && pix_ready !== 1'b0) fail("pix_ready high after a core reset, before software left load mode");
    if ($isunknown(pix_ready) || $isunknown(res_valid)) fail("pix_ready or res_valid unknown");
    if (rst_n && res_valid === 1'b1 && sb.size() == 0) fail("res_valid high with no beat in flight");

    // a result offered must stay until taken
    if (rst_n && res_prev_valid && !res_prev_taken && (res_valid !== 1'b1 || res_data !== res_prev_data)) begin
      fail("res_valid or res_data changed before the result was taken");
    end

    drive_source(pix_take);
    drive_sink();

    pix_take = pix_valid && (pix_ready === 1'b1);
    res_take = (res_valid === 1'b1) && res_ready;
    res_seen = res_data;
    res_prev_valid = (res_valid === 1'b1);
    res_prev_taken = res_take;
    res_prev_data = res_data;
    if (res_valid === 1'b1 && sb.size() > 0 && !sb[0].shown) begin
      sb[0].shown = 1;
      sb[0].show_cycle = cycle + 1;
      floor_present();
      remap_present();
    end
    if (load_entered && pix_valid && pix_ready === 1'b0) ready_low_run++;
    else ready_low_run = 0;
  endfunction

  always @(negedge clk) begin
    if (monitor_on && !finished) stream_step();
  end

  // APB outputs while the APB side is in reset
  always @(negedge pclk) begin
    if (monitor_on && !finished) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      if (!presetn && pcycle - apb_reset_pcycle >= APB_RESET_GRACE && apb_pready !== 1'b0) begin
        fail("apb_pready high during an APB reset");
      end
    end
  end

  // APB master. A transfer starts at a falling edge of pclk; at each falling
  // edge of the access phase the registered PREADY tells whether the next
  // rising edge ends it.

  // One transfer checked against the model, and its effect on the model
  function automatic apb_expect_t apb_prepare(bit write, logic [11:0] addr, logic [31:0] wdata);
    apb_expect_t expected = model.predict(write, addr, wdata);
    reg_decode_t info = decode(addr);
    if (info.kind == REG_STATUS && pcycle - mode_ack_pcycle < 6) expected.mask[0] = 1'b0;
    if (write && info.kind == REG_COMMIT && !expected.error) sb_freeze_for_commit();
    if (write && info.kind == REG_FLOOR && !expected.error) begin
      floor_epoch++;
      floor_open = 1;
      floor_old = model.floor_word;
      floor_new = wdata & FLOOR_MASK;
      floor_setup_ns = FAR_NS;
      floor_end_ns = FAR_NS;
      floor_setup_armed = 1;
      remap_values.push_back(wdata & REMAP_FIELDS);
      remap_setup_ns.push_back(FAR_NS);
      remap_end_ns.push_back(FAR_NS);
      remap_after_end.push_back(0);
    end
    // the core may start the stream before the acknowledge reaches the APB side
    if (write && info.kind == REG_MODE && !wdata[0] && !expected.error) begin
      stream_blocked = 0;
      load_entered = 0;
    end
    return expected;
  endfunction

  function automatic void apb_conclude(bit write, logic [11:0] addr, logic [31:0] wdata, apb_expect_t expected,
                                       logic [31:0] data, bit error, bit aborted);
    reg_decode_t info = decode(addr);
    if (aborted) begin
      fail($sformatf("APB %s of %h did not end", write ? "write" : "read", addr));
      return;
    end
    if (error !== expected.error) begin
      fail($sformatf("APB %s of %h data %h: pslverr %b, expected %b", write ? "write" : "read", addr, wdata,
                     error, expected.error));
    end
    if ((data & expected.mask) !== (expected.rdata & expected.mask)) begin
      fail($sformatf("APB read of %h: got %h, expected %h under mask %h", addr, data, expected.rdata, expected.mask));
    end
    if (error || error !== expected.error) return;
    model.apply(write, addr, wdata);
    if (write && info.kind == REG_MODE) begin
      mode_ack_pcycle = pcycle;
      if (wdata[0]) begin
        load_entered = 1;
        accepted_in_load = 0;
        ready_low_run = 0;
      end else begin
        load_entered = 0;
        stream_blocked = 0;
        sb_freeze_all();
      end
    end
  endfunction

  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  bit          request_checked;
  logic [31:0] response_rdata;
  bit          response_error;
  bit          response_aborted;
  int unsigned apb_requests = 0;
  int unsigned apb_completed = 0;

  function automatic void remap_restart();
    remap_values.delete();
    remap_setup_ns.delete();
    remap_end_ns.delete();
    remap_after_end.delete();
    remap_values.push_back('0);
    remap_setup_ns.push_back(-FAR_NS);
    remap_end_ns.push_back(-FAR_NS);
    remap_after_end.push_back(REMAP_DEPTH);
    remap_index = 0;
  endfunction

  // A change that the bench made to the model by hand, with no stream running
  function automatic void remap_settle();
    remap_values.push_back(model.floor_word & REMAP_FIELDS);
    remap_setup_ns.push_back(-FAR_NS);
    remap_end_ns.push_back(-FAR_NS);
    remap_after_end.push_back(REMAP_DEPTH);
  endfunction

  // Remap entries allowed for the beat now first presented on res_*
  function automatic void remap_present();
    int low = 0;
    int high = 0;
    if (apb_requests == apb_completed && remap_values[$] !== (model.floor_word & REMAP_FIELDS)) remap_settle();
    for (int i = 1; i < remap_values.size(); i++) begin
      if (remap_setup_ns[i] <= clk_rise_ns) high = i;
      if (remap_end_ns[i] < clk_rise_ns) begin
        if (low == i - 1 && remap_after_end[i] >= REMAP_DEPTH) low = i;
        remap_after_end[i]++;
      end
    end
    sb[0].remap_low = low;
    sb[0].remap_high = high;
    sb[0].remap_late = (high > 0 && remap_end_ns[high] < clk_rise_ns);
  endfunction

  // One process makes every transfer, so that callers stay small
  initial begin : apb_master
    forever begin
      int waited;
      apb_expect_t expected;
      wait (apb_requests != apb_completed);
      if (request_checked) expected = apb_prepare(request_write, request_addr, request_wdata);
      waited = 0;
      response_rdata = 'x;
      response_error = 0;
      response_aborted = 0;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_addr;
      apb_pwdata = request_write ? request_wdata : rng.next();

      @(negedge pclk);
      apb_penable = 1'b1;
      if (presetn && apb_pready !== 1'b0) fail("apb_pready high in the first access cycle");

      forever begin
        @(negedge pclk);
        if (apb_abort_on_reset && presetn !== 1'b1) begin
          response_aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          response_rdata = apb_prdata;
          response_error = apb_pslverr;
          @(posedge pclk);
          if (request_checked && floor_open && floor_end_ns == FAR_NS && request_write && request_addr[11:2] == ADDR_FLOOR[11:2]) begin
            if (response_error) floor_new = floor_old;
            floor_end_ns = $realtime;
          end
          if (request_checked && remap_end_ns[$] == FAR_NS && request_write && request_addr[11:2] == ADDR_FLOOR[11:2]) begin
            if (response_error) remap_values[$] = remap_values[$-1];
            remap_end_ns[$] = $realtime;
          end
          #1;
          break;
        end
        waited++;
        if (waited > APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer to %h never ended", request_addr));
          response_aborted = 1;
          break;
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (request_checked) begin
        apb_conclude(request_write, request_addr, request_wdata, expected, response_rdata, response_error, response_aborted);
      end
      apb_completed++;
    end
  end

  task automatic apb_raw(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit error, output bit aborted);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_checked = 0;
    apb_requests++;
    wait (apb_completed == apb_requests);
    rdata = response_rdata;
    error = response_error;
    aborted = response_aborted;
  endtask

  task automatic apb_check(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    request_checked = 1;
    apb_requests++;
    wait (apb_completed == apb_requests);
    rdata = response_rdata;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    apb_check(1'b1, addr, wdata, unused);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    apb_check(1'b0, addr, 32'h0, rdata);
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input string why);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_raw(write, addr, wdata, data, error, aborted);
    if (aborted || error !== 1'b1) fail($sformatf("%s: APB %s of %h ended without pslverr", why, write ? "write" : "read", addr));
  endtask

  // Software sequences

  task automatic read_status(output logic [31:0] status);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_raw(1'b0, ADDR_STATUS, 32'h0, data, error, aborted);
    if (aborted || error) fail("STATUS read failed");
    status = data;
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    for (int i = 0; i < 30; i++) begin
      read_status(status);
      if (status[3] === 1'b0) return;
    end
    fail("core_in_reset still set long after the core reset ended");
  endtask

  task automatic clear_reset_seen();
    logic [31:0] status;
    wait_core_running();
    apb_write(ADDR_STATUS, 32'h4);
    read_status(status);
    if (status[2] !== 1'b0) fail("core_reset_seen did not clear");
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    for (int i = 0; i < 20; i++) begin
      read_status(status);
      if (status[1] === 1'b1) return;
    end
    fail("drained never rose in load mode");
  endtask

  task automatic enter_load_mode();
    apb_write(ADDR_MODE, 32'h1);
    wait_drained();
  endtask

  task automatic leave_load_mode();
    apb_write(ADDR_MODE, 32'h0);
  endtask

  // Stage only the slices that differ from the staged word, then commit
  task automatic stage_and_commit(input int target, input int word, input logic [255:0] data);
    int slices = (target < 8) ? 4 : 8;
    for (int i = 0; i < slices; i++) begin
      if (model.staged[32*i +: 32] !== data[32*i +: 32]) apb_write(ADDR_SLICE + 12'(4*i), data[32*i +: 32]);
    end
    apb_write(ADDR_COMMIT, {16'b0, 8'(word), 4'b0, 4'(target)});
  endtask

  task automatic check_readback(input int target, input int word, input int lane);
    logic [31:0] data;
    int slices = (target < 8) ? 4 : 8;
    apb_write(ADDR_READ_SEL, {14'b0, 2'(lane), 8'(word), 4'b0, 4'(target)});
    for (int i = 0; i < slices; i++) apb_read(ADDR_READ + 12'(4*i), data);
  endtask

  // Table plans and loading

  function automatic logic [127:0] planned_word(int bank, int word);
    if (!table_planned[bank][word]) begin
      table_plan[bank][word] = trained_word(bank, word);
      table_planned[bank][word] = 1;
    end
    return table_plan[bank][word];
  endfunction

  function automatic void plan_defaults();
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word++) begin
        table_planned[bank][word] = 0;
        want_table[bank][word] = 0;
      end
    end
    for (int zone = 0; zone < 64; zone++) begin
      coef_plan[0][zone] = zone_coef_word(0, zone);
      coef_plan[1][zone] = zone_coef_word(1, zone);
      want_coef[zone] = 0;
    end
  endfunction

  function automatic void want_beat(logic [127:0] beat);
    for (int slot = 0; slot < 4; slot++) begin
      logic [31:0] pixel = beat[32*slot +: 32];
      want_table[table_bank(pixel)][table_word(pixel)] = 1;
      want_coef[pixel_zone(pixel)] = 1;
    end
  endfunction

  function automatic void want_queue(input logic [127:0] beats [$]);
    foreach (beats[i]) want_beat(beats[i]);
  endfunction

  // Load what is wanted and not yet known to hold its plan. Needs load mode.
  task automatic load_wanted();
    for (int macro = 0; macro < 2; macro++) begin
      for (int zone = 0; zone < 64; zone++) begin
        if (want_coef[zone] && (!model.coef_known[macro][zone] || model.coef_words[macro][zone] !== coef_plan[macro][zone])) begin
          stage_and_commit(8 + macro, zone, coef_plan[macro][zone]);
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int word = 0; word < 256; word++) begin
        if (want_table[bank][word]) begin
          logic [127:0] content = planned_word(bank, word);
          if (!model.table_known[bank][word] || model.table_words[bank][word] !== content) begin
            stage_and_commit(bank, word, {model.staged[255:128], content});
          end
        end
      end
    end
  endtask

  // Palette: table words that the generated traffic may use, each bank at
  // least per_bank words, with the cells round every class colour
  function automatic void build_palette(int per_bank, int spread = 8);
    int count [8];
    bit used [8][256];
    palette.delete();
    for (int bank = 0; bank < 8; bank++) begin
      count[bank] = 0;
      for (int word = 0; word < 256; word++) used[bank][word] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      int r;
      int g;
      int b;
      if (k < 4) begin
        slot_t slot = base_slot(k);
        r = slot.mean_r;
        g = slot.mean_g;
        b = slot.mean_b;
      end else begin
        plain_color(k == 4 ? CODE_BELT : CODE_STONE, r, g, b);
      end
      for (int dr = -spread; dr <= spread; dr += 8) begin
        for (int dg = -spread; dg <= spread; dg += 8) begin
          for (int db = -spread; db <= spread; db += 8) begin
            logic [31:0] pixel = make_pixel(clamp_byte(real'(r + dr)), clamp_byte(real'(g + dg)), clamp_byte(real'(b + db)), 0);
            int bank = table_bank(pixel);
            int word = table_word(pixel);
            if (!used[bank][word]) begin
              used[bank][word] = 1;
              count[bank]++;
              palette.push_back(256 * bank + word);
            end
          end
        end
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      while (count[bank] < per_bank) begin
        int word = rng.range(0, 255);
        if (!used[bank][word]) begin
          used[bank][word] = 1;
          count[bank]++;
          palette.push_back(256 * bank + word);
        end
      end
    end
  endfunction

  function automatic int pick_zone();
    return zone_pool[rng.range(0, zone_pool.size() - 1)];
  endfunction

  function automatic logic [31:0] pixel_in_word(int bank, int word, int byte_index, int zone);
    int r;
    int g;
    int b;
    cell_color(bank, word, byte_index, r, g, b);
    return make_pixel(r + rng.range(0, 7), g + rng.range(0, 7), b + rng.range(0, 7), zone, rng.range(0, 3));
  endfunction

  function automatic logic [31:0] palette_pixel();
    int entry = palette[rng.range(0, palette.size() - 1)];
    return pixel_in_word(entry / 256, entry % 256, rng.range(0, 15), pick_zone());
  endfunction

  // Pixel near a class colour if its cell is in the palette, else any palette pixel
  function automatic logic [31:0] scene_pixel();
    int codes [6] = '{CODE_TOMATO, CODE_LEAF, CODE_PET, CODE_BELT, CODE_STRAW, CODE_STONE};
    for (int tries = 0; tries < 4; tries++) begin
      real r;
      real g;
      real b;
      int zone = pick_zone();
      logic [31:0] pixel;
      class_sample(rng, codes[rng.range(0, 5)], zone, 1.0, r, g, b);
      pixel = make_pixel(clamp_byte(r), clamp_byte(g), clamp_byte(b), zone, rng.range(0, 3));
      foreach (palette[i]) begin
        if (palette[i] == 256 * table_bank(pixel) + table_word(pixel)) return pixel;
      end
    end
    return palette_pixel();
  endfunction

  function automatic void palette_words_of_bank(input int bank, output int words [$]);
    words.delete();
    foreach (palette[i]) if (palette[i] / 256 == bank) words.push_back(palette[i] % 256);
  endfunction

  // Beat kinds
  function automatic logic [127:0] mixed_beat();
    logic [127:0] beat;
    for (int slot = 0; slot < 4; slot++) beat[32*slot +: 32] = rng.chance(60) ? scene_pixel() : palette_pixel();
    return beat;
  endfunction

  // Four pixels in one bank, four different words
  function automatic logic [127:0] conflict_beat(int bank);
    int words [$];
    logic [127:0] beat;
    palette_words_of_bank(bank, words);
    for (int i = words.size() - 1; i > 0; i--) begin
      int j = rng.range(0, i);
      int swap = words[i];
      words[i] = words[j];
      words[j] = swap;
    end
    for (int slot = 0; slot < 4; slot++) beat[32*slot +: 32] = pixel_in_word(bank, words[slot], rng.range(0, 15), pick_zone());
    return beat;
  endfunction

  // Four pixels in one word of one bank
  function automatic logic [127:0] same_word_beat();
    int entry = palette[rng.range(0, palette.size() - 1)];
    logic [127:0] beat;
    int byte_index = rng.range(0, 15);
    for (int slot = 0; slot < 4; slot++) begin
      if (rng.chance(50)) byte_index = rng.range(0, 15);
      beat[32*slot +: 32] = pixel_in_word(entry / 256, entry % 256, byte_index, pick_zone());
    end
    return beat;
  endfunction

  // Four pixels in four different banks
  function automatic logic [127:0] free_beat();
    int banks [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    logic [127:0] beat;
    for (int i = 7; i > 0; i--) begin
      int j = rng.range(0, i);
      int swap = banks[i];
      banks[i] = banks[j];
      banks[j] = swap;
    end
    for (int slot = 0; slot < 4; slot++) begin
      int words [$];
      palette_words_of_bank(banks[slot], words);
      beat[32*slot +: 32] = pixel_in_word(banks[slot], words[rng.range(0, words.size() - 1)], rng.range(0, 15), pick_zone());
    end
    return beat;
  endfunction

  // Random ellipsoid, for the arithmetic: signed factors of every size,
  // limits over the whole 24-bit range, means on palette colours
  function automatic slot_t random_slot();
    slot_t slot;
    logic [31:0] pixel = palette_pixel();
    int shift = rng.range(0, 24);
    slot.mean_r = pixel_r(pixel);
    slot.mean_g = pixel_g(pixel);
    slot.mean_b = pixel_b(pixel);
    if (rng.chance(70)) begin
      slot.u00 = rng.range(4, 90);
      slot.u01 = rng.range(-40, 40);
      slot.u02 = rng.range(-40, 40);
      slot.u11 = rng.range(4, 90);
      slot.u12 = rng.range(-40, 40);
      slot.u22 = rng.range(4, 90);
      slot.limit = rng.range(256, 64 * 256);
    end else begin
      slot.u00 = rng.range(-2048, 2047);
      slot.u01 = rng.range(-2048, 2047);
      slot.u02 = rng.range(-2048, 2047);
      slot.u11 = rng.range(-2048, 2047);
      slot.u12 = rng.range(-2048, 2047);
      slot.u22 = rng.range(-2048, 2047);
      slot.limit = (shift == 24) ? 16777215 : int'((32'd1 << shift) + (rng.next() & ((32'd1 << shift) - 1)));
      if (rng.chance(5)) slot.limit = 0;
    end
    slot.code = rng.range(0, 15);
    slot.valid = rng.chance(85);
    slot.spare = rng.range(0, 7);
    return slot;
  endfunction

  function automatic void plan_random_zone(int zone);
    slot_t slots [4];
    for (int k = 0; k < 4; k++) slots[k] = random_slot();
    // some zones hold two equal slots, so that the tie rule is met
    if (rng.chance(25)) begin
      slots[1] = slots[0];
      slots[1].code = rng.range(0, 15);
    end
    coef_plan[0][zone] = {pack_slot(slots[1]), pack_slot(slots[0])};
    coef_plan[1][zone] = {pack_slot(slots[3]), pack_slot(slots[2])};
  endfunction

  // Traffic

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pcycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // Until every beat offered has left, within a bound
  task automatic drain(input int limit_cycles);
    int waited = 0;
    while (src_queue.size() > 0 || pix_valid || sb.size() > 0 || pix_take || res_take) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("traffic did not drain: %0d queued, %0d in flight", src_queue.size(), sb.size()));
        src_queue.delete();
        return;
      end
    end
  endtask

  task automatic send(input logic [127:0] beats [$]);
    foreach (beats[i]) src_queue.push_back(beats[i]);
  endtask

  // Snapshot with or without clear, checked against the counter vectors of
  // every result beat that could have crossed with the command
  task automatic snapshot_check(input bit clear);
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned values [16];
    int matched = -1;
    int candidates;
    snap_window.delete();
    for (int k = 0; k < 16; k++) snap_window.push_back(model.counts[k]);
    snap_window_active = 1;
    apb_write(ADDR_SNAPSHOT, {31'b0, clear});
    snap_window_active = 0;
    for (int k = 0; k < 16; k++) begin
      bit error_low;
      bit error_high;
      bit aborted;
      apb_raw(1'b0, ADDR_COUNT + 12'(8*k), 32'h0, low, error_low, aborted);
      apb_raw(1'b0, ADDR_COUNT + 12'(8*k + 4), 32'h0, high, error_high, aborted);
      if (error_low || error_high) fail($sformatf("COUNT read of class %0d ended with pslverr", k));
      values[k] = {high[15:0], low};
      if (high[31:16] !== 16'b0) fail("COUNT_HI upper bits not zero");
    end
    candidates = snap_window.size() / 16;
    for (int t = 0; t < candidates && matched < 0; t++) begin
      bit same = 1;
      for (int k = 0; k < 16; k++) if (snap_window[16*t + k] != values[k]) same = 0;
      if (same) matched = t;
    end
    if (matched < 0) begin
      fail($sformatf("snapshot matches no result boundary of its window (%0d beats crossed): class 1 %0d, model %0d..%0d",
                     candidates - 1, values[1], snap_window[1], snap_window[16*(candidates-1) + 1]));
      return;
    end
    for (int k = 0; k < 16; k++) begin
      model.snapshot[k] = values[k];
      if (clear) model.counts[k] = (model.counts[k] - snap_window[16*matched + k]) & COUNT_MASK;
    end
  endtask

  // Resets

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    reset_flushed = 0;
    #(reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    apb_reset_pcycle = pcycle;
    model.apb_reset();
    #(reset_ns);
    presetn = 1'b1;
  endtask

  task automatic both_reset_pulse();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_cycle = cycle;
    apb_reset_pcycle = pcycle;
    reset_flushed = 0;
    model.apb_reset();
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Power-up: both resets, registers after reset, flag cleared
  task automatic bring_up();
    logic [31:0] data;
    logic [31:0] status;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    model.core_reset();
    model.apb_reset();
    remap_restart();
    reset_flushed = 1;
    stream_blocked = 1;
    wait_cycles(2);
    monitor_on = 1;
    wait_core_running();
    apb_read(ADDR_ID, data);
    read_status(status);
    if (status[0] !== 1'b1 || status[2] !== 1'b1 || status[31:4] !== '0) begin
      fail($sformatf("STATUS after reset %h, expected load_mode and core_reset_seen", status));
    end
    clear_reset_seen();
    apb_read(ADDR_READ_SEL, data);
  endtask

  // Loads the palette's words and the wanted zones, then leaves load mode
  task automatic load_and_start();
    foreach (palette[i]) want_table[palette[i] / 256][palette[i] % 256] = 1;
    foreach (zone_pool[i]) want_coef[zone_pool[i]] = 1;
    load_wanted();
    leave_load_mode();
  endtask

  // Runs

  // Worked examples on the model, then directed and random classification
  task automatic run_selftest();
    logic [127:0] beats [$];
    logic [31:0] pixel;
    slot_t slots [4];
    int model_errors = self_test();
    if (model_errors != 0) fail($sformatf("model disagrees with %0d worked examples", model_errors));

    bring_up();
    build_palette(6);
    for (int zone = 0; zone < 64; zone++) zone_pool.push_back(zone);

    // zone 60: example 1, zone 61: example 3, zone 62: tie, zone 63: nothing valid
    for (int k = 0; k < 4; k++) begin
      slots[k] = '{mean_r: 100, mean_g: 100, mean_b: 100, u00: 256, u01: 0, u02: 0, u11: 256, u12: 0, u22: 256,
                   limit: 16*256, code: 11, valid: 0, spare: 0};
    end
    slots[0] = '{mean_r: 100, mean_g: 50, mean_b: 50, u00: 256, u01: 0, u02: 0, u11: 256, u12: 0, u22: 256,
                 limit: 4096, code: 3, valid: 1, spare: 0};
    coef_plan[0][60] = {pack_slot(slots[1]), pack_slot(slots[0])};
    coef_plan[1][60] = {pack_slot(slots[3]), pack_slot(slots[2])};
    slots[0] = '{mean_r: 100, mean_g: 100, mean_b: 100, u00: 256, u01: 0, u02: 0, u11: 256, u12: 0, u22: 256,
                 limit: 4*256, code: 1, valid: 1, spare: 0};
    slots[1] = '{mean_r: 103, mean_g: 100, mean_b: 100, u00: 256, u01: 0, u02: 0, u11: 256, u12: 0, u22: 256,
                 limit: 16*256, code: 2, valid: 1, spare: 0};
    coef_plan[0][61] = {pack_slot(slots[1]), pack_slot(slots[0])};
    coef_plan[1][61] = {pack_slot(slots[3]), pack_slot(slots[2])};
    slots[1] = slots[0];
    slots[1].code = 5;
    coef_plan[0][62] = {pack_slot(slots[1]), pack_slot(slots[0])};
    slots[0].valid = 0;
    slots[1].valid = 0;
    coef_plan[0][63] = {pack_slot(slots[1]), pack_slot(slots[0])};
    coef_plan[1][63] = {pack_slot(slots[3]), pack_slot(slots[2])};
    for (int zone = 0; zone < 48; zone++) plan_random_zone(zone);

    // zones 48 to 59: one slot k per zone whose y0, y1 or y2 goes past the
    // clamp. Its d2 is then exactly 4095^2, which meets the limit in zones 48
    // to 51, misses it by one in zones 52 to 55, and loses to the other slots
    // (d2 of 2048^2 or less) in zones 56 to 59.
    for (int zone = 48; zone < 60; zone++) begin
      int k = zone % 4;
      int variant = (zone - 48) / 4;
      int limits [3] = '{16769025, 16769024, 16777215};
      for (int other = 0; other < 4; other++) begin
        slots[other] = '{mean_r: 128, mean_g: 128, mean_b: 128, u00: 256, u01: 0, u02: 0, u11: 256, u12: 0, u22: 256,
                         limit: 16777215, code: 9 + other, valid: variant == 2, spare: 0};
      end
      slots[k] = '{mean_r: 128, mean_g: 128, mean_b: 128, u00: 2047, u01: 0, u02: 0, u11: 2047, u12: 0, u22: 2047,
                   limit: limits[variant], code: variant == 0 ? 14 : 4 + k, valid: 1, spare: 0};
      coef_plan[0][zone] = {pack_slot(slots[1]), pack_slot(slots[0])};
      coef_plan[1][zone] = {pack_slot(slots[3]), pack_slot(slots[2])};
    end

    // table cells of the example pixels
    pixel = make_pixel(102, 51, 50, 60);
    void'(planned_word(table_bank(pixel), table_word(pixel)));
    table_plan[table_bank(pixel)][table_word(pixel)][8*table_byte(pixel) +: 8] = 8'h97;
    pixel = make_pixel(101, 102, 101, 61);
    void'(planned_word(table_bank(pixel), table_word(pixel)));
    table_plan[table_bank(pixel)][table_word(pixel)][8*table_byte(pixel) +: 8] = 8'h00;
    pixel = make_pixel(101, 100, 100, 62);
    void'(planned_word(table_bank(pixel), table_word(pixel)));
    table_plan[table_bank(pixel)][table_word(pixel)][8*table_byte(pixel) +: 8] = 8'h00;
    beats.push_back({make_pixel(101, 100, 100, 63), make_pixel(101, 100, 100, 62),
                     make_pixel(101, 102, 101, 61), make_pixel(102, 51, 50, 60)});

    // clamp pixels: each channel at 0 and 255 with the others on the mean,
    // rotated so that every lane sees each of them in every clamp zone
    begin
      int extremes [6][3] = '{'{0, 128, 128}, '{255, 128, 128}, '{128, 0, 128},
                              '{128, 255, 128}, '{128, 128, 0}, '{128, 128, 255}};
      for (int i = 0; i < 6; i++) begin
        pixel = make_pixel(extremes[i][0], extremes[i][1], extremes[i][2], 0);
        void'(planned_word(table_bank(pixel), table_word(pixel)));
        table_plan[table_bank(pixel)][table_word(pixel)][8*table_byte(pixel) +: 8] = 8'h6E;
      end
      for (int zone = 48; zone < 60; zone++) begin
        for (int shift = 0; shift < 6; shift++) begin
          logic [127:0] beat;
          for (int slot = 0; slot < 4; slot++) begin
            int i = (shift + slot) % 6;
            beat[32*slot +: 32] = make_pixel(extremes[i][0], extremes[i][1], extremes[i][2], zone);
          end
          beats.push_back(beat);
        end
      end
    end
    want_queue(beats);
    load_and_start();
    send(beats);
    drain(2000);
    if (model.expect_beat(beats[0]) !== 32'h00B1_62A3) fail("worked examples 1, 3, 4 and 5 through the model");

    // example 2: same pixel, table cell now class 3
    enter_load_mode();
    pixel = make_pixel(102, 51, 50, 60);
    table_plan[table_bank(pixel)][table_word(pixel)][8*table_byte(pixel) +: 8] = 8'h93;
    load_wanted();
    check_readback(table_bank(pixel), table_word(pixel), 0);
    leave_load_mode();
    beats.delete();
    beats.push_back({4{pixel}});
    send(beats);
    drain(2000);
    if (model.expect_beat(beats[0]) !== {4{8'hE3}}) fail("worked example 2 through the model");

    // random ellipsoids in zones 0 to 47
    zone_pool.delete();
    for (int zone = 0; zone < 48; zone++) zone_pool.push_back(zone);
    enter_load_mode();
    load_and_start();
    beats.delete();
    for (int i = 0; i < 1500; i++) beats.push_back(rng.chance(50) ? mixed_beat() : free_beat());
    send(beats);
    drain(20000);
    $display("selftest: %0d beats checked", beats_out);
  endtask

  // Beats in which two pixels need different words of one bank
  function automatic int conflicted_beats(input logic [127:0] beats [$]);
    int count = 0;
    foreach (beats[i]) begin
      bit conflict = 0;
      for (int a = 0; a < 4; a++) begin
        for (int b = a + 1; b < 4; b++) begin
          logic [31:0] first = beats[i][32*a +: 32];
          logic [31:0] second = beats[i][32*b +: 32];
          if (table_bank(first) == table_bank(second) && table_word(first) != table_word(second)) conflict = 1;
        end
      end
      count += conflict;
    end
    return count;
  endfunction

  task automatic run_workload();
    pcc_scene scene = new(seed, 2048, 36);
    int words = 0;
    int first;
    int last;
    real pixels_per_cycle;
    scene.build();
    want_queue(scene.beats);
    for (int bank = 0; bank < 8; bank++) for (int word = 0; word < 256; word++) words += want_table[bank][word];
    $display("workload: %0d beats, %0d table words, %0d beats with a bank conflict", scene.beats.size(), words,
             conflicted_beats(scene.beats));

    bring_up();
    if (floor_set) apb_write(ADDR_FLOOR, floor_arg);
    load_wanted();
    check_readback(8, 5, 0);
    check_readback(9, 63, 3);
    check_readback(table_bank(scene.beats[0][31:0]), table_word(scene.beats[0][31:0]), 0);
    leave_load_mode();

    sink_mode = SINK_ON;
    src_gap_percent = 0;
    send(scene.beats);
    drain(scene.beats.size() * 4 + 1000);

    first = 512;
    last = accept_log.size() - 512;
    pixels_per_cycle = 4.0 * real'(last - first) / real'(accept_log[last] - accept_log[first]);
    $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
    if (pixels_per_cycle < 3.8) fail($sformatf("throughput %0.3f pixels per cycle is under 3.8", pixels_per_cycle));
    snapshot_check(1'b0);
    $display("workload: %0d beats checked, class counts belt %0d tomato %0d leaf %0d PET %0d straw %0d stone %0d unknown %0d",
             beats_out, model.counts[CODE_BELT], model.counts[CODE_TOMATO], model.counts[CODE_LEAF],
             model.counts[CODE_PET], model.counts[CODE_STRAW], model.counts[CODE_STONE], model.counts[CODE_UNKNOWN]);
    if (floor_set) floor_report("workload");
  endtask

  task automatic run_latency();
    logic [127:0] beats [$];
    bring_up();
    if (floor_set) apb_write(ADDR_FLOOR, floor_arg);
    build_palette(4);
    for (int zone = 0; zone < 64; zone += 3) zone_pool.push_back(zone);
    load_and_start();
    sink_mode = SINK_ON;

    // single beats into an empty pipeline
    for (int i = 0; i < 24; i++) begin
      beats.delete();
      beats.push_back((i % 3 == 2) ? same_word_beat() : free_beat());
      send(beats);
      drain(200);
      wait_cycles(rng.range(1, 7));
    end

    // conflict-free bursts
    for (int burst = 0; burst < 4; burst++) begin
      beats.delete();
      for (int i = 0; i < 40; i++) beats.push_back(rng.chance(80) ? free_beat() : same_word_beat());
      send(beats);
      drain(400);
    end
    $display("FIGURE latency_cycles %0d", max_latency);
    if (max_latency != 21) $display("NOTE latency %0d cycles, the specification gives 21", max_latency);
    if (max_latency > 26) fail($sformatf("latency %0d cycles is over the limit of 26", max_latency));
    if (floor_set) floor_report("latency");
  endtask

  task automatic run_conflict();
    logic [127:0] beats [$];
    int start_cycle;
    latency_armed = 0;
    bring_up();
    build_palette(6);
    for (int zone = 0; zone < 64; zone++) zone_pool.push_back(zone);
    load_and_start();

    // sustained one-bank, four-word beats
    sink_mode = SINK_ON;
    for (int i = 0; i < 600; i++) beats.push_back(conflict_beat((i / 50) % 8));
    start_cycle = cycle;
    send(beats);
    drain(600 * 8 + 500);
    $display("conflict: 600 four-word beats in %0d cycles", cycle - start_cycle);

    // same-word merges
    beats.delete();
    for (int i = 0; i < 400; i++) beats.push_back(same_word_beat());
    send(beats);
    drain(3000);

    // mixed, with random gaps and backpressure
    beats.delete();
    for (int i = 0; i < 1200; i++) begin
      case (rng.range(0, 3))
        0: beats.push_back(conflict_beat(rng.range(0, 7)));
        1: beats.push_back(same_word_beat());
        2: beats.push_back(free_beat());
        default: beats.push_back(mixed_beat());
      endcase
    end
    src_gap_percent = 10;
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    send(beats);
    drain(20000);

    // conflicts with the output buffer full
    beats.delete();
    for (int i = 0; i < 300; i++) beats.push_back(conflict_beat(rng.range(0, 7)));
    src_gap_percent = 0;
    sink_mode = SINK_BURST;
    send(beats);
    drain(20000);
    $display("conflict: %0d beats checked", beats_out);
  endtask

  task automatic run_backpressure();
    logic [127:0] beats [$];
    int taken;
    latency_armed = 0;
    bring_up();
    build_palette(4);
    for (int zone = 0; zone < 64; zone += 2) zone_pool.push_back(zone);
    load_and_start();

    // output buffer full from an empty pipeline: at most 34 beats taken
    for (int round = 0; round < 3; round++) begin
      beats.delete();
      for (int i = 0; i < 60; i++) beats.push_back(round == 1 ? conflict_beat(rng.range(0, 7)) : mixed_beat());
      sink_mode = SINK_OFF;
      taken = beats_in;
      send(beats);
      wait_cycles(400);
      taken = beats_in - taken;
      if (taken > 34) fail($sformatf("%0d beats taken with res_ready low, at most 34 allowed", taken));
      if (pix_ready !== 1'b0) fail("pix_ready still high with the output buffer full");
      $display("backpressure: %0d beats taken with res_ready low", taken);
      sink_mode = (round == 2) ? SINK_RANDOM : SINK_ON;
      sink_percent = 10;
      drain(5000);
    end

    // random and bursty readiness on both sides
    for (int round = 0; round < 4; round++) begin
      beats.delete();
      for (int i = 0; i < 500; i++) beats.push_back(rng.chance(30) ? conflict_beat(rng.range(0, 7)) : mixed_beat());
      src_gap_percent = (round % 2) ? 40 : 0;
      sink_mode = (round < 2) ? SINK_RANDOM : SINK_BURST;
      sink_percent = (round == 0) ? 50 : 20;
      send(beats);
      drain(30000);
    end
    src_gap_percent = 0;
    sink_mode = SINK_ON;
    snapshot_check(1'b0);
    $display("backpressure: %0d beats checked", beats_out);
  endtask

  task automatic run_registers();
    logic [127:0] beats [$];
    logic [31:0] data;
    bring_up();
    build_palette(4);
    for (int zone = 0; zone < 64; zone += 4) zone_pool.push_back(zone);

    // every listed and unlisted word of the first half, and random ones above
    for (int word = 0; word < 128; word++) begin
      reg_decode_t info = decode(12'(4*word));
      if (info.kind inside {REG_NONE, REG_ID, REG_FLOOR, REG_READ, REG_COUNT_LO, REG_COUNT_HI}) begin
        logic [11:0] addr = 12'(4*word) | 12'(rng.range(0, 3));
        logic [31:0] wdata = rng.next();
        // a floor of 8 or more, so that the results below show it, and no
        // remap, which the remap runs cover
        if (info.kind == REG_FLOOR) begin
          wdata[3] = 1'b1;
          wdata[23:16] = 8'h0;
        end
        apb_write(addr, wdata);
      end
      if (info.kind != REG_READ) apb_read(12'(4*word), data);
    end
    for (int i = 0; i < 48; i++) begin
      logic [11:0] addr = 12'(rng.range(128, 1023) * 4);
      apb_write(addr, rng.next());
      apb_read(addr, data);
    end

    // READ_SEL and STATUS
    apb_write(ADDR_READ_SEL, 32'hFFFF_FFFF);
    apb_read(ADDR_READ_SEL, data);
    apb_write(ADDR_READ_SEL, 32'h0001_2309);
    apb_read(ADDR_READ_SEL, data);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
    apb_read(ADDR_STATUS, data);

    // commands that need load mode, bad targets, and slices outside load mode
    leave_load_mode();
    apb_write(ADDR_COMMIT, 32'h0000_0102);
    apb_write(ADDR_READ_SEL, 32'h0000_0108);
    apb_read(ADDR_READ, data);
    apb_write(ADDR_SLICE + 12'h4, 32'hA5A5_0001);
    apb_read(ADDR_MODE, data);
    apb_read(ADDR_COMMIT, data);
    apb_read(ADDR_SNAPSHOT, data);
    apb_read(ADDR_SLICE, data);
    enter_load_mode();
    for (int target = 10; target < 16; target++) begin
      apb_write(ADDR_COMMIT, {16'b0, 8'(rng.range(0, 255)), 4'b0, 4'(target)});
      apb_write(ADDR_READ_SEL, {14'b0, 2'(rng.range(0, 3)), 8'(rng.range(0, 255)), 4'b0, 4'(target)});
      apb_read(ADDR_READ + 12'(4*rng.range(0, 7)), data);
    end

    // table and coefficient words with readback; random contents
    for (int i = 0; i < 12; i++) begin
      int bank = rng.range(0, 7);
      int word = rng.range(0, 255);
      logic [255:0] content = {8{rng.next()}};
      for (int j = 0; j < 8; j++) content[32*j +: 32] = rng.next();
      stage_and_commit(bank, word, content);
      check_readback(bank, word, rng.range(0, 3));
    end
    for (int i = 0; i < 6; i++) begin
      int macro = rng.range(0, 1);
      int zone = rng.range(0, 63);
      logic [255:0] content;
      for (int j = 0; j < 8; j++) content[32*j +: 32] = rng.next();
      for (int j = 0; j < 8; j++) apb_write(ADDR_SLICE + 12'(4*j), content[32*j +: 32]);
      // bits 15:14 of the word field are ignored for coefficients
      apb_write(ADDR_COMMIT, {16'b0, 2'(rng.range(1, 3)), 6'(zone), 4'b0, 4'(8 + macro)});
      for (int lane = 0; lane < 4; lane++) check_readback(8 + macro, zone, lane);
      apb_write(ADDR_READ_SEL, {14'b0, 2'(0), 2'(3), 6'(zone), 4'b0, 4'(8 + macro)});
      apb_read(ADDR_READ + 12'(4*rng.range(0, 7)), data);
    end

    // the staged word stays for the next commit
    apb_write(ADDR_COMMIT, 32'h0000_2A05);
    check_readback(5, 8'h2A, 0);

    // counters: quiescent snapshots, then snapshots while results flow
    load_and_start();
    for (int i = 0; i < 300; i++) beats.push_back(mixed_beat());
    send(beats);
    drain(5000);
    snapshot_check(1'b0);
    snapshot_check(1'b1);
    snapshot_check(1'b0);
    for (int round = 0; round < 6; round++) begin
      beats.delete();
      for (int i = 0; i < 400; i++) beats.push_back(mixed_beat());
      sink_mode = (round % 2) ? SINK_RANDOM : SINK_ON;
      sink_percent = 60;
      send(beats);
      wait_cycles(rng.range(20, 200));
      snapshot_check(round % 3 == 1);
      drain(10000);
    end
    snapshot_check(1'b1);
    snapshot_check(1'b0);

    // a snapshot with core_reset_seen set fails, as does every other command
    apb_reset_pulse();
    wait_pcycles(4);
    apb_expect_error(1'b1, ADDR_SNAPSHOT, 32'h1, "core_reset_seen set");
    apb_expect_error(1'b0, ADDR_COUNT, 32'h0, "core_reset_seen set");
    apb_expect_error(1'b1, ADDR_SLICE, 32'h1, "core_reset_seen set");
    apb_expect_error(1'b1, ADDR_MODE, 32'h1, "core_reset_seen set");
    apb_expect_error(1'b1, ADDR_FLOOR, ~model.floor_word, "core_reset_seen set");
    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "core_reset_seen set");
    apb_read(ADDR_ID, data);
    clear_reset_seen();
    snapshot_check(1'b0);
    floor_report("registers");
    $display("registers: %0d beats checked", beats_out);
  endtask

  // R3 and the drain case: load mode entered while beats are in flight, with
  // the output buffer full, and COMMIT and READ sent at once
  task automatic run_load_drain();
    logic [127:0] beats [$];
    logic [31:0] data;
    latency_armed = 0;
    bring_up();
    build_palette(6);
    for (int zone = 0; zone < 64; zone += 2) zone_pool.push_back(zone);
    load_and_start();

    // R3: res_ready held low while load mode is entered and a word committed
    for (int round = 0; round < 3; round++) begin
      int bank = rng.range(0, 7);
      int words [$];
      int word;
      logic [127:0] content;
      beats.delete();
      for (int i = 0; i < 50; i++) beats.push_back(rng.chance(50) ? conflict_beat(bank) : mixed_beat());
      sink_mode = SINK_OFF;
      send(beats);
      wait_cycles(150 + 40 * round);
      palette_words_of_bank(bank, words);
      word = words[rng.range(0, words.size() - 1)];
      for (int j = 0; j < 4; j++) content[32*j +: 32] = rng.next();
      apb_write(ADDR_MODE, 32'h1);
      stage_and_commit(bank, word, {model.staged[255:128], content});
      check_readback(bank, word, 0);
      table_plan[bank][word] = content;
      table_planned[bank][word] = 1;
      leave_load_mode();
      sink_mode = SINK_ON;
      drain(5000);
    end

    // software enters load mode while conflict-heavy traffic drains, then
    // commits the word staged earlier and reads it back at once
    for (int round = 0; round < 8; round++) begin
      int bank = rng.range(0, 7);
      int words [$];
      int word;
      logic [127:0] content;
      palette_words_of_bank(bank, words);
      word = words[rng.range(0, words.size() - 1)];
      for (int j = 0; j < 4; j++) content[32*j +: 32] = ~model.table_words[bank][word][32*j +: 32];
      for (int j = 0; j < 4; j++) apb_write(ADDR_SLICE + 12'(4*j), content[32*j +: 32]);
      beats.delete();
      for (int i = 0; i < 80; i++) begin
        logic [127:0] beat = conflict_beat(bank);
        // every beat reads the word that is about to change
        beat[31:0] = pixel_in_word(bank, word, rng.range(0, 15), pick_zone());
        beats.push_back(beat);
      end
      sink_mode = (round % 2) ? SINK_RANDOM : SINK_ON;
      sink_percent = 70;
      send(beats);
      wait_cycles(rng.range(30, 150));
      apb_write(ADDR_MODE, 32'h1);
      apb_write(ADDR_COMMIT, {16'b0, 8'(word), 4'b0, 4'(bank)});
      apb_write(ADDR_READ_SEL, {14'b0, 2'(0), 8'(word), 4'b0, 4'(bank)});
      for (int j = 0; j < 4; j++) apb_read(ADDR_READ + 12'(4*j), data);
      wait_drained();
      leave_load_mode();
      table_plan[bank][word] = content;
      drain(5000);
    end
    $display("load_drain: %0d beats checked", beats_out);
  endtask

  // R4 and R5: core reset alone in traffic, in a load, with the output buffer
  // full, and at every core cycle of a command
  task automatic run_core_reset();
    logic [127:0] beats [$];
    logic [31:0] data;
    logic [31:0] status;
    bit seen_in_reset;
    latency_armed = 0;
    bring_up();
    build_palette(4, 0);
    zone_pool = {3, 17, 40, 62};
    load_and_start();

    // mid-traffic, then with the output buffer partly full and res_ready low
    for (int round = 0; round < 2; round++) begin
      beats.delete();
      for (int i = 0; i < 200; i++) beats.push_back(rng.chance(40) ? conflict_beat(rng.range(0, 7)) : mixed_beat());
      sink_mode = round ? SINK_OFF : SINK_RANDOM;
      sink_percent = 60;
      send(beats);
      wait_cycles(round ? 60 : rng.range(50, 300));
      fork
        core_reset_pulse();
        begin
          seen_in_reset = 0;
          wait_pcycles(3);
          for (int i = 0; i < 3; i++) begin
            read_status(status);
            if (status[3] === 1'b1) seen_in_reset = 1;
          end
        end
      join
      if (!seen_in_reset) fail("core_in_reset never read 1 during a core reset");

      // an access and a pixel in the first cycle after the reset
      apb_expect_error(1'b1, ADDR_SLICE, 32'h1234, "command after a core reset");
      sink_mode = SINK_ON;
      wait_cycles(40);
      if (res_valid !== 1'b0) fail("res_valid high after a core reset with nothing sent");
      read_status(status);
      if (status[0] !== 1'b1 || status[2] !== 1'b1) fail($sformatf("STATUS %h after a core reset", status));
      apb_expect_error(1'b0, ADDR_COUNT, 32'h0, "COUNT with core_reset_seen set");

      // a STATUS write without bit 2 leaves the flag set
      apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
      read_status(status);
      if (status[2] !== 1'b1) fail("core_reset_seen cleared by a STATUS write with bit 2 clear");
      apb_expect_error(1'b1, ADDR_SLICE + 12'h8, 32'h5678, "SLICE after a STATUS write with bit 2 clear");
      clear_reset_seen();
      model.core_reset_seen = 0;

      // counters and snapshot read zero, the staged word is zero
      for (int k = 0; k < 16; k++) apb_read(ADDR_COUNT + 12'(8*k), data);
      snapshot_check(1'b0);
      apb_write(ADDR_COMMIT, {16'b0, 8'(200), 4'b0, 4'(round)});
      check_readback(round, 200, 0);
      for (int zone = 0; zone < 64; zone++) want_coef[zone] = 0;
      for (int bank = 0; bank < 8; bank++) for (int word = 0; word < 256; word++) want_table[bank][word] = 0;
      src_queue.delete();
      if (pix_valid) want_beat(pix_data);
      load_and_start();
      beats.delete();
      for (int i = 0; i < 100; i++) beats.push_back(mixed_beat());
      send(beats);
      drain(3000);
      snapshot_check(1'b0);
    end

    // mid-load: between slices of a word
    enter_load_mode();
    apb_write(ADDR_SLICE, 32'hDEAD_0001);
    apb_write(ADDR_SLICE + 12'h4, 32'hDEAD_0002);
    core_reset_pulse();
    wait_cycles(8);
    clear_reset_seen();
    apb_write(ADDR_SLICE + 12'h8, 32'hDEAD_0003);
    apb_write(ADDR_COMMIT, 32'h0000_0703);
    check_readback(3, 7, 0);

    // The same for the lanes' staged word. The last slice before the reset
    // is the last load command the lanes took, so nothing may stage it again
    // after the reset.
    apb_write(ADDR_SLICE + 12'h4, 32'hDEAD_0012);
    apb_write(ADDR_SLICE + 12'h14, 32'hDEAD_0015);
    core_reset_pulse();
    wait_cycles(8);
    clear_reset_seen();
    apb_write(ADDR_COMMIT, 32'h0000_1409);
    for (int lane = 0; lane < 4; lane++) check_readback(9, 8'h14, lane);

    // a core reset starting at every core cycle of a COMMIT, from its setup
    // phase to after the request has fallen
    for (int offset = 0; offset < sweep_cycles; offset++) begin
      logic [31:0] slice;
      bit error;
      bit aborted;
      apb_write(ADDR_SLICE, rng.next());
      fork
        apb_raw(1'b1, ADDR_COMMIT, 32'h0000_1106, data, error, aborted);
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          #0.2;
          core_reset_pulse();
        end
      join
      if (aborted) fail($sformatf("COMMIT with a core reset %0d cycles in did not end", offset));
      wait_cycles(RESET_GRACE + 2);
      wait_core_running();

      // every command fails until the flag is cleared, then a fresh one runs
      apb_expect_error(1'b1, ADDR_SLICE, 32'h0, "SLICE before core_reset_seen is cleared");
      clear_reset_seen();
      slice = rng.next();
      apb_write(ADDR_SLICE, slice);
      apb_write(ADDR_COMMIT, 32'h0000_1106);
      apb_write(ADDR_READ_SEL, 32'h0000_1106);
      apb_read(ADDR_READ, data);
      apb_read(ADDR_READ + 12'h4, data);
    end

    // a command started in each pclk cycle around a core reset
    for (int offset = -3; offset < 12; offset++) begin
      bit error;
      bit aborted;
      fork
        begin
          if (offset < 0) wait_pcycles(-offset);
          core_reset_pulse();
        end
        begin
          if (offset > 0) wait_pcycles(offset);
          apb_raw(1'b1, ADDR_SLICE + 12'h4, 32'h5555_0000 + offset, data, error, aborted);
          if (offset >= 0 && error !== 1'b1) begin
            fail($sformatf("SLICE %0d pclk cycles into a core reset ended without pslverr", offset));
          end
        end
      join
      wait_cycles(RESET_GRACE + 2);
      clear_reset_seen();
      apb_write(ADDR_SLICE + 12'h4, 32'h7777_0000 + offset);
      apb_write(ADDR_COMMIT, 32'h0000_2201);
      check_readback(1, 8'h22, 0);
    end

    // stream again after all of it
    for (int zone = 0; zone < 64; zone++) want_coef[zone] = 0;
    for (int bank = 0; bank < 8; bank++) for (int word = 0; word < 256; word++) want_table[bank][word] = 0;
    load_and_start();
    beats.delete();
    for (int i = 0; i < 200; i++) beats.push_back(mixed_beat());
    sink_mode = SINK_RANDOM;
    send(beats);
    drain(5000);
    $display("core_reset: %0d beats checked", beats_out);
  endtask

  // APB reset alone: at every core cycle of a command, in traffic and in a load
  task automatic run_apb_reset();
    logic [127:0] beats [$];
    logic [31:0] data;
    logic [31:0] status;
    latency_armed = 0;
    bring_up();
    build_palette(4, 0);
    zone_pool = {0, 21, 42, 63};
    load_and_start();

    // mid-traffic: the stream, its results and the counters carry on
    beats.delete();
    for (int i = 0; i < 600; i++) beats.push_back(mixed_beat());
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    send(beats);
    wait_cycles(200);
    apb_reset_pulse();
    // an access in the first cycle after the reset waits and is served
    apb_read(ADDR_ID, data);
    read_status(status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %h after an APB reset", status));
    drain(10000);
    clear_reset_seen();
    apb_read(ADDR_READ_SEL, data);
    snapshot_check(1'b0);

    // an access started while the APB side is in reset
    fork
      apb_reset_pulse();
      begin
        wait_pcycles(2);
        apb_abort_on_reset = 0;
        apb_read(ADDR_ID, data);
        apb_abort_on_reset = 1;
      end
    join
    clear_reset_seen();

    // an APB reset starting at every core cycle of a COMMIT. The staged word
    // matches the stored one but for slice 3, so slice 3 tells whether it ran.
    enter_load_mode();
    stage_and_commit(4, 8'h33, {model.staged[255:128], 128'h0});
    apb_write(ADDR_READ_SEL, 32'h0000_3304);
    for (int offset = 0; offset < sweep_cycles; offset++) begin
      logic [31:0] old_slice = model.table_words[4][8'h33][127:96];
      logic [31:0] slice = rng.next();
      logic [31:0] read_slice;
      bit error;
      bit aborted;
      apb_write(ADDR_SLICE + 12'hC, slice);
      fork
        apb_raw(1'b1, ADDR_COMMIT, 32'h0000_3304, data, error, aborted);
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          #0.2;
          apb_reset_pulse();
        end
      join
      clear_reset_seen();
      apb_write(ADDR_READ_SEL, 32'h0000_3304);
      apb_raw(1'b0, ADDR_READ + 12'hC, 32'h0, read_slice, error, aborted);
      if (error || aborted) fail("READ after an APB reset failed");

      // the command either ran or was dropped
      if (read_slice !== old_slice && read_slice !== slice) begin
        fail($sformatf("slice 3 after an APB reset %0d cycles into a commit is %h, neither %h nor %h", offset, read_slice, old_slice, slice));
      end
      model.table_words[4][8'h33][127:96] = read_slice;

      // a fresh command after the reset runs, whatever the old handshake left
      apb_write(ADDR_SLICE + 12'hC, rng.next());
      apb_write(ADDR_COMMIT, 32'h0000_3304);
      apb_read(ADDR_READ + 12'hC, data);
    end
    leave_load_mode();

    // mid-load with traffic waiting in the input buffer
    beats.delete();
    for (int i = 0; i < 200; i++) beats.push_back(mixed_beat());
    sink_mode = SINK_ON;
    send(beats);
    wait_cycles(100);
    apb_write(ADDR_MODE, 32'h1);
    apb_write(ADDR_SLICE, 32'h1);
    apb_reset_pulse();
    clear_reset_seen();
    read_status(status);
    if (status[0] !== 1'b1) fail("load mode lost in an APB reset");
    leave_load_mode();
    drain(5000);
    snapshot_check(1'b0);
    $display("apb_reset: %0d beats checked", beats_out);
  endtask

  // Both resets together, at their minimum length, from a busy state
  task automatic run_both_resets();
    logic [127:0] beats [$];
    logic [31:0] data;
    logic [31:0] status;
    latency_armed = 0;
    bring_up();
    build_palette(4, 0);
    zone_pool = {5, 30, 55};
    for (int round = 0; round < 4; round++) begin
      bit error;
      bit aborted;
      for (int zone = 0; zone < 64; zone++) want_coef[zone] = 0;
      for (int bank = 0; bank < 8; bank++) for (int word = 0; word < 256; word++) want_table[bank][word] = 0;
      src_queue.delete();
      if (pix_valid) want_beat(pix_data);
      load_and_start();
      beats.delete();
      for (int i = 0; i < 300; i++) beats.push_back(rng.chance(30) ? conflict_beat(rng.range(0, 7)) : mixed_beat());
      sink_mode = round[0] ? SINK_OFF : SINK_BURST;
      send(beats);
      wait_cycles(rng.range(40, 250));
      // a command in flight when both resets start
      fork
        apb_raw(1'b1, ADDR_SNAPSHOT, 32'h1, data, error, aborted);
        begin
          @(negedge pclk);
          repeat (rng.range(0, 40)) @(posedge clk);
          #0.2;
          both_reset_pulse();
        end
      join
      apb_read(ADDR_ID, data);
      read_status(status);
      if (status[2] !== 1'b1) fail("core_reset_seen clear after both resets");
      wait_cycles(RESET_GRACE + 2);
      if (res_valid !== 1'b0) fail("res_valid high after both resets");
      clear_reset_seen();
      read_status(status);
      if (status[0] !== 1'b1) fail("not in load mode after both resets");
      snapshot_check(1'b0);
      sink_mode = SINK_ON;
    end
    for (int zone = 0; zone < 64; zone++) want_coef[zone] = 0;
    for (int bank = 0; bank < 8; bank++) for (int word = 0; word < 256; word++) want_table[bank][word] = 0;
    src_queue.delete();
    if (pix_valid) want_beat(pix_data);
    load_and_start();
    beats.delete();
    for (int i = 0; i < 200; i++) beats.push_back(mixed_beat());
    send(beats);
    drain(5000);
    snapshot_check(1'b1);
    $display("both_resets: %0d beats checked", beats_out);
  endtask

  // Confidence floor

  function automatic logic [31:0] floor_value(int level, int code);
    return {20'b0, 4'(code), 4'b0, 4'(level)};
  endfunction

  function automatic void floor_stats_clear();
    floor_either_beats = 0;
    floor_either_telling = 0;
    floor_replaced = 0;
    floor_kept = 0;
    remap_either_beats = 0;
    remap_telling = 0;
    remap_late_old = 0;
    remap_moved = 0;
    remap_hits = 0;
  endfunction

  // The FLOOR register must read back as the model holds it, and a nonzero
  // floor must have replaced something, or the run showed nothing
  task automatic floor_report(input string run);
    logic [31:0] data;
    apb_read(ADDR_FLOOR, data);
    $display("%s: FLOOR %h, %0d results replaced, %0d kept, %0d remapped", run, model.floor_word, floor_replaced,
             floor_kept, remap_moved);
    if (model.floor_word[3:0] != 0 && floor_replaced == 0) fail($sformatf("%s: FLOOR %h replaced no result", run, model.floor_word));
    if (remap_set && model.floor_word[19:16] != model.floor_word[23:20] && remap_moved == 0) begin
      fail($sformatf("%s: FLOOR %h remapped no result", run, model.floor_word));
    end
  endtask

  // Write with noise in the ignored bits, the remap fields kept
  task automatic floor_write(input int level, input int code);
    apb_write(ADDR_FLOOR, floor_value(level, code) | (model.floor_word & REMAP_FIELDS) | (rng.next() & ~FLOOR_MASK));
  endtask

  task automatic floor_readback();
    logic [31:0] data;
    apb_read(ADDR_FLOOR, data);
  endtask

  // A beat that two FLOOR values judge differently
  function automatic logic [127:0] telling_beat(logic [31:0] first, logic [31:0] second);
    logic [127:0] beat;
    for (int tries = 0; tries < 200; tries++) begin
      logic [31:0] results;
      beat = mixed_beat();
      results = model.expect_beat(beat);
      if (apply_floor(results, first) !== apply_floor(results, second)) return beat;
    end
    fail($sformatf("no beat found that FLOOR %h and %h judge differently", first, second));
    return beat;
  endfunction

  task automatic floor_traffic(input int count);
    logic [127:0] beats [$];
    for (int i = 0; i < count; i++) beats.push_back(mixed_beat());
    send(beats);
    drain(count * 10 + 2000);
  endtask

  // After a core reset the macros hold nothing, so load again
  task automatic reload_and_start();
    for (int zone = 0; zone < 64; zone++) want_coef[zone] = 0;
    for (int bank = 0; bank < 8; bank++) for (int word = 0; word < 256; word++) want_table[bank][word] = 0;
    src_queue.delete();
    if (pix_valid) want_beat(pix_data);
    load_and_start();
  endtask

  task automatic floor_start();
    latency_armed = 0;
    bring_up();
    build_palette(4, 0);
    zone_pool = {2, 27, 45, 61};
    load_and_start();
  endtask

  // Writes at random points of a running stream, each beat judged against
  // the window of its write
  task automatic run_floor_window();
    logic [127:0] beats [$];
    int idle_writes = 0;
    floor_start();
    floor_stats_clear();
    for (int i = 0; i < 1800; i++) beats.push_back(rng.chance(50) ? free_beat() : mixed_beat());
    sink_mode = SINK_ON;
    send(beats);
    for (int i = 0; i < 12; i++) begin
      wait_cycles(rng.range(5, 90));
      if (i == 7) begin
        sink_mode = SINK_RANDOM;
        sink_percent = 60;
      end
      if (src_queue.size() == 0) idle_writes++;
      floor_write(rng.chance(85) ? rng.range(1, 15) : 0, rng.range(0, 15));
      if (i % 4 == 3) floor_readback();
    end
    drain(20000);
    snapshot_check(1'b0);
    $display("floor_window: %0d beats checked, %0d in a window, %0d of them told old from new, %0d writes after the stream",
             beats_out, floor_either_beats, floor_either_telling, idle_writes);
    if (floor_either_telling == 0) fail("no beat in a FLOOR window told the old value from the new one");
  endtask

  // Floors 0, 1 and 15 and codes of trained classes, each with its counters
  task automatic run_floor_levels();
    int settings [8][2] = '{'{1, 12}, '{15, CODE_TOMATO}, '{0, 9}, '{8, CODE_PET}, '{4, 10}, '{2, CODE_BELT},
                            '{12, 15}, '{1, CODE_UNKNOWN}};
    int histogram [16];
    floor_start();
    for (int i = 0; i < 16; i++) histogram[i] = 0;
    for (int step = 0; step < 8; step++) begin
      int level = settings[step][0];
      int boundary = 0;
      logic [127:0] beats [$];
      floor_write(level, settings[step][1]);
      floor_readback();
      floor_stats_clear();
      for (int i = 0; i < 150; i++) begin
        logic [127:0] beat = mixed_beat();
        logic [31:0] results = model.expect_beat(beat);
        for (int slot = 0; slot < 4; slot++) begin
          int confidence = int'(results[8*slot+4 +: 4]);
          histogram[confidence]++;
          if (level > 0 && (confidence == level || confidence == level - 1)) boundary++;
        end
        beats.push_back(beat);
      end
      sink_mode = step[0] ? SINK_RANDOM : SINK_ON;
      sink_percent = 70;
      send(beats);
      drain(5000);
      snapshot_check(1'b1);
      $display("floor_levels: FLOOR %h, %0d results replaced, %0d kept, %0d at the boundary", model.floor_word,
               floor_replaced, floor_kept, boundary);
      if (level > 0 && (floor_replaced == 0 || boundary == 0)) fail($sformatf("FLOOR %h met no weak result", model.floor_word));
      if (level == 0 && floor_replaced != 0) fail("floor 0 replaced results");
    end
    $display("floor_levels: %0d beats checked, confidence histogram %p", beats_out, histogram);
  endtask

  // Readback after a write, after each reset alone, after both, and after an
  // APB reset that hits the write
  task automatic run_floor_readback();
    logic [31:0] data;
    logic [127:0] beats [$];
    int taken = 0;
    int dropped = 0;
    floor_start();

    // every bit of floor and code, with the ignored bits set. The remap
    // fields stay 0 here, because the remap runs cover them.
    apb_write(ADDR_FLOOR, 32'hFF00_FFFF);
    floor_readback();
    apb_write(ADDR_FLOOR, 32'h5A00_A5A5);
    floor_readback();
    apb_write(ADDR_FLOOR, 32'hA500_5A5A);
    floor_readback();
    floor_traffic(100);

    // APB reset alone in traffic keeps the floor
    floor_write(6, 13);
    for (int i = 0; i < 300; i++) beats.push_back(mixed_beat());
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    send(beats);
    wait_cycles(100);
    apb_reset_pulse();
    clear_reset_seen();
    floor_readback();
    drain(5000);
    sink_mode = SINK_ON;

    // core reset alone clears it
    core_reset_pulse();
    wait_cycles(RESET_GRACE + 2);
    clear_reset_seen();
    floor_readback();
    if (model.floor_word !== '0) fail("model FLOOR not cleared by a core reset");
    reload_and_start();
    floor_traffic(100);

    // both resets with a floor set
    floor_write(11, 7);
    floor_traffic(50);
    both_reset_pulse();
    wait_cycles(RESET_GRACE + 2);
    clear_reset_seen();
    floor_readback();
    reload_and_start();
    floor_traffic(50);

    // an APB reset at every few core cycles of a write; the readback tells
    // whether it took effect, and the results follow the readback
    for (int offset = 0; offset < 60; offset += 2) begin
      logic [31:0] old_word = model.floor_word;
      logic [31:0] new_word = floor_value(rng.range(1, 15), rng.range(0, 15));
      bit error;
      bit aborted;
      if (new_word === old_word) new_word[3:0] = ~new_word[3:0];
      fork
        apb_raw(1'b1, ADDR_FLOOR, new_word, data, error, aborted);
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          #0.2;
          apb_reset_pulse();
        end
      join
      clear_reset_seen();
      apb_raw(1'b0, ADDR_FLOOR, 32'h0, data, error, aborted);
      if (error || aborted) begin
        fail("FLOOR read after an APB reset failed");
      end else if (data === new_word) begin
        taken++;
      end else if (data === old_word) begin
        dropped++;
      end else begin
        fail($sformatf("FLOOR after an APB reset %0d cycles into its write is %h, neither %h nor %h", offset, data, old_word, new_word));
      end
      model.floor_word = data & FLOOR_MASK;
      if (offset % 12 == 0) floor_traffic(40);
    end
    floor_traffic(60);
    $display("floor_readback: %0d beats checked; APB reset in a write: %0d writes took effect, %0d were dropped",
             beats_out, taken, dropped);
    if (taken == 0 || dropped == 0) fail("the APB reset sweep missed one of the outcomes of a FLOOR write");
  endtask

  // FLOOR commands during a core reset and with core_reset_seen set
  task automatic run_floor_reject();
    logic [31:0] data;
    logic [31:0] status;
    floor_start();
    floor_write(9, 14);
    floor_readback();

    // during a long core reset, then with the flag set
    fork
      begin
        rst_n = 1'b0;
        core_reset_cycle = cycle;
        reset_flushed = 0;
        #(3.0 * reset_ns);
        rst_n = 1'b1;
      end
      begin
        wait_pcycles(3);
        apb_expect_error(1'b1, ADDR_FLOOR, floor_value(3, 5), "FLOOR write during a core reset");
        apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read during a core reset");
        read_status(status);
        if (status[3] !== 1'b1) fail("FLOOR commands during a core reset ended after it");
      end
    join
    wait_cycles(RESET_GRACE + 2);
    wait_core_running();
    apb_expect_error(1'b1, ADDR_FLOOR, floor_value(3, 5), "FLOOR write with core_reset_seen set");
    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read with core_reset_seen set");
    clear_reset_seen();
    floor_readback();

    // a floor set, an APB reset, then commands with the flag set change nothing
    reload_and_start();
    floor_write(7, 12);
    apb_reset_pulse();
    apb_expect_error(1'b1, ADDR_FLOOR, floor_value(1, 2), "FLOOR write after an APB reset");
    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read after an APB reset");
    apb_expect_error(1'b1, ADDR_FLOOR, floor_value(0, 0), "FLOOR write after an APB reset");
    clear_reset_seen();
    floor_readback();
    floor_traffic(120);

    // a write waiting for the core when the core is reset
    for (int offset = 0; offset < 90; offset += 6) begin
      bit error;
      bit aborted;
      floor_write(rng.range(1, 15), rng.range(0, 15));
      fork
        apb_raw(1'b1, ADDR_FLOOR, floor_value(rng.range(1, 15), rng.range(0, 15)), data, error, aborted);
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          #0.2;
          core_reset_pulse();
        end
      join
      if (aborted) fail($sformatf("FLOOR write with a core reset %0d cycles in did not end", offset));
      wait_cycles(RESET_GRACE + 2);
      wait_core_running();
      apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read before core_reset_seen is cleared");
      clear_reset_seen();
      floor_readback();
    end
    reload_and_start();
    floor_write(5, 3);
    floor_traffic(100);
    $display("floor_reject: %0d beats checked", beats_out);
  endtask

  // A write while res_ready is low and the output buffer full: the beat on
  // res_data keeps the old value, every beat behind it takes the new one
  task automatic run_floor_full();
    int settings [4][2] = '{'{0, 0}, '{8, 15}, '{15, CODE_LEAF}, '{1, 10}};
    floor_start();
    for (int round = 0; round < 3; round++) begin
      logic [31:0] old_word = floor_value(settings[round][0], settings[round][1]);
      logic [31:0] new_word = floor_value(settings[round + 1][0], settings[round + 1][1]);
      logic [127:0] beats [$];
      int behind = 0;
      int waiting;
      if (model.floor_word !== old_word) floor_write(settings[round][0], settings[round][1]);
      beats.push_back(telling_beat(old_word, new_word));
      for (int i = 0; i < 59; i++) beats.push_back(mixed_beat());
      sink_mode = SINK_OFF;
      send(beats);
      wait_cycles(300);
      if (res_valid !== 1'b1 || pix_ready !== 1'b0) fail("output buffer not full with res_ready low");
      floor_write(settings[round + 1][0], settings[round + 1][1]);
      wait_cycles(10);
      waiting = sb.size();
      if (waiting < 2 || !sb[0].shown || sb[0].floor_either || sb[0].floor_word !== old_word) begin
        fail("the beat on res_data was not presented before the FLOOR write");
      end
      for (int i = 1; i < sb.size(); i++) begin
        logic [31:0] results = model.expect_beat(sb[i].beat);
        if (sb[i].shown) fail("a beat behind the output register was presented");
        if (apply_floor(results, old_word) !== apply_floor(results, new_word)) behind++;
      end
      if (behind == 0) fail("no beat behind the output register tells the two FLOOR values apart");
      sink_mode = SINK_ON;
      drain(3000);
      $display("floor_full: FLOOR %h to %h with %0d beats waiting, %0d behind the first judged differently", old_word,
               new_word, waiting, behind);
    end
    floor_readback();
    $display("floor_full: %0d beats checked", beats_out);
  endtask

  // Class remap

  function automatic logic [31:0] remap_value(int from, int to);
    return {8'b0, 4'(to), 4'(from), 16'b0};
  endfunction

  // Write with noise in the ignored bits
  task automatic remap_write(input int level, input int code, input int from, input int to);
    apb_write(ADDR_FLOOR, floor_value(level, code) | remap_value(from, to) | (rng.next() & ~FLOOR_MASK));
  endtask

  // A beat with a result that the word remaps, or any beat if none is found
  function automatic logic [127:0] remap_beat(logic [31:0] word);
    for (int tries = 0; tries < 300; tries++) begin
      logic [127:0] beat = rng.chance(50) ? mixed_beat() : free_beat();
      logic [31:0] results = model.expect_beat(beat);
      for (int slot = 0; slot < 4; slot++) begin
        if (results[8*slot+4 +: 4] >= word[3:0] && results[8*slot +: 4] == word[19:16]) return beat;
      end
    end
    return mixed_beat();
  endfunction

  // A beat whose results differ between two remaps under one floor
  function automatic logic [127:0] remap_telling_beat(logic [31:0] first, logic [31:0] second);
    logic [127:0] beat;
    for (int tries = 0; tries < 300; tries++) begin
      logic [31:0] results;
      beat = remap_beat(first);
      results = model.expect_beat(beat);
      if (apply_floor(results, first) !== apply_floor(results, second)) return beat;
    end
    fail($sformatf("no beat found that remaps %h and %h judge differently", first, second));
    return beat;
  endfunction

  task automatic remap_traffic(input int count);
    logic [127:0] beats [$];
    for (int i = 0; i < count; i++) beats.push_back(rng.chance(50) ? remap_beat(model.floor_word) : mixed_beat());
    send(beats);
    drain(count * 10 + 2000);
  endtask

  // Traffic past the window of the last write, then a counted run
  task automatic remap_settled_traffic(input int count);
    remap_traffic(REMAP_DEPTH + 8);
    floor_stats_clear();
    remap_traffic(count);
  endtask

  // Writes that set, change and clear a remap at random points of a running
  // stream, each beat judged against the windows of the writes around it
  task automatic run_remap_window();
    logic [127:0] beats [$];
    int classes [6] = '{CODE_BELT, CODE_TOMATO, CODE_LEAF, CODE_PET, CODE_STRAW, CODE_STONE};
    floor_start();
    floor_stats_clear();
    for (int i = 0; i < 2400; i++) beats.push_back(rng.chance(50) ? free_beat() : mixed_beat());
    sink_mode = SINK_ON;
    send(beats);
    for (int i = 0; i < 18; i++) begin
      int from = classes[rng.range(0, 5)];
      int to = rng.chance(15) ? from : rng.range(0, 15);
      wait_cycles(rng.range(5, 120));
      if (i == 6) begin
        sink_mode = SINK_RANDOM;
        sink_percent = 60;
      end
      if (i == 12) sink_mode = SINK_BURST;
      remap_write(rng.chance(60) ? 0 : rng.range(1, 8), rng.range(0, 15), from, to);
      if (i % 4 == 3) floor_readback();
    end
    drain(30000);
    sink_mode = SINK_ON;
    snapshot_check(1'b0);
    $display("remap_window: %0d beats checked, %0d with a choice of remap, %0d of them told old from new", beats_out,
             remap_either_beats, remap_telling);
    $display("remap_window: %0d beats presented after a write's end with the old remap, %0d results remapped", remap_late_old,
             remap_moved);
    if (remap_telling == 0) fail("no beat in a remap window told the old remap from the new one");
    if (remap_moved == 0) fail("no result was remapped");
  endtask

  // from = to remaps nothing, also right after a remap that did
  task automatic run_remap_same();
    int settings [5][3] = '{'{0, CODE_TOMATO, 0}, '{0, CODE_PET, 0}, '{4, CODE_BELT, 11}, '{0, 0, 0},
                            '{3, CODE_STONE, CODE_STONE}};
    floor_start();
    remap_write(0, 0, CODE_TOMATO, CODE_PET);
    floor_readback();
    remap_settled_traffic(150);
    $display("remap_same: FLOOR %h, %0d results remapped", model.floor_word, remap_moved);
    if (remap_moved == 0) fail("the remap before the test moved no result");
    for (int step = 0; step < 5; step++) begin
      int from = settings[step][1];
      remap_write(settings[step][0], settings[step][2], from, from);
      floor_readback();
      remap_settled_traffic(150);
      $display("remap_same: FLOOR %h, %0d results of class %0d left unchanged", model.floor_word, remap_hits, from);
      if (remap_moved != 0) fail("from = to remapped results");
      if (remap_hits == 0) fail($sformatf("no result of class %0d to show from = to", from));
    end
    $display("remap_same: %0d beats checked", beats_out);
  endtask

  // from = 0, with table cells of class 0 at every confidence, alone and
  // under floors whose code is 0 or another class
  task automatic run_remap_zero();
    int settings [4][3] = '{'{0, 0, 7}, '{0, 0, 15}, '{5, 0, 12}, '{3, CODE_STONE, CODE_BELT}};
    latency_armed = 0;
    bring_up();
    build_palette(4, 0);
    zone_pool = {2, 27, 45, 61};
    foreach (palette[i]) begin
      int bank = palette[i] / 256;
      int word = palette[i] % 256;
      void'(planned_word(bank, word));
      for (int byte_index = 0; byte_index < 16; byte_index += 3) begin
        table_plan[bank][word][8*byte_index +: 8] = {4'(rng.range(0, 15)), 4'h0};
      end
    end
    load_and_start();
    for (int step = 0; step < 4; step++) begin
      remap_write(settings[step][0], settings[step][1], 0, settings[step][2]);
      floor_readback();
      remap_settled_traffic(200);
      $display("remap_zero: FLOOR %h, %0d results replaced, %0d remapped", model.floor_word, floor_replaced, remap_moved);
      if (remap_moved == 0) fail($sformatf("FLOOR %h remapped no result of class 0", model.floor_word));
      if (settings[step][0] > 0 && floor_replaced == 0) fail($sformatf("FLOOR %h replaced no result", model.floor_word));
    end
    $display("remap_zero: %0d beats checked", beats_out);
  endtask

  // from equal to code: replaced results leave as code, the others of class
  // from as to
  task automatic run_remap_code();
    int settings [4][3] = '{'{6, CODE_TOMATO, CODE_PET}, '{4, CODE_PET, CODE_STONE}, '{15, CODE_BELT, CODE_LEAF},
                            '{9, CODE_STRAW, 0}};
    floor_start();
    for (int step = 0; step < 4; step++) begin
      remap_write(settings[step][0], settings[step][1], settings[step][1], settings[step][2]);
      floor_readback();
      remap_settled_traffic(200);
      $display("remap_code: FLOOR %h, %0d results replaced, %0d remapped", model.floor_word, floor_replaced, remap_moved);
      if (floor_replaced == 0 || remap_moved == 0) fail($sformatf("FLOOR %h did not both replace and remap", model.floor_word));
    end
    $display("remap_code: %0d beats checked", beats_out);
  endtask

  // to equal to a trained class: its counter counts both classes, and a floor
  // whose code is to adds the replaced results
  task automatic run_remap_counters();
    int settings [3][4] = '{'{0, 0, CODE_TOMATO, CODE_PET}, '{0, 0, CODE_LEAF, CODE_BELT}, '{5, CODE_PET, CODE_TOMATO, CODE_PET}};
    floor_start();
    for (int step = 0; step < 3; step++) begin
      int from = settings[step][2];
      int to = settings[step][3];
      longint unsigned wanted [16];
      int raw_from = 0;
      int raw_to = 0;
      logic [127:0] beats [$];
      remap_write(settings[step][0], settings[step][1], from, to);
      remap_traffic(REMAP_DEPTH + 8);
      snapshot_check(1'b1);
      for (int k = 0; k < 16; k++) wanted[k] = 0;
      for (int i = 0; i < 300; i++) begin
        logic [127:0] beat = rng.chance(50) ? remap_beat(model.floor_word) : mixed_beat();
        logic [31:0] results = model.expect_beat(beat);
        logic [31:0] judged = apply_floor(results, model.floor_word);
        for (int slot = 0; slot < 4; slot++) begin
          wanted[judged[8*slot +: 4]]++;
          if (results[8*slot +: 4] == from) raw_from++;
          if (results[8*slot +: 4] == to) raw_to++;
        end
        beats.push_back(beat);
      end
      sink_mode = step[0] ? SINK_RANDOM : SINK_ON;
      sink_percent = 60;
      send(beats);
      drain(6000);
      sink_mode = SINK_ON;
      snapshot_check(1'b0);
      for (int k = 0; k < 16; k++) begin
        if (model.snapshot[k] != wanted[k]) fail($sformatf("FLOOR %h: COUNT of class %0d is %0d, expected %0d", model.floor_word,
                                                          k, model.snapshot[k], wanted[k]));
      end
      $display("remap_counters: FLOOR %h, class %0d counts %0d (results of class %0d %0d, of class %0d %0d), class %0d counts %0d",
               model.floor_word, to, model.snapshot[to], from, raw_from, to, raw_to, from, model.snapshot[from]);
      if (raw_from == 0 || raw_to == 0) fail("the counted run lacks one of the two classes");
    end
    $display("remap_counters: %0d beats checked", beats_out);
  endtask

  // All four fields read back, other bits 0 whatever was written there
  task automatic run_remap_readback();
    floor_start();
    apb_write(ADDR_FLOOR, 32'hFFFF_FFFF);
    floor_readback();
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      apb_write(ADDR_FLOOR, 32'h1 << bit_index);
      floor_readback();
      apb_write(ADDR_FLOOR, ~(32'h1 << bit_index));
      floor_readback();
    end
    for (int i = 0; i < 24; i++) begin
      apb_write(ADDR_FLOOR, rng.next());
      floor_readback();
    end
    apb_write(ADDR_FLOOR, 32'hA5A5_5A5A);
    floor_readback();
    remap_settled_traffic(150);
    floor_readback();
    if (remap_moved == 0) fail("FLOOR a5a55a5a remapped no result");
    $display("remap_readback: FLOOR %h, %0d results replaced, %0d remapped, %0d beats checked", model.floor_word,
             floor_replaced, remap_moved, beats_out);
  endtask

  // After a core reset the remap is gone: class 2 leaves as class 2
  task automatic remap_after_core_reset(input string run, input string why);
    logic [127:0] beats [$];
    floor_readback();
    if (model.floor_word !== '0) fail($sformatf("model FLOOR not cleared by %s", why));
    reload_and_start();
    for (int i = 0; i < 200; i++) beats.push_back(rng.chance(50) ? remap_beat(32'h0052_0000) : mixed_beat());
    send(beats);
    drain(4000);
    $display("%s: after %s, %0d results of class 2 left as class 2", run, why, model.counts[CODE_TOMATO]);
    if (model.counts[CODE_TOMATO] == 0) fail($sformatf("no result of class 2 after %s", why));
  endtask

  task automatic remap_busy_stream();
    logic [127:0] beats [$];
    for (int i = 0; i < 300; i++) beats.push_back(rng.chance(50) ? remap_beat(32'h0052_0000) : mixed_beat());
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    send(beats);
    wait_cycles(rng.range(60, 160));
  endtask

  // Each reset alone and both in mid-traffic with FLOOR = 0x0052_0000, then
  // an access at once, a read and a stream
  task automatic run_remap_resets();
    int taken = 0;
    int dropped = 0;
    floor_start();

    // core reset alone
    apb_write(ADDR_FLOOR, 32'h0052_0000);
    floor_readback();
    remap_busy_stream();
    core_reset_pulse();
    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read at once after a core reset");
    sink_mode = SINK_ON;
    wait_cycles(RESET_GRACE + 2);
    clear_reset_seen();
    remap_after_core_reset("remap_resets", "a core reset");

    // APB reset alone keeps the remap
    apb_write(ADDR_FLOOR, 32'h0052_0000);
    remap_busy_stream();
    floor_stats_clear();
    apb_reset_pulse();
    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read at once after an APB reset");
    clear_reset_seen();
    floor_readback();
    drain(6000);
    sink_mode = SINK_ON;
    remap_traffic(100);
    floor_readback();
    $display("remap_resets: after an APB reset, FLOOR %h, %0d results remapped", model.floor_word, remap_moved);
    if (remap_moved == 0) fail("no result remapped after an APB reset");

    // both resets
    remap_busy_stream();
    both_reset_pulse();
    apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read at once after both resets");
    sink_mode = SINK_ON;
    wait_cycles(RESET_GRACE + 2);
    clear_reset_seen();
    remap_after_core_reset("remap_resets", "both resets");

    // an APB reset at every few core cycles of a write: all four fields
    // change together or not at all
    for (int offset = 0; offset < 60; offset += 2) begin
      logic [31:0] old_word = model.floor_word;
      logic [31:0] new_word = floor_value(rng.range(0, 6), rng.range(0, 15)) | remap_value(rng.range(0, 9), rng.range(0, 15));
      logic [31:0] data;
      bit error;
      bit aborted;
      if (new_word[23:16] === old_word[23:16]) new_word[23:20] = ~new_word[23:20];
      fork
        apb_raw(1'b1, ADDR_FLOOR, new_word, data, error, aborted);
        begin
          @(negedge pclk);
          repeat (offset) @(posedge clk);
          #0.2;
          apb_reset_pulse();
        end
      join
      clear_reset_seen();
      apb_raw(1'b0, ADDR_FLOOR, 32'h0, data, error, aborted);
      if (error || aborted) begin
        fail("FLOOR read after an APB reset failed");
      end else if (data === new_word) begin
        taken++;
      end else if (data === old_word) begin
        dropped++;
      end else begin
        fail($sformatf("FLOOR after an APB reset %0d cycles into its write is %h, neither %h nor %h", offset, data, old_word, new_word));
      end
      model.floor_word = data & FLOOR_MASK;
      if (offset % 12 == 0) remap_traffic(40);
    end
    $display("remap_resets: APB reset in a write: %0d writes took effect, %0d were dropped", taken, dropped);
    if (taken == 0 || dropped == 0) fail("the APB reset sweep missed one of the outcomes of a FLOOR write");

    // core reset with the output buffer full and res_ready low
    apb_write(ADDR_FLOOR, 32'h0052_0000);
    remap_busy_stream();
    sink_mode = SINK_OFF;
    wait_cycles(200);
    core_reset_pulse();
    sink_mode = SINK_ON;
    wait_cycles(RESET_GRACE + 2);
    clear_reset_seen();
    remap_after_core_reset("remap_resets", "a core reset with the buffer full");
    $display("remap_resets: %0d beats checked", beats_out);
  endtask

  // FLOOR commands during a core reset and with core_reset_seen set change nothing
  task automatic run_remap_reject();
    logic [31:0] status;
    floor_start();
    remap_write(3, 7, CODE_TOMATO, CODE_PET);
    floor_readback();
    remap_busy_stream();
    fork
      begin
        rst_n = 1'b0;
        core_reset_cycle = cycle;
        reset_flushed = 0;
        #(3.0 * reset_ns);
        rst_n = 1'b1;
      end
      begin
        wait_pcycles(3);
        apb_expect_error(1'b1, ADDR_FLOOR, floor_value(1, 2) | remap_value(CODE_LEAF, CODE_STONE), "FLOOR write during a core reset");
        apb_expect_error(1'b0, ADDR_FLOOR, 32'h0, "FLOOR read during a core reset");
        read_status(status);
        if (status[3] !== 1'b1) fail("FLOOR commands during a core reset ended after it");
      end
    join
    sink_mode = SINK_ON;
    wait_cycles(RESET_GRACE + 2);
    wait_core_running();
    apb_expect_error(1'b1, ADDR_FLOOR, remap_value(CODE_LEAF, CODE_STONE), "FLOOR write with core_reset_seen set");
    clear_reset_seen();
    remap_after_core_reset("remap_reject", "a rejected write in a core reset");

    // a remap set, an APB reset, then a write with the flag set
    remap_write(0, 0, CODE_TOMATO, CODE_STRAW);
    apb_reset_pulse();
    apb_expect_error(1'b1, ADDR_FLOOR, remap_value(CODE_TOMATO, CODE_TOMATO), "FLOOR write after an APB reset");
    apb_expect_error(1'b1, ADDR_FLOOR, floor_value(15, 1) | remap_value(CODE_PET, 0), "FLOOR write after an APB reset");
    clear_reset_seen();
    floor_readback();
    floor_stats_clear();
    remap_traffic(150);
    $display("remap_reject: FLOOR %h kept, %0d results remapped", model.floor_word, remap_moved);
    if (remap_moved == 0) fail("no result remapped after the rejected writes");
    $display("remap_reject: %0d beats checked", beats_out);
  endtask

  // A write while res_ready is low and the output buffer full. The beat on
  // res_data keeps both old values. The beats behind it take the new floor,
  // and the first REMAP_DEPTH of them may keep the old remap.
  task automatic run_remap_full();
    logic [31:0] words [4] = '{32'h0000_0000, 32'h0052_0000, 32'h0091_0F07, 32'h0025_0402};
    floor_start();
    for (int round = 0; round < 3; round++) begin
      logic [31:0] old_word = words[round];
      logic [31:0] new_word = words[round + 1];
      logic [127:0] beats [$];
      int waiting;
      if (model.floor_word !== old_word) apb_write(ADDR_FLOOR, old_word);
      for (int i = 0; i < 60; i++) beats.push_back(remap_telling_beat((new_word & FLOOR_FIELDS) | (old_word & REMAP_FIELDS), new_word));
      sink_mode = SINK_OFF;
      send(beats);
      wait_cycles(300);
      if (res_valid !== 1'b1 || pix_ready !== 1'b0) fail("output buffer not full with res_ready low");
      floor_stats_clear();
      apb_write(ADDR_FLOOR, new_word | (rng.next() & ~FLOOR_MASK));
      wait_cycles(10);
      waiting = sb.size();
      if (waiting < REMAP_DEPTH + 2 || !sb[0].shown || sb[0].remap_high != remap_values.size() - 2) begin
        fail($sformatf("%0d beats waiting, and the beat on res_data not presented before the write", waiting));
      end
      sink_mode = SINK_ON;
      drain(3000);
      $display("remap_full: FLOOR %h to %h with %0d beats waiting, %0d presented after the write with the old remap",
               old_word, new_word, waiting, remap_late_old);
    end
    floor_readback();
    $display("remap_full: %0d beats checked", beats_out);
  endtask

  // Main

  // Fresh bench state for the next run of a list
  task automatic bench_restart();
    monitor_on = 0;
    @(negedge clk);
    model = new();
    rng = new(seed);
    stream_rng = new(seed + 1000);
    plan_defaults();
    palette.delete();
    zone_pool.delete();
    sb.delete();
    src_queue.delete();
    accept_log.delete();
    pix_valid = 1'b0;
    res_ready = 1'b0;
    pix_take = 0;
    res_take = 0;
    res_prev_valid = 0;
    beats_in = 0;
    beats_out = 0;
    max_latency = 0;
    latency_armed = 1;
    sink_mode = SINK_ON;
    src_gap_percent = 0;
    src_pause = 0;
    load_entered = 0;
    floor_open = 0;
    remap_restart();
    floor_stats_clear();
  endtask

  task automatic run_test(input string name);
    $display("test %s seed %0d clk %0.3f ns", name, seed, period_ns);
    case (name)
      "selftest": begin
        watchdog_ns = $realtime + 2.0e5;
        run_selftest();
      end
      "workload": begin
        watchdog_ns = $realtime + 6.0e5;
        run_workload();
      end
      "latency": begin
        watchdog_ns = $realtime + 1.0e5;
        run_latency();
      end
      "conflict": begin
        watchdog_ns = $realtime + 2.0e5;
        run_conflict();
      end
      "backpressure": begin
        watchdog_ns = $realtime + 2.0e5;
        run_backpressure();
      end
      "registers": begin
        watchdog_ns = $realtime + 2.0e5;
        run_registers();
      end
      "load_drain": begin
        watchdog_ns = $realtime + 2.0e5;
        run_load_drain();
      end
      "core_reset": begin
        watchdog_ns = $realtime + 4.0e5;
        run_core_reset();
      end
      "apb_reset": begin
        watchdog_ns = $realtime + 4.0e5;
        run_apb_reset();
      end
      "both_resets": begin
        watchdog_ns = $realtime + 2.0e5;
        run_both_resets();
      end
      "floor_window": begin
        watchdog_ns = $realtime + 2.0e5;
        run_floor_window();
      end
      "floor_levels": begin
        watchdog_ns = $realtime + 2.0e5;
        run_floor_levels();
      end
      "floor_readback": begin
        watchdog_ns = $realtime + 2.0e5;
        run_floor_readback();
      end
      "floor_reject": begin
        watchdog_ns = $realtime + 2.0e5;
        run_floor_reject();
      end
      "floor_full": begin
        watchdog_ns = $realtime + 2.0e5;
        run_floor_full();
      end
      "remap_window": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_window();
      end
      "remap_same": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_same();
      end
      "remap_zero": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_zero();
      end
      "remap_code": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_code();
      end
      "remap_counters": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_counters();
      end
      "remap_readback": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_readback();
      end
      "remap_resets": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_resets();
      end
      "remap_reject": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_reject();
      end
      "remap_full": begin
        watchdog_ns = $realtime + 2.0e5;
        run_remap_full();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one name or several separated by commas, run in turn
  initial begin
    string names [$];
    int start = 0;
    int level;
    int code = 0;
    int from_class;
    int to_class = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "selftest";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sweep=%d", sweep_cycles));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    if ($value$plusargs("floor=%d", level)) begin
      void'($value$plusargs("code=%d", code));
      floor_set = 1;
      floor_arg = floor_value(level, code);
    end
    if ($value$plusargs("from=%d", from_class)) begin
      void'($value$plusargs("to=%d", to_class));
      floor_set = 1;
      remap_set = 1;
      floor_arg = floor_arg | remap_value(from_class, to_class);
    end
    reset_ns = (64.0 * period_ns > 8.0 * PCLK_NS) ? 64.0 * period_ns : 8.0 * PCLK_NS;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    model = new();
    rng = new(seed);
    stream_rng = new(seed + 1000);
    plan_defaults();
    remap_restart();
    foreach (names[i]) begin
      if (i > 0) bench_restart();
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
