// Bank grant, decided every cycle from the four request queue heads. In each
// bank the winner is the first requesting lane at or after the priority
// pointer, and every lane whose head asks for the winner's word is granted with
// it. A lane requests exactly one bank, so its grant is that bank's grant.
module pcc_fe_arbiter (
  input  logic [1:0]      priority_lane,
  input  logic [3:0]      head_valid,
  input  logic [3:0][2:0] head_bank,
  input  logic [3:0][7:0] head_word,
  output logic [3:0]      lane_grant,
  output logic [7:0]      bank_enable,
  output logic [7:0][7:0] bank_address,
  output logic [7:0][3:0] bank_grant
);

  logic [7:0][3:0] request;
  logic [7:0][3:0] winner;
  logic [3:0][3:0] same_word;
  logic [1:0]      distance;

  // requests per bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        request[bank][lane] = head_valid[lane] && head_bank[lane] == 3'(bank);
      end
    end
  end

  // word compare, every pair of lanes
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        same_word[lane][other] = head_word[lane] == head_word[other];
      end
    end
  end

  // A lane loses to every requester that lies between the pointer and itself.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        distance = 2'(lane) - priority_lane;
        winner[bank][lane] = request[bank][lane];
        for (int step = 1; step < 4; step++) begin
          if (step <= int'(distance) && request[bank][(lane + 4 - step) % 4]) begin
            winner[bank][lane] = 1'b0;
          end
        end
      end
    end
  end

  // grants and macro address
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_enable[bank] = |request[bank];
      bank_address[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_grant[bank][lane] = request[bank][lane] && |(winner[bank] & same_word[lane]);
        bank_address[bank] = bank_address[bank] | (head_word[lane] & {8{winner[bank][lane]}});
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_grant[lane] = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        lane_grant[lane] = lane_grant[lane] || bank_grant[bank][lane];
      end
    end
  end

endmodule
