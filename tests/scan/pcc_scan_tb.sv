// Shift test of every scan chain of one placed level (lane, frontend or top)
`timescale 1ns/1ps

module pcc_scan_tb;

  parameter string LEVEL = "lane";
  localparam int WIDTH = LEVEL == "top" ? 16 : LEVEL == "frontend" ? 4 : 2;
  localparam int REPORT_LIMIT = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  // Both clocks at 100 MHz. pclk rises a quarter period after clk, so that a
  // chain that crosses from one domain into the other loses or gains a stage
  // and fails the length check.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 pclk = ~pclk;
  end

  // Level under test
  if (LEVEL == "lane") begin : level
    pcc_lane u_dut (
      .clk, .rst_n(1'b0), .pix_valid(1'b0), .pix_data(38'd0),
      .res_valid(), .res_data(),
      .ld_valid(1'b0), .ld_op(2'd0), .ld_sel(4'd0), .ld_slice(3'd0), .ld_addr(8'd0), .ld_data(32'd0),
      .ld_rvalid(), .ld_rdata(),
      .scan_en, .scan_in, .scan_out
    );
  end else if (LEVEL == "frontend") begin : level
    pcc_frontend u_dut (
      .clk, .rst_n(1'b0), .pix_valid(1'b0), .pix_data(128'd0), .pix_ready(),
      .lane0_valid(), .lane1_valid(), .lane2_valid(), .lane3_valid(),
      .lane0_data(), .lane1_data(), .lane2_data(), .lane3_data(),
      .ld_valid(1'b0), .ld_op(2'd0), .ld_sel(4'd0), .ld_slice(3'd0), .ld_addr(8'd0), .ld_data(32'd0),
      .ld_rvalid(), .ld_rdata(),
      .scan_en, .scan_in, .scan_out
    );
  end else begin : level
    pcc_top u_dut (
      .clk, .rst_n(1'b0), .pclk, .presetn(1'b0),
      .pix_valid(1'b0), .pix_data(128'd0), .pix_ready(),
      .res_valid(), .res_data(), .res_ready(1'b0),
      .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
      .apb_prdata(), .apb_pready(), .apb_pslverr(),
      .scan_en, .scan_in, .scan_out
    );
  end

  int length [WIDTH];
  int invert [WIDTH];
  int first_known [WIDTH];
  int mismatches [WIDTH];
  logic [WIDTH-1:0] sent [];
  int chains;
  int seed = 1;
  int extra = 200;
  int cycles;
  int failures;

  function automatic int read_number(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $error("plusarg +%s is missing", name);
      failures++;
      return -1;
    end
    return value;
  endfunction

  initial begin
    failures = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("extra=%d", extra));
    chains = read_number("chains");
    if (chains != WIDTH) begin
      $error("the netlist has %0d chains, the %s level %0d", chains, LEVEL, WIDTH);
      failures++;
    end
    cycles = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      length[chain] = read_number($sformatf("length%0d", chain));
      invert[chain] = read_number($sformatf("invert%0d", chain));
      first_known[chain] = -1;
      mismatches[chain] = 0;
      if (length[chain] < 1) begin
        $error("chain %0d has no flop", chain);
        failures++;
      end
      if (length[chain] > cycles) cycles = length[chain];
    end
    if (failures != 0) begin
      $display("SCAN FAIL %s: bad arguments", LEVEL);
      $finish;
    end
    cycles += extra;

    // Pattern
    void'($urandom(seed));
    sent = new[cycles + 2];
    foreach (sent[cycle]) sent[cycle] = WIDTH'($urandom());

    // Shift
    // scan_in is driven and scan_out sampled midway between the edges. After
    // n rising edges chain i shows the bit driven before edge n - length + 1,
    // inverted once for each inverting stage on the way.
    scan_in = sent[1];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < WIDTH; chain++) begin
        logic observed;
        logic expected;
        observed = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(observed)) first_known[chain] = cycle;
        if (cycle < length[chain]) continue;
        expected = sent[cycle - length[chain] + 1][chain] ^ invert[chain][0];
        if (observed !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed, expected);
        end
      end
      scan_in = sent[cycle + 1];
    end

    // Verdict per chain
    // The flops start unknown, so the first known bit at scan_out must come
    // out exactly at the chain's length.
    for (int chain = 0; chain < WIDTH; chain++) begin
      string verdict;
      if (first_known[chain] != length[chain] && mismatches[chain] != 0) verdict = "wrong length and data";
      else if (first_known[chain] != length[chain]) verdict = "wrong length";
      else if (mismatches[chain] != 0) verdict = "wrong data";
      else verdict = "ok";
      $display("chain %2d: %5d flops, inverts %0d, first known bit at edge %5d, %0d mismatches of %0d: %s",
               chain, length[chain], invert[chain], first_known[chain], mismatches[chain],
               cycles - length[chain] + 1, verdict);
      if (verdict != "ok") failures++;
    end

    if (failures == 0) begin
      $display("SCAN PASS %s: %0d chains, %0d cycles", LEVEL, WIDTH, cycles);
    end else begin
      $error("%0d chains failed", failures);
      $display("SCAN FAIL %s: %0d of %0d chains", LEVEL, failures, WIDTH);
    end
    $finish;
  end

endmodule
