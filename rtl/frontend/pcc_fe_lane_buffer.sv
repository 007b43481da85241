// One lane's column of the reorder buffer, with its table request queue. Each
// beat writes its pixel into the entry at the write pointer, and the color
// bits of the entries between the lookup pointer and the write pointer are the
// lane's queued requests. The head register holds the oldest request not yet
// granted, and the label that comes back is stored in the request's own entry,
// where the retire finds it through flags registered a cycle ahead.
module pcc_fe_lane_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [4:0]  write_pointer,
  input  logic [29:0] write_pixel,
  input  logic        head_grant,
  output logic        head_valid,
  output logic [2:0]  head_bank,
  output logic [7:0]  head_word,
  output logic [3:0]  head_byte,
  output logic [3:0]  head_index,
  input  logic        label_valid,
  input  logic [3:0]  label_index,
  input  logic [7:0]  label,
  // label of the next cycle
  input  logic        select_valid,
  input  logic [3:0]  select_index,
  input  logic [3:0]  read_pointer,
  input  logic [15:0] read_slot,
  input  logic        retired,
  output logic        ready_kept,
  output logic        ready_advanced,
  output logic [37:0] read_data
);

  logic [15:0][29:0] entry_pixel;
  logic [15:0][7:0]  entry_label;
  logic [15:0]       entry_labeled_next;
  logic [15:0][14:0] entry_request;

  // Bank, word and byte of a pixel's table cell, from the low and high halves
  // of each channel's top five bits. The zone and the three low bits of each
  // channel play no part.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [14:0] color_request(input logic [29:0] pixel);
    return {pixel[3], pixel[11], pixel[19], pixel[7:4], pixel[15:12], pixel[23:20]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // entries
  for (genvar entry = 0; entry < 16; entry++) begin : entry_store
    logic        allocate;
    logic        label_write;
    logic        pixel_clk;
    logic        label_clk;
    logic [29:0] pixel;
    logic [7:0]  stored_label;
    logic        labeled;

    assign allocate = write_valid && write_pointer[3:0] == 4'(entry);
    assign label_write = label_valid && label_index == 4'(entry);

    pcc_clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel <= write_pixel;
    end

    // An allocation clears the labeled flag, so the flag needs no reset.
    pcc_clock_gate u_label_gate (
      .clk         (clk),
      .enable      (allocate || label_write),
      .test_enable (scan_en),
      .gated_clk   (label_clk)
    );

    always_ff @(posedge label_clk) begin
      stored_label <= label;
      labeled <= label_write;
    end

    assign entry_pixel[entry] = pixel;
    assign entry_request[entry] = color_request(pixel);
    assign entry_label[entry] = stored_label;
    assign entry_labeled_next[entry] = label_write || (labeled && !allocate);
  end

  // request queue head
  logic [4:0]  lookup_pointer;
  logic        queued;
  logic        head_load;
  logic [14:0] next_request;

  assign queued = lookup_pointer != write_pointer;
  assign head_load = !head_valid || head_grant;

  // With the queue empty the head takes the beat that is being written.
  assign next_request = queued ? entry_request[lookup_pointer[3:0]] : color_request(write_pixel);

  // The head holds through a multiplexer, not a clock gate, because the grant
  // settles too late in the cycle for a gate's enable.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      lookup_pointer <= '0;
    end else if (head_load) begin
      head_valid <= queued || write_valid;
      if (queued || write_valid) begin
        lookup_pointer <= lookup_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {head_bank, head_word, head_byte} <= next_request;
      head_index <= lookup_pointer[3:0];
    end
  end

  // retire read, with the label that is being written
  // Whether the head entry has its label is registered a cycle ahead, once for
  // the slot at the head now and once for the slot after it, and the retire
  // picks one. Decoding the merged label's index in the retire's own cycle
  // made the retire miss the clock.
  logic [15:0] advanced_slot;
  logic        hit_kept;
  logic        hit_advanced;
  logic        label_hit;

  assign advanced_slot = {read_slot[14:0], read_slot[15]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_kept <= 1'b0;
      hit_advanced <= 1'b0;
      ready_kept <= 1'b0;
      ready_advanced <= 1'b0;
    end else begin
      hit_kept <= select_valid && read_slot[select_index];
      hit_advanced <= select_valid && advanced_slot[select_index];
      ready_kept <= |(entry_labeled_next & read_slot) || (select_valid && read_slot[select_index]);
      ready_advanced <= |(entry_labeled_next & advanced_slot) || (select_valid && advanced_slot[select_index]);
    end
  end

  assign label_hit = retired ? hit_advanced : hit_kept;
  assign read_data[29:0] = entry_pixel[read_pointer];
  assign read_data[37:30] = label_hit ? label : entry_label[read_pointer];

endmodule
