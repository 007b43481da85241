// Stream and APB ports of pcc_top through core resets and APB resets
`timescale 1ns/1ps

// Reset phases and the clock offset are drawn at run time, so Verilator
// cannot tell that no delay is zero.
/* verilator lint_off ZERODLY */
module pcc_reset_tb;

  localparam int CORE_RESETS = 8;
  localparam int APB_RESETS = 40;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int APB_LIMIT = 400;
  localparam int RESUME_LIMIT = 200;
  localparam int STREAM_GAP_LIMIT = 40;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] MODE = 12'h008;
  localparam logic [11:0] SNAPSHOT = 12'h00C;
  localparam logic [11:0] COMMIT = 12'h010;
  localparam logic [11:0] FLOOR = 12'h018;
  localparam logic [11:0] SLICE0 = 12'h020;
  localparam logic [11:0] COUNT_LO0 = 12'h100;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  logic         res_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire          pix_ready;
  wire          res_valid;
  wire  [31:0]  res_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  int seed = 1;
  int pclk_phase_ps = 0;

  // clocks
  always begin
    #0.435 clk = 1'b1;
    #0.435 clk = 1'b0;
  end

  initial begin
    void'($value$plusargs("pclk_phase_ps=%d", pclk_phase_ps));
    #(real'(pclk_phase_ps) / 1000.0);
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  pcc_top u_dut (
    .clk, .rst_n, .pclk, .presetn,
    .pix_valid, .pix_data, .pix_ready,
    .res_valid, .res_data, .res_ready,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .scan_in(16'd0), .scan_out
  );

  int failures = 0;

  task automatic fail(input string message);
    $error("%s", message);
    failures++;
  endtask

  // Table cells
  // Every pixel reads word 0 of its bank, in byte 0 or 1, so that pixels of
  // one beat in the same bank always share a word and never stall. The 16
  // cells carry the 16 class codes.
  function automatic logic [7:0] table_cell(input int bank, input int index);
    int code;
    code = 2 * bank + index;
    return {4'((7 * code + 3) % 16), 4'(code)};
  endfunction

  function automatic logic [31:0] random_pixel();
    logic [2:0] bank;
    logic       index;
    logic [7:0] red;
    logic [7:0] green;
    logic [7:0] blue;
    bank = 3'($urandom_range(0, 7));
    index = 1'($urandom_range(0, 1));
    red = {4'd0, bank[2], 3'($urandom)};
    green = {4'd0, bank[1], 3'($urandom)};
    blue = {3'd0, index, bank[0], 3'($urandom)};
    return {2'($urandom), 6'd0, blue, green, red};
  endfunction

  // Stream
  // The source offers a beat at every edge and changes it only once taken.
  // The sink's ready is high or, with ready_random set, drawn every cycle.
  bit        stream_on = 1'b1;
  bit        ready_random = 1'b0;
  bit        beat_taken = 1'b0;
  bit        result_taken = 1'b0;
  longint    class_counts [16];
  int        beats_since_rise = 0;
  int        results_since_rise = 0;

  always @(negedge clk) begin
    if (!pix_valid || beat_taken) begin
      pix_valid = stream_on;
      pix_data = {random_pixel(), random_pixel(), random_pixel(), random_pixel()};
    end
    res_ready = ready_random ? 1'($urandom_range(0, 1)) : 1'b1;
  end

  // Core reset watch
  // Edges are numbered from the fall of rst_n. pix_ready stays closed until
  // the bench starts to leave load mode, res_valid until the first beat after
  // the rise.
  bit core_watch = 1'b0;
  bit pix_closed = 1'b0;
  bit res_closed = 1'b0;
  int core_run = 0;
  int core_edge = 0;
  int early_beats = 0;
  int early_results = 0;
  int late_core_handshakes = 0;
  int pix_errors = 0;
  int res_errors = 0;

  // APB stream gap watch
  bit stream_watch = 1'b0;
  int beat_gap = 0;
  int result_gap = 0;
  int longest_gap = 0;

  always @(posedge clk) begin
    beat_taken = pix_valid && pix_ready === 1'b1;
    result_taken = res_valid === 1'b1 && res_ready;

    if (result_taken) begin
      if ($isunknown(res_data)) begin
        fail($sformatf("unknown res_data %h handed over at %0t", res_data, $realtime));
      end else begin
        for (int slot = 0; slot < 4; slot++) class_counts[res_data[8*slot +: 4]]++;
      end
    end
    if (rst_n) begin
      if (beat_taken) beats_since_rise++;
      if (result_taken) results_since_rise++;
    end

    if (core_watch) begin
      core_edge++;
      if (core_edge <= 2) begin
        if (beat_taken) early_beats++;
        if (result_taken) early_results++;
      end else begin
        if (!rst_n && (beat_taken || result_taken)) late_core_handshakes++;
        if (pix_closed && pix_ready !== 1'b0) begin
          if (pix_errors == 0)
            fail($sformatf("core reset %0d: pix_ready %b at clk edge %0d after rst_n fell%s", core_run,
                           pix_ready, core_edge, beat_taken ? ", beat taken" : ""));
          pix_errors++;
        end
        if (res_closed && res_valid !== 1'b0) begin
          if (res_errors == 0)
            fail($sformatf("core reset %0d: res_valid %b at clk edge %0d after rst_n fell%s", core_run,
                           res_valid, core_edge, result_taken ? ", result handed over" : ""));
          res_errors++;
        end
      end
      if (rst_n && beat_taken) res_closed = 1'b0;
      if (!pix_closed && !res_closed) core_watch = 1'b0;
    end

    if (stream_watch) begin
      beat_gap = beat_taken ? 0 : beat_gap + 1;
      result_gap = result_taken ? 0 : result_gap + 1;
      if (beat_gap > longest_gap) longest_gap = beat_gap;
      if (result_gap > longest_gap) longest_gap = result_gap;
    end
  end

  // APB reset watch
  // Edges are numbered from the fall of presetn and again from its rise.
  bit apb_watch = 1'b0;
  int apb_run = 0;
  int apb_fall_edge = 0;
  int apb_rise_edge = 0;
  int apb_end_fall_edge = 0;
  int apb_end_rise_edge = 0;
  int apb_errors = 0;
  int apb_early_ends = 0;
  int apb_late_ends = 0;

  always @(posedge pclk) begin
    if (apb_watch) begin
      automatic bit ended = apb_psel && apb_penable && apb_pready === 1'b1;
      if (!presetn) begin
        apb_fall_edge++;
        if (ended) apb_end_fall_edge = apb_fall_edge;
        if (apb_fall_edge <= 2) begin
          if (ended) apb_early_ends++;
        end else begin
          if (ended) apb_late_ends++;
          if (apb_pready !== 1'b0) begin
            if (apb_errors == 0)
              fail($sformatf("APB reset %0d: apb_pready %b at pclk edge %0d after presetn fell%s", apb_run,
                             apb_pready, apb_fall_edge, ended ? ", transfer ended" : ""));
            apb_errors++;
          end
        end
      end else begin
        apb_rise_edge++;
        if (ended) apb_end_rise_edge = apb_rise_edge;
        if (apb_rise_edge <= 3 && apb_pready !== 1'b0) begin
          if (apb_errors == 0)
            fail($sformatf("APB reset %0d: apb_pready %b at pclk edge %0d after presetn rose", apb_run,
                           apb_pready, apb_rise_edge));
          apb_errors++;
        end
      end
    end
  end

  // APB master
  // Signals change at falling edges of pclk, and a transfer ends at the rising
  // edge where apb_pready is high in an access cycle.
  event access_phase;
  bit   transfer_open = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int waited;
    waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    transfer_open = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    -> access_phase;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_LIMIT);
    read_data = apb_prdata;
    error = apb_pslverr;
    transfer_open = 1'b0;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB %s of 0x%03h got no apb_pready in %0d cycles", write ? "write" : "read",
                     address, APB_LIMIT));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("APB write of %h to 0x%03h ended with pslverr %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("APB read of 0x%03h ended with pslverr %b", address, error));
  endtask

  // Bring-up after a reset
  // Wait for the core to leave reset as STATUS shows it, clear
  // core_reset_seen, load the 16 cells and zone 0 of both coefficient macros
  // (all slots invalid, so every result is its table cell), leave load mode
  // and wait for the first beat.
  task automatic bring_up();
    logic [31:0] status;
    int tries;

    tries = 0;
    do begin
      apb_read(STATUS, status);
      tries++;
    end while (status[3] !== 1'b0 && tries < 20);
    if (status[3] !== 1'b0) fail($sformatf("core_in_reset still %b after the core reset", status[3]));

    tries = 0;
    do begin
      apb_write(STATUS, 32'h4);
      apb_read(STATUS, status);
      tries++;
    end while (status[2] !== 1'b0 && tries < 4);
    if (status[2] !== 1'b0) fail("core_reset_seen does not clear");
    if (status[0] !== 1'b1) fail($sformatf("the core left reset with load_mode %b", status[0]));

    for (int slice = 0; slice < 8; slice++) apb_write(SLICE0 + 12'(4 * slice), 32'd0);
    apb_write(COMMIT, 32'd8);
    apb_write(COMMIT, 32'd9);
    for (int bank = 0; bank < 8; bank++) begin
      apb_write(SLICE0, {16'd0, table_cell(bank, 1), table_cell(bank, 0)});
      apb_write(COMMIT, 32'(bank));
    end

    pix_closed = 1'b0;
    apb_write(MODE, 32'd0);

    tries = 0;
    while (beats_since_rise == 0 && tries < RESUME_LIMIT) begin
      @(posedge clk);
      tries++;
    end
    if (beats_since_rise == 0)
      fail($sformatf("no beat taken in %0d clk cycles after leaving load mode", RESUME_LIMIT));
  endtask

  // Core resets
  task automatic core_reset(input int run);
    int fall_ps;
    int before_beats;
    int before_results;

    core_run = run;
    ready_random = (run % 2) == 1;
    repeat ($urandom_range(40, 400)) @(posedge clk);
    if (results_since_rise == 0) fail($sformatf("core reset %0d: no result before the reset", run));

    fall_ps = $urandom_range(1, 869);
    #(real'(fall_ps) / 1000.0);
    before_beats = early_beats;
    before_results = early_results;
    pix_errors = 0;
    res_errors = 0;
    core_edge = 0;
    pix_closed = 1'b1;
    res_closed = 1'b1;
    core_watch = 1'b1;
    rst_n = 1'b0;

    fork
      repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
      repeat (APB_RESET_CYCLES + 1) @(posedge pclk);
    join
    @(posedge clk);
    #(real'($urandom_range(1, 869)) / 1000.0);
    beats_since_rise = 0;
    results_since_rise = 0;
    foreach (class_counts[code]) class_counts[code] = 0;
    rst_n = 1'b1;

    bring_up();
    $display("core reset %0d: fell %0d ps after a clk edge, res_ready %s, %0d beats and %0d results at edges 1 and 2",
             run, fall_ps, ready_random ? "random" : "high", early_beats - before_beats,
             early_results - before_results);
  endtask

  // APB resets
  // The reset falls at a random point of the first three and a half cycles of
  // the access phase, while the master keeps the transfer open. A command
  // ends at about the fifth edge of its access phase, so some transfers end
  // at edges 1 and 2 after the fall and the rest are cut.
  int ended_before_fall = 0;
  int served_after_rise = 0;
  int rise_end_edges [int];
  logic [31:0] floor_value = '0;

  task automatic apb_reset(input int run);
    string       name;
    bit          write;
    bit          command;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic        error;
    logic [31:0] status;
    int          fall_ps;
    bit          open_at_fall;

    apb_run = run;
    ready_random = $urandom_range(0, 1) == 1;
    command = 1'b1;
    data = $urandom;
    case (run % 8)
      0, 2, 4, 6: begin name = "FLOOR write"; write = 1'b1; address = FLOOR; end
      1: begin name = "FLOOR read"; write = 1'b0; address = FLOOR; end
      3: begin name = "SNAPSHOT"; write = 1'b1; address = SNAPSHOT; data[0] = 1'b0; end
      5: begin name = "SLICE write"; write = 1'b1; address = SLICE0 + 12'(4 * $urandom_range(0, 7)); end
      default: begin name = "STATUS read"; write = 1'b0; address = STATUS; command = 1'b0; end
    endcase
    if (address == FLOOR && write) data = data & 32'h00FF_0F07;
    fall_ps = $urandom_range(1, 34999);
    if (fall_ps % 10000 == 5000) fall_ps++;

    fork
      apb_transfer(write, address, data, read_data, error);
      begin
        @(access_phase);
        #(real'(fall_ps) / 1000.0);
        open_at_fall = transfer_open;
        apb_errors = 0;
        apb_fall_edge = 0;
        apb_rise_edge = 0;
        apb_end_fall_edge = 0;
        apb_end_rise_edge = 0;
        apb_watch = 1'b1;
        presetn = 1'b0;
        fork
          repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
          repeat (APB_RESET_CYCLES + 1) @(posedge pclk);
        join
        @(posedge pclk);
        #(real'($urandom_range(1, 9999)) / 1000.0);
        presetn = 1'b1;
      end
    join
    wait (apb_rise_edge >= 4);
    apb_watch = 1'b0;

    if (!open_at_fall) begin
      ended_before_fall++;
      if (error !== 1'b0) fail($sformatf("APB reset %0d: %s before the reset ended with pslverr", run, name));
      $display("APB reset %0d: %s, fell %0d ps into the access, after the transfer had ended", run, name, fall_ps);
    end else if (apb_end_rise_edge == 0) begin
      if (error !== 1'b0) fail($sformatf("APB reset %0d: %s ended with pslverr at edge %0d after the fall", run,
                                         name, apb_end_fall_edge));
      $display("APB reset %0d: %s, fell %0d ps into the access, ended at pclk edge %0d after the fall", run, name,
               fall_ps, apb_end_fall_edge);
    end else begin
      served_after_rise++;
      if (rise_end_edges.exists(apb_end_rise_edge)) rise_end_edges[apb_end_rise_edge]++;
      else rise_end_edges[apb_end_rise_edge] = 1;
      if (error !== command)
        fail($sformatf("APB reset %0d: %s served after the reset with pslverr %b, expected %b", run, name,
                       error, command));
      $display("APB reset %0d: %s, fell %0d ps into the access, ended at pclk edge %0d after the rise, pslverr %b",
               run, name, fall_ps, apb_end_rise_edge, error);
    end

    // core_reset_seen and the cut FLOOR write
    apb_read(STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("APB reset %0d: core_reset_seen %b after the APB reset", run, status[2]));
    if (status[0] !== 1'b0) fail($sformatf("APB reset %0d: load_mode %b after the APB reset", run, status[0]));
    apb_write(STATUS, 32'h4);
    if (address == FLOOR && write) begin
      apb_read(FLOOR, read_data);
      if (read_data === data) begin
        floor_value = data;
      end else if (read_data !== floor_value || (!open_at_fall || apb_end_rise_edge == 0)) begin
        fail($sformatf("APB reset %0d: FLOOR reads %h after writing %h over %h", run, read_data, data,
                       floor_value));
        floor_value = read_data;
      end
    end
  endtask

  // Counters
  // The stream stops and drains, so that the snapshot holds every result
  // handed over since the last core reset.
  task automatic check_counters();
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] count;
    longint      total;
    int          matched;

    stream_on = 1'b0;
    ready_random = 1'b0;
    repeat (300) @(posedge clk);
    if (pix_valid || res_valid !== 1'b0) fail("the stream did not drain");

    apb_write(SNAPSHOT, 32'd0);
    total = 0;
    matched = 0;
    for (int code = 0; code < 16; code++) begin
      apb_read(COUNT_LO0 + 12'(8 * code), low);
      apb_read(COUNT_LO0 + 12'(8 * code + 4), high);
      count = {high[15:0], low};
      total += class_counts[code];
      if (high[31:16] !== 16'd0) fail($sformatf("COUNT_HI%0d reads %h", code, high));
      if (count !== 48'(class_counts[code]))
        fail($sformatf("class %0d: counter %0d, %0d results handed over", code, count, class_counts[code]));
      else matched++;
    end
    $display("counters: %0d of 16 classes match, %0d results since the last core reset", matched, total);
    if (total == 0) fail("no result was counted");
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (class_counts[code]) class_counts[code] = 0;

    // power-on reset of both domains
    fork
      repeat (CORE_RESET_CYCLES + 1) @(posedge clk);
      repeat (APB_RESET_CYCLES + 1) @(posedge pclk);
    join
    @(negedge pclk) presetn = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    bring_up();

    for (int run = 1; run <= CORE_RESETS; run++) core_reset(run);
    $display("core resets: %0d, %0d beats and %0d results at edges 1 and 2, %0d handshakes at edge 3 or later",
             CORE_RESETS, early_beats, early_results, late_core_handshakes);

    stream_watch = 1'b1;
    for (int run = 1; run <= APB_RESETS; run++) apb_reset(run);
    stream_watch = 1'b0;
    $display("APB resets: %0d, %0d ended before the fall, %0d at edges 1 and 2, %0d at 3 or later, %0d after the rise",
             APB_RESETS, ended_before_fall, apb_early_ends, apb_late_ends, served_after_rise);
    foreach (rise_end_edges[edge_number])
      $display("  %0d ended at pclk edge %0d after the rise", rise_end_edges[edge_number], edge_number);
    $display("longest run of clk cycles without a beat or without a result during the APB resets: %0d", longest_gap);
    if (longest_gap > STREAM_GAP_LIMIT)
      fail($sformatf("the stream stopped for %0d cycles during the APB resets", longest_gap));
    if (apb_late_ends != 0)
      fail($sformatf("%0d transfers ended at edge 3 or later inside an APB reset", apb_late_ends));

    check_counters();

    if (failures == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
/* verilator lint_on ZERODLY */
