# Clock H-tree of the top with laypnr, and its tap spread check

HTREE_RESULTS := $(BUILD)/layout/pcc_top
HTREE_LAYPNR := TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) taskset -c 0-3 laypnr -threads 4 -no_splash -exit
HTREE_ENV := DESIGN=pcc_top RESULTS=$(HTREE_RESULTS) SDC=constraints/pcc_top_func.sdc
HTREE_INPUTS := flow/htree.tcl flow/pcc_top.tcl flow/views.tcl flow/helpers.tcl constraints/pcc_top_func.sdc \
	$(HTREE_RESULTS)/place.odb $(foreach level,pcc_lane pcc_frontend,$(BUILD)/layout/$(level)/$(level).lef \
	$(BUILD)/layout/$(level)/$(level)_SS.lib $(BUILD)/layout/$(level)/$(level)_FF.lib)
HTREE_COMMAND := $(HTREE_ENV) $(HTREE_LAYPNR) flow/htree.tcl
$(eval $(call content_stamp,htree-pcc_top,$(HTREE_INPUTS),$(HTREE_COMMAND)))
$(STAMP_DIR)/htree-pcc_top.sha: $(HTREE_RESULTS)/place.odb

$(HTREE_RESULTS)/htree.odb: $(STAMP_DIR)/htree-pcc_top.sha
	@echo "H-tree of pcc_top, log in $(@D)/htree.log"
	@$(HTREE_COMMAND) > $(@D)/htree.log 2>&1 || { tail -20 $(@D)/htree.log; exit 1; }
	@grep -E '^htree:|Net (clk|htree_.*) detailed route wire length' $(@D)/htree.log

# The spread at both corners, from the tree's wires on M6 and M7
TAP_SPREAD_CHECK = DATABASE=$(1) SDC=constraints/pcc_top_func.sdc CORNER=$(2) $(HTREE_LAYPNR) scripts/check_tap_spread.tcl

.PHONY: htree-pcc_top check-tap-spread check-tap-spread-htree check-tap-spread-bad
htree-pcc_top: $(HTREE_RESULTS)/htree.odb

# On the routed and repaired top, extracted; check-tap-spread-htree judges
# the tree on its own routes before the rest of the top is routed
check-tap-spread: $(HTREE_RESULTS)/eco.odb
	@for corner in SS FF; do \
	  $(call TAP_SPREAD_CHECK,$<,$$corner) > $(HTREE_RESULTS)/tap_spread_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^tap spread at/,$$p' $(HTREE_RESULTS)/tap_spread_$$corner.log; \
	  test $$status -eq 0 || { tail -3 $(HTREE_RESULTS)/tap_spread_$$corner.log; exit 1; }; \
	done

check-tap-spread-htree: $(HTREE_RESULTS)/htree.odb
	@for corner in SS FF; do \
	  $(call TAP_SPREAD_CHECK,$<,$$corner) > $(HTREE_RESULTS)/tap_spread_htree_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^tap spread at/,$$p' $(HTREE_RESULTS)/tap_spread_htree_$$corner.log; \
	  test $$status -eq 0 || { tail -3 $(HTREE_RESULTS)/tap_spread_htree_$$corner.log; exit 1; }; \
	done

# A tree whose lane 2 driver is cut down to BUFx2 must fail at SS
check-tap-spread-bad: $(HTREE_RESULTS)/htree.odb
	@DATABASE=$< OUTPUT=$(HTREE_RESULTS)/htree_weak_branch.odb $(HTREE_LAYPNR) tests/cases/htree/weak_branch.tcl \
		> $(HTREE_RESULTS)/htree_weak_branch.log 2>&1 || { tail -5 $(HTREE_RESULTS)/htree_weak_branch.log; exit 1; }
	@$(call TAP_SPREAD_CHECK,$(HTREE_RESULTS)/htree_weak_branch.odb,SS) > $(HTREE_RESULTS)/tap_spread_bad.log 2>&1; \
	status=$$?; sed -n '/^tap spread at/,$$p' $(HTREE_RESULTS)/tap_spread_bad.log; \
	test $$status -eq 1 \
	&& grep -q '^FAIL tap spread (rise)' $(HTREE_RESULTS)/tap_spread_bad.log \
	&& echo "check-tap-spread-bad: failed as it must"
