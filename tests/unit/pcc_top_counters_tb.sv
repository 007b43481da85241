`timescale 1ns/1ps
// Carry of the 48-bit class counters into their upper 16 bits. A counter's
// lower half is forced near its wrap, since no simulation reaches 2^32
// results, and the snapshot is then compared with plain 48-bit arithmetic.
module pcc_top_counters_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        beat_valid = 1'b0;
  logic [15:0] beat_classes = '0;
  logic        snapshot = 1'b0;
  logic        snapshot_clear = 1'b0;
  logic [3:0]  read_index = '0;
  logic [47:0] snapshot_word;
  int          errors = 0;

  always #0.5 clk = ~clk;

  pcc_top_counters dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .beat_valid     (beat_valid),
    .beat_classes   (beat_classes),
    .snapshot       (snapshot),
    .snapshot_clear (snapshot_clear),
    .read_index     (read_index),
    .snapshot_word  (snapshot_word)
  );

  task automatic beat(input logic [3:0] slot0, input logic [3:0] slot1, input logic [3:0] slot2, input logic [3:0] slot3);
    @(negedge clk);
    beat_valid = 1'b1;
    beat_classes = {slot3, slot2, slot1, slot0};
    @(negedge clk);
    beat_valid = 1'b0;
  endtask

  task automatic take_snapshot(input logic clear);
    @(negedge clk);
    snapshot = 1'b1;
    snapshot_clear = clear;
    @(negedge clk);
    snapshot = 1'b0;
    snapshot_clear = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_count(input logic [3:0] code, input logic [47:0] value);
    @(negedge clk);
    read_index = code;
    repeat (2) @(negedge clk);
    if (snapshot_word !== value) begin
      $error("class %0d: snapshot %h, expected %h", code, snapshot_word, value);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // wrap of the lower half by a beat of four
    force dut.g_class[3].count_low = 32'hFFFF_FFFE;
    @(negedge clk);
    release dut.g_class[3].count_low;
    beat(4'd3, 4'd3, 4'd3, 4'd3);
    repeat (4) @(negedge clk);
    take_snapshot(1'b0);
    expect_count(4'd3, 48'h0001_0000_0002);

    // carry pending while the snapshot is taken
    force dut.g_class[9].count_low = 32'hFFFF_FFFF;
    @(negedge clk);
    release dut.g_class[9].count_low;
    @(negedge clk);
    beat_valid = 1'b1;
    beat_classes = {4'd9, 4'd1, 4'd1, 4'd1};
    @(negedge clk);
    beat_valid = 1'b0;
    @(negedge clk);
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
    repeat (4) @(negedge clk);
    expect_count(4'd9, 48'h0001_0000_0000);

    // top of the upper half wraps to zero
    force dut.g_class[5].count_low = 32'hFFFF_FFFF;
    force dut.g_class[5].count_high = 16'hFFFF;
    @(negedge clk);
    release dut.g_class[5].count_low;
    release dut.g_class[5].count_high;
    beat(4'd5, 4'd5, 4'd0, 4'd0);
    repeat (4) @(negedge clk);
    take_snapshot(1'b1);
    expect_count(4'd5, 48'h0000_0000_0001);
    take_snapshot(1'b0);
    expect_count(4'd5, 48'h0000_0000_0000);
    expect_count(4'd3, 48'h0000_0000_0000);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
