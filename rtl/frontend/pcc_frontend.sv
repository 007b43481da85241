// The front-end partition takes a beat of four pixels per cycle, looks up each
// pixel's table cell in the eight banks and hands the beats to the four lanes
// in arrival order. Every beat takes a reorder buffer entry, each lane queues
// its own table requests, and the grant serves one word per bank per cycle, so
// on a conflict a lane falls behind and the reorder buffer restores the order.
module pcc_frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  // Bits 31:30 of every pixel slot are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] pix_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         pix_ready,
  output logic         lane0_valid,
  output logic [37:0]  lane0_data,
  output logic         lane1_valid,
  output logic [37:0]  lane1_data,
  output logic         lane2_valid,
  output logic [37:0]  lane2_data,
  output logic         lane3_valid,
  output logic [37:0]  lane3_data,
  input  logic         ld_valid,
  input  logic [1:0]   ld_op,
  input  logic [3:0]   ld_sel,
  input  logic [7:0]   ld_addr,
  input  logic [2:0]   ld_slice,
  input  logic [31:0]  ld_data,
  output logic         ld_rvalid,
  output logic [31:0]  ld_rdata,
  input  logic         scan_en,
  // The scan chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int DEPTH = 16;

  // The reset comes from a register in the top and is registered once more
  // here, beside the pin, before it fans out.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // pixel input register
  logic                   pixel_valid_q;
  logic [LANES-1:0][29:0] pixel_q;
  logic                   pixel_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pixel_valid_q <= 1'b0;
    end else begin
      pixel_valid_q <= pix_valid;
    end
  end

  pcc_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_q[lane] <= pix_data[32*lane +: 30];
    end
  end

  // load port input register
  logic        load_valid_q;
  logic [1:0]  load_op_q;
  logic [3:0]  load_sel_q;
  logic [7:0]  load_address_q;
  logic [2:0]  load_slice_q;
  logic [31:0] load_data_q;
  logic        load_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= ld_valid;
    end
  end

  pcc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_op_q <= ld_op;
    load_sel_q <= ld_sel;
    load_address_q <= ld_addr;
    load_slice_q <= ld_slice;
    load_data_q <= ld_data;
  end

  // load decode
  logic             load_stage;
  logic             load_commit;
  logic             load_read;
  logic [BANKS-1:0] load_bank;
  logic [BANKS-1:0] load_write;

  assign load_stage = load_valid_q && load_op_q == 2'd0;
  assign load_commit = load_valid_q && load_op_q == 2'd1 && !load_sel_q[3];
  assign load_read = load_valid_q && load_op_q == 2'd2 && !load_sel_q[3];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      load_bank[bank] = (load_commit || load_read) && load_sel_q[2:0] == 3'(bank);
      load_write[bank] = load_commit && load_sel_q[2:0] == 3'(bank);
    end
  end

  // staged word, slices 0 to 3
  logic [3:0][31:0] staged_word;

  for (genvar slice = 0; slice < 4; slice++) begin : staging
    logic        slice_write;
    logic        slice_clk;
    logic [31:0] slice_data;

    assign slice_write = load_stage && load_slice_q == 3'(slice);

    pcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_write || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!reset_n) begin
        slice_data <= '0;
      end else begin
        slice_data <= load_data_q;
      end
    end

    assign staged_word[slice] = slice_data;
  end

  // reorder buffer control
  logic [4:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [DEPTH-1:0] read_slot;
  logic [4:0]       occupancy;
  logic [4:0]       occupancy_kept;
  logic [4:0]       occupancy_retired;
  logic [4:0]       occupancy_next;
  logic [DEPTH-1:0] live;
  logic [DEPTH-1:0] live_written;
  logic [DEPTH-1:0] advanced_slot;
  logic             live_kept;
  logic             live_advanced;
  logic [LANES-1:0] ready_kept;
  logic [LANES-1:0] ready_advanced;
  logic             retired;
  logic             retire;
  logic             pix_ready_q;

  // The retire is decided from registers. For the entry at the head and the
  // one after it, we register a cycle ahead whether it is live and labeled in
  // every lane, and the registered retire picks one. Only the one-hot copy of
  // the read pointer feeds these terms, which keeps the binary pointer's
  // fan-out off them.
  always_comb begin
    live_written = live;
    if (pixel_valid_q) begin
      live_written[write_pointer[3:0]] = 1'b1;
    end
  end

  assign advanced_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      live_kept <= 1'b0;
      live_advanced <= 1'b0;
      retired <= 1'b0;
    end else begin
      live_kept <= |(live_written & read_slot);
      live_advanced <= |(live_written & advanced_slot);
      retired <= retire;
    end
  end

  assign retire = retired ? live_advanced && &ready_advanced : live_kept && &ready_kept;

  // The count is summed both ways ahead of the retire, which then only picks
  // one of two values.
  assign occupancy_kept = occupancy + 5'(pixel_valid_q);
  assign occupancy_retired = occupancy_kept - 5'd1;
  assign occupancy_next = retire ? occupancy_retired : occupancy_kept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_slot <= DEPTH'(1);
      occupancy <= '0;
      live <= '0;
    end else begin
      occupancy <= occupancy_next;
      if (pixel_valid_q) begin
        write_pointer <= write_pointer + 5'd1;
        live[write_pointer[3:0]] <= 1'b1;
      end
      if (retire) begin
        read_pointer <= read_pointer + 4'd1;
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
        live[read_pointer] <= 1'b0;
      end
    end
  end

  // The count after this edge includes the beat in the input register. Up to
  // three more beats can still arrive once ready falls: the one at the pin,
  // the one sent on the ready now shown and the one sent on this one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pix_ready_q <= 1'b0;
    end else begin
      if (retire) begin
        pix_ready_q <= occupancy_retired <= 5'(DEPTH - 3);
      end else begin
        pix_ready_q <= occupancy_kept <= 5'(DEPTH - 3);
      end
    end
  end

  // lane columns and request queues
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][2:0]  head_bank;
  logic [LANES-1:0][7:0]  head_word;
  logic [LANES-1:0][3:0]  head_byte;
  logic [LANES-1:0][3:0]  head_index;
  logic [LANES-1:0]       lane_grant;
  logic [LANES-1:0]       merge_valid;
  logic [LANES-1:0][3:0]  merge_index;
  logic [LANES-1:0][7:0]  merge_label;
  logic [LANES-1:0]       select_valid;
  logic [LANES-1:0][3:0]  select_index;
  logic [LANES-1:0][37:0] retire_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_column
    pcc_fe_lane_buffer u_buffer (
      .clk            (clk),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .write_valid    (pixel_valid_q),
      .write_pointer  (write_pointer),
      .write_pixel    (pixel_q[lane]),
      .head_grant     (lane_grant[lane]),
      .head_valid     (head_valid[lane]),
      .head_bank      (head_bank[lane]),
      .head_word      (head_word[lane]),
      .head_byte      (head_byte[lane]),
      .head_index     (head_index[lane]),
      .label_valid    (merge_valid[lane]),
      .label_index    (merge_index[lane]),
      .label          (merge_label[lane]),
      .select_valid   (select_valid[lane]),
      .select_index   (select_index[lane]),
      .read_pointer   (read_pointer),
      .read_slot      (read_slot),
      .retired        (retired),
      .ready_kept     (ready_kept[lane]),
      .ready_advanced (ready_advanced[lane]),
      .read_data      (retire_data[lane])
    );
  end

  // bank grant
  logic [1:0]             priority_lane;
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0][7:0]  bank_address;
  logic [BANKS-1:0][3:0]  bank_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_lane <= '0;
    end else begin
      priority_lane <= priority_lane + 2'd1;
    end
  end

  pcc_fe_arbiter u_arbiter (
    .priority_lane (priority_lane),
    .head_valid    (head_valid),
    .head_bank     (head_bank),
    .head_word     (head_word),
    .lane_grant    (lane_grant),
    .bank_enable   (bank_enable),
    .bank_address  (bank_address),
    .bank_grant    (bank_grant)
  );

  // macro pins, load port first
  logic [BANKS-1:0]       macro_enable;
  logic [BANKS-1:0][7:0]  macro_address;
  logic [BANKS-1:0][127:0] read_word;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      macro_enable[bank] = bank_enable[bank] || load_bank[bank];
      macro_address[bank] = load_bank[bank] ? load_address_q : bank_address[bank];
    end
  end

  pcc_table_bank u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[0]),
    .we      (load_write[0]),
    .addr    (macro_address[0]),
    .wdata   (staged_word),
    .rdata   (read_word[0])
  );

  pcc_table_bank u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[1]),
    .we      (load_write[1]),
    .addr    (macro_address[1]),
    .wdata   (staged_word),
    .rdata   (read_word[1])
  );

  pcc_table_bank u_bank2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[2]),
    .we      (load_write[2]),
    .addr    (macro_address[2]),
    .wdata   (staged_word),
    .rdata   (read_word[2])
  );

  pcc_table_bank u_bank3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[3]),
    .we      (load_write[3]),
    .addr    (macro_address[3]),
    .wdata   (staged_word),
    .rdata   (read_word[3])
  );

  pcc_table_bank u_bank4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[4]),
    .we      (load_write[4]),
    .addr    (macro_address[4]),
    .wdata   (staged_word),
    .rdata   (read_word[4])
  );

  pcc_table_bank u_bank5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[5]),
    .we      (load_write[5]),
    .addr    (macro_address[5]),
    .wdata   (staged_word),
    .rdata   (read_word[5])
  );

  pcc_table_bank u_bank6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[6]),
    .we      (load_write[6]),
    .addr    (macro_address[6]),
    .wdata   (staged_word),
    .rdata   (read_word[6])
  );

  pcc_table_bank u_bank7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (macro_enable[7]),
    .we      (load_write[7]),
    .addr    (macro_address[7]),
    .wdata   (staged_word),
    .rdata   (read_word[7])
  );

  // byte select beside each bank
  // A load read takes the four bytes of its slice through the four lanes'
  // selects of the bank that it reads, so it needs no path of its own.
  logic [BANKS-1:0][LANES-1:0]      select_grant;
  logic [LANES-1:0][3:0]            select_byte;
  logic [BANKS-1:0][LANES-1:0]      byte_valid;
  logic [BANKS-1:0][LANES-1:0][7:0] byte_data;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      select_byte[lane] = load_read ? {load_slice_q[1:0], 2'(lane)} : head_byte[lane];
      for (int bank = 0; bank < BANKS; bank++) begin
        select_grant[bank][lane] = bank_grant[bank][lane] || (load_read && load_bank[bank]);
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_select
    pcc_fe_byte_select u_select (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .access     (macro_enable[bank]),
      .grant      (select_grant[bank]),
      .byte_index (select_byte),
      .read_word  (read_word[bank]),
      .byte_valid (byte_valid[bank]),
      .byte_data  (byte_data[bank])
    );
  end

  // lookup valid and index, grant and select stages
  // The index register opens on any valid head rather than on the grant,
  // which comes too late for a clock gate's enable.
  logic [LANES-1:0]      grant_valid;
  logic [LANES-1:0][3:0] grant_index;
  logic                  grant_clk;
  logic                  select_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= '0;
      select_valid <= '0;
    end else begin
      grant_valid <= lane_grant;
      select_valid <= grant_valid;
    end
  end

  pcc_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (|head_valid),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_index <= head_index;
  end

  pcc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (|grant_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_index <= grant_index;
  end

  // bank merge
  logic [LANES-1:0][7:0] merged;
  logic                  merge_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merged[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        merged[lane] = merged[lane] | (byte_data[bank][lane] & {8{byte_valid[bank][lane]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= select_valid;
    end
  end

  pcc_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (|select_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_index <= select_index;
    merge_label <= merged;
  end

  // lane output registers
  logic [LANES-1:0]       lane_valid_q;
  logic [LANES-1:0][37:0] lane_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= {LANES{retire}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_output
    logic output_clk;

    pcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (retire),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      lane_data_q[lane] <= retire_data[lane];
    end
  end

  // Load readback: the op at the pin in cycle 1 gives ld_rvalid at the pin in
  // cycle 5 (access, byte select, bank merge, output register).
  logic read_access;
  logic read_select;
  logic load_rvalid_q;
  logic [31:0] load_rdata_q;
  logic readback_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_access <= 1'b0;
      read_select <= 1'b0;
      load_rvalid_q <= 1'b0;
    end else begin
      read_access <= load_read;
      read_select <= read_access;
      load_rvalid_q <= read_select;
    end
  end

  pcc_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (read_select || load_rvalid_q || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (!reset_n || !read_select) begin
      load_rdata_q <= '0;
    end else begin
      load_rdata_q <= merged;
    end
  end

  // outputs
  assign pix_ready = pix_ready_q;
  assign lane0_valid = lane_valid_q[0];
  assign lane1_valid = lane_valid_q[1];
  assign lane2_valid = lane_valid_q[2];
  assign lane3_valid = lane_valid_q[3];
  assign lane0_data = lane_data_q[0];
  assign lane1_data = lane_data_q[1];
  assign lane2_data = lane_data_q[2];
  assign lane3_data = lane_data_q[3];
  assign ld_rvalid = load_rvalid_q;
  assign ld_rdata = load_rdata_q;
  assign scan_out = '0;

  // checks
  // The checks are armed by the first reset, because until then every
  // register holds its power-up value. The buffer check also waits for the
  // occupancy to be in range, as it always is once the reset has arrived.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) check_armed <= 1'b1;
    if (check_armed && reset_n && pixel_valid_q && occupancy <= 5'(DEPTH)) begin
      write_to_free_entry: assert (!live[write_pointer[3:0]]);
    end
    if (check_armed && reset_n && |load_bank) begin
      load_without_lookup: assert (!(|bank_enable));
    end
  end

endmodule
