# Flat timing of the top with its routed partitions, with laypnr

FLAT_DIR := $(BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_LAYPNR := TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) laypnr -threads 4 -no_splash -exit
FLAT_TOP_NETLIST := $(BUILD)/layout/pcc_top/final.v

# Both corners of one mode: $(1) is the results folder, $(2) the mode and
# $(3) the top's netlist
flat_run = for corner in $(FLAT_CORNERS); do \
	  echo "flat timing $(2) at $$corner, log in $(1)/$(2)_$$corner.log"; \
	  CORNER=$$corner MODE=$(2) RESULTS=$(1) LAYOUT=$(BUILD)/layout TOP_NETLIST=$(3) \
	    $(FLAT_LAYPNR) flow/flat_timing.tcl > $(1)/$(2)_$$corner.log 2>&1 \
	    || { tail -20 $(1)/$(2)_$$corner.log; exit 1; }; \
	done

.PHONY: flat-timing flat-timing-bad

# Every mode is judged before the target fails, so one run shows all figures
flat-timing: finish-pcc_top finish-pcc_lane finish-pcc_frontend
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  $(call flat_run,$(FLAT_DIR),$${mode},$(FLAT_TOP_NETLIST)); \
	  python3 scripts/check_flat_timing.py --results $(FLAT_DIR) --mode $$mode > $(FLAT_DIR)/check_$$mode.txt 2>&1 \
	    || status=1; \
	  cat $(FLAT_DIR)/check_$$mode.txt; \
	done; \
	exit $$status

# The lane 2 tap buffer of the H-tree cut down to a hold buffer must fail
# the skew at SS. The good tree may fail it too, so lane 2 must also arrive
# at least 50 ps after lane 3, which has the same layout, to show that the
# weak tap was timed.
FLAT_BAD_DIR := $(FLAT_DIR)/bad
flat-timing-bad: finish-pcc_top finish-pcc_lane finish-pcc_frontend
	@mkdir -p $(FLAT_BAD_DIR)
	@sed -E 's/^ [A-Za-z0-9_]+ htree_lane2 \(/ HB1xp67_ASAP7_75t_R htree_lane2 (/' $(FLAT_TOP_NETLIST) \
		> $(FLAT_BAD_DIR)/pcc_top_weak_lane2.v
	@test "$$(grep -c '^ HB1xp67_ASAP7_75t_R htree_lane2 (' $(FLAT_BAD_DIR)/pcc_top_weak_lane2.v)" = 1 \
		|| { echo "flat-timing-bad: no tap buffer htree_lane2 in $(FLAT_TOP_NETLIST)"; exit 1; }
	@$(call flat_run,$(FLAT_BAD_DIR),func,$(FLAT_BAD_DIR)/pcc_top_weak_lane2.v)
	@python3 scripts/check_flat_timing.py --results $(FLAT_BAD_DIR) --mode func > $(FLAT_BAD_DIR)/check_func.txt 2>&1; \
	status=$$?; grep -E '^FAIL|arrival lane[23]' $(FLAT_BAD_DIR)/check_func.txt; \
	test $$status -eq 1 \
	&& grep -q '^FAIL SS skew across both levels' $(FLAT_BAD_DIR)/check_func.txt \
	&& awk '$$1 == "arrival.lane2.mean" { late = $$2 } $$1 == "arrival.lane3.mean" { base = $$2 } \
		END { exit !(late != "" && base != "" && late - base >= 50) }' $(FLAT_BAD_DIR)/flat_func_SS.txt \
	&& echo "flat-timing-bad: failed as it must"
