// Class counters and their snapshot. Each beat handed over on the result
// stream adds one per slot to the counter of that slot's class, two cycles
// after the handover. A snapshot copies every counter as it stands, and with
// the clear flag the counters restart from the increment of that same cycle,
// so every result lands in exactly one snapshot.
module pcc_top_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [15:0] beat_classes,
  input  logic        snapshot,
  input  logic        snapshot_clear,
  input  logic [3:0]  read_index,
  output logic [47:0] snapshot_word
);

  localparam int CLASS_CODES = 16;
  localparam int SLOTS = 4;

  logic        counted_valid;
  logic [15:0] counted_classes;
  logic [2:0]  increment [CLASS_CODES];
  logic [2:0]  increment_next [CLASS_CODES];
  logic [47:0] snapshot_count [CLASS_CODES];

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      counted_classes <= '0;
    end else begin
      counted_valid <= beat_valid;
      counted_classes <= beat_classes;
    end
  end

  // increment per class
  always_comb begin
    for (int code = 0; code < CLASS_CODES; code++) begin
      increment_next[code] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        increment_next[code] = increment_next[code] + 3'(counted_valid && counted_classes[4*slot +: 4] == 4'(code));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int code = 0; code < CLASS_CODES; code++) begin
      if (!rst_n) begin
        increment[code] <= '0;
      end else begin
        increment[code] <= increment_next[code];
      end
    end
  end

  // The strobe is registered here before it fans out to every counter, so
  // the copy is taken a cycle after the strobe.
  logic taking;
  logic clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking <= 1'b0;
      clearing <= 1'b0;
    end else begin
      taking <= snapshot;
      clearing <= snapshot & snapshot_clear;
    end
  end

  // counters and snapshots

  // Each counter is a 32-bit low half and a 16-bit high half, with the carry
  // between them registered to keep the add short. The value is the high half
  // plus the pending carry, so the snapshot adds the carry in.
  for (genvar code = 0; code < CLASS_CODES; code++) begin : g_class
    logic        low_clk;
    logic        high_clk;
    logic        snapshot_clk;
    logic [32:0] low_sum;
    logic [31:0] count_low;
    logic        carry;
    logic [15:0] count_high;
    logic [47:0] snapshot_value;

    assign low_sum = {1'b0, count_low} + 33'(increment[code]);

    pcc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (increment[code] != '0 || clearing || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n) begin
        count_low <= '0;
      end else if (clearing) begin
        count_low <= 32'(increment[code]);
      end else begin
        count_low <= low_sum[31:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry <= 1'b0;
      end else begin
        carry <= low_sum[32] & ~clearing;
      end
    end

    pcc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (carry | clearing | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (!rst_n) begin
        count_high <= '0;
      end else if (clearing) begin
        count_high <= '0;
      end else begin
        count_high <= count_high + 16'(carry);
      end
    end

    pcc_clock_gate u_snapshot_gate (
      .clk         (clk),
      .enable      (taking | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      if (!rst_n) begin
        snapshot_value <= '0;
      end else begin
        snapshot_value <= {count_high + 16'(carry), count_low};
      end
    end

    assign snapshot_count[code] = snapshot_value;
  end

  // The read is registered because the index comes from the load engine on
  // the far side of the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_word <= '0;
    end else begin
      snapshot_word <= snapshot_count[read_index];
    end
  end

endmodule
