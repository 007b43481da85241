// APB slave with its registers, and the APB side of the command handshake.
// Local registers answer in the second access cycle. A command toggles the
// request with its payload held in registers, and the transfer waits until the
// core's acknowledge toggle comes back through a synchronizer, when the
// response is taken. A core reset seen here ends a waiting command in error.
module pcc_top_apb #(
  parameter logic [3:0] CLASSES = 4'd4
) (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  // Bits 1:0 of the address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // handshake to the core domain
  output logic        apb_reset_n,
  output logic        request,
  output logic [2:0]  request_op,
  output logic [3:0]  request_index,
  output logic        request_high,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,

  // core state
  input  logic        core_reset_n,
  input  logic        load_mode,
  input  logic        drained
);

  localparam logic [2:0] COMMAND_MODE = 3'd0;
  localparam logic [2:0] COMMAND_SNAPSHOT = 3'd1;
  localparam logic [2:0] COMMAND_SLICE = 3'd2;
  localparam logic [2:0] COMMAND_COMMIT = 3'd3;
  localparam logic [2:0] COMMAND_READ = 3'd4;
  localparam logic [2:0] COMMAND_COUNT = 3'd5;
  localparam logic [2:0] COMMAND_FLOOR_WRITE = 3'd6;
  localparam logic [2:0] COMMAND_FLOOR_READ = 3'd7;

  localparam logic [27:0] ID_CODE = 28'h5043431;
  localparam logic [3:0] TARGETS = 4'd10;

  // synchronizers
  logic reset_n;
  logic core_reset_sync_n;
  logic load_mode_sync;
  logic drained_sync;
  logic acknowledge_sync;
  logic core_in_reset;

  pcc_sync u_reset_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (reset_n)
  );

  pcc_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (pclk),
    .async_in ({core_reset_n, drained, load_mode}),
    .sync_out ({core_reset_sync_n, drained_sync, load_mode_sync})
  );

  pcc_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign apb_reset_n = reset_n;
  assign core_in_reset = ~core_reset_sync_n;

  // local registers
  logic       core_reset_seen;
  logic [3:0] select_target;
  logic [7:0] select_word;
  logic [1:0] select_lane;
  logic [31:0] status;
  logic [31:0] read_select;

  assign status = {28'b0, core_in_reset, core_reset_seen, drained_sync, load_mode_sync};
  assign read_select = {14'b0, select_lane, select_word, 4'b0, select_target};

  // address decode
  logic [9:0]  word_address;
  logic        command;
  logic [2:0]  command_op;
  logic [3:0]  command_index;
  logic        command_high;
  logic        local_error;
  logic [31:0] local_data;
  logic        status_write;
  logic        select_write;

  assign word_address = apb_paddr[11:2];

  always_comb begin
    command = 1'b0;
    command_op = COMMAND_MODE;
    command_index = '0;
    command_high = 1'b0;
    local_error = 1'b0;
    local_data = '0;
    status_write = 1'b0;
    select_write = 1'b0;

    if (word_address == 10'h000) begin
      local_error = apb_pwrite;
      local_data = {ID_CODE, CLASSES};
    end else if (word_address == 10'h001) begin
      status_write = apb_pwrite;
      local_data = status;
    end else if (word_address == 10'h002) begin
      command = apb_pwrite;
      command_op = COMMAND_MODE;
    end else if (word_address == 10'h003) begin
      command = apb_pwrite;
      command_op = COMMAND_SNAPSHOT;
    end else if (word_address == 10'h004) begin
      local_error = apb_pwrite && apb_pwdata[3:0] >= TARGETS;
      command = apb_pwrite && apb_pwdata[3:0] < TARGETS;
      command_op = COMMAND_COMMIT;
    end else if (word_address == 10'h005) begin
      select_write = apb_pwrite;
      local_data = read_select;
    end else if (word_address == 10'h006) begin
      command = 1'b1;
      command_op = apb_pwrite ? COMMAND_FLOOR_WRITE : COMMAND_FLOOR_READ;
    end else if (word_address[9:3] == 7'h01) begin
      command = apb_pwrite;
      command_op = COMMAND_SLICE;
      command_index = {1'b0, word_address[2:0]};
    end else if (word_address[9:3] == 7'h02) begin
      local_error = apb_pwrite || select_target >= TARGETS;
      command = !apb_pwrite && select_target < TARGETS;
      command_op = COMMAND_READ;
      command_index = {1'b0, word_address[2:0]};
    end else if (word_address[9:5] == 5'h02) begin
      local_error = apb_pwrite;
      command = !apb_pwrite;
      command_op = COMMAND_COUNT;
      command_index = word_address[4:1];
      command_high = word_address[0];
    end else begin
      local_error = 1'b1;
    end
  end

  // transfer control
  logic ready_reg;
  logic access;
  logic blocked;
  logic idle;
  logic waiting;
  logic send;
  logic answer_local;
  logic answer_remote;
  logic abort;
  logic answer;
  logic answer_error;
  logic [31:0] answer_data;

  // The ready register clears one edge after the synchronized reset falls,
  // so the port is also gated by that reset, itself a register. No transfer
  // then ends from the first edge at which the reset acts.
  assign apb_pready = ready_reg & reset_n;

  assign access = apb_psel & apb_penable & ~ready_reg & ~waiting;
  assign blocked = core_in_reset | core_reset_seen;
  assign idle = acknowledge_sync == request;

  // A command waits for an idle handshake, so that an acknowledge left over
  // from before a reset of either side is never taken for the new one.
  assign send = access & command & ~blocked & idle;
  assign answer_local = access & ~(command & ~blocked);
  assign abort = waiting & core_in_reset;
  assign answer_remote = waiting & ~core_in_reset & idle;
  assign answer = answer_local | answer_remote | abort;

  // The response from the core passes only under the synchronized
  // acknowledge, which makes it a qualified crossing.
  always_comb begin
    answer_error = 1'b0;
    answer_data = '0;
    if (answer_local) begin
      answer_error = local_error | command;
      answer_data = local_data;
    end else if (abort) begin
      answer_error = 1'b1;
    end else if (answer_remote) begin
      answer_error = response_error;
      answer_data = response_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      ready_reg <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      waiting <= send | (waiting & ~answer_remote & ~abort);
      ready_reg <= answer;
      apb_pslverr <= answer & answer_error;
    end
  end

  logic read_data_clk;

  pcc_clock_gate u_read_data_gate (
    .clk         (pclk),
    .enable      (answer | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!reset_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= answer_data;
    end
  end

  // The request side of the handshake is cleared by a core reset too, so that
  // the core leaves reset with no request pending.
  always_ff @(posedge pclk) begin
    if (!reset_n || core_in_reset) begin
      request <= 1'b0;
    end else if (send) begin
      request <= ~request;
    end
  end

  logic payload_clk;

  pcc_clock_gate u_payload_gate (
    .clk         (pclk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    request_op <= command_op;
    request_index <= command_index;
    request_high <= command_high;
    request_data <= command_op == COMMAND_READ ? read_select : apb_pwdata;
  end

  // status and readback select
  always_ff @(posedge pclk) begin
    if (!reset_n || core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (answer_local && status_write && apb_pwdata[2]) begin
      core_reset_seen <= 1'b0;
    end
  end

  logic select_clk;

  pcc_clock_gate u_select_gate (
    .clk         (pclk),
    .enable      ((answer_local & select_write) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!reset_n) begin
      select_target <= '0;
      select_word <= '0;
      select_lane <= '0;
    end else begin
      select_target <= apb_pwdata[3:0];
      select_word <= apb_pwdata[15:8];
      select_lane <= apb_pwdata[17:16];
    end
  end

endmodule
