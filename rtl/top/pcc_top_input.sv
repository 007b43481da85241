// Input skid buffer and credit counter. A beat is taken into a two-entry skid
// while pix_ready is high, and leaves the head entry for the front end when the
// front end is ready, a place in the output FIFO is free and the core is not
// in load mode. The head entry always holds the oldest beat, so the front end's
// data comes straight from a register.
module pcc_top_input #(
  parameter int CREDITS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_mode,
  input  logic         credit_return,
  input  logic         pix_valid,
  input  logic [127:0] pix_data,
  output logic         pix_ready,
  input  logic         frontend_ready,
  output logic         frontend_valid,
  output logic [127:0] frontend_data
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   ready_reg;
  logic                   head_valid;
  logic                   tail_valid;
  logic [127:0]           head_data;
  logic [127:0]           tail_data;
  logic                   input_closed;
  logic [CREDIT_BITS-1:0] credits_used;
  logic                   credit_free;

  logic                   accept;
  logic                   move;
  logic                   head_load;
  logic                   tail_load;
  logic                   head_valid_next;
  logic                   tail_valid_next;
  logic                   input_closed_next;
  logic [CREDIT_BITS-1:0] credits_used_next;

  // handshakes
  // The ready register clears one edge after the synchronized reset falls,
  // so the port is also gated by that reset, itself a register. No beat is
  // then taken from the first edge at which the reset acts.
  assign pix_ready = ready_reg & rst_n;
  assign accept = pix_valid & pix_ready;
  assign move = head_valid & frontend_ready & credit_free & ~load_mode;

  assign frontend_valid = move;
  assign frontend_data = head_data;

  // skid state
  assign head_valid_next = move ? (tail_valid | accept) : (head_valid | accept);
  assign tail_valid_next = ~move & (tail_valid | (accept & head_valid));
  assign head_load = move ? (tail_valid | accept) : (~head_valid & accept);
  assign tail_load = accept & head_valid & ~move;

  // After a core reset the input stays closed until load mode is first left,
  // because the macros hold nothing valid yet. Entering load mode later keeps
  // it open, and the skid simply fills.
  assign input_closed_next = input_closed & load_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      input_closed <= 1'b1;
      ready_reg <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      input_closed <= input_closed_next;
      ready_reg <= ~(head_valid_next & tail_valid_next) & ~input_closed_next;
    end
  end

  // skid entries
  logic head_clk;
  logic tail_clk;

  pcc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  pcc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_valid ? tail_data : pix_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= pix_data;
  end

  // credits
  assign credits_used_next = credits_used + CREDIT_BITS'(move) - CREDIT_BITS'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
      credit_free <= 1'b1;
    end else begin
      credits_used <= credits_used_next;
      credit_free <= credits_used_next < CREDIT_BITS'(CREDITS);
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept & tail_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(credit_return && credits_used == '0));

endmodule
