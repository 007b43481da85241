// Lane partition: it scores one pixel per cycle against the CLASSES ellipsoids
// of the pixel's belt zone and merges the nearest one with the table cell. The
// zone addresses both coefficient macros, each class slot runs through its own
// distance pipeline, and the nearest candidate is chosen and merged at the end.
// Every result leaves exactly 12 cycles after its pixel, with no stall.
module pcc_lane #(
  parameter int CLASSES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [37:0] pix_data,
  output logic        res_valid,
  output logic [7:0]  res_data,
  input  logic        ld_valid,
  input  logic [1:0]  ld_op,
  input  logic [3:0]  ld_sel,
  input  logic [7:0]  ld_addr,
  input  logic [2:0]  ld_slice,
  input  logic [31:0] ld_data,
  output logic        ld_rvalid,
  output logic [31:0] ld_rdata,
  input  logic        scan_en,
  // The scan chains are stitched in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int STAGES = 12;

  // The reset comes from a register in the top and is registered once more
  // here, beside the pin, before it fans out.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // stage valids
  // valid[n] marks a pixel in the registers of stage n. Stage 1 is the input
  // register and stage 2 the macro's own output register.
  logic [STAGES:1] valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], pix_valid};
    end
  end

  // pixel input register
  logic       pixel_clk;
  logic [7:0] red_q;
  logic [7:0] green_q;
  logic [7:0] blue_q;
  logic [5:0] zone_q;
  logic [7:0] cell_q;

  pcc_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    red_q <= pix_data[7:0];
    green_q <= pix_data[15:8];
    blue_q <= pix_data[23:16];
    zone_q <= pix_data[29:24];
    cell_q <= pix_data[37:30];
  end

  // color and table cell carried along
  // The color is needed until the coefficient register (stage 3) and the cell
  // until the nearest-candidate stage (stage 11).
  logic [31:0] pixel_stage [1:3];
  logic [7:0]  cell_stage [3:10];

  assign pixel_stage[1] = {cell_q, blue_q, green_q, red_q};

  for (genvar stage = 2; stage <= 3; stage++) begin : g_pixel
    logic        carry_clk;
    logic [31:0] carry;

    pcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry <= pixel_stage[stage-1];
    end

    assign pixel_stage[stage] = carry;
  end

  assign cell_stage[3] = pixel_stage[3][31:24];

  for (genvar stage = 4; stage <= 10; stage++) begin : g_cell
    logic       carry_clk;
    logic [7:0] carry;

    pcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry <= cell_stage[stage-1];
    end

    assign cell_stage[stage] = carry;
  end

  // load port
  logic         load_transfer;
  logic         load_access;
  logic [1:0]   load_enable;
  logic [1:0]   load_write;
  logic [5:0]   load_address;
  logic [255:0] load_word;
  logic [255:0] coef_rdata [2];

  pcc_lane_load u_load (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .ld_valid     (ld_valid),
    .ld_op        (ld_op),
    .ld_sel       (ld_sel),
    .ld_addr      (ld_addr),
    .ld_slice     (ld_slice),
    .ld_data      (ld_data),
    .ld_rvalid    (ld_rvalid),
    .ld_rdata     (ld_rdata),
    .transfer     (load_transfer),
    .access       (load_access),
    .macro_enable (load_enable),
    .macro_write  (load_write),
    .address      (load_address),
    .word         (load_word),
    .rdata0       (coef_rdata[0]),
    .rdata1       (coef_rdata[1])
  );

  // coefficient reuse
  // The lane keeps the zone of its last coefficient read and a valid bit. A
  // pixel of that zone, with the bit set, reads no macro: the distance units'
  // coefficient registers still hold the word, because they load only in the
  // cycle after a read, when its word stands at the macros' read ports. The
  // bit clears on the lane's reset and on every transfer of the load port
  // (stage, commit, read or none, to any target), in the cycle after the
  // transfer's input register, which is the cycle of its macro access. The
  // top sends a transfer with op "none" on every mode change.
  logic       reuse_valid;
  logic [5:0] reuse_zone;
  logic       pixel_fetch;
  logic       fetched;

  assign pixel_fetch = valid[1] && !(reuse_valid && zone_q == reuse_zone);

  always_ff @(posedge clk) begin
    if (!reset_n || load_transfer) begin
      reuse_valid <= 1'b0;
    end else if (valid[1]) begin
      reuse_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetched <= 1'b0;
    end else begin
      fetched <= pixel_fetch;
    end
  end

  logic reuse_clk;

  pcc_clock_gate u_reuse_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (reuse_clk)
  );

  always_ff @(posedge reuse_clk) begin
    reuse_zone <= zone_q;
  end

  // coefficient macros
  // Macro 1 holds slots 2 and 3, so with two classes it is read by loads only.
  logic       pixel_read0;
  logic       pixel_read1;
  logic [5:0] coef_address;

  assign pixel_read0 = pixel_fetch;
  assign pixel_read1 = pixel_fetch && CLASSES > 2;
  assign coef_address = load_access ? load_address : zone_q;

  pcc_coef_ram u_coef0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pixel_read0 || load_enable[0]),
    .we      (load_write[0]),
    .addr    (coef_address),
    .wdata   (load_word),
    .rdata   (coef_rdata[0])
  );

  pcc_coef_ram u_coef1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pixel_read1 || load_enable[1]),
    .we      (load_write[1]),
    .addr    (coef_address),
    .wdata   (load_word),
    .rdata   (coef_rdata[1])
  );

  // distance per class slot
  logic [CLASSES-1:0] candidate;
  logic [23:0]        distance [CLASSES];
  logic [3:0]         code [CLASSES];
  logic [3:0]         confidence [CLASSES];

  for (genvar slot = 0; slot < CLASSES; slot++) begin : g_class
    pcc_lane_distance u_distance (
      .clk         (clk),
      .scan_en     (scan_en),
      .valid       (valid[9:2]),
      .fetched     (fetched),
      .coefficient (coef_rdata[slot/2][128*(slot%2) +: 125]),
      .red         (pixel_stage[3][7:0]),
      .green       (pixel_stage[3][15:8]),
      .blue        (pixel_stage[3][23:16]),
      .candidate   (candidate[slot]),
      .distance    (distance[slot]),
      .code        (code[slot]),
      .confidence  (confidence[slot])
    );
  end

  // nearest candidate and merge
  pcc_lane_select #(
    .CLASSES (CLASSES)
  ) u_select (
    .clk        (clk),
    .scan_en    (scan_en),
    .valid      (valid[11:10]),
    .candidate  (candidate),
    .distance   (distance),
    .code       (code),
    .confidence (confidence),
    .table_cell (cell_stage[10]),
    .result     (res_data)
  );

  assign res_valid = valid[STAGES];
  assign scan_out = '0;

  // checks
  // The top issues commits and reads only after the lanes have drained. The
  // check is armed by the first reset, because until then every register
  // holds its power-up value.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) check_armed <= 1'b1;
    if (check_armed && reset_n && load_access) begin
      load_without_pixel: assert (!valid[1]);
    end
  end

endmodule
