// Load port of the lane: the staged coefficient word, commits into the
// coefficient macros and the readback of one slice. A read at the pin in
// cycle 0 gives ld_rvalid at the pin in cycle 4, the same as the front end
// (input register, macro access, slice register, output register).
module pcc_lane_load (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ld_valid,
  input  logic [1:0]   ld_op,
  input  logic [3:0]   ld_sel,
  // Bits 7:6 of the word address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   ld_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   ld_slice,
  input  logic [31:0]  ld_data,
  output logic         ld_rvalid,
  output logic [31:0]  ld_rdata,
  output logic         transfer,
  output logic         access,
  output logic [1:0]   macro_enable,
  output logic [1:0]   macro_write,
  output logic [5:0]   address,
  output logic [255:0] word,
  input  logic [255:0] rdata0,
  input  logic [255:0] rdata1
);

  // input register
  logic        valid_q;
  logic [1:0]  op_q;
  logic [3:0]  sel_q;
  logic [5:0]  address_q;
  logic [2:0]  slice_q;
  logic [31:0] data_q;
  logic        input_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ld_valid;
    end
  end

  pcc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    op_q <= ld_op;
    sel_q <= ld_sel;
    address_q <= ld_addr[5:0];
    slice_q <= ld_slice;
    data_q <= ld_data;
  end

  // decode
  // Targets 8 and 9 are coefficient macros 0 and 1, and every other target
  // belongs to the front end.
  logic stage;
  logic own_target;
  logic commit;
  logic read;

  assign stage = valid_q && op_q == 2'd0;
  assign own_target = sel_q[3:1] == 3'b100;
  assign commit = valid_q && op_q == 2'd1 && own_target;
  assign read = valid_q && op_q == 2'd2 && own_target;

  // staged word
  // The word resets to zero, so each slice gate also opens during reset.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic        slice_clk;
    logic        slice_write;
    logic [31:0] staged;

    assign slice_write = stage && slice_q == 3'(slice);

    pcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_write || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!reset_n) begin
        staged <= '0;
      end else begin
        staged <= data_q;
      end
    end

    assign word[32*slice +: 32] = staged;
  end

  // macro access
  assign transfer = valid_q;
  assign access = commit || read;
  assign address = address_q;
  assign macro_enable[0] = access && !sel_q[0];
  assign macro_enable[1] = access && sel_q[0];
  assign macro_write[0] = commit && !sel_q[0];
  assign macro_write[1] = commit && sel_q[0];

  // readback
  logic       read_pending;
  logic       readback_valid;
  logic       read_macro;
  logic [2:0] read_slice;
  logic       read_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      readback_valid <= 1'b0;
    end else begin
      read_pending <= read;
      readback_valid <= read_pending;
    end
  end

  pcc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_macro <= sel_q[0];
    read_slice <= slice_q;
  end

  // The macro output is unknown after a cycle without chip enable, so the
  // slice register loads only in the cycle after a read.
  logic [255:0] read_word;
  logic [31:0]  readback_data;
  logic         readback_clk;

  assign read_word = read_macro ? rdata1 : rdata0;

  pcc_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_data <= read_word[32*read_slice +: 32];
  end

  // output register
  // Read data shows 0 whenever ld_rvalid is low.
  logic output_clk;

  pcc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (readback_valid || ld_rvalid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n || !readback_valid) begin
      ld_rdata <= '0;
    end else begin
      ld_rdata <= readback_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ld_rvalid <= 1'b0;
    end else begin
      ld_rvalid <= readback_valid;
    end
  end

endmodule
