# Unit tests of our own in the simulator

UNIT_DIR := $(BUILD)/unit
UNIT_COUNTERS := tb/models/ICGx1_ASAP7_75t_R.sv rtl/common/pcc_clock_gate.sv

.PHONY: unit unit-counters unit-counters-bad

unit: unit-counters unit-counters-bad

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
