// Reference model of the classification engine, as seen at its ports and registers.
// Functions carry Verilator's no_inline_task so that it does not copy them into
// every caller, which made the bench take the better part of an hour to build.
package pcc_model_pkg;

  localparam int CLASSES = 4;
  localparam logic [31:0] ID_VALUE = {28'h5043431, 4'(CLASSES)};

  // register offsets
  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_MODE     = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam logic [11:0] ADDR_COMMIT   = 12'h010;
  localparam logic [11:0] ADDR_READ_SEL = 12'h014;
  localparam logic [11:0] ADDR_FLOOR    = 12'h018;
  localparam logic [11:0] ADDR_SLICE    = 12'h020;
  localparam logic [11:0] ADDR_READ     = 12'h040;
  localparam logic [11:0] ADDR_COUNT    = 12'h100;

  localparam logic [31:0] READ_SEL_MASK = 32'h0003_FF0F;
  localparam logic [31:0] FLOOR_MASK    = 32'h00FF_0F0F;
  localparam logic [31:0] FLOOR_FIELDS  = 32'h0000_0F0F;
  localparam logic [31:0] REMAP_FIELDS  = 32'h00FF_0000;
  localparam longint unsigned COUNT_MASK = (64'd1 << 48) - 1;

  // register kinds
  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_STATUS,
    REG_MODE,
    REG_SNAPSHOT,
    REG_COMMIT,
    REG_READ_SEL,
    REG_FLOOR,
    REG_SLICE,
    REG_READ,
    REG_COUNT_LO,
    REG_COUNT_HI
  } reg_kind_t;

  typedef struct {
    reg_kind_t kind;
    int        index;
  } reg_decode_t;

  typedef struct {
    bit          error;
    bit          command;
    logic [31:0] rdata;
    logic [31:0] mask;
  } apb_expect_t;

  // One ellipsoid slot as numbers
  typedef struct {
    int mean_r;
    int mean_g;
    int mean_b;
    int u00;
    int u01;
    int u02;
    int u11;
    int u12;
    int u22;
    int limit;
    int code;
    bit valid;
    int spare;
  } slot_t;

  // Pixel fields
  function automatic int pixel_r(logic [31:0] pixel);
    /* verilator no_inline_task */
    return int'(pixel[7:0]);
  endfunction

  function automatic int pixel_g(logic [31:0] pixel);
    /* verilator no_inline_task */
    return int'(pixel[15:8]);
  endfunction

  function automatic int pixel_b(logic [31:0] pixel);
    /* verilator no_inline_task */
    return int'(pixel[23:16]);
  endfunction

  function automatic int pixel_zone(logic [31:0] pixel);
    /* verilator no_inline_task */
    return int'(pixel[29:24]);
  endfunction

  function automatic logic [31:0] make_pixel(int r, int g, int b, int zone, int spare = 0);
    /* verilator no_inline_task */
    return {2'(spare), 6'(zone), 8'(b), 8'(g), 8'(r)};
  endfunction

  // Table address of a pixel
  function automatic int table_bank(logic [31:0] pixel);
    /* verilator no_inline_task */
    logic [4:0] qr = pixel[7:3];
    logic [4:0] qg = pixel[15:11];
    logic [4:0] qb = pixel[23:19];
    return 4 * int'(qr[0]) + 2 * int'(qg[0]) + int'(qb[0]);
  endfunction

  function automatic int table_word(logic [31:0] pixel);
    /* verilator no_inline_task */
    logic [4:0] qr = pixel[7:3];
    logic [4:0] qg = pixel[15:11];
    return 16 * int'(qr[4:1]) + int'(qg[4:1]);
  endfunction

  function automatic int table_byte(logic [31:0] pixel);
    /* verilator no_inline_task */
    logic [4:0] qb = pixel[23:19];
    return int'(qb[4:1]);
  endfunction

  // Colour at the low corner of a cell_value, from bank, word and byte
  function automatic void cell_color(int bank, int word, int byte_index, output int r, output int g, output int b);
    /* verilator no_inline_task */
    int qr = 2 * (word / 16) + (bank / 4) % 2;
    int qg = 2 * (word % 16) + (bank / 2) % 2;
    int qb = 2 * byte_index + bank % 2;
    r = 8 * qr;
    g = 8 * qg;
    b = 8 * qb;
  endfunction

  // Coefficient slot packing
  function automatic logic [127:0] pack_slot(slot_t slot);
    /* verilator no_inline_task */
    logic [127:0] bits = '0;
    bits[7:0]     = 8'(slot.mean_r);
    bits[15:8]    = 8'(slot.mean_g);
    bits[23:16]   = 8'(slot.mean_b);
    bits[35:24]   = 12'(slot.u00);
    bits[47:36]   = 12'(slot.u01);
    bits[59:48]   = 12'(slot.u02);
    bits[71:60]   = 12'(slot.u11);
    bits[83:72]   = 12'(slot.u12);
    bits[95:84]   = 12'(slot.u22);
    bits[119:96]  = 24'(slot.limit);
    bits[123:120] = 4'(slot.code);
    bits[124]     = slot.valid;
    bits[127:125] = 3'(slot.spare);
    return bits;
  endfunction

  function automatic slot_t unpack_slot(logic [127:0] bits);
    /* verilator no_inline_task */
    slot_t slot;
    slot.mean_r = int'(bits[7:0]);
    slot.mean_g = int'(bits[15:8]);
    slot.mean_b = int'(bits[23:16]);
    slot.u00    = int'($signed(bits[35:24]));
    slot.u01    = int'($signed(bits[47:36]));
    slot.u02    = int'($signed(bits[59:48]));
    slot.u11    = int'($signed(bits[71:60]));
    slot.u12    = int'($signed(bits[83:72]));
    slot.u22    = int'($signed(bits[95:84]));
    slot.limit  = int'(bits[119:96]);
    slot.code   = int'(bits[123:120]);
    slot.valid  = bits[124];
    slot.spare  = int'(bits[127:125]);
    return slot;
  endfunction

  // Squared distance of a pixel to one slot, in 1/256 units
  function automatic int slot_d2(slot_t slot, int r, int g, int b);
    /* verilator no_inline_task */
    int dr = r - slot.mean_r;
    int dg = g - slot.mean_g;
    int db = b - slot.mean_b;
    int s [3];
    longint y;
    longint sum = 0;
    s[0] = slot.u00 * dr + slot.u01 * dg + slot.u02 * db;
    s[1] = slot.u11 * dg + slot.u12 * db;
    s[2] = slot.u22 * db;
    for (int i = 0; i < 3; i++) begin
      y = longint'(s[i] >>> 4);
      if (y > 4095) y = 4095;
      if (y < -4095) y = -4095;
      sum += y * y;
    end
    if (sum > 16777215) sum = 16777215;
    return int'(sum);
  endfunction

  // Ellipsoid confidence by the j*limit rule
  function automatic int ellipsoid_confidence(int d2, int limit);
    /* verilator no_inline_task */
    int steps = 0;
    for (int j = 1; j <= 16; j++) begin
      if (longint'(j) * longint'(limit) <= 16 * longint'(d2)) steps++;
    end
    return (steps > 15) ? 0 : 15 - steps;
  endfunction

  // Result of one pixel from its table cell_value and its zone's 512-bit coefficient word
  function automatic logic [7:0] classify(logic [31:0] pixel, logic [7:0] cell_value, logic [511:0] coef);
    /* verilator no_inline_task */
    int r = pixel_r(pixel);
    int g = pixel_g(pixel);
    int b = pixel_b(pixel);
    int best = -1;
    int best_d2 = 0;
    int best_code = 0;
    int best_limit = 0;
    int confidence;
    for (int k = 0; k < CLASSES; k++) begin
      slot_t slot = unpack_slot(coef[128*k +: 128]);
      int d2 = slot_d2(slot, r, g, b);
      if (slot.valid && d2 <= slot.limit && (best < 0 || d2 < best_d2)) begin
        best = k;
        best_d2 = d2;
        best_code = slot.code;
        best_limit = slot.limit;
      end
    end
    if (best < 0) return cell_value;
    confidence = ellipsoid_confidence(best_d2, best_limit);
    if (int'(cell_value[3:0]) == best_code) begin
      confidence += int'(cell_value[7:4]) / 2;
      if (confidence > 15) confidence = 15;
    end
    return {4'(confidence), 4'(best_code)};
  endfunction

  // Confidence floor and class remap on the four results of a beat. The FLOOR
  // word holds the floor in bits 3:0, the replacement class in bits 11:8, and
  // the remap's from and to classes in bits 19:16 and 23:20. A replaced result
  // is never remapped.
  function automatic logic [31:0] apply_floor(logic [31:0] results, logic [31:0] floor_word);
    /* verilator no_inline_task */
    logic [31:0] judged = results;
    for (int slot = 0; slot < 4; slot++) begin
      if (results[8*slot+4 +: 4] < floor_word[3:0]) judged[8*slot +: 8] = {4'b0, floor_word[11:8]};
      else if (results[8*slot +: 4] == floor_word[19:16]) judged[8*slot +: 4] = floor_word[23:20];
    end
    return judged;
  endfunction

  // Address decode of the register map
  function automatic reg_decode_t decode(logic [11:0] addr);
    /* verilator no_inline_task */
    reg_decode_t result;
    int word = int'(addr[11:2]);
    result.kind = REG_NONE;
    result.index = 0;
    if (word == 0) result.kind = REG_ID;
    else if (word == 1) result.kind = REG_STATUS;
    else if (word == 2) result.kind = REG_MODE;
    else if (word == 3) result.kind = REG_SNAPSHOT;
    else if (word == 4) result.kind = REG_COMMIT;
    else if (word == 5) result.kind = REG_READ_SEL;
    else if (word == 6) result.kind = REG_FLOOR;
    else if (word >= 8 && word < 16) begin
      result.kind = REG_SLICE;
      result.index = word - 8;
    end else if (word >= 16 && word < 24) begin
      result.kind = REG_READ;
      result.index = word - 16;
    end else if (word >= 64 && word < 96) begin
      result.kind = (word % 2 == 0) ? REG_COUNT_LO : REG_COUNT_HI;
      result.index = (word - 64) / 2;
    end
    return result;
  endfunction

  // The engine as seen by software and by the result stream
  class pcc_model;

    logic [127:0] table_words [8][256];
    bit           table_known [8][256];
    logic [255:0] coef_words [2][64];
    bit           coef_known [2][64];
    logic [255:0] staged;

    bit load_mode;
    bit core_reset_seen;
    logic [31:0] read_sel;
    logic [31:0] floor_word;

    longint unsigned counts [16];
    longint unsigned snapshot [16];

    function new();
      for (int bank = 0; bank < 8; bank++) begin
        for (int word = 0; word < 256; word++) begin
          table_words[bank][word] = 'x;
          table_known[bank][word] = 0;
        end
      end
      core_reset();
      apb_reset();
    endfunction

    // Core reset: macros undefined, staged word and counters cleared
    function void core_reset();
      /* verilator no_inline_task */
      for (int bank = 0; bank < 8; bank++) begin
        for (int word = 0; word < 256; word++) begin
          table_known[bank][word] = 0;
        end
      end
      for (int macro = 0; macro < 2; macro++) begin
        for (int zone = 0; zone < 64; zone++) begin
          coef_words[macro][zone] = 'x;
          coef_known[macro][zone] = 0;
        end
      end
      staged = '0;
      floor_word = '0;
      load_mode = 1;
      core_reset_seen = 1;
      for (int k = 0; k < 16; k++) begin
        counts[k] = 0;
        snapshot[k] = 0;
      end
    endfunction

    function void apb_reset();
      /* verilator no_inline_task */
      read_sel = '0;
      core_reset_seen = 1;
    endfunction

    // Table and coefficient content
    function bit pixel_known(logic [31:0] pixel);
      /* verilator no_inline_task */
      int zone = pixel_zone(pixel);
      return table_known[table_bank(pixel)][table_word(pixel)] && coef_known[0][zone] && coef_known[1][zone];
    endfunction

    function logic [7:0] table_cell(logic [31:0] pixel);
      /* verilator no_inline_task */
      return table_words[table_bank(pixel)][table_word(pixel)][8*table_byte(pixel) +: 8];
    endfunction

    function logic [511:0] coef_word(int zone);
      /* verilator no_inline_task */
      return {coef_words[1][zone], coef_words[0][zone]};
    endfunction

    function logic [7:0] expect_pixel(logic [31:0] pixel);
      /* verilator no_inline_task */
      return classify(pixel, table_cell(pixel), coef_word(pixel_zone(pixel)));
    endfunction

    function bit beat_known(logic [127:0] beat);
      /* verilator no_inline_task */
      for (int slot = 0; slot < 4; slot++) begin
        if (!pixel_known(beat[32*slot +: 32])) return 0;
      end
      return 1;
    endfunction

    function logic [31:0] expect_beat(logic [127:0] beat);
      /* verilator no_inline_task */
      logic [31:0] result;
      for (int slot = 0; slot < 4; slot++) begin
        result[8*slot +: 8] = expect_pixel(beat[32*slot +: 32]);
      end
      return result;
    endfunction

    // Counters, as each result beat leaves
    function void count_beat(logic [31:0] results);
      /* verilator no_inline_task */
      for (int slot = 0; slot < 4; slot++) begin
        int code = int'(results[8*slot +: 4]);
        counts[code] = (counts[code] + 1) & COUNT_MASK;
      end
    endfunction

    // Expected outcome of one APB transfer, before it is made
    function apb_expect_t predict(bit write, logic [11:0] addr, logic [31:0] wdata);
      /* verilator no_inline_task */
      reg_decode_t reg_info = decode(addr);
      apb_expect_t result;
      int target;
      int word;
      result.error = 0;
      result.command = 0;
      result.rdata = '0;
      result.mask = write ? '0 : '1;
      case (reg_info.kind)
        REG_NONE: begin
          result.error = 1;
          result.mask = '0;
        end
        REG_ID: begin
          if (write) result.error = 1;
          result.rdata = ID_VALUE;
        end
        REG_STATUS: begin
          result.rdata = {29'b0, core_reset_seen, 1'b0, load_mode};
          result.mask = write ? '0 : 32'hFFFF_FFF5;
        end
        REG_READ_SEL: begin
          result.rdata = read_sel & READ_SEL_MASK;
          result.mask = write ? '0 : READ_SEL_MASK;
        end
        REG_MODE, REG_SNAPSHOT, REG_SLICE, REG_COMMIT: begin
          result.command = write;
          if (write && core_reset_seen) result.error = 1;
          if (write && reg_info.kind == REG_COMMIT) begin
            if (!load_mode || int'(wdata[3:0]) >= 10) result.error = 1;
          end
        end
        REG_FLOOR: begin
          result.command = 1;
          result.rdata = floor_word & FLOOR_MASK;
          if (core_reset_seen) result.error = 1;
        end
        REG_READ, REG_COUNT_LO, REG_COUNT_HI: begin
          if (write) begin
            result.error = 1;
          end else begin
            result.command = 1;
            if (core_reset_seen) result.error = 1;
          end
          if (!write && reg_info.kind == REG_READ) begin
            target = int'(read_sel[3:0]);
            word = int'(read_sel[15:8]);
            if (!load_mode || target >= 10) begin
              result.error = 1;
            end else if (target < 8) begin
              if (reg_info.index < 4 && table_known[target][word]) begin
                result.rdata = table_words[target][word][32*reg_info.index +: 32];
              end else begin
                result.mask = '0;
              end
            end else begin
              if (coef_known[target-8][word%64]) begin
                result.rdata = coef_words[target-8][word%64][32*reg_info.index +: 32];
              end else begin
                result.mask = '0;
              end
            end
          end
          if (!write && reg_info.kind == REG_COUNT_LO) result.rdata = snapshot[reg_info.index][31:0];
          if (!write && reg_info.kind == REG_COUNT_HI) result.rdata = {16'b0, snapshot[reg_info.index][47:32]};
        end
        default: ;
      endcase
      if (result.error) result.mask = '0;
      return result;
    endfunction

    // Effect of a transfer that ended without error. SNAPSHOT is left to the
    // caller, which knows which results crossed with it.
    function void apply(bit write, logic [11:0] addr, logic [31:0] wdata);
      /* verilator no_inline_task */
      reg_decode_t reg_info = decode(addr);
      int target;
      if (!write) return;
      case (reg_info.kind)
        REG_STATUS: if (wdata[2]) core_reset_seen = 0;
        REG_MODE: load_mode = wdata[0];
        REG_READ_SEL: read_sel = wdata;
        REG_FLOOR: floor_word = wdata & FLOOR_MASK;
        REG_SLICE: staged[32*reg_info.index +: 32] = wdata;
        REG_COMMIT: begin
          target = int'(wdata[3:0]);
          if (target < 8) begin
            table_words[target][int'(wdata[15:8])] = staged[127:0];
            table_known[target][int'(wdata[15:8])] = 1;
          end else if (target < 10) begin
            coef_words[target-8][int'(wdata[13:8])] = staged;
            coef_known[target-8][int'(wdata[13:8])] = 1;
          end
        end
        default: ;
      endcase
    endfunction

  endclass

  // Worked examples of the specification, on the model alone. Returns the
  // number of mismatches.
  function automatic int self_test();
    /* verilator no_inline_task */
    slot_t slots [4];
    logic [511:0] coef;
    logic [7:0] result;
    int errors = 0;

    for (int k = 0; k < 4; k++) begin
      slots[k] = '{mean_r: 0, mean_g: 0, mean_b: 0, u00: 256, u01: 0, u02: 0, u11: 256, u12: 0, u22: 256,
                   limit: 0, code: 0, valid: 0, spare: 0};
    end

    // example 1
    slots[0].mean_r = 100;
    slots[0].mean_g = 50;
    slots[0].mean_b = 50;
    slots[0].limit = 4096;
    slots[0].code = 3;
    slots[0].valid = 1;
    coef = {pack_slot(slots[3]), pack_slot(slots[2]), pack_slot(slots[1]), pack_slot(slots[0])};
    if (slot_d2(slots[0], 102, 51, 50) != 1280) errors++;
    result = classify(make_pixel(102, 51, 50, 0), 8'h97, coef);
    if (result != 8'hA3) errors++;

    // example 2
    result = classify(make_pixel(102, 51, 50, 0), 8'h93, coef);
    if (result != 8'hE3) errors++;

    // example 3, overlap with different limits
    slots[0] = '{mean_r: 100, mean_g: 100, mean_b: 100, u00: 256, u01: 0, u02: 0, u11: 256, u12: 0, u22: 256,
                 limit: 4*256, code: 1, valid: 1, spare: 0};
    slots[1] = '{mean_r: 103, mean_g: 100, mean_b: 100, u00: 256, u01: 0, u02: 0, u11: 256, u12: 0, u22: 256,
                 limit: 16*256, code: 2, valid: 1, spare: 0};
    coef = {pack_slot(slots[3]), pack_slot(slots[2]), pack_slot(slots[1]), pack_slot(slots[0])};
    if (slot_d2(slots[0], 101, 102, 101) != 6*256) errors++;
    if (slot_d2(slots[1], 101, 102, 101) != 9*256) errors++;
    result = classify(make_pixel(101, 102, 101, 0), 8'h00, coef);
    if (result != 8'h62) errors++;

    // example 4, tie goes to the lower slot
    slots[1] = slots[0];
    slots[1].code = 5;
    coef = {pack_slot(slots[3]), pack_slot(slots[2]), pack_slot(slots[1]), pack_slot(slots[0])};
    result = classify(make_pixel(101, 100, 100, 0), 8'h00, coef);
    if (result[3:0] != 4'd1) errors++;

    // example 5, no candidate
    result = classify(make_pixel(10, 200, 30, 0), 8'h5C, coef);
    if (result != 8'h5C) errors++;
    slots[0].valid = 0;
    slots[1].valid = 0;
    coef = {pack_slot(slots[3]), pack_slot(slots[2]), pack_slot(slots[1]), pack_slot(slots[0])};
    result = classify(make_pixel(100, 100, 100, 0), 8'h4B, coef);
    if (result != 8'h4B) errors++;

    // zero limit, pixel at the mean
    slots[0].valid = 1;
    slots[0].limit = 0;
    coef = {pack_slot(slots[3]), pack_slot(slots[2]), pack_slot(slots[1]), pack_slot(slots[0])};
    result = classify(make_pixel(100, 100, 100, 0), 8'hF1, coef);
    if (result != 8'h71) errors++;

    // saturation of y and of d2
    slots[0] = '{mean_r: 0, mean_g: 0, mean_b: 0, u00: 2047, u01: 2047, u02: 2047, u11: -2048, u12: -2048, u22: 2047,
                 limit: 16777215, code: 4, valid: 1, spare: 0};
    if (slot_d2(slots[0], 255, 255, 255) != 16777215) errors++;
    if (ellipsoid_confidence(16777215, 16777215) != 0) errors++;

    // confidence floor: the example of floor 5 and code 15, then the extremes
    if (apply_floor(32'h0453_5300, 32'h0000_0F05) !== 32'h0F53_530F) errors++;
    if (apply_floor(32'h0453_5300, 32'hFFFF_F0F0) !== 32'h0453_5300) errors++;
    if (apply_floor(32'hF1E2_0F10, 32'h0000_0C0F) !== 32'hF10C_0C0C) errors++;
    if (apply_floor(32'h10F3_0F01, 32'h0000_0201) !== 32'h10F3_0202) errors++;

    // class remap: alone, under a floor whose code is the remapped class, and
    // with from equal to to
    if (apply_floor(32'h0453_5302, 32'h0052_0000) !== 32'h0453_5305) errors++;
    if (apply_floor(32'h0452_5302, 32'h0052_0201) !== 32'h0255_5302) errors++;
    if (apply_floor(32'h0453_5302, 32'h0033_0000) !== 32'h0453_5302) errors++;
    if (apply_floor(32'hF0E0_0010, 32'h00F0_0F01) !== 32'hFFEF_0F1F) errors++;

    return errors;
  endfunction

endpackage
