// Four-state check that the stream and APB controls of pcc_top are known after reset
`timescale 1ns/1ps

module pcc_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int APB_LIMIT = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  logic         res_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire          pix_ready;
  wire          res_valid;
  wire  [31:0]  res_data;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  // 870 ps core clock, 10 ns APB clock
  always begin
    #0.435 clk = 1'b1;
    #0.435 clk = 1'b0;
  end
  always #5 pclk = ~pclk;

  pcc_top u_dut (
    .clk, .rst_n, .pclk, .presetn,
    .pix_valid, .pix_data, .pix_ready,
    .res_valid, .res_data, .res_ready,
    .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en(1'b0), .scan_in(16'd0), .scan_out
  );

  int seed = 1;
  int cycles = 4000;
  int settle = 4;
  int unknowns = 0;
  int failures = 0;
  int beats_in = 0;
  int beats_out = 0;
  int transfers = 0;
  int errors_seen = 0;
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;
  bit done = 1'b0;
  bit apb_finished = 1'b0;

  // Control monitors
  // Outputs are sampled midway through each cycle of their own clock, where
  // they are stable.
  always @(negedge clk) begin
    if (core_checked && $isunknown({pix_ready, res_valid})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%t: pix_ready %b res_valid %b", $realtime, pix_ready, res_valid);
    end
  end

  always @(negedge pclk) begin
    if (apb_checked && $isunknown({apb_pready, apb_pslverr})) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  // Resets
  // Each reset is held for 64 clk cycles or 8 pclk cycles, whichever is
  // longer, and released at a falling edge of its own clock.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("settle=%d", settle));
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (APB_RESET_CYCLES) @(posedge pclk);
    join
    fork
      begin
        @(negedge clk) rst_n = 1'b1;
        repeat (settle) @(negedge clk);
        core_checked = 1'b1;
      end
      begin
        @(negedge pclk) presetn = 1'b1;
        repeat (settle) @(negedge pclk);
        apb_checked = 1'b1;
      end
    join
  end

  // APB transfers
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    waited = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_LIMIT);
    if (apb_pready !== 1'b1) begin
      $error("APB %s of 0x%03h got no apb_pready in %0d cycles", write ? "write" : "read", address, APB_LIMIT);
      failures++;
    end
    transfers++;
    if (apb_pslverr === 1'b1) errors_seen++;
    $display("%t: APB %s 0x%03h: pslverr %b prdata %h", $realtime, write ? "write" : "read",
             address, apb_pslverr, apb_prdata);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    wait (apb_checked && core_checked);
    apb_transfer(1'b0, 12'h000, 32'd0);
    apb_transfer(1'b0, 12'h004, 32'd0);
    apb_transfer(1'b1, 12'h004, 32'h4);
    apb_transfer(1'b1, 12'h014, 32'h0001_0203);
    apb_transfer(1'b0, 12'h014, 32'd0);
    apb_transfer(1'b1, 12'h020, 32'hdead_beef);
    apb_transfer(1'b1, 12'h008, 32'd0);
    apb_transfer(1'b1, 12'h00c, 32'd1);
    apb_transfer(1'b0, 12'h100, 32'd0);
    apb_transfer(1'b0, 12'h0f0, 32'd0);
    apb_transfer(1'b1, 12'h000, 32'd0);
    repeat (100) @(negedge pclk);
    apb_transfer(1'b1, 12'h008, 32'd1);
    apb_transfer(1'b0, 12'h040, 32'd0);
    apb_transfer(1'b1, 12'h010, 32'h0000_0300);
    apb_transfer(1'b1, 12'h008, 32'd0);
    apb_transfer(1'b0, 12'h004, 32'd0);
    apb_finished = 1'b1;
  end

  // Pixel stream
  // A beat that is offered stays unchanged until it is taken.
  initial begin
    wait (core_checked);
    void'($urandom(seed));
    while (!done) begin
      @(negedge clk);
      if (pix_valid && pix_ready) beats_in++;
      if (res_valid && res_ready) beats_out++;
      if (!pix_valid || pix_ready) begin
        pix_valid = $urandom_range(0, 1);
        pix_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      res_ready = $urandom_range(0, 3) != 0;
    end
  end

  initial begin
    wait (core_checked);
    repeat (cycles) @(negedge clk);
    done = 1'b1;
    $display("%0d clk cycles checked, %0d beats in, %0d beats out, %0d APB transfers (%0d with pslverr)",
             cycles, beats_in, beats_out, transfers, errors_seen);
    if (!apb_finished || beats_in == 0 || beats_out == 0) begin
      $error("the stimulus did not reach the design");
      failures++;
    end
    if (unknowns != 0) begin
      $error("%0d samples of an unknown control output", unknowns);
      failures++;
    end
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
