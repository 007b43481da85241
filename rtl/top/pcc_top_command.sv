// Core side of the command handshake, and the load engine. A command is taken
// when the synchronized request toggle differs from the last one seen, and its
// payload is then captured from the APB side's held registers. The command
// acts on the core's own state or on the partitions' load port, and the
// acknowledge toggle with its response is held until the next command ends.
// The class remap fields of FLOOR (from and to) are held here, and its floor
// and code in u_output beside the output register.
module pcc_top_command (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // handshake from the APB domain
  input  logic             apb_reset_n,
  input  logic             request,
  input  logic [2:0]       request_op,
  input  logic [3:0]       request_index,
  input  logic             request_high,
  input  logic [31:0]      request_data,
  output logic             acknowledge,
  output logic             response_error,
  output logic [31:0]      response_data,

  // stream state
  input  logic             move,
  input  logic             write,
  output logic             load_mode,
  output logic             drained,

  // class counters
  output logic             snapshot,
  output logic             snapshot_clear,
  output logic [3:0]       count_index,
  input  logic [47:0]      count_word,

  // FLOOR register
  input  logic             floor_reset_n,
  output logic             floor_write,
  output logic [7:0]       floor_data,
  input  logic [7:0]       floor_value,
  output logic [7:0]       remap_value,

  // load port
  output logic             ld_valid,
  output logic [1:0]       ld_op,
  output logic [3:0]       ld_sel,
  output logic [7:0]       ld_addr,
  output logic [2:0]       ld_slice,
  output logic [31:0]      ld_data,
  input  logic             frontend_rvalid,
  input  logic [31:0]      frontend_rdata,
  input  logic [3:0]       lane_rvalid,
  input  logic [3:0][31:0] lane_rdata
);

  localparam logic [2:0] COMMAND_MODE = 3'd0;
  localparam logic [2:0] COMMAND_SNAPSHOT = 3'd1;
  localparam logic [2:0] COMMAND_SLICE = 3'd2;
  localparam logic [2:0] COMMAND_COMMIT = 3'd3;
  localparam logic [2:0] COMMAND_READ = 3'd4;
  localparam logic [2:0] COMMAND_COUNT = 3'd5;
  localparam logic [2:0] COMMAND_FLOOR_WRITE = 3'd6;
  localparam logic [2:0] COMMAND_FLOOR_READ = 3'd7;

  localparam logic [1:0] LOAD_STAGE = 2'd0;
  localparam logic [1:0] LOAD_COMMIT = 2'd1;
  localparam logic [1:0] LOAD_READ = 2'd2;
  localparam logic [1:0] LOAD_NONE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    READING,
    COUNTING
  } state_t;

  // receiver reset
  logic apb_reset_core_n;
  logic receiver_reset_n;

  pcc_sync u_apb_reset_sync (
    .clk      (clk),
    .async_in (apb_reset_n),
    .sync_out (apb_reset_core_n)
  );

  assign receiver_reset_n = rst_n & apb_reset_core_n;

  // request
  logic   request_sync;
  logic   request_seen;
  logic   take;
  state_t state;
  state_t state_next;

  pcc_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign take = state == IDLE && request_sync != request_seen;

  // The payload was held stable in the APB domain since before the request
  // toggled, so it is captured here under the synchronized toggle.
  logic        payload_clk;
  logic [2:0]  command_op;
  logic [3:0]  command_index;
  logic        command_high;
  logic [31:0] command_data;

  pcc_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    command_op <= request_op;
    command_index <= request_index;
    command_high <= request_high;
    command_data <= request_data;
  end

  // payload fields
  logic [3:0] target;
  logic [7:0] word;
  logic [1:0] lane;
  logic       read_valid;
  logic [31:0] read_data;

  assign target = command_data[3:0];
  assign word = target[3] ? {2'b00, command_data[13:8]} : command_data[15:8];
  assign lane = command_data[17:16];
  assign read_valid = target[3] ? lane_rvalid[lane] : frontend_rvalid;
  assign read_data = target[3] ? lane_rdata[lane] : frontend_rdata;
  assign count_index = command_index;
  assign floor_data = {command_data[11:8], command_data[3:0]};

  // execution
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        issue;
  logic [1:0]  issue_op;
  logic        mode_write;
  logic        snapshot_next;
  logic        floor_write_next;

  always_comb begin
    state_next = state;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = '0;
    issue = 1'b0;
    issue_op = LOAD_NONE;
    mode_write = 1'b0;
    snapshot_next = 1'b0;
    floor_write_next = 1'b0;

    case (state)
      IDLE: begin
        if (take) begin
          state_next = EXECUTE;
        end
      end

      EXECUTE: begin
        case (command_op)
          // A mode change also sends a transfer with op "none" over the
          // load port, which clears every lane's coefficient reuse.
          COMMAND_MODE: begin
            mode_write = 1'b1;
            issue = 1'b1;
            issue_op = LOAD_NONE;
            finish = 1'b1;
          end
          COMMAND_SNAPSHOT: begin
            snapshot_next = 1'b1;
            finish = 1'b1;
          end
          COMMAND_SLICE: begin
            issue = 1'b1;
            issue_op = LOAD_STAGE;
            finish = 1'b1;
          end
          COMMAND_COMMIT: begin
            if (!load_mode) begin
              finish = 1'b1;
              finish_error = 1'b1;
            end else if (drained) begin
              issue = 1'b1;
              issue_op = LOAD_COMMIT;
              finish = 1'b1;
            end
          end
          COMMAND_READ: begin
            if (!load_mode) begin
              finish = 1'b1;
              finish_error = 1'b1;
            end else if (drained) begin
              issue = 1'b1;
              issue_op = LOAD_READ;
              state_next = READING;
            end
          end
          COMMAND_COUNT: begin
            state_next = COUNTING;
          end
          COMMAND_FLOOR_WRITE: begin
            floor_write_next = 1'b1;
            finish = 1'b1;
          end
          COMMAND_FLOOR_READ: begin
            finish = 1'b1;
            finish_data = {8'b0, remap_value, 4'b0, floor_value[7:4], 4'b0, floor_value[3:0]};
          end
        endcase
      end

      READING: begin
        if (read_valid) begin
          finish = 1'b1;
          finish_data = read_data;
        end
      end

      COUNTING: begin
        finish = 1'b1;
        finish_data = command_high ? {16'b0, count_word[47:32]} : count_word[31:0];
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (finish) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!receiver_reset_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
    end else begin
      state <= state_next;
      if (take) begin
        request_seen <= request_sync;
      end
      if (finish) begin
        acknowledge <= request_seen;
        response_error <= finish_error;
      end
    end
  end

  // response, held for the APB domain
  logic response_clk;

  pcc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish | ~receiver_reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!receiver_reset_n) begin
      response_data <= '0;
    end else begin
      response_data <= finish_data;
    end
  end

  // mode, snapshot and floor write strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_mode <= 1'b1;
      snapshot <= 1'b0;
      snapshot_clear <= 1'b0;
      floor_write <= 1'b0;
    end else begin
      if (mode_write) begin
        load_mode <= command_data[0];
      end
      snapshot <= snapshot_next;
      snapshot_clear <= snapshot_next & command_data[0];
      floor_write <= floor_write_next;
    end
  end

  // class remap fields
  // Bits 3:0 hold from and bits 7:4 hold to. They take u_output's core reset,
  // a cycle ahead of rst_n here, through both gate and data, so that rst_n
  // clears all four fields of FLOOR on the same edge.
  logic remap_clk;

  pcc_clock_gate u_remap_gate (
    .clk         (clk),
    .enable      (floor_write | ~floor_reset_n),
    .test_enable (scan_en),
    .gated_clk   (remap_clk)
  );

  always_ff @(posedge remap_clk) begin
    if (!floor_reset_n) begin
      remap_value <= '0;
    end else begin
      remap_value <= command_data[23:16];
    end
  end

  // drain count
  logic       move_seen;
  logic       write_seen;
  logic [5:0] in_flight;
  logic [5:0] in_flight_next;

  assign in_flight_next = in_flight + 6'(move_seen) - 6'(write_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_seen <= 1'b0;
      write_seen <= 1'b0;
      in_flight <= '0;
      drained <= 1'b1;
    end else begin
      move_seen <= move;
      write_seen <= write;
      in_flight <= in_flight_next;
      drained <= in_flight_next == '0;
    end
  end

  // load port
  logic load_clk;

  pcc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= 1'b0;
      ld_op <= LOAD_NONE;
    end else begin
      ld_valid <= issue;
      ld_op <= issue_op;
    end
  end

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      ld_sel <= '0;
      ld_addr <= '0;
      ld_slice <= '0;
      ld_data <= '0;
    end else begin
      ld_sel <= target;
      ld_addr <= word;
      ld_slice <= command_index[2:0];
      ld_data <= command_data;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_seen && in_flight == '0));

endmodule
