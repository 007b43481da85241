# Scan shift and reset X checks of our own in the simulator

CHECKS_DIR := $(BUILD)/checks
CHECKS_SIM := TMPDIR=/tmp poppy sim --cache $(CHECKS_DIR)/cache --timescale 1ns/1ps
CHECKS_MODELS = $(wildcard tb/models/*.sv)

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad

# Cell models
# The kit has RVT models only. The LVT and SLVT copies are the same models
# under the other suffixes. Every clock gate, whatever its size or flavor,
# takes the testbench model of ICGx1_ASAP7_75t_R.
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_KIT_FILES := $(sort $(wildcard $(CHECKS_KIT)/asap7sc7p5t_*_RVT_TT_*.v))
CHECKS_CELLS := $(addprefix $(CHECKS_DIR)/cells/,cells_R.v cells_L.v cells_SL.v clock_gates.sv)

$(CHECKS_DIR)/cells/cells_%.v: tests/scan/kit_cells.awk $(CHECKS_KIT_FILES)
	@test -n "$(CHECKS_KIT_FILES)" || { echo "no cell models in $(CHECKS_KIT)"; exit 1; }
	@mkdir -p $(@D)
	awk -v flavor=$* -f tests/scan/kit_cells.awk $(CHECKS_KIT_FILES) > $@

$(CHECKS_DIR)/cells/clock_gates.sv: tb/models/ICGx1_ASAP7_75t_R.sv $(CHECKS_KIT_FILES)
	@mkdir -p $(@D)
	@names=$$(grep -h '^module ICG' $(CHECKS_KIT_FILES) | awk '{print $$2}'); \
	test -n "$$names" || { echo "no clock gates in $(CHECKS_KIT)"; exit 1; }; \
	for flavor in R L SL; do for name in $$names; do \
	  name=$${name%_R}_$$flavor; \
	  [ $$name = ICGx1_ASAP7_75t_R ] || sed "s/ICGx1_ASAP7_75t_R/$$name/" $<; \
	done; done > $@

# Scan chains
# Each level's chains are traced in its placed netlist, and the lengths and
# inversions go to the testbench as plusargs. The top runs with the placed
# partitions inside, so its chains 0 to 11 are checked end to end.
SCAN_LEVELS := lane frontend top
SCAN_SEED ?= 1
SCAN_NETLISTS_lane := $(BUILD)/layout/pcc_lane/place.v
SCAN_NETLISTS_frontend := $(BUILD)/layout/pcc_frontend/place.v
SCAN_NETLISTS_top := $(BUILD)/layout/pcc_top/place.v $(SCAN_NETLISTS_lane) $(SCAN_NETLISTS_frontend)

define scan_level
$(CHECKS_DIR)/scan/$(1).args: tests/scan/scan_chains.py $(SCAN_NETLISTS_$(1))
	@mkdir -p $$(@D)
	python3 tests/scan/scan_chains.py --top pcc_$(1) --summary $(CHECKS_DIR)/scan/$(1).chains \
	  $(SCAN_NETLISTS_$(1)) > $$@
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level,$(level))))

# level, netlists, plusargs, log
scan_run = $(CHECKS_SIM) -nospecify -GLEVEL='"$(1)"' --top pcc_scan_tb \
           $(CHECKS_CELLS) $(CHECKS_MODELS) $(2) tests/scan/pcc_scan_tb.sv \
           $$(cat $(3)) +seed=$(SCAN_SEED) > $(4) 2>&1

# A level passes when its last line is SCAN PASS and every chain that the
# trace found reported ok.
scan_judge = tail -n 1 $(2) | grep -q '^SCAN PASS $(1):' \
             && ! grep -q -e '^ERROR' -e 'SCAN FAIL' $(2) \
             && test "$$(grep -c ': ok$$' $(2))" = "$$(sed -n 's/^+chains=\([0-9]*\).*/\1/p' $(3))"

scan-sim: $(CHECKS_CELLS) $(foreach level,$(SCAN_LEVELS),$(CHECKS_DIR)/scan/$(level).args)
	@failed=; chains=0; \
	$(foreach level,$(SCAN_LEVELS),\
	  if $(call scan_run,$(level),$(SCAN_NETLISTS_$(level)),$(CHECKS_DIR)/scan/$(level).args,$(CHECKS_DIR)/scan/$(level).log) \
	     && $(call scan_judge,$(level),$(CHECKS_DIR)/scan/$(level).log,$(CHECKS_DIR)/scan/$(level).args); \
	  then chains=$$((chains + $$(grep -c ': ok$$' $(CHECKS_DIR)/scan/$(level).log))); \
	  else failed="$$failed $(level)"; fi;) \
	if [ -z "$$failed" ]; then \
	  echo "scan-sim PASS: $$chains chains of $(SCAN_LEVELS) shift with the traced length and polarity"; \
	else \
	  echo "scan-sim FAIL:$$failed (logs in $(CHECKS_DIR)/scan)"; exit 1; \
	fi

# A lane netlist whose first scan flop takes a constant on SI must fail both
# the trace and, with the good netlist's plusargs, the simulation.
scan-sim-bad: $(CHECKS_CELLS) $(CHECKS_DIR)/scan/lane.args
	@sed '0,/\.SI(/s/\.SI([^)]*)/.SI(1'\''b0)/' $(SCAN_NETLISTS_lane) > $(CHECKS_DIR)/scan/lane_cut.v
	@! cmp -s $(SCAN_NETLISTS_lane) $(CHECKS_DIR)/scan/lane_cut.v \
	  || { echo "scan-sim-bad FAIL: the netlist was not cut"; exit 1; }
	@if python3 tests/scan/scan_chains.py --top pcc_lane $(CHECKS_DIR)/scan/lane_cut.v \
	    > $(CHECKS_DIR)/scan/lane_cut.args 2> $(CHECKS_DIR)/scan/lane_cut_trace.log; then \
	  echo "scan-sim-bad FAIL: the trace passed a cut chain"; exit 1; fi
	@grep -q 'reaches 0 next stages' $(CHECKS_DIR)/scan/lane_cut_trace.log \
	  || { echo "scan-sim-bad FAIL: the trace failed for another reason ($(CHECKS_DIR)/scan/lane_cut_trace.log)"; exit 1; }
	@if $(call scan_run,lane,$(CHECKS_DIR)/scan/lane_cut.v,$(CHECKS_DIR)/scan/lane.args,$(CHECKS_DIR)/scan/lane_cut.log); then \
	  echo "scan-sim-bad FAIL: the simulation passed a cut chain"; exit 1; fi
	@grep -q ': wrong' $(CHECKS_DIR)/scan/lane_cut.log && tail -n 1 $(CHECKS_DIR)/scan/lane_cut.log | grep -q '^SCAN FAIL lane' \
	  || { echo "scan-sim-bad FAIL: the simulation failed for another reason ($(CHECKS_DIR)/scan/lane_cut.log)"; exit 1; }
	@echo "scan-sim-bad PASS: a cut chain fails the trace and the simulation"

