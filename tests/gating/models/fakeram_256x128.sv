// Strict simulation model of the fakeram_256x128 macro, with the kit's pin names
`timescale 1ns/1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Read data turns to noise 1.4 ns after the edge that produced it, unless
  // another edge came first. That is more than one clock period and less than
  // two, so a word taken from a macro whose clock was stopped is caught.
  localparam realtime HOLD_NS = 1.4;

  logic [127:0] mem [0:255];
  longint unsigned edges = 0;

  function automatic logic [127:0] noise();
    logic [127:0] bits;
    for (int index = 0; index < 4; index++) bits[32*index +: 32] = $urandom();
    return bits;
  endfunction

  task automatic expire(longint unsigned edge_index);
    #(HOLD_NS);
    if (edges == edge_index) rd_out <= noise();
  endtask

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
    edges++;
    fork
      expire(edges);
    join_none
  end

endmodule
