// Output FIFO of result beats with the output register of res_valid and
// res_data. The four lanes' results of one beat are written as one entry, and
// the head entry moves into the output register whenever it is empty or being
// taken. Every beat that leaves returns one credit to the input side, a cycle
// later. The class remap of FLOOR is applied as a beat is written: each class
// equal to from is stored as to. The floor and code of FLOOR are applied as
// the head entry moves into the output register: each result whose confidence
// lies below the floor leaves as the replacement class with confidence 0, so
// that a replaced result is never remapped.
module pcc_top_output #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,
  output logic        credit_return,

  // FLOOR register: bits 3:0 floor, bits 7:4 replacement class
  input  logic        floor_write,
  input  logic [7:0]  floor_data,
  output logic [7:0]  floor_value,

  // class remap, held in u_command: bits 3:0 from, bits 7:4 to
  input  logic [7:0]  remap_value
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [31:0]           entries [DEPTH];
  logic                  valid_reg;
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic                  empty;
  logic                  full;
  logic                  load;
  logic                  leave;

  // The valid register clears one edge after the synchronized reset falls,
  // so the port is also gated by that reset, itself a register. No result is
  // then handed over from the first edge at which the reset acts.
  assign res_valid = valid_reg & rst_n;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {~read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};
  assign load = ~empty & (~valid_reg | res_ready);
  assign leave = res_valid & res_ready;

  // pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      valid_reg <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS + 1)'(write);
      read_pointer <= read_pointer + (POINTER_BITS + 1)'(load);
      valid_reg <= load | (valid_reg & ~res_ready);
      credit_return <= leave;
    end
  end

  // class remap on the written beat
  // The fields come from u_command, far from the buffer in the layout, so a
  // local copy loads on every edge. It has no reset and follows its source a
  // cycle later, so it also clears a cycle after the source.
  logic [7:0]  remap_copy;
  logic [31:0] write_remapped;

  always_ff @(posedge clk) begin
    remap_copy <= remap_value;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_remap
    logic match;

    assign match = write_data[8*slot +: 4] == remap_copy[3:0];
    assign write_remapped[8*slot +: 4] = match ? remap_copy[7:4] : write_data[8*slot +: 4];
    assign write_remapped[8*slot+4 +: 4] = write_data[8*slot+4 +: 4];
  end

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;

    pcc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_remapped;
    end

    assign entries[entry] = entry_data;
  end

  // FLOOR register
  logic       floor_clk;
  logic [3:0] floor_level;
  logic [3:0] floor_code;

  pcc_clock_gate u_floor_gate (
    .clk         (clk),
    .enable      (floor_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    if (!rst_n) begin
      floor_level <= '0;
      floor_code <= '0;
    end else begin
      floor_level <= floor_data[3:0];
      floor_code <= floor_data[7:4];
    end
  end

  assign floor_value = {floor_code, floor_level};

  // confidence floor on the head entry
  logic [31:0] head_data;
  logic [31:0] head_judged;

  assign head_data = entries[read_pointer[POINTER_BITS-1:0]];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic below;

    assign below = head_data[8*slot+4 +: 4] < floor_level;
    assign head_judged[8*slot +: 8] = below ? {4'b0, floor_code} : head_data[8*slot +: 8];
  end

  // output register
  logic output_clk;

  pcc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= head_judged;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write & full));

endmodule
