// Directed testbench of the macro clock gates and the lanes' coefficient reuse
`timescale 1ns/1ps

module pcc_gating_tb;

  import pcc_model_pkg::*;
  import pcc_scene_pkg::*;

  localparam real PCLK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam int  APB_WAIT_LIMIT = 400;
  localparam int  MAX_ERRORS = 20;
  localparam int  EMPTY_ZONE = 40;

  // clocks and resets
  real  period_ns = 0.870;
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
  pcc_model    model;
  pcc_random   rng;
  pcc_random   stream_rng;
  string       test_name;
  int          seed = 1;
  int          errors = 0;
  bit          finished = 0;
  real         watchdog_ns = 1.0e6;
  int unsigned cycle = 0;

  // stream source, sink and scoreboard
  typedef struct {
    logic [127:0] beat;
    logic [31:0]  expected;
  } entry_t;

  logic [127:0] source_queue [$];
  entry_t       scoreboard [$];
  bit           stream_on = 0;
  bit           source_hold = 0;
  int           gap_percent = 0;
  int           sink_percent = 100;
  bit           pix_take = 0;
  bit           res_take = 0;
  logic [31:0]  res_seen;
  int           results_checked = 0;
  int           beats_taken = 0;
  int           ellipsoid_results = 0;
  int           buffered_beats = 0;

  // Clocks

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.870;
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

  // Ending a run

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("checked %0d result beats of %0d taken, %0d results from an ellipsoid, %0d beats waited across a commit",
             results_checked, beats_taken, ellipsoid_results, buffered_beats);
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

  // Stimulus words
  // Four colours, one per ellipsoid slot, in table banks 0, 7, 6 and 1. The
  // low three bits of each channel are left for jitter, which keeps a pixel
  // in its colour's table cell.

  function automatic logic [31:0] hash(int a, int b, int c);
    logic [31:0] value = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77 ^ 32'(c) * 32'hC2B2_AE3D;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return value;
  endfunction

  function automatic void base_color(int kind, output int r, output int g, output int b);
    case (kind)
      0: begin r = 64; g = 64; b = 64; end
      1: begin r = 136; g = 72; b = 200; end
      2: begin r = 200; g = 40; b = 128; end
      default: begin r = 32; g = 160; b = 88; end
    endcase
  endfunction

  // Zone word of a given version. Every zone and version moves the means and
  // changes the codes and limits, so a pixel scored with any other word gets
  // another class or confidence.
  function automatic slot_t test_slot(int zone, int version, int kind);
    slot_t slot;
    logic [31:0] mix = hash(zone, version, kind);
    int r;
    int g;
    int b;
    base_color(kind, r, g, b);
    slot.mean_r = r + int'(mix[2:0]);
    slot.mean_g = g + int'(mix[5:3]);
    slot.mean_b = b + int'(mix[8:6]);
    slot.u00 = 128;
    slot.u01 = int'(mix[9]) * 16 - 8;
    slot.u02 = 0;
    slot.u11 = 128;
    slot.u12 = int'(mix[10]) * 16 - 8;
    slot.u22 = 128;
    slot.limit = 64 * (160 + int'(mix[16:11]) % 48);
    slot.code = (3 * zone + 5 * version + 4 * kind + 1) % 16;
    slot.valid = 1;
    slot.spare = int'(mix[19:17]);
    return slot;
  endfunction

  function automatic logic [255:0] test_coef(int macro, int zone, int version);
    if (zone == EMPTY_ZONE) return '0;
    return {pack_slot(test_slot(zone, version, 2 * macro + 1)), pack_slot(test_slot(zone, version, 2 * macro))};
  endfunction

  function automatic logic [127:0] test_table(int bank, int word, int version);
    logic [127:0] bits;
    for (int index = 0; index < 4; index++) bits[32*index +: 32] = hash(256 * bank + word, version, index + 7);
    return bits;
  endfunction

  function automatic logic [31:0] kind_pixel(int kind, int zone);
    int r;
    int g;
    int b;
    base_color(kind, r, g, b);
    return make_pixel(r + rng.range(0, 7), g + rng.range(0, 7), b + rng.range(0, 7), zone, rng.range(0, 3));
  endfunction

  function automatic logic [31:0] cell_pixel(int bank, int word, int byte_index, int zone);
    int r;
    int g;
    int b;
    cell_color(bank, word, byte_index, r, g, b);
    return make_pixel(r + rng.range(0, 7), g + rng.range(0, 7), b + rng.range(0, 7), zone, rng.range(0, 3));
  endfunction

  // A beat of the four colours in shuffled slots, so four banks and no conflict
  function automatic logic [127:0] zone_beat(int zone0, int zone1, int zone2, int zone3);
    int kinds [4] = '{0, 1, 2, 3};
    int zones [4];
    logic [127:0] beat;
    zones[0] = zone0;
    zones[1] = zone1;
    zones[2] = zone2;
    zones[3] = zone3;
    for (int i = 3; i > 0; i--) begin
      int j = rng.range(0, i);
      int swap = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = swap;
    end
    for (int slot = 0; slot < 4; slot++) beat[32*slot +: 32] = kind_pixel(kinds[slot], zones[slot]);
    return beat;
  endfunction

  function automatic void add_run(int zone, int count);
    repeat (count) source_queue.push_back(zone_beat(zone, zone, zone, zone));
  endfunction

  // Stream monitor
  // Everything happens at the falling edge of clk: the registered outputs are
  // settled, and the inputs set here are sampled at the next rising edge.

  function automatic logic [31:0] expect_of(logic [127:0] beat);
    if (!model.beat_known(beat)) begin
      fail($sformatf("bench: beat %h needs a word that was never loaded", beat));
      return 'x;
    end
    return model.expect_beat(beat);
  endfunction

  function automatic string beat_text(logic [127:0] beat, logic [31:0] got, logic [31:0] expected);
    string text = "";
    for (int slot = 0; slot < 4; slot++) begin
      logic [31:0] pixel = beat[32*slot +: 32];
      text = {text, $sformatf(" [slot %0d rgb %0d,%0d,%0d zone %0d bank %0d word %0d: got %h want %h]", slot,
                              pixel_r(pixel), pixel_g(pixel), pixel_b(pixel), pixel_zone(pixel),
                              table_bank(pixel), table_word(pixel), got[8*slot +: 8], expected[8*slot +: 8])};
    end
    return text;
  endfunction

  function automatic void take_result(logic [31:0] data);
    entry_t head;
    if (scoreboard.size() == 0) begin
      fail($sformatf("result %h with no beat in flight", data));
      return;
    end
    head = scoreboard.pop_front();
    if (data !== head.expected) begin
      fail({$sformatf("result beat %0d differs from the model:", results_checked), beat_text(head.beat, data, head.expected)});
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (head.expected[8*slot +: 8] !== model.table_cell(head.beat[32*slot +: 32])) ellipsoid_results++;
    end
    results_checked++;
  endfunction

  always @(negedge clk) begin
    if (stream_on && !finished) begin
      if (pix_take) begin
        entry_t entry;
        entry.beat = pix_data;
        entry.expected = expect_of(pix_data);
        scoreboard.push_back(entry);
        beats_taken++;
      end
      if (res_take) take_result(res_seen);
      if ($isunknown(pix_ready) || $isunknown(res_valid)) fail("pix_ready or res_valid unknown");
      if (res_valid === 1'b1 && scoreboard.size() == 0) fail("res_valid high with no beat in flight");

      if (!pix_valid || pix_take) begin
        if (source_queue.size() > 0 && !source_hold && !stream_rng.chance(gap_percent)) begin
          pix_valid = 1'b1;
          pix_data = source_queue.pop_front();
        end else begin
          pix_valid = 1'b0;
        end
      end
      res_ready = stream_rng.chance(sink_percent);

      pix_take = pix_valid && pix_ready === 1'b1;
      res_take = res_valid === 1'b1 && res_ready;
      res_seen = res_data;
    end
  end

  // Stops the stream at once, as a core reset does, and forgets what was in flight
  task automatic stream_stop();
    @(negedge clk);
    stream_on = 0;
    pix_valid = 1'b0;
    res_ready = 1'b0;
    pix_take = 0;
    res_take = 0;
    source_queue.delete();
    scoreboard.delete();
  endtask

  task automatic stream_start();
    @(negedge clk);
    pix_take = 0;
    res_take = 0;
    stream_on = 1;
  endtask

  // Until every queued beat has left, within a bound
  task automatic drain();
    int waited = 0;
    while (source_queue.size() > 0 || pix_valid || scoreboard.size() > 0 || pix_take || res_take) begin
      @(negedge clk);
      waited++;
      if (waited > 4000 + 8 * source_queue.size()) begin
        fail($sformatf("stream did not drain: %0d queued, %0d in flight", source_queue.size(), scoreboard.size()));
        source_queue.delete();
        return;
      end
    end
  endtask

  // APB master
  // One process makes every transfer, so that the tasks that call it stay
  // small. A transfer starts at a falling edge of pclk, and at each falling
  // edge of the access phase the registered PREADY tells whether the next
  // rising edge ends it.
  bit          request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  bit          response_error;
  int unsigned apb_requests = 0;
  int unsigned apb_completed = 0;

  initial begin : apb_master
    forever begin
      int waited;
      wait (apb_requests != apb_completed);
      waited = 0;
      response_rdata = 'x;
      response_error = 1'b1;
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_addr;
      apb_pwdata = request_write ? request_wdata : stream_rng.next();
      @(negedge pclk);
      apb_penable = 1'b1;
      if (apb_pready !== 1'b0) fail("apb_pready high in the first access cycle");
      forever begin
        @(negedge pclk);
        if (apb_pready === 1'b1) begin
          response_rdata = apb_prdata;
          response_error = apb_pslverr;
          @(posedge pclk);
          #1;
          break;
        end
        waited++;
        if (waited > APB_WAIT_LIMIT) begin
          fail($sformatf("APB transfer to %h never ended", request_addr));
          break;
        end
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_completed++;
    end
  end

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    apb_requests++;
    wait (apb_completed == apb_requests);
    rdata = response_rdata;
    error = response_error;
  endtask

  // A write that must succeed, mirrored into the model
  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    bit error;
    apb(1'b1, addr, wdata, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("APB write of %h to %h ended with pslverr", wdata, addr));
      return;
    end
    model.apply(1'b1, addr, wdata);
  endtask

  // A read checked against the model
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    apb_expect_t expected = model.predict(1'b0, addr, 32'h0);
    bit error;
    apb(1'b0, addr, 32'h0, rdata, error);
    if (error !== expected.error) fail($sformatf("APB read of %h: pslverr %b, expected %b", addr, error, expected.error));
    if ((rdata & expected.mask) !== (expected.rdata & expected.mask)) begin
      fail($sformatf("APB read of %h: got %h, expected %h under mask %h", addr, rdata, expected.rdata, expected.mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bit error;
    apb(1'b0, ADDR_STATUS, 32'h0, status, error);
    if (error !== 1'b0) fail("STATUS read ended with pslverr");
  endtask

  task automatic clear_reset_seen();
    logic [31:0] status;
    int tries = 0;
    do begin
      read_status(status);
      tries++;
    end while (status[3] !== 1'b0 && tries < 30);
    if (status[3] !== 1'b0) fail("core_in_reset still set long after the core reset");
    if (status[2] !== 1'b1) fail("core_reset_seen not set after a reset");
    reg_write(ADDR_STATUS, 32'h4);
    read_status(status);
    if (status[2] !== 1'b0) fail("core_reset_seen did not clear");
  endtask

  task automatic enter_load_mode();
    logic [31:0] status;
    int tries = 0;
    reg_write(ADDR_MODE, 32'h1);
    do begin
      read_status(status);
      tries++;
    end while (status[1] !== 1'b1 && tries < 20);
    if (status[1] !== 1'b1 || status[0] !== 1'b1) fail($sformatf("load mode not drained, STATUS %h", status));
  endtask

  task automatic leave_load_mode();
    reg_write(ADDR_MODE, 32'h0);
  endtask

  // Stages the slices that differ from the staged word, then commits. Beats
  // still waiting in the input buffer are looked up after the commit, so
  // their expected results are taken again from the new contents.
  task automatic commit_word(input int target, input int word, input logic [255:0] data);
    int slices = (target < 8) ? 4 : 8;
    for (int index = 0; index < slices; index++) begin
      if (model.staged[32*index +: 32] !== data[32*index +: 32]) begin
        reg_write(ADDR_SLICE + 12'(4 * index), data[32*index +: 32]);
      end
    end
    reg_write(ADDR_COMMIT, {16'b0, 8'(word), 4'b0, 4'(target)});
    if (scoreboard.size() > 2) fail($sformatf("%0d beats in flight after a commit, input buffer holds two", scoreboard.size()));
    foreach (scoreboard[i]) scoreboard[i].expected = expect_of(scoreboard[i].beat);
    if (target == 9) buffered_beats += scoreboard.size();
  endtask

  task automatic load_zone(input int zone, input int version);
    commit_word(8, zone, test_coef(0, zone, version));
    commit_word(9, zone, test_coef(1, zone, version));
  endtask

  // Table words of the four colours
  task automatic load_color_cells(input int version);
    for (int kind = 0; kind < 4; kind++) begin
      int r;
      int g;
      int b;
      logic [31:0] pixel;
      base_color(kind, r, g, b);
      pixel = make_pixel(r, g, b, 0);
      commit_word(table_bank(pixel), table_word(pixel), {128'b0, test_table(table_bank(pixel), table_word(pixel), version)});
    end
  endtask

  // Readback of one word, every slice checked against the model
  task automatic check_readback(input int target, input int word, input int lane);
    logic [31:0] data;
    int slices = (target < 8) ? 4 : 8;
    reg_write(ADDR_READ_SEL, {14'b0, 2'(lane), 8'(word), 4'b0, 4'(target)});
    for (int index = 0; index < slices; index++) reg_read(ADDR_READ + 12'(4 * index), data);
  endtask

  // Resets

  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    @(negedge pclk);
    presetn = 1'b0;
    model.apb_reset();
    #(reset_ns);
    presetn = 1'b1;
  endtask

  // Both resets, the state after them checked, then the flag cleared
  task automatic bring_up();
    logic [31:0] status;
    stream_stop();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    model = new();
    if (pix_ready !== 1'b0 || res_valid !== 1'b0) fail("pix_ready or res_valid high after reset");
    clear_reset_seen();
    read_status(status);
    if (status[0] !== 1'b1) fail("the core left reset outside load mode");
    stream_start();
  endtask

  // Runs

  // The first pixel after power-up, in zone 0, then a line end from 63 to 0
  task automatic run_first();
    int zones [5] = '{0, 1, 2, 62, 63};
    bring_up();
    load_color_cells(0);
    foreach (zones[i]) load_zone(zones[i], 0);
    leave_load_mode();
    source_queue.push_back(zone_beat(0, 0, 0, 0));
    drain();
    for (int zone = 62; zone <= 65; zone++) add_run(zone % 64, 3);
    for (int beat = 0; beat < 24; beat++) begin
      int zone = 62 + beat / 6;
      source_queue.push_back(zone_beat(zone % 64, (zone + (beat % 6 > 2)) % 64, (zone + (beat % 6 > 3)) % 64,
                                       (zone + (beat % 6 > 4)) % 64));
    end
    drain();
  endtask

  // Zone changes every pixel, a zone held for one pixel, long runs
  task automatic run_zones();
    int zones [5] = '{0, 1, 2, 5, 63};
    bring_up();
    load_color_cells(0);
    foreach (zones[i]) load_zone(zones[i], 1);
    leave_load_mode();

    // every pixel a new zone, at full rate
    for (int beat = 0; beat < 60; beat++) begin
      source_queue.push_back(zone_beat(zones[beat % 5], zones[(beat + 1) % 5], zones[(beat + 3) % 5], zones[(beat + 4) % 5]));
    end
    drain();

    // A B A with B held exactly one pixel, and A B C A
    for (int round = 0; round < 6; round++) begin
      int a = zones[round % 5];
      int b = zones[(round + 2) % 5];
      int c = zones[(round + 4) % 5];
      add_run(a, 3);
      source_queue.push_back(zone_beat(b, b, b, b));
      add_run(a, 2);
      source_queue.push_back(zone_beat(b, c, b, c));
      source_queue.push_back(zone_beat(a, a, c, b));
      add_run(a, 1);
    end
    drain();

    // long runs, then with bubbles and output backpressure
    add_run(2, 70);
    add_run(5, 40);
    drain();
    gap_percent = 30;
    sink_percent = 60;
    for (int run = 0; run < 12; run++) add_run(zones[rng.range(0, 4)], rng.range(1, 9));
    drain();
    gap_percent = 0;
    sink_percent = 100;
  endtask

  // A new word committed to the zone that every lane holds, idle and with
  // beats waiting in the input buffer, to both macros and to one
  task automatic run_write();
    bring_up();
    load_color_cells(0);
    load_zone(7, 0);
    load_zone(9, 0);
    leave_load_mode();
    add_run(7, 20);
    drain();

    enter_load_mode();
    load_zone(7, 1);
    leave_load_mode();
    add_run(7, 20);
    drain();

    // the stream still running into load mode
    add_run(7, 60);
    wait_cycles(20);
    enter_load_mode();
    load_zone(7, 2);
    leave_load_mode();
    drain();

    // macro 1 alone, then macro 0 alone
    add_run(9, 10);
    drain();
    enter_load_mode();
    commit_word(9, 9, test_coef(1, 9, 3));
    leave_load_mode();
    add_run(9, 10);
    drain();
    enter_load_mode();
    commit_word(8, 9, test_coef(0, 9, 3));
    leave_load_mode();
    add_run(9, 10);
    add_run(7, 4);
    drain();
  endtask

  // Readback of another zone and of table words between two runs of one zone
  task automatic run_readback();
    bring_up();
    load_color_cells(0);
    for (int bank = 0; bank < 8; bank++) commit_word(bank, 3 + 11 * bank, {128'b0, test_table(bank, 3 + 11 * bank, 0)});
    load_zone(12, 0);
    load_zone(13, 0);
    leave_load_mode();
    for (int lane = 0; lane < 4; lane++) begin
      add_run(12, 12);
      drain();
      enter_load_mode();
      check_readback(8 + lane % 2, 13, lane);
      check_readback(9 - lane % 2, 13, lane);
      check_readback(2 * lane, 3 + 22 * lane, 0);
      check_readback(2 * lane + 1, 3 + 11 * (2 * lane + 1), 0);
      leave_load_mode();
      add_run(12, 12);
      drain();
    end
    add_run(13, 4);
    add_run(12, 4);
    drain();
  endtask

  // Commits that leave the lanes' zone unchanged, and slices staged in traffic
  task automatic run_commit();
    bring_up();
    load_color_cells(0);
    load_zone(20, 0);
    load_zone(21, 0);
    leave_load_mode();
    add_run(20, 16);
    drain();
    enter_load_mode();
    load_zone(21, 1);
    load_color_cells(1);
    leave_load_mode();
    add_run(20, 16);
    add_run(21, 4);
    add_run(20, 4);
    drain();

    // staging in traffic is a transfer on the load port too
    add_run(20, 40);
    wait_cycles(10);
    for (int index = 0; index < 8; index++) reg_write(ADDR_SLICE + 12'(4 * index), hash(index, 1, 2));
    drain();
  endtask

  // Mode changes without a commit, idle and in traffic
  task automatic run_mode();
    bring_up();
    load_color_cells(0);
    load_zone(30, 0);
    load_zone(31, 0);
    leave_load_mode();
    for (int round = 0; round < 3; round++) begin
      add_run(30 + round % 2, 12);
      drain();
      enter_load_mode();
      leave_load_mode();
      add_run(30 + round % 2, 6);
      add_run(31 - round % 2, 6);
      drain();
    end
    add_run(30, 40);
    wait_cycles(15);
    enter_load_mode();
    wait_cycles(30);
    leave_load_mode();
    drain();
  endtask

  // Core reset alone in traffic. The macros are undefined after it, so the
  // held zone is reloaded with another word before traffic of that zone.
  task automatic run_core_reset();
    logic [31:0] status;
    bring_up();
    load_color_cells(0);
    load_zone(44, 0);
    leave_load_mode();
    add_run(44, 200);
    wait_cycles(60);
    @(negedge clk);
    source_hold = 1;
    fork
      core_reset_pulse();
      begin
        stream_stop();
        repeat (8) @(negedge clk);
        while (rst_n !== 1'b1) begin
          if (pix_ready !== 1'b0 || res_valid !== 1'b0) fail("pix_ready or res_valid high in a core reset");
          @(negedge clk);
        end
      end
    join
    source_hold = 0;
    model.core_reset();
    repeat (4) @(negedge clk);
    if (pix_ready !== 1'b0 || res_valid !== 1'b0) fail("pix_ready or res_valid high after a core reset");
    clear_reset_seen();
    read_status(status);
    if (status[0] !== 1'b1) fail("the core left reset outside load mode");
    stream_start();
    load_color_cells(2);
    load_zone(44, 1);
    leave_load_mode();
    add_run(44, 20);
    drain();
  endtask

  // APB reset alone in traffic: the stream goes on, and so does loading after it
  task automatic run_apb_reset();
    logic [31:0] status;
    logic [31:0] data;
    bring_up();
    load_color_cells(0);
    load_zone(50, 0);
    load_zone(51, 0);
    leave_load_mode();
    gap_percent = 10;
    add_run(50, 150);
    add_run(51, 50);
    wait_cycles(40);
    apb_reset_pulse();
    read_status(status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %h after an APB reset in traffic", status));
    reg_read(ADDR_READ_SEL, data);
    drain();
    gap_percent = 0;
    clear_reset_seen();
    add_run(51, 10);
    drain();
    enter_load_mode();
    load_zone(51, 1);
    leave_load_mode();
    add_run(51, 10);
    add_run(50, 4);
    drain();
  endtask

  // A table bank requested in single cycles, in runs, every cycle and never.
  // Zone 40 has no valid slot, so every result is its pixel's table cell.
  function automatic logic [31:0] bank_pixel(int bank);
    return cell_pixel(bank, (bank * 37 + 5 * rng.range(0, 2)) % 256, rng.range(0, 15), EMPTY_ZONE);
  endfunction

  // four pixels of four banks, none of them bank 3 or bank 5
  function automatic logic [127:0] other_beat();
    int banks [6] = '{0, 1, 2, 4, 6, 7};
    logic [127:0] beat;
    for (int i = 5; i > 0; i--) begin
      int j = rng.range(0, i);
      int swap = banks[i];
      banks[i] = banks[j];
      banks[j] = swap;
    end
    for (int slot = 0; slot < 4; slot++) beat[32*slot +: 32] = bank_pixel(banks[slot]);
    return beat;
  endfunction

  function automatic logic [127:0] with_bank(logic [127:0] beat, int slot, int bank);
    beat[32*slot +: 32] = bank_pixel(bank);
    return beat;
  endfunction

  task automatic run_banks();
    bring_up();
    for (int bank = 0; bank < 8; bank++) begin
      for (int step = 0; step < 3; step++) begin
        int word = (bank * 37 + 5 * step) % 256;
        commit_word(bank, word, {128'b0, test_table(bank, word, step)});
      end
    end
    commit_word(8, EMPTY_ZONE, '0);
    commit_word(9, EMPTY_ZONE, '0);
    leave_load_mode();

    // single cycles of bank 3, each slot in turn
    for (int round = 0; round < 16; round++) begin
      source_queue.push_back(with_bank(other_beat(), round % 4, 3));
      repeat (1 + round % 3) source_queue.push_back(other_beat());
    end
    drain();

    // runs of two to six cycles
    for (int length = 2; length <= 6; length++) begin
      repeat (length) source_queue.push_back(with_bank(other_beat(), rng.range(0, 3), 3));
      repeat (3) source_queue.push_back(other_beat());
    end
    drain();

    // every cycle: four pixels of bank 3 take several cycles a beat
    for (int beat = 0; beat < 24; beat++) begin
      logic [127:0] data;
      for (int slot = 0; slot < 4; slot++) data[32*slot +: 32] = bank_pixel(3);
      source_queue.push_back(data);
    end
    drain();

    // bank 5 never requested above, then once and in a run
    source_queue.push_back(with_bank(other_beat(), 2, 5));
    repeat (4) source_queue.push_back(other_beat());
    repeat (5) source_queue.push_back(with_bank(with_bank(other_beat(), 0, 5), 3, 5));
    drain();

    // with bubbles
    gap_percent = 40;
    for (int beat = 0; beat < 40; beat++) begin
      logic [127:0] data = other_beat();
      if (rng.chance(40)) data = with_bank(data, rng.range(0, 3), 3);
      if (rng.chance(20)) data = with_bank(data, rng.range(0, 3), 5);
      source_queue.push_back(data);
    end
    drain();
    gap_percent = 0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic run_test(input string name);
    $display("test %s seed %0d clk %0.3f ns", name, seed, period_ns);
    watchdog_ns = $realtime + 2.0e5;
    case (name)
      "first": run_first();
      "zones": run_zones();
      "write": run_write();
      "readback": run_readback();
      "commit": run_commit();
      "mode": run_mode();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "banks": run_banks();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one name or several separated by commas, run in turn
  initial begin
    string names [$];
    int start;
    if (!$value$plusargs("test=%s", test_name)) test_name = "first";
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.870;
    reset_ns = (64.0 * period_ns > 8.0 * PCLK_NS) ? 64.0 * period_ns : 8.0 * PCLK_NS;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    rng = new(seed);
    stream_rng = new(seed + 1000);
    model = new();
    foreach (names[i]) run_test(names[i]);
    if (results_checked == 0) fail("no result was checked");
    finish_run();
  end

endmodule
