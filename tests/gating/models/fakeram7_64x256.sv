// Strict simulation model of the fakeram7_64x256 macro, with the kit's pin names
`timescale 1ns/1ps

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Read data turns to noise 1.4 ns after the edge that produced it, unless
  // another edge came first. That is more than one clock period and less than
  // two, so a word taken from a macro whose clock was stopped is caught.
  localparam realtime HOLD_NS = 1.4;

  logic [255:0] mem [0:63];
  longint unsigned edges = 0;

  function automatic logic [255:0] noise();
    logic [255:0] bits;
    for (int index = 0; index < 8; index++) bits[32*index +: 32] = $urandom();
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