# Reset X check
# The RTL runs with the design's file list, and the synthesized top with the
# partitions' RTL in place of its black boxes. The netlist is not rebuilt here.
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcc_top.json"))["files"]))')
XCHECK_PARTITIONS = $(filter-out rtl/top/%,$(XCHECK_RTL))
XCHECK_NETLIST := $(SYNTH_DIR)/top/pcc_top.v
XCHECK_BENCH := tests/xcheck/pcc_xcheck_tb.sv
XCHECK_SEED ?= 1

xcheck_run = $(CHECKS_SIM) $(3) --top pcc_xcheck_tb $(CHECKS_MODELS) $(1) $(XCHECK_BENCH) +seed=$(XCHECK_SEED) > $(2) 2>&1
xcheck_judge = tail -n 1 $(1) | grep -qx 'XCHECK PASS' && ! grep -q '^ERROR' $(1)

xcheck: $(CHECKS_CELLS)
	@mkdir -p $(CHECKS_DIR)/xcheck
	@test -n "$(XCHECK_PARTITIONS)" || { echo "xcheck FAIL: no file list in designs/pcc_top.json"; exit 1; }
	@test -f $(XCHECK_NETLIST) || { echo "xcheck FAIL: $(XCHECK_NETLIST) is missing"; exit 1; }
	@failed=; \
	$(call xcheck_run,$(XCHECK_RTL),$(CHECKS_DIR)/xcheck/rtl.log) \
	  && $(call xcheck_judge,$(CHECKS_DIR)/xcheck/rtl.log) || failed="$$failed rtl"; \
	$(call xcheck_run,$(CHECKS_CELLS) $(XCHECK_PARTITIONS) $(XCHECK_NETLIST),$(CHECKS_DIR)/xcheck/netlist.log,-nospecify) \
	  && $(call xcheck_judge,$(CHECKS_DIR)/xcheck/netlist.log) || failed="$$failed netlist"; \
	if [ -z "$$failed" ]; then \
	  echo "xcheck PASS: RTL and synthesized top, $$(grep -h 'clk cycles checked' $(CHECKS_DIR)/xcheck/rtl.log)"; \
	else \
	  echo "xcheck FAIL:$$failed (logs in $(CHECKS_DIR)/xcheck)"; exit 1; \
	fi

# The same check on a copy of the APB slave whose waiting flag has no reset
# must fail on an unknown apb_pready.
xcheck-bad:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@sed "/^ *waiting <= 1'b0;\$$/d" rtl/top/pcc_top_apb.sv > $(CHECKS_DIR)/xcheck/pcc_top_apb.sv
	@! cmp -s rtl/top/pcc_top_apb.sv $(CHECKS_DIR)/xcheck/pcc_top_apb.sv \
	  || { echo "xcheck-bad FAIL: the reset was not removed"; exit 1; }
	@if $(call xcheck_run,$(filter-out rtl/top/pcc_top_apb.sv,$(XCHECK_RTL)) $(CHECKS_DIR)/xcheck/pcc_top_apb.sv,$(CHECKS_DIR)/xcheck/bad.log); then \
	  echo "xcheck-bad FAIL: the check passed without the reset"; exit 1; fi
	@grep -q '^ *[0-9]*: apb_pready x' $(CHECKS_DIR)/xcheck/bad.log && tail -n 1 $(CHECKS_DIR)/xcheck/bad.log | grep -qx 'XCHECK FAIL' \
	  || { echo "xcheck-bad FAIL: the check failed for another reason ($(CHECKS_DIR)/xcheck/bad.log)"; exit 1; }
	@echo "xcheck-bad PASS: an APB flag without reset makes apb_pready unknown"
