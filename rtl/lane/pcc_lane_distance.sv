// Squared Mahalanobis distance of the pixel from one class ellipsoid. The
// slot is registered from the macro, the difference from the class mean is
// multiplied by the factor U, and stage 6 compresses each row of products to
// a sum and a carry vector without a carry chain. Stage 7 adds each row's two
// vectors before the scale and clamp, and stages 8 to 10 square, sum and
// compare the distance with the slot's limit, which also gives the confidence.
module pcc_lane_distance (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [9:2]   valid,
  input  logic         fetched,
  input  logic [124:0] coefficient,
  input  logic [7:0]   red,
  input  logic [7:0]   green,
  input  logic [7:0]   blue,
  output logic         candidate,
  output logic [23:0]  distance,
  output logic [3:0]   code,
  output logic [3:0]   confidence
);

  // one clock gate per stage
  logic [10:3] stage_clk;

  // The coefficient register (stage 3) loads only in the cycle after a
  // macro read, flagged by fetched; a pixel whose zone reuses the word is
  // scored with the word the register holds.
  for (genvar stage = 3; stage <= 10; stage++) begin : g_gate
    pcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage == 3 ? valid[2] && fetched : valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // The limit, code and valid bit of the slot travel with the pixel.
  logic [23:0] limit_3;
  logic [3:0]  code_3;
  logic        enabled_3;
  logic [23:0] limit_4;
  logic [3:0]  code_4;
  logic        enabled_4;
  logic [23:0] limit_5;
  logic [3:0]  code_5;
  logic        enabled_5;
  logic [23:0] limit_6;
  logic [3:0]  code_6;
  logic        enabled_6;
  logic [23:0] limit_7;
  logic [3:0]  code_7;
  logic        enabled_7;
  logic [23:0] limit_8;
  logic [3:0]  code_8;
  logic        enabled_8;
  logic [23:0] limit_9;
  logic [3:0]  code_9;
  logic        enabled_9;

  // stage 3: coefficient register
  logic [7:0]         mean_red;
  logic [7:0]         mean_green;
  logic [7:0]         mean_blue;
  logic signed [11:0] u00_3;
  logic signed [11:0] u01_3;
  logic signed [11:0] u02_3;
  logic signed [11:0] u11_3;
  logic signed [11:0] u12_3;
  logic signed [11:0] u22_3;

  always_ff @(posedge stage_clk[3]) begin
    mean_red <= coefficient[7:0];
    mean_green <= coefficient[15:8];
    mean_blue <= coefficient[23:16];
    u00_3 <= coefficient[35:24];
    u01_3 <= coefficient[47:36];
    u02_3 <= coefficient[59:48];
    u11_3 <= coefficient[71:60];
    u12_3 <= coefficient[83:72];
    u22_3 <= coefficient[95:84];
    limit_3 <= coefficient[119:96];
    code_3 <= coefficient[123:120];
    enabled_3 <= coefficient[124];
  end

  // stage 4: difference from the mean
  logic signed [8:0]  delta_red;
  logic signed [8:0]  delta_green;
  logic signed [8:0]  delta_blue;
  logic signed [11:0] u00_4;
  logic signed [11:0] u01_4;
  logic signed [11:0] u02_4;
  logic signed [11:0] u11_4;
  logic signed [11:0] u12_4;
  logic signed [11:0] u22_4;

  always_ff @(posedge stage_clk[4]) begin
    limit_4 <= limit_3;
    code_4 <= code_3;
    enabled_4 <= enabled_3;
    delta_red <= $signed({1'b0, red}) - $signed({1'b0, mean_red});
    delta_green <= $signed({1'b0, green}) - $signed({1'b0, mean_green});
    delta_blue <= $signed({1'b0, blue}) - $signed({1'b0, mean_blue});
    u00_4 <= u00_3;
    u01_4 <= u01_3;
    u02_4 <= u02_3;
    u11_4 <= u11_3;
    u12_4 <= u12_3;
    u22_4 <= u22_3;
  end

  // stage 5: products
  // A product of a 9-bit difference and a 12-bit factor fits 20 bits.
  logic signed [19:0] product00;
  logic signed [19:0] product01;
  logic signed [19:0] product02;
  logic signed [19:0] product11;
  logic signed [19:0] product12;
  logic signed [19:0] product22;

  always_ff @(posedge stage_clk[5]) begin
    limit_5 <= limit_4;
    code_5 <= code_4;
    enabled_5 <= enabled_4;
    product00 <= delta_red * u00_4;
    product01 <= delta_green * u01_4;
    product02 <= delta_blue * u02_4;
    product11 <= delta_green * u11_4;
    product12 <= delta_blue * u12_4;
    product22 <= delta_blue * u22_4;
  end

  // stage 6: row sums in carry-save form
  // Row 0 passes one full adder per bit, and the carry-propagate adds of all
  // rows wait for stage 7, which has the slack for them. Bits 21:19 of the
  // three products are copies of the sign, so the sum vector keeps bits 19:0
  // and the carry vector bits 20:1, to avoid equal and constant registers.
  logic signed [21:0] row0_a;
  logic signed [21:0] row0_b;
  logic signed [21:0] row0_c;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] row0_save;
  logic signed [21:0] row0_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row0_a = 22'(product00);
  assign row0_b = 22'(product01);
  assign row0_c = 22'(product02);
  assign row0_save = row0_a ^ row0_b ^ row0_c;
  assign row0_carry = (row0_a & row0_b | row0_a & row0_c | row0_b & row0_c) << 1;

  logic signed [19:0] sum0_save;
  logic signed [20:1] sum0_carry;
  logic signed [19:0] sum1_green;
  logic signed [19:0] sum1_blue;
  logic signed [19:0] sum2;

  always_ff @(posedge stage_clk[6]) begin
    limit_6 <= limit_5;
    code_6 <= code_5;
    enabled_6 <= enabled_5;
    sum0_save <= row0_save[19:0];
    sum0_carry <= row0_carry[20:1];
    sum1_green <= product11;
    sum1_blue <= product12;
    sum2 <= product22;
  end

  // stage 7: row adds, scale by 1/16 and clamp
  // The arithmetic shift rounds towards minus infinity, as floor() asks.
  function automatic logic signed [12:0] clamp(input logic signed [17:0] value);
    if (value > 18'sd4095) begin
      clamp = 13'sd4095;
    end else if (value < -18'sd4095) begin
      clamp = -13'sd4095;
    end else begin
      clamp = value[12:0];
    end
  endfunction

  logic signed [21:0] sum0;
  logic signed [20:0] sum1;

  assign sum0 = 22'(sum0_save) + 22'($signed({sum0_carry, 1'b0}));
  assign sum1 = 21'(sum1_green) + 21'(sum1_blue);

  logic signed [12:0] y0;
  logic signed [12:0] y1;
  logic signed [12:0] y2;

  always_ff @(posedge stage_clk[7]) begin
    limit_7 <= limit_6;
    code_7 <= code_6;
    enabled_7 <= enabled_6;
    y0 <= clamp(18'(sum0 >>> 4));
    y1 <= clamp(18'(sum1 >>> 4));
    y2 <= clamp(18'(sum2 >>> 4));
  end

  // stage 8: squares
  // 4095 squared is just under 2^24, so a square is 24 bits unsigned. Bit 1 of
  // a square is always 0 and is not stored, to avoid constant registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] square0;
  logic [23:0] square1;
  logic [23:0] square2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] square0_q;
  logic [22:0] square1_q;
  logic [22:0] square2_q;

  assign square0 = 24'(y0 * y0);
  assign square1 = 24'(y1 * y1);
  assign square2 = 24'(y2 * y2);

  always_ff @(posedge stage_clk[8]) begin
    limit_8 <= limit_7;
    code_8 <= code_7;
    enabled_8 <= enabled_7;
    square0_q <= {square0[23:2], square0[0]};
    square1_q <= {square1[23:2], square1[0]};
    square2_q <= {square2[23:2], square2[0]};
  end

  // stage 9: sum of squares, saturated
  logic [25:0] total;
  logic [23:0] distance_9;

  assign total = 26'({square0_q[22:1], 1'b0, square0_q[0]})
               + 26'({square1_q[22:1], 1'b0, square1_q[0]})
               + 26'({square2_q[22:1], 1'b0, square2_q[0]});

  always_ff @(posedge stage_clk[9]) begin
    limit_9 <= limit_8;
    code_9 <= code_8;
    enabled_9 <= enabled_8;
    distance_9 <= |total[25:24] ? 24'hFFFFFF : total[23:0];
  end

  // stage 10: limit compare and confidence
  // Reached[j] is set when j*limit <= 16*d2. The multiples of the limit rise
  // with j, so the flags form a thermometer code and the confidence is the
  // number of flags left clear (15 - n, and 0 for n of 15 or 16).
  logic [27:0] scaled_distance;
  logic [16:1] reached;
  logic [3:0]  reached_count;

  assign scaled_distance = {distance_9, 4'd0};

  always_comb begin
    for (int j = 1; j <= 15; j++) begin
      reached[j] = 28'(limit_9) * 28'(j) <= scaled_distance;
    end
    reached[16] = 1'b0;
  end

  always_comb begin
    reached_count = 4'd0;
    for (int j = 1; j <= 15; j++) begin
      if (reached[j] && !reached[j+1]) begin
        reached_count = reached_count | 4'(j);
      end
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    candidate <= enabled_9 && distance_9 <= limit_9;
    distance <= distance_9;
    code <= code_9;
    confidence <= ~reached_count;
  end

endmodule
