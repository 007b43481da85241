// Stimulus for the testbench: random numbers, class ellipsoids, a trained table
// and a product-image sequence on the belt
package pcc_scene_pkg;

  import pcc_model_pkg::*;

  // Small generator of our own, so that both simulators see the same sequence
  class pcc_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
      if (state == 0) state = 32'h1234_5678;
      void'(next());
    endfunction

    function bit [31:0] next();
      /* verilator no_inline_task */
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    // Uniform in lo..hi, both included
    function int range(int lo, int hi);
      /* verilator no_inline_task */
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      /* verilator no_inline_task */
      return range(0, 99) < percent;
    endfunction

    // Roughly normal, zero mean, unit deviation (sum of four uniforms)
    function real normal();
      /* verilator no_inline_task */
      real sum = 0.0;
      for (int i = 0; i < 4; i++) sum += real'(next() % 65536) / 65536.0;
      return (sum - 2.0) * 1.7320508;
    endfunction
  endclass

  function automatic int clamp_byte(real value);
    /* verilator no_inline_task */
    int result = int'(value);
    if (result < 0) result = 0;
    if (result > 255) result = 255;
    return result;
  endfunction

  // Classes on the belt. Tomato, leaf, PET and straw are the lanes' ellipsoids,
  // the others are known to the table alone.
  localparam int CODE_UNKNOWN = 0;
  localparam int CODE_BELT    = 1;
  localparam int CODE_TOMATO  = 2;
  localparam int CODE_LEAF    = 3;
  localparam int CODE_PET     = 5;
  localparam int CODE_STRAW   = 6;
  localparam int CODE_STONE   = 9;

  // Ellipsoid of slot k at the middle of the belt
  function automatic slot_t base_slot(int k);
    /* verilator no_inline_task */
    slot_t slot;
    slot.valid = 1;
    slot.spare = 0;
    case (k)
      0: slot = '{mean_r: 186, mean_g: 56, mean_b: 42, u00: 18, u01: -7, u02: 0, u11: 25, u12: -6, u22: 27,
                  limit: 12*256, code: CODE_TOMATO, valid: 1, spare: 0};
      1: slot = '{mean_r: 74, mean_g: 140, mean_b: 56, u00: 22, u01: 9, u02: -3, u11: 17, u12: -5, u22: 24,
                  limit: 10*256, code: CODE_LEAF, valid: 1, spare: 0};
      2: slot = '{mean_r: 70, mean_g: 116, mean_b: 196, u00: 24, u01: 0, u02: -8, u11: 21, u12: -6, u22: 16,
                  limit: 11*256, code: CODE_PET, valid: 1, spare: 5};
      default: slot = '{mean_r: 204, mean_g: 182, mean_b: 96, u00: 20, u01: -6, u02: 0, u11: 22, u12: -4, u22: 18,
                         limit: 11*256, code: CODE_STRAW, valid: 1, spare: 2};
    endcase
    return slot;
  endfunction

  // Lighting falls off towards both belt edges in eight bands of zones
  function automatic real zone_gain(int zone);
    /* verilator no_inline_task */
    int band = zone / 8;
    real offset = real'(band) - 3.5;
    return 1.0 - 0.006 * offset * offset;
  endfunction

  function automatic slot_t zone_slot(int k, int zone);
    /* verilator no_inline_task */
    slot_t slot = base_slot(k);
    real gain = zone_gain(zone);
    if (k < 4) begin
      slot.mean_r = clamp_byte(real'(slot.mean_r) * gain);
      slot.mean_g = clamp_byte(real'(slot.mean_g) * gain);
      slot.mean_b = clamp_byte(real'(slot.mean_b) * gain);
    end
    return slot;
  endfunction

  function automatic logic [255:0] zone_coef_word(int macro, int zone);
    /* verilator no_inline_task */
    return {pack_slot(zone_slot(2*macro+1, zone)), pack_slot(zone_slot(2*macro, zone))};
  endfunction

  // Colour of the table-only classes
  function automatic void plain_color(int code, output int r, output int g, output int b);
    /* verilator no_inline_task */
    case (code)
      CODE_BELT: begin r = 44; g = 50; b = 48; end
      default: begin r = 132; g = 124; b = 114; end
    endcase
  endfunction

  // Trained table cell for the centre of cell (qr, qg, qb). The ellipsoids are
  // taken at mid-belt and widened, the other classes by distance.
  function automatic logic [7:0] trained_cell(int qr, int qg, int qb);
    /* verilator no_inline_task */
    int r = 8 * qr + 4;
    int g = 8 * qg + 4;
    int b = 8 * qb + 4;
    int best_code = CODE_UNKNOWN;
    real best_score = 1.0e9;
    real score;
    int confidence = 0;
    int codes [2] = '{CODE_BELT, CODE_STONE};
    for (int k = 0; k < 4; k++) begin
      slot_t slot = base_slot(k);
      score = real'(slot_d2(slot, r, g, b)) / real'(2 * slot.limit);
      if (score < best_score) begin
        best_score = score;
        best_code = slot.code;
      end
    end
    for (int i = 0; i < 2; i++) begin
      int pr;
      int pg;
      int pb;
      real distance;
      plain_color(codes[i], pr, pg, pb);
      distance = real'((r - pr) * (r - pr) + (g - pg) * (g - pg) + (b - pb) * (b - pb));
      score = distance / (36.0 * 36.0);
      if (score < best_score) begin
        best_score = score;
        best_code = codes[i];
      end
    end
    if (best_score > 1.0) return 8'h00;
    confidence = int'(15.0 * (1.0 - best_score));
    if (confidence < 1) confidence = 1;
    return {4'(confidence), 4'(best_code)};
  endfunction

  function automatic logic [127:0] trained_word(int bank, int word);
    /* verilator no_inline_task */
    logic [127:0] bits;
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      int r;
      int g;
      int b;
      cell_color(bank, word, byte_index, r, g, b);
      bits[8*byte_index +: 8] = trained_cell(r / 8, g / 8, b / 8);
    end
    return bits;
  endfunction

  // Colour of one sample of a class, before sensor noise
  function automatic void class_sample(pcc_random rng, int code, int zone, real spread,
                                       output real r, output real g, output real b);
    int k = -1;
    if (code == CODE_TOMATO) k = 0;
    if (code == CODE_LEAF) k = 1;
    if (code == CODE_PET) k = 2;
    if (code == CODE_STRAW) k = 3;
    if (k >= 0) begin
      // solve U (x - mean) = z, with U upper triangular in units of 1/256
      slot_t slot = zone_slot(k, zone);
      real z0 = spread * rng.normal();
      real z1 = spread * rng.normal();
      real z2 = spread * rng.normal();
      real db = z2 * 256.0 / real'(slot.u22);
      real dg = (z1 * 256.0 - real'(slot.u12) * db) / real'(slot.u11);
      real dr = (z0 * 256.0 - real'(slot.u01) * dg - real'(slot.u02) * db) / real'(slot.u00);
      r = real'(slot.mean_r) + dr;
      g = real'(slot.mean_g) + dg;
      b = real'(slot.mean_b) + db;
    end else begin
      int pr;
      int pg;
      int pb;
      real gain = zone_gain(zone);
      plain_color(code, pr, pg, pb);
      r = real'(pr) * gain + 3.0 * spread * rng.normal();
      g = real'(pg) * gain + 3.0 * spread * rng.normal();
      b = real'(pb) * gain + 3.0 * spread * rng.normal();
    end
  endfunction

  // One object on the belt, an ellipse in pixels and lines
  typedef struct {
    int  code;
    real center_x;
    real center_y;
    real radius_x;
    real radius_y;
    real base_r;
    real base_g;
    real base_b;
  } belt_object_t;

  // Product-image sequence: lines of WIDTH pixels with 64 zones across the belt,
  // four neighbouring pixels to a beat
  class pcc_scene;
    int width;
    int lines;
    logic [127:0] beats [$];
    belt_object_t objects [$];
    pcc_random rng;

    function new(int unsigned seed, int width_pixels, int line_count);
      rng = new(seed);
      width = width_pixels;
      lines = line_count;
    endfunction

    function void place_objects(int count);
      /* verilator no_inline_task */
      int codes [5] = '{CODE_TOMATO, CODE_LEAF, CODE_PET, CODE_STRAW, CODE_STONE};
      for (int i = 0; i < count; i++) begin
        belt_object_t item;
        item.code = codes[rng.range(0, 4)];
        item.center_x = real'(rng.range(0, width - 1));
        item.center_y = real'(rng.range(-8, lines + 8));
        item.radius_x = real'(rng.range(6, 40));
        item.radius_y = real'(rng.range(3, 14));
        class_sample(rng, item.code, int'(item.center_x) * 64 / width, 0.6, item.base_r, item.base_g, item.base_b);
        objects.push_back(item);
      end
    endfunction

    function logic [31:0] pixel_at(int x, int y, input int active [$]);
      /* verilator no_inline_task */
      int zone = x * 64 / width;
      int pb;
      int pg;
      int pr;
      real r;
      real g;
      real b;
      real weight = 0.0;
      int hit = -1;
      plain_color(CODE_BELT, pr, pg, pb);
      r = real'(pr) * zone_gain(zone);
      g = real'(pg) * zone_gain(zone);
      b = real'(pb) * zone_gain(zone);
      foreach (active[i]) begin
        belt_object_t item = objects[active[i]];
        real dx = (real'(x) - item.center_x) / item.radius_x;
        real dy = (real'(y) - item.center_y) / item.radius_y;
        real depth = 1.0 - (dx * dx + dy * dy);
        if (depth > 0.0) begin
          hit = active[i];
          // soft edge over about one pixel
          weight = depth * item.radius_x;
          if (weight > 1.0) weight = 1.0;
        end
      end
      if (hit >= 0) begin
        real tr;
        real tg;
        real tb;
        class_sample(rng, objects[hit].code, zone, 0.5, tr, tg, tb);
        tr = 0.5 * (tr + objects[hit].base_r);
        tg = 0.5 * (tg + objects[hit].base_g);
        tb = 0.5 * (tb + objects[hit].base_b);
        r = weight * tr + (1.0 - weight) * r;
        g = weight * tg + (1.0 - weight) * g;
        b = weight * tb + (1.0 - weight) * b;
      end

      // sensor noise
      r += 1.5 * rng.normal();
      g += 1.5 * rng.normal();
      b += 1.5 * rng.normal();
      return make_pixel(clamp_byte(r), clamp_byte(g), clamp_byte(b), zone, rng.range(0, 3));
    endfunction

    function void build();
      /* verilator no_inline_task */
      place_objects(width * lines / 1800);
      for (int y = 0; y < lines; y++) begin
        int active [$];
        foreach (objects[i]) begin
          if (real'(y) > objects[i].center_y - objects[i].radius_y && real'(y) < objects[i].center_y + objects[i].radius_y) begin
            active.push_back(i);
          end
        end
        for (int x = 0; x < width; x += 4) begin
          logic [127:0] beat;
          for (int slot = 0; slot < 4; slot++) beat[32*slot +: 32] = pixel_at(x + slot, y, active);
          beats.push_back(beat);
        end
      end
    endfunction
  endclass

endpackage
