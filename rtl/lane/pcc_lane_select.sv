// Nearest candidate and merge with the table cell. Stage 11 keeps the
// candidate with the smallest distance, the lower slot on a tie, and stage 12
// forms the result: the table cell when no slot is a candidate, otherwise the
// slot's code with its confidence, raised when the table agrees.
module pcc_lane_select #(
  parameter int CLASSES = 3
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [11:10]       valid,
  input  logic [CLASSES-1:0] candidate,
  input  logic [23:0]        distance [CLASSES],
  input  logic [3:0]         code [CLASSES],
  input  logic [3:0]         confidence [CLASSES],
  input  logic [7:0]         table_cell,
  output logic [7:0]         result
);

  logic nearest_clk;
  logic result_clk;

  pcc_clock_gate u_nearest_gate (
    .clk         (clk),
    .enable      (valid[10]),
    .test_enable (scan_en),
    .gated_clk   (nearest_clk)
  );

  pcc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid[11]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // stage 11: nearest candidate
  logic        found;
  logic [23:0] best_distance;
  logic [3:0]  best_code;
  logic [3:0]  best_confidence;

  always_comb begin
    found = 1'b0;
    best_distance = '0;
    best_code = '0;
    best_confidence = '0;
    for (int slot = 0; slot < CLASSES; slot++) begin
      if (candidate[slot] && (!found || distance[slot] < best_distance)) begin
        found = 1'b1;
        best_distance = distance[slot];
        best_code = code[slot];
        best_confidence = confidence[slot];
      end
    end
  end

  logic       found_q;
  logic [3:0] code_q;
  logic [3:0] confidence_q;
  logic [7:0] table_cell_q;

  always_ff @(posedge nearest_clk) begin
    found_q <= found;
    code_q <= best_code;
    confidence_q <= best_confidence;
    table_cell_q <= table_cell;
  end

  // stage 12: merge with the table cell
  logic [4:0] raised;
  logic [3:0] merged_confidence;

  assign raised = 5'(confidence_q) + 5'(table_cell_q[7:5]);

  always_comb begin
    if (code_q != table_cell_q[3:0]) begin
      merged_confidence = confidence_q;
    end else if (raised[4]) begin
      merged_confidence = 4'd15;
    end else begin
      merged_confidence = raised[3:0];
    end
  end

  always_ff @(posedge result_clk) begin
    result <= found_q ? {merged_confidence, code_q} : table_cell_q;
  end

endmodule
