# Unit tests of our own in the simulator

UNIT_DIR := $(BUILD)/unit
UNIT_COUNTERS := tb/models/ICGx1_ASAP7_75t_R.sv rtl/common/pcc_clock_gate.sv
UNIT_DISTANCE := $(UNIT_COUNTERS) tb/pcc_model_pkg.sv

.PHONY: unit unit-counters unit-counters-bad unit-distance unit-distance-bad reset-ports reset-ports-bad

unit: unit-counters unit-counters-bad unit-distance unit-distance-bad reset-ports reset-ports-bad

unit-counters:
	@mkdir -p $(UNIT_DIR)
	poppy sim $(UNIT_COUNTERS) rtl/top/pcc_top_counters.sv tests/unit/pcc_top_counters_tb.sv \
		--top pcc_top_counters_tb > $(UNIT_DIR)/counters.log 2>&1 || { tail -5 $(UNIT_DIR)/counters.log; exit 1; }
	@grep -x '1 passed, 0 failed' $(UNIT_DIR)/counters.log

# The same test on a copy whose carry never reaches the upper half must fail.
unit-counters-bad:
	@mkdir -p $(UNIT_DIR)
	sed 's/count_high + 16.(carry);/count_high;/' rtl/top/pcc_top_counters.sv > $(UNIT_DIR)/counters_without_carry.sv
	@if poppy sim $(UNIT_COUNTERS) $(UNIT_DIR)/counters_without_carry.sv tests/unit/pcc_top_counters_tb.sv \
		--top pcc_top_counters_tb > $(UNIT_DIR)/counters_bad.log 2>&1; then \
		echo "the counter test passed on a counter without carry"; exit 1; fi
	@grep -q 'expected' $(UNIT_DIR)/counters_bad.log && echo "counter test fails on the planted fault, as it must"

unit-distance:
	@mkdir -p $(UNIT_DIR)
	TMPDIR=/tmp poppy sim $(UNIT_DISTANCE) rtl/lane/pcc_lane_distance.sv tests/unit/pcc_lane_distance_tb.sv \
		--top pcc_lane_distance_tb > $(UNIT_DIR)/distance.log 2>&1 || { tail -5 $(UNIT_DIR)/distance.log; exit 1; }
	@grep 'items checked' $(UNIT_DIR)/distance.log
	@grep -x '1 passed, 0 failed' $(UNIT_DIR)/distance.log

