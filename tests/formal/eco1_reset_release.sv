// Proof harness for ECO 1: the output register does not load in the cycle
// after the core reset is released. The ECO's constraints give the path from
// the reset synchronizer through the floor's select to res_data two cycles
// on that ground (design plan, "ECO 1: confidence floor"). The harness sees
// the load through the ports: the reset clears res_valid, and res_valid is
// set in the cycle after a load, so it must still be low one cycle after
// the cycle in which rst_n rose. Every input is free.
module eco1_reset_release (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        res_ready,
  input  logic        floor_write,
  input  logic [7:0]  floor_data
);

  logic        res_valid;
  logic [31:0] res_data;
  logic        credit_return;
  logic [7:0]  floor_value;

  pcc_top_output dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .write(write), .write_data(write_data),
    .res_valid(res_valid), .res_data(res_data), .res_ready(res_ready), .credit_return(credit_return),
    .floor_write(floor_write), .floor_data(floor_data), .floor_value(floor_value)
  );

  // The clock toggles at every step of the solver
  logic clock_before;
  always @($global_clock) begin
    clock_before <= clk;
    assume (clk != clock_before);
  end

  logic started = 1'b0;
  logic reset_before = 1'b1;
  logic released = 1'b0;
  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= rst_n;
    released <= started && !reset_before && rst_n;
    if (released) assert (!res_valid);
  end

endmodule
