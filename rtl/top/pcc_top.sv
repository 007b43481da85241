// Pixel color classification engine. Beats of four pixels enter through a
// two-entry skid and move into the front end while the output FIFO has a
// place for them, the front end hands each pixel with its table cell to its
// lane, and the four lanes' results are written as one FIFO entry. Software
// reaches the load engine and the class counters through the APB slave, whose
// commands cross into the core clock domain by a toggle handshake.
module pcc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // pixel stream
  input  logic         pix_valid,
  input  logic [127:0] pix_data,
  output logic         pix_ready,

  // result stream
  output logic         res_valid,
  output logic [31:0]  res_data,
  input  logic         res_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  // Chains 12 to 15 run through the top's own registers and are stitched in
  // layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int CLASSES = 4;
  localparam int LANES = 4;

  // core reset
  logic             core_reset_n;
  logic             frontend_reset_n;
  logic [LANES-1:0] lane_reset_n;

  pcc_sync u_core_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_reset_n)
  );

  // Every partition, the counters and the load engine get their own
  // registered copy of the reset, placed beside them, to keep the large reset
  // nets local. The input and output buffers take the synchronized reset
  // directly, so that the stream ports close a cycle sooner.
  logic             counters_reset_n;
  logic             command_reset_n;

  always_ff @(posedge clk) begin
    frontend_reset_n <= core_reset_n;
    lane_reset_n <= {LANES{core_reset_n}};
    counters_reset_n <= core_reset_n;
    command_reset_n <= core_reset_n;
  end

  // input side
  logic         load_mode;
  logic         credit_return;
  logic         frontend_ready;
  logic         frontend_valid;
  logic [127:0] frontend_data;

  pcc_top_input u_input (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .load_mode      (load_mode),
    .credit_return  (credit_return),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_ready      (pix_ready),
    .frontend_ready (frontend_ready),
    .frontend_valid (frontend_valid),
    .frontend_data  (frontend_data)
  );

  // load port
  logic             ld_valid;
  logic [1:0]       ld_op;
  logic [3:0]       ld_sel;
  logic [7:0]       ld_addr;
  logic [2:0]       ld_slice;
  logic [31:0]      ld_data;
  logic             frontend_rvalid;
  logic [31:0]      frontend_rdata;
  logic [LANES-1:0] lane_rvalid;
  logic [LANES-1:0][31:0] lane_rdata;

  // partitions
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][37:0] lane_data;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][7:0]  result_data;

  pcc_frontend u_frontend (
    .clk         (clk),
    .rst_n       (frontend_reset_n),
    .pix_valid   (frontend_valid),
    .pix_data    (frontend_data),
    .pix_ready   (frontend_ready),
    .lane0_valid (lane_valid[0]),
    .lane0_data  (lane_data[0]),
    .lane1_valid (lane_valid[1]),
    .lane1_data  (lane_data[1]),
    .lane2_valid (lane_valid[2]),
    .lane2_data  (lane_data[2]),
    .lane3_valid (lane_valid[3]),
    .lane3_data  (lane_data[3]),
    .ld_valid    (ld_valid),
    .ld_op       (ld_op),
    .ld_sel      (ld_sel),
    .ld_addr     (ld_addr),
    .ld_slice    (ld_slice),
    .ld_data     (ld_data),
    .ld_rvalid   (frontend_rvalid),
    .ld_rdata    (frontend_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  pcc_lane u_lane0 (
    .clk       (clk),
    .rst_n     (lane_reset_n[0]),
    .pix_valid (lane_valid[0]),
    .pix_data  (lane_data[0]),
    .res_valid (result_valid[0]),
    .res_data  (result_data[0]),
    .ld_valid  (ld_valid),
    .ld_op     (ld_op),
    .ld_sel    (ld_sel),
    .ld_addr   (ld_addr),
    .ld_slice  (ld_slice),
    .ld_data   (ld_data),
    .ld_rvalid (lane_rvalid[0]),
    .ld_rdata  (lane_rdata[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0])
  );

  pcc_lane u_lane1 (
    .clk       (clk),
    .rst_n     (lane_reset_n[1]),
    .pix_valid (lane_valid[1]),
    .pix_data  (lane_data[1]),
    .res_valid (result_valid[1]),
    .res_data  (result_data[1]),
    .ld_valid  (ld_valid),
    .ld_op     (ld_op),
    .ld_sel    (ld_sel),
    .ld_addr   (ld_addr),
    .ld_slice  (ld_slice),
    .ld_data   (ld_data),
    .ld_rvalid (lane_rvalid[1]),
    .ld_rdata  (lane_rdata[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  pcc_lane u_lane2 (
    .clk       (clk),
    .rst_n     (lane_reset_n[2]),
    .pix_valid (lane_valid[2]),
    .pix_data  (lane_data[2]),
    .res_valid (result_valid[2]),
    .res_data  (result_data[2]),
    .ld_valid  (ld_valid),
    .ld_op     (ld_op),
    .ld_sel    (ld_sel),
    .ld_addr   (ld_addr),
    .ld_slice  (ld_slice),
    .ld_data   (ld_data),
    .ld_rvalid (lane_rvalid[2]),
    .ld_rdata  (lane_rdata[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  pcc_lane u_lane3 (
    .clk       (clk),
    .rst_n     (lane_reset_n[3]),
    .pix_valid (lane_valid[3]),
    .pix_data  (lane_data[3]),
    .res_valid (result_valid[3]),
    .res_data  (result_data[3]),
    .ld_valid  (ld_valid),
    .ld_op     (ld_op),
    .ld_sel    (ld_sel),
    .ld_addr   (ld_addr),
    .ld_slice  (ld_slice),
    .ld_data   (ld_data),
    .ld_rvalid (lane_rvalid[3]),
    .ld_rdata  (lane_rdata[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  assign scan_out[15:12] = '0;

  // output side
  logic       result_write;
  logic       floor_write;
  logic [7:0] floor_data;
  logic [7:0] floor_value;
  logic [7:0] remap_value;

  assign result_write = result_valid[0];

  pcc_top_output u_output (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write         (result_write),
    .write_data    (result_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready),
    .credit_return (credit_return),
    .floor_write   (floor_write),
    .floor_data    (floor_data),
    .floor_value   (floor_value),
    .remap_value   (remap_value)
  );

  // class counters
  logic        snapshot;
  logic        snapshot_clear;
  logic [3:0]  count_index;
  logic [47:0] count_word;

  pcc_top_counters u_counters (
    .clk            (clk),
    .rst_n          (counters_reset_n),
    .scan_en        (scan_en),
    .beat_valid     (res_valid & res_ready),
    .beat_classes   ({res_data[27:24], res_data[19:16], res_data[11:8], res_data[3:0]}),
    .snapshot       (snapshot),
    .snapshot_clear (snapshot_clear),
    .read_index     (count_index),
    .snapshot_word  (count_word)
  );

  // command handshake
  logic        apb_reset_n;
  logic        request;
  logic [2:0]  request_op;
  logic [3:0]  request_index;
  logic        request_high;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic        drained;

  pcc_top_command u_command (
    .clk             (clk),
    .rst_n           (command_reset_n),
    .scan_en         (scan_en),
    .apb_reset_n     (apb_reset_n),
    .request         (request),
    .request_op      (request_op),
    .request_index   (request_index),
    .request_high    (request_high),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .move            (frontend_valid),
    .write           (result_write),
    .load_mode       (load_mode),
    .drained         (drained),
    .snapshot        (snapshot),
    .snapshot_clear  (snapshot_clear),
    .count_index     (count_index),
    .count_word      (count_word),
    .floor_reset_n   (core_reset_n),
    .floor_write     (floor_write),
    .floor_data      (floor_data),
    .floor_value     (floor_value),
    .remap_value     (remap_value),
    .ld_valid        (ld_valid),
    .ld_op           (ld_op),
    .ld_sel          (ld_sel),
    .ld_addr         (ld_addr),
    .ld_slice        (ld_slice),
    .ld_data         (ld_data),
    .frontend_rvalid (frontend_rvalid),
    .frontend_rdata  (frontend_rdata),
    .lane_rvalid     (lane_rvalid),
    .lane_rdata      (lane_rdata)
  );

  pcc_top_apb #(
    .CLASSES (4'(CLASSES))
  ) u_apb (
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_reset_n    (apb_reset_n),
    .request        (request),
    .request_op     (request_op),
    .request_index  (request_index),
    .request_high   (request_high),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .core_reset_n   (core_reset_n),
    .load_mode      (load_mode),
    .drained        (drained)
  );

  // The lanes run in lockstep, so one FIFO entry takes all four results. The
  // raw reset also disables the check, because the synchronizer's own output
  // is meaningless until the reset has passed through it.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_reset_n !== 1'b1) result_valid == '0 || result_valid == '1);

endmodule
