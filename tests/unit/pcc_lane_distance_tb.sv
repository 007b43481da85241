`timescale 1ns/1ps
// The lane's distance unit against slot_d2 and ellipsoid_confidence of the
// reference model, one item a cycle. Few random slots land a row sum on the
// clamp or d2 on a multiple of the limit, so directed items build the slot and
// pixel backwards from the row sums they need.
module pcc_lane_distance_tb;
  import pcc_model_pkg::*;

  localparam int RANDOM_ITEMS = 360000;
  localparam int SEGMENT = 1000;
  localparam int SHOWN = 8;

  typedef struct {
    slot_t slot;
    int    red;
    int    green;
    int    blue;
  } item_t;

  typedef struct {
    bit          candidate;
    logic [23:0] distance;
    logic [3:0]  code;
    logic [3:0]  confidence;
    int          index;
  } result_t;

  logic         clk = 1'b0;
  logic [9:2]   valid = '0;
  logic         fetched = 1'b0;
  logic [124:0] coefficient = '0;
  logic [7:0]   red = '0;
  logic [7:0]   green = '0;
  logic [7:0]   blue = '0;
  logic         candidate;
  logic [23:0]  distance;
  logic [3:0]   code;
  logic [3:0]   confidence;

  always #0.5 clk = ~clk;

  pcc_lane_distance dut (
    .clk         (clk),
    .scan_en     (1'b0),
    .valid       (valid),
    .fetched     (fetched),
    .coefficient (coefficient),
    .red         (red),
    .green       (green),
    .blue        (blue),
    .candidate   (candidate),
    .distance    (distance),
    .code        (code),
    .confidence  (confidence)
  );

  item_t   directed [$];
  result_t expected [$];
  int      errors = 0;
  int      checked = 0;
  int      issued = 0;
  int      held_items = 0;
  int      gap_cycles = 0;
  int      skipped = 0;
  int      generator_faults = 0;

  // random helpers
  function automatic int between(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic int random_factor();
    int width;
    int pick = between(0, 19);
    if (pick == 0) return -2048;
    if (pick == 1) return 2047;
    if (pick == 2) return 0;
    width = between(1, 12);
    return between(-(1 << (width - 1)), (1 << (width - 1)) - 1);
  endfunction

  function automatic int random_limit();
    int width;
    if (between(0, 19) == 0) return 0;
    width = between(1, 24);
    return between(0, (1 << width) - 1);
  endfunction

  function automatic longint isqrt(longint value);
    longint root = longint'($sqrt(real'(value)));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  function automatic int gcd(int a, int b);
    int rest;
    if (a < 0) a = -a;
    if (b < 0) b = -b;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // inverse of a modulo m, for m > 0 and gcd(a, m) = 1
  function automatic int inverse(int a, int m);
    int old_r = ((a % m) + m) % m;
    int r = m;
    int old_s = 1;
    int s = 0;
    int quotient;
    int swap;
    if (m == 1) return 0;
    while (r != 0) begin
      quotient = old_r / r;
      swap = r;
      r = old_r - quotient * r;
      old_r = swap;
      swap = s;
      s = old_s - quotient * s;
      old_s = swap;
    end
    return ((old_s % m) + m) % m;
  endfunction

  function automatic bit factor_ok(int value);
    return value >= -2048 && value <= 2047;
  endfunction

  // pixel and mean with a given difference
  function automatic void place(int difference, output int pixel, output int mean);
    int low = (difference < 0) ? -difference : 0;
    int high = (difference > 0) ? 255 - difference : 255;
    mean = between(low, high);
    pixel = mean + difference;
  endfunction

  function automatic slot_t random_slot();
    slot_t slot;
    slot.mean_r = between(0, 255);
    slot.mean_g = between(0, 255);
    slot.mean_b = between(0, 255);
    slot.u00 = random_factor();
    slot.u01 = random_factor();
    slot.u02 = random_factor();
    slot.u11 = random_factor();
    slot.u12 = random_factor();
    slot.u22 = random_factor();
    slot.limit = random_limit();
    slot.code = between(0, 15);
    slot.valid = between(0, 3) != 0;
    slot.spare = between(0, 7);
    return slot;
  endfunction

  function automatic int random_channel(int mean);
    case (between(0, 9))
      0: return mean;
      1, 2: return (mean + between(-4, 4)) & 255;
      default: return between(0, 255);
    endcase
  endfunction

  function automatic void add(slot_t slot, int r, int g, int b);
    item_t item;
    item.slot = slot;
    item.red = r;
    item.green = g;
    item.blue = b;
    directed.push_back(item);
  endfunction

  // Slot and pixel whose row sums are exactly t0, t1 and t2. Row 2 needs a
  // factor pair of t2, and rows 1 and 0 are then solved modulo a difference
  // that is coprime with the one already chosen.
  function automatic bit realize(int t0, int t1, int t2, int limit, output item_t item);
    int dr;
    int dg;
    int db = 0;
    int rest;
    int start;
    int tries;
    slot_t slot = random_slot();
    slot.limit = limit;
    item.slot = slot;

    if (t2 == 0) begin
      db = between(1, 255) * (between(0, 1) ? 1 : -1);
      slot.u22 = 0;
    end else begin
      start = between(1, 255);
      for (int step = 0; step < 255 && db == 0; step++) begin
        int candidate_db = (start + step) % 255 + 1;
        if (t2 % candidate_db == 0 && factor_ok(t2 / candidate_db) && factor_ok(-(t2 / candidate_db))) begin
          db = candidate_db;
        end
      end
      if (db == 0) return 0;
      if (between(0, 1)) db = -db;
      slot.u22 = t2 / db;
    end

    dg = 0;
    for (tries = 0; tries < 200 && dg == 0; tries++) begin
      int trial = between(1, 255) * (between(0, 1) ? 1 : -1);
      int modulus = (trial < 0) ? -trial : trial;
      int u12 = (((t1 % modulus) * inverse(db, modulus)) % modulus + modulus) % modulus;
      if (gcd(trial, db) == 1 && (t1 - u12 * db) % trial == 0 && factor_ok((t1 - u12 * db) / trial)) begin
        dg = trial;
        slot.u12 = u12;
        slot.u11 = (t1 - u12 * db) / trial;
      end
    end
    if (dg == 0) return 0;

    dr = 0;
    for (tries = 0; tries < 200 && dr == 0; tries++) begin
      int trial = between(1, 255) * (between(0, 1) ? 1 : -1);
      int modulus = (trial < 0) ? -trial : trial;
      int u02 = between(-64, 63);
      int u01;
      rest = t0 - u02 * db;
      u01 = ((rest % modulus) * inverse(dg, modulus)) % modulus;
      u01 = (u01 + modulus) % modulus;
      if (gcd(trial, dg) == 1 && (rest - u01 * dg) % trial == 0 && factor_ok((rest - u01 * dg) / trial)) begin
        dr = trial;
        slot.u02 = u02;
        slot.u01 = u01;
        slot.u00 = (rest - u01 * dg) / trial;
      end
    end
    if (dr == 0) return 0;

    place(dr, item.red, slot.mean_r);
    place(dg, item.green, slot.mean_g);
    place(db, item.blue, slot.mean_b);
    item.slot = slot;

    if (slot.u00 * dr + slot.u01 * dg + slot.u02 * db != t0 || slot.u11 * dg + slot.u12 * db != t1
        || slot.u22 * db != t2) begin
      return 0;
    end
    return 1;
  endfunction

  function automatic void add_sums(int t0, int t1, int t2, int limit);
    item_t item;
    if (realize(t0, t1, t2, limit, item)) begin
      directed.push_back(item);
    end else begin
      skipped++;
    end
  endfunction

  // Three scaled rows whose squares add up to d2, searched from the top
  function automatic bit split(longint d2, output int y [3]);
    for (longint first = (isqrt(d2) > 4095) ? 4095 : isqrt(d2); first * first * 3 >= d2 && first >= 0; first--) begin
      longint rest = d2 - first * first;
      longint second_top = isqrt(rest);
      if (second_top > first) continue;
      for (longint second = second_top; second * second * 2 >= rest && second >= 0; second--) begin
        longint third = isqrt(rest - second * second);
        if (third * third == rest - second * second) begin
          y[0] = int'(first);
          y[1] = int'(second);
          y[2] = int'(third);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // An item whose d2 is exactly the given value, before saturation
  function automatic void add_distance(longint d2, int limit);
    int y [3];
    int order;
    int sums [3];
    item_t item;
    if (!split(d2, y)) begin
      skipped++;
      return;
    end
    for (int attempt = 0; attempt < 24; attempt++) begin
      order = between(0, 2);
      for (int row = 0; row < 3; row++) begin
        int scaled = y[(row + order) % 3];
        if (between(0, 1)) scaled = -scaled;
        sums[row] = 16 * scaled + between(0, 15);
      end
      if (realize(sums[0], sums[1], sums[2], limit, item)) begin
        directed.push_back(item);
        return;
      end
    end
    skipped++;
  endfunction

  // directed items
  function automatic void build_directed();
    slot_t slot;
    int r;
    int g;
    int b;
    int sums [3];
    int residue [6];
    int difference [3];
    int factor [6];
    int spread;

    // extreme differences on each channel
    for (int channel = 0; channel < 3; channel++) begin
      for (int sign = 0; sign < 2; sign++) begin
        for (int repeat_index = 0; repeat_index < 64; repeat_index++) begin
          slot = random_slot();
          r = random_channel(slot.mean_r);
          g = random_channel(slot.mean_g);
          b = random_channel(slot.mean_b);
          case (channel)
            0: begin slot.mean_r = sign ? 0 : 255; r = sign ? 255 : 0; end
            1: begin slot.mean_g = sign ? 0 : 255; g = sign ? 255 : 0; end
            default: begin slot.mean_b = sign ? 0 : 255; b = sign ? 255 : 0; end
          endcase
          add(slot, r, g, b);
        end
      end
    end

    // extreme factors in each position, also against extreme differences
    for (int position = 0; position < 6; position++) begin
      for (int sign = 0; sign < 2; sign++) begin
        for (int repeat_index = 0; repeat_index < 128; repeat_index++) begin
          slot = random_slot();
          if (repeat_index % 2 == 0) begin
            slot.u00 = 0;
            slot.u01 = 0;
            slot.u02 = 0;
            slot.u11 = 0;
            slot.u12 = 0;
            slot.u22 = 0;
          end
          case (position)
            0: slot.u00 = sign ? 2047 : -2048;
            1: slot.u01 = sign ? 2047 : -2048;
            2: slot.u02 = sign ? 2047 : -2048;
            3: slot.u11 = sign ? 2047 : -2048;
            4: slot.u12 = sign ? 2047 : -2048;
            default: slot.u22 = sign ? 2047 : -2048;
          endcase
          r = random_channel(slot.mean_r);
          g = random_channel(slot.mean_g);
          b = random_channel(slot.mean_b);
          if (repeat_index % 4 < 2) begin
            place(repeat_index % 8 < 4 ? 255 : -255, r, slot.mean_r);
            place(repeat_index % 8 < 4 ? -255 : 255, g, slot.mean_g);
            place(repeat_index % 16 < 8 ? 255 : -255, b, slot.mean_b);
          end
          add(slot, r, g, b);
        end
      end
    end

    // Low four bits of every product, all 4096 patterns of row 0 and with them
    // all of rows 1 and 2, so that each carry-save pattern reaches the scale.
    for (int pattern = 0; pattern < 4096 * 6; pattern++) begin
      residue[0] = pattern % 16;
      residue[1] = (pattern / 16) % 16;
      residue[2] = (pattern / 256) % 16;
      residue[3] = pattern % 16;
      residue[4] = (pattern / 16) % 16;
      residue[5] = (pattern / 256) % 16;
      spread = (pattern / 4096 < 3) ? 64 : 8;
      for (int channel = 0; channel < 3; channel++) begin
        difference[channel] = 2 * between(0, 127) + 1;
        if (between(0, 1)) difference[channel] = -difference[channel];
      end
      factor[0] = residue[0] * inverse(difference[0], 16);
      factor[1] = residue[1] * inverse(difference[1], 16);
      factor[2] = residue[2] * inverse(difference[2], 16);
      factor[3] = residue[3] * inverse(difference[1], 16);
      factor[4] = residue[4] * inverse(difference[2], 16);
      factor[5] = residue[5] * inverse(difference[2], 16);
      for (int position = 0; position < 6; position++) begin
        factor[position] = factor[position] % 16 + 16 * between(-spread, spread - 1);
      end
      slot = random_slot();
      slot.u00 = factor[0];
      slot.u01 = factor[1];
      slot.u02 = factor[2];
      slot.u11 = factor[3];
      slot.u12 = factor[4];
      slot.u22 = factor[5];
      place(difference[0], r, slot.mean_r);
      place(difference[1], g, slot.mean_g);
      place(difference[2], b, slot.mean_b);
      add(slot, r, g, b);
    end

    // Row sums around the clamp, 16*4095 = 65520 and its negative, in each row
    for (int row = 0; row < 3; row++) begin
      for (int offset = -40; offset <= 40; offset++) begin
        for (int sign = 0; sign < 2; sign++) begin
          for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
            for (int other = 0; other < 3; other++) sums[other] = between(-2000, 2000);
            sums[row] = sign ? 65536 + offset : -65536 + offset;
            add_sums(sums[0], sums[1], sums[2], random_limit());
          end
        end
      end
    end

    // d2 around the saturation and the carries into bits 24 and 25
    for (int offset = -64; offset <= 64; offset++) begin
      add_distance(longint'(16777215 + offset), random_limit());
      add_distance(longint'(16777215 + offset), 16777215);
      add_distance(longint'(33554432 + offset), random_limit());
      add_distance(longint'(50307075 - 64 + offset), random_limit());
    end
    for (int repeat_index = 0; repeat_index < 256; repeat_index++) begin
      add_sums(65520 + between(0, 10000), -65520 - between(0, 10000), 65535, 16777215);
      add_sums(between(65536, 500000), between(-500000, -65536), -65520, random_limit());
    end

    // d2 at each j*limit/16, one below and one above, for limits that are
    // multiples of 16 and for others
    for (int repeat_index = 0; repeat_index < 160; repeat_index++) begin
      int limit;
      int width = between(4, 24);
      limit = between(1, (1 << width) - 1);
      if (repeat_index % 2 == 0) limit = limit & ~15;
      if (limit == 0) limit = 16;
      for (int j = 1; j <= 16; j++) begin
        longint boundary = (longint'(j) * limit + 15) / 16;
        for (longint d2 = boundary - 1; d2 <= boundary + 1; d2++) begin
          if (d2 >= 0) add_distance(d2, limit);
        end
      end
    end

    // limit 0, near and at the mean
    for (int repeat_index = 0; repeat_index < 256; repeat_index++) begin
      slot = random_slot();
      slot.limit = 0;
      r = (repeat_index % 2 == 0) ? slot.mean_r : random_channel(slot.mean_r);
      g = (repeat_index % 2 == 0) ? slot.mean_g : random_channel(slot.mean_g);
      b = (repeat_index % 2 == 0) ? slot.mean_b : random_channel(slot.mean_b);
      add(slot, r, g, b);
      add_distance(longint'(repeat_index % 8), 0);
    end

    // invalid slots that are in range
    for (int repeat_index = 0; repeat_index < 512; repeat_index++) begin
      slot = random_slot();
      slot.valid = 0;
      slot.limit = 16777215 - between(0, 255);
      add(slot, random_channel(slot.mean_r), random_channel(slot.mean_g), random_channel(slot.mean_b));
    end
  endfunction

  // expected outputs
  function automatic result_t score(slot_t slot, int r, int g, int b, int index);
    result_t result;
    int d2 = slot_d2(slot, r, g, b);
    result.candidate = slot.valid && d2 <= slot.limit;
    result.distance = 24'(d2);
    result.code = 4'(slot.code);
    result.confidence = 4'(ellipsoid_confidence(d2, slot.limit));
    result.index = index;
    return result;
  endfunction

  // stream driver
  logic [127:0] word;
  slot_t        held;
  bit           have_held = 0;
  item_t        pending;
  bit           pending_valid = 0;
  result_t      previous;
  bit           have_previous = 0;

  task automatic compare(result_t want);
    bit wrong;
    wrong = candidate !== want.candidate || distance !== want.distance || code !== want.code
            || confidence !== want.confidence;
    checked++;
    if (wrong) begin
      errors++;
      if (errors <= SHOWN) begin
        $error("mismatch at item %0d: candidate %b distance %0d code %0d confidence %0d, expected %b %0d %0d %0d",
               want.index, candidate, distance, code, confidence,
               want.candidate, want.distance, want.code, want.confidence);
      end else begin
        $error("mismatch at item %0d", want.index);
      end
    end
  endtask

  // One cycle: check the output of the item that left stage 9, present the
  // stage 3 pixel, then put the next item or a gap into stage 2.
  task automatic cycle(bit issue, bit reuse, item_t item);
    @(negedge clk);

    if (valid[9]) begin
      compare(expected.pop_front());
      previous.candidate = candidate;
      previous.distance = distance;
      previous.code = code;
      previous.confidence = confidence;
      have_previous = 1;
    end else if (have_previous) begin
      if (candidate !== previous.candidate || distance !== previous.distance || code !== previous.code
          || confidence !== previous.confidence) begin
        errors++;
        $error("mismatch: outputs changed in a gap after item %0d", issued);
      end
    end

    valid[9:3] = valid[8:2];
    if (pending_valid) begin
      red = 8'(pending.red);
      green = 8'(pending.green);
      blue = 8'(pending.blue);
    end else begin
      red = 8'($urandom);
      green = 8'($urandom);
      blue = 8'($urandom);
    end
    pending_valid = 0;

    coefficient = {$urandom, $urandom, $urandom, $urandom};
    fetched = 1'($urandom);
    if (issue) begin
      if (!reuse || !have_held) begin
        word = pack_slot(item.slot);
        held = unpack_slot(word);
        have_held = 1;
        coefficient = word[124:0];
        fetched = 1'b1;
      end else begin
        fetched = 1'b0;
        held_items++;
      end
      expected.push_back(score(held, item.red, item.green, item.blue, issued));
      pending = item;
      pending_valid = 1;
      issued++;
    end else begin
      gap_cycles++;
    end
    valid[2] = issue;
  endtask

  function automatic item_t random_item(slot_t slot);
    item_t item;
    item.slot = slot;
    item.red = random_channel(slot.mean_r);
    item.green = random_channel(slot.mean_g);
    item.blue = random_channel(slot.mean_b);
    return item;
  endfunction

  item_t none;

  initial begin
    int gap_percent;
    int reuse_percent;
    slot_t slot;
    item_t item;

    build_directed();
    $display("%0d directed items, %0d targets out of reach", directed.size(), skipped);
    repeat (4) cycle(0, 0, none);

    // directed, pipeline full
    foreach (directed[index]) cycle(1, 0, directed[index]);

    // directed again with gaps
    foreach (directed[index]) begin
      while (between(0, 3) == 0) cycle(0, 0, none);
      cycle(1, 0, directed[index]);
    end

    // Random segments: some full, some with gaps, and some that hold the
    // coefficient word over several pixels, as a zone's reuse does.
    for (int segment = 0; segment < RANDOM_ITEMS / SEGMENT; segment++) begin
      gap_percent = (segment % 4 == 1) ? 10 : (segment % 4 == 3) ? 50 : 0;
      reuse_percent = (segment % 3 == 0) ? 0 : (segment % 3 == 1) ? 50 : 90;
      for (int count = 0; count < SEGMENT; count++) begin
        slot = random_slot();
        item = random_item(slot);
        if (between(0, 2) == 0) begin
          item.slot.limit = 16 * slot_d2(unpack_slot(pack_slot(slot)), item.red, item.green, item.blue) / between(1, 32);
          if (item.slot.limit > 16777215) item.slot.limit = 16777215;
        end
        while (between(0, 99) < gap_percent) cycle(0, 0, none);
        cycle(1, between(0, 99) < reuse_percent, item);
      end
    end

    repeat (10) cycle(0, 0, none);

    if (expected.size() != 0) begin
      errors++;
      $error("mismatch: %0d items never left the unit", expected.size());
    end
    if (checked != issued) begin
      errors++;
      $error("mismatch: %0d items issued, %0d checked", issued, checked);
    end
    $display("%0d items checked (%0d on a held word), %0d gap cycles, %0d mismatches",
             checked, held_items, gap_cycles, errors);
    if (errors == 0 && checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