# Planted faults in copies of the distance unit, each of which the test must
# fail with a mismatch. The first and the last are mutants that the top-level
# bench let through: bit 1 of row 0's first product stuck at 1 in the sum
# vector only, and bit 2 of a limit multiple stuck at 0.
DISTANCE_FAULTS := save_bit1 carry_bit5 clamp_high clamp_low candidate_limit reached_limit multiple_bit2
DISTANCE_FAULT_save_bit1 := s/row0_save = row0_a ^ row0_b ^ row0_c;/row0_save = (row0_a | 22'sd2) ^ row0_b ^ row0_c;/
DISTANCE_FAULT_carry_bit5 := s/row0_b \& row0_c) << 1;/row0_b \& row0_c) << 1 \& ~22'h20;/
DISTANCE_FAULT_clamp_high := s/value > 18'sd4095/value > 18'sd4096/
DISTANCE_FAULT_clamp_low := s/value < -18'sd4095/value < -18'sd4096/
DISTANCE_FAULT_candidate_limit := s/distance_9 <= limit_9/distance_9 < limit_9/
DISTANCE_FAULT_reached_limit := s/<= scaled_distance/< scaled_distance/
DISTANCE_FAULT_multiple_bit2 := s/= 28'(limit_9) \* 28'(j) <=/= ((28'(limit_9) * 28'(j)) \& ~28'd4) <=/
DISTANCE_BAD := $(addprefix unit-distance-bad-,$(DISTANCE_FAULTS))

.PHONY: $(DISTANCE_BAD)

unit-distance-bad: $(DISTANCE_BAD)

$(DISTANCE_BAD): unit-distance-bad-%:
	@mkdir -p $(UNIT_DIR)
	sed "$(DISTANCE_FAULT_$*)" rtl/lane/pcc_lane_distance.sv > $(UNIT_DIR)/distance_$*.sv
	@test "$$(diff rtl/lane/pcc_lane_distance.sv $(UNIT_DIR)/distance_$*.sv | grep -c '^>')" = 1 \
		|| { echo "$*: the fault did not change exactly one line"; exit 1; }
	@if TMPDIR=/tmp poppy sim $(UNIT_DISTANCE) $(UNIT_DIR)/distance_$*.sv tests/unit/pcc_lane_distance_tb.sv \
		--top pcc_lane_distance_tb > $(UNIT_DIR)/distance_$*.log 2>&1; then \
		echo "$*: the distance test passed on a planted fault"; exit 1; fi
	@grep -qx '0 passed, 1 failed' $(UNIT_DIR)/distance_$*.log \
		|| { echo "$*: the test stopped before its verdict"; tail -5 $(UNIT_DIR)/distance_$*.log; exit 1; }
	@echo "$*: $$(grep -m1 'mismatch at item' $(UNIT_DIR)/distance_$*.log || echo 'no mismatch line')"
	@grep -q 'mismatch at item' $(UNIT_DIR)/distance_$*.log

# Stream and APB ports of the whole top through resets
RESET_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcc_top.json"))["files"]))')
RESET_MODELS = $(wildcard tb/models/*.sv)
RESET_BENCH := tests/reset/pcc_reset_tb.sv
RESET_SIM := TMPDIR=/tmp poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top pcc_reset_tb

# Offsets of pclk against clk in ps, one run and seed each. The two clocks
# drift through each other's phases in steps of 10 ps, so the offsets are
# chosen off that grid.
RESET_PHASES := 0 123 437 701

reset-ports:
	@mkdir -p $(UNIT_DIR)
	@seed=0; for phase in $(RESET_PHASES); do \
	  seed=$$((seed + 1)); log=$(UNIT_DIR)/reset_phase$$phase.log; \
	  echo "pclk offset $$phase ps, seed $$seed"; \
	  $(RESET_SIM) $(RESET_MODELS) $(RESET_RTL) $(RESET_BENCH) +seed=$$seed +pclk_phase_ps=$$phase > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep -e '^core resets:' -e '^APB resets:' -e '^counters:' $$log; \
	  grep -x '1 passed, 0 failed' $$log || { echo "offset $$phase ps: the bench did not pass ($$log)"; exit 1; }; \
	done

# Copies of the three port gates without the reset, each of which the bench
# must fail on the port that it names.
RESET_FAULTS := input output apb
RESET_FAULT_input := s/^  assign pix_ready = ready_reg & rst_n;$$/  assign pix_ready = ready_reg;/
RESET_FAULT_output := s/^  assign res_valid = valid_reg & rst_n;$$/  assign res_valid = valid_reg;/
RESET_FAULT_apb := s/^  assign apb_pready = ready_reg & reset_n;$$/  assign apb_pready = ready_reg;/
RESET_PORT_input := pix_ready
RESET_PORT_output := res_valid
RESET_PORT_apb := apb_pready
RESET_ERROR = : $(RESET_PORT_$*) [01xz] at p\?clk edge
RESET_BAD := $(addprefix reset-ports-bad-,$(RESET_FAULTS))

.PHONY: $(RESET_BAD)

reset-ports-bad: $(RESET_BAD)

$(RESET_BAD): reset-ports-bad-%:
	@mkdir -p $(UNIT_DIR)/reset_$*
	sed "$(RESET_FAULT_$*)" rtl/top/pcc_top_$*.sv > $(UNIT_DIR)/reset_$*/pcc_top_$*.sv
	@test "$$(diff rtl/top/pcc_top_$*.sv $(UNIT_DIR)/reset_$*/pcc_top_$*.sv | grep -c '^>')" = 1 \
		|| { echo "$*: the fault did not change exactly one line"; exit 1; }
	@if $(RESET_SIM) $(RESET_MODELS) $(filter-out rtl/top/pcc_top_$*.sv,$(RESET_RTL)) \
		$(UNIT_DIR)/reset_$*/pcc_top_$*.sv $(RESET_BENCH) +seed=1 > $(UNIT_DIR)/reset_$*.log 2>&1; then \
		echo "$*: the reset bench passed without the gate of $(RESET_PORT_$*)"; exit 1; fi
	@grep -qx '0 passed, 1 failed' $(UNIT_DIR)/reset_$*.log \
		|| { echo "$*: the bench stopped before its verdict"; tail -5 $(UNIT_DIR)/reset_$*.log; exit 1; }
	@echo "$*: $$(grep -m1 '$(RESET_ERROR)' $(UNIT_DIR)/reset_$*.log || echo 'no error on $(RESET_PORT_$*)')"
	@grep -q '$(RESET_ERROR)' $(UNIT_DIR)/reset_$*.log
