// Byte select beside one table bank. Each lane's grant and byte index are
// registered with the macro access, and in the next cycle the byte of every
// granted lane is taken from the read word and registered with its valid bit.
// Only these 32 bits per bank cross the bank row, never the 128-bit word.
module pcc_fe_byte_select (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            access,
  input  logic [3:0]      grant,
  input  logic [3:0][3:0] byte_index,
  input  logic [127:0]    read_word,
  output logic [3:0]      byte_valid,
  output logic [3:0][7:0] byte_data
);

  logic [3:0]      grant_q;
  logic [3:0][3:0] byte_index_q;
  logic            index_clk;
  logic            data_clk;

  // access stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  pcc_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    byte_index_q <= byte_index;
  end

  // select stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      byte_valid <= '0;
    end else begin
      byte_valid <= grant_q;
    end
  end

  // The read word is only known after a cycle with chip enable, so the data
  // register loads only when this bank was granted.
  pcc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|grant_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      byte_data[lane] <= read_word[8*byte_index_q[lane] +: 8];
    end
  end

endmodule
