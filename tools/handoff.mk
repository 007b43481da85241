# Hand-off views of every level with laypnr, their checks and the pin tables,
# and the partitions' timing models in both orders of reading

# This fragment is read before layout.mk, so it names the folders and the
# command itself.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LAYOUT := $(BUILD)/layout
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LEVELS := pcc_lane pcc_frontend pcc_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LAYPNR := TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) laypnr -threads 4 -no_splash -exit
HANDOFF_BLOCKS_pcc_top := $(foreach level,pcc_lane pcc_frontend,$(HANDOFF_LAYOUT)/$(level)/$(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LAYOUT)/$(level)/$(level)_$(corner).lib))

# Layout folder of each level
HANDOFF_LAYOUT_pcc_lane := $(HANDOFF_LAYOUT)/pcc_lane
HANDOFF_LAYOUT_pcc_frontend := $(HANDOFF_LAYOUT)/pcc_frontend
HANDOFF_LAYOUT_pcc_top := $(HANDOFF_LAYOUT)/pcc_top

.PHONY: handoff handoff-top-pins handoff-bad handoff-units-bad pin-tables abstract-order

# One level: $(1) is its name
define handoff_level
HANDOFF_COPIES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))
HANDOFF_WIRES_$(1) := $(HANDOFF_DIR)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
HANDOFF_SDC_$(1) := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
HANDOFF_VIEWS_$(1) := $(HANDOFF_DIR)/$(1)/$(1).gds $$(HANDOFF_COPIES_$(1)) $$(HANDOFF_WIRES_$(1)) $$(HANDOFF_SDC_$(1))

# GDS, abstract and timing models as the layout wrote them
# The copies also follow the stamp, whose text names the layout folder, so
# that a change of folder copies again even where the new files are older.
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_LAYOUT_$(1))/final.gds $(STAMP_DIR)/handoff-$(1).sha
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_COPIES_$(1)): $(HANDOFF_DIR)/$(1)/%: $(HANDOFF_LAYOUT_$(1))/% $(STAMP_DIR)/handoff-$(1).sha
	@mkdir -p $$(@D)
	cp $$< $$@

# Netlist, parasitics and constraints from the final database
HANDOFF_INPUTS_$(1) = flow/handoff.tcl flow/views.tcl flow/helpers.tcl flow/$(1).tcl \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(wildcard constraints/pcc_partition_budget.sdc) \
	$(filter %.sdc,$(subst =, ,$(HANDOFF_SDC_ENV_$(1)))) $(HANDOFF_LAYOUT_$(1))/final.odb $$(HANDOFF_BLOCKS_$(1))
HANDOFF_COMMAND_$(1) = DESIGN=$(1) RESULTS=$(HANDOFF_LAYOUT_$(1)) HANDOFF=$(HANDOFF_DIR)/$(1) $(HANDOFF_SDC_ENV_$(1)) $(HANDOFF_LAYPNR) flow/handoff.tcl
$$(eval $$(call content_stamp,handoff-$(1),$$(HANDOFF_INPUTS_$(1)),$$(HANDOFF_COMMAND_$(1))))
$(STAMP_DIR)/handoff-$(1).sha: $(addprefix $(HANDOFF_LAYOUT_$(1))/,final.gds final.def final.odb) $$(HANDOFF_BLOCKS_$(1))

$$(HANDOFF_WIRES_$(1)) &: $(STAMP_DIR)/handoff-$(1).sha
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	@echo "hand-off netlist and parasitics of $(1), log in $(HANDOFF_LOGS)/$(1).log"
	@$$(HANDOFF_COMMAND_$(1)) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

$$(HANDOFF_SDC_$(1)): $(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(STAMP_DIR)/handoff-$(1).sha $(HANDOFF_DIR)/$(1)/$(1)_SS.spef
	@echo "hand-off constraints of $(1) in mode $$*, log in $(HANDOFF_LOGS)/$(1)_$$*.log"
	@MODE=$$* $$(HANDOFF_COMMAND_$(1)) > $(HANDOFF_LOGS)/$(1)_$$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1)_$$*.log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The views of a level must agree with each other and with its placed design
handoff_check = python3 scripts/check_views.py $(foreach level,$(1),--level $(level) $(2)/$(level) $(HANDOFF_LAYOUT_$(level))/final.def)

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level))) handoff-top-pins
	@$(call handoff_check,$(HANDOFF_LEVELS),$(HANDOFF_DIR)) > $(HANDOFF_DIR)/check_views.txt 2>&1; \
	status=$$?; cat $(HANDOFF_DIR)/check_views.txt; exit $$status

# The pin tables stay on the released top, which holds only while the top
# handed off keeps its pins exactly. Their first line names the DEF, so they
# are compared below it.
handoff-top-pins: $(HANDOFF_LAYOUT)/pcc_top/final.def $(HANDOFF_LAYOUT_pcc_top)/final.def
	@python3 -B scripts/pin_table.py --output $(HANDOFF_DIR)/pins/released $(HANDOFF_LAYOUT)/pcc_top/final.def > /dev/null
	@python3 -B scripts/pin_table.py --output $(HANDOFF_DIR)/pins/handed_off $(HANDOFF_LAYOUT_pcc_top)/final.def > /dev/null
	@for table in released handed_off; do sed 1d $(HANDOFF_DIR)/pins/$$table/pcc_top.rst > $(HANDOFF_DIR)/pins/$$table.body; done
	@cmp -s $(HANDOFF_DIR)/pins/released.body $(HANDOFF_DIR)/pins/handed_off.body \
		|| { diff $(HANDOFF_DIR)/pins/released.body $(HANDOFF_DIR)/pins/handed_off.body | head -20; \
		echo "pins of pcc_top in $(HANDOFF_LAYOUT_pcc_top) differ from the released top's"; exit 1; }
	@echo "pins of pcc_top in $(HANDOFF_LAYOUT_pcc_top): $$(grep -c '^[0-9]' $(HANDOFF_DIR)/pins/handed_off/pcc_top.rst) as on the released top"

# A copy of the lane's LEF without the pin res_data[3] and 1 um taller must
# fail the LEF, and only the LEF, on both counts
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad
handoff-bad: $(HANDOFF_VIEWS_pcc_lane) handoff-units-bad
	@rm -rf $(HANDOFF_BAD_DIR)/pcc_lane && mkdir -p $(HANDOFF_BAD_DIR)/pcc_lane
	@for view in $(filter-out %.lef,$(HANDOFF_VIEWS_pcc_lane)); do ln -s $(abspath $(HANDOFF_DIR))/pcc_lane/$$(basename $$view) $(HANDOFF_BAD_DIR)/pcc_lane/; done
	@awk '$$1 == "PIN" && $$2 == "res_data[3]" { skip = 1 } !skip && $$1 == "SIZE" { $$4 += 1 } !skip { print } \
		$$1 == "END" && $$2 == "res_data[3]" { skip = 0 }' $(HANDOFF_DIR)/pcc_lane/pcc_lane.lef > $(HANDOFF_BAD_DIR)/pcc_lane/pcc_lane.lef
	@! cmp -s $(HANDOFF_DIR)/pcc_lane/pcc_lane.lef $(HANDOFF_BAD_DIR)/pcc_lane/pcc_lane.lef \
		|| { echo "handoff-bad: the LEF was not damaged"; exit 1; }
	@$(call handoff_check,pcc_lane,$(HANDOFF_BAD_DIR)) > $(HANDOFF_BAD_DIR)/check_views.txt 2>&1; \
	status=$$?; grep -E '^FAIL|^views' $(HANDOFF_BAD_DIR)/check_views.txt; \
	test $$status -eq 1 \
	&& test "$$(grep -c '^FAIL' $(HANDOFF_BAD_DIR)/check_views.txt)" = 1 \
	&& grep '^FAIL pcc_lane lef:' $(HANDOFF_BAD_DIR)/check_views.txt | grep 'ports missing (res_data\[3\])' \
		| grep -q 'SIZE 160 BY 56 against' \
	&& echo "handoff-bad: failed as it must"

# A copy of the lane's functional constraints without set_units must fail
# those constraints, and nothing else, for that alone
HANDOFF_UNITS_BAD_DIR := $(HANDOFF_DIR)/units_bad
handoff-units-bad: $(HANDOFF_VIEWS_pcc_lane)
	@rm -rf $(HANDOFF_UNITS_BAD_DIR)/pcc_lane && mkdir -p $(HANDOFF_UNITS_BAD_DIR)/pcc_lane
	@for view in $(filter-out %_func.sdc,$(HANDOFF_VIEWS_pcc_lane)); do ln -s $(abspath $(HANDOFF_DIR))/pcc_lane/$$(basename $$view) $(HANDOFF_UNITS_BAD_DIR)/pcc_lane/; done
	@grep -v '^set_units ' $(HANDOFF_DIR)/pcc_lane/pcc_lane_func.sdc > $(HANDOFF_UNITS_BAD_DIR)/pcc_lane/pcc_lane_func.sdc
	@test "$$(($$(wc -l < $(HANDOFF_DIR)/pcc_lane/pcc_lane_func.sdc) - $$(wc -l < $(HANDOFF_UNITS_BAD_DIR)/pcc_lane/pcc_lane_func.sdc)))" = 1 \
		|| { echo "handoff-units-bad: the constraints did not lose exactly one set_units line"; exit 1; }
	@$(call handoff_check,pcc_lane,$(HANDOFF_UNITS_BAD_DIR)) > $(HANDOFF_UNITS_BAD_DIR)/check_views.txt 2>&1; \
	status=$$?; grep -E '^FAIL|^views' $(HANDOFF_UNITS_BAD_DIR)/check_views.txt; \
	test $$status -eq 1 \
	&& test "$$(grep -c '^FAIL' $(HANDOFF_UNITS_BAD_DIR)/check_views.txt)" = 1 \
	&& grep -qx 'FAIL pcc_lane sdc func: no set_units' $(HANDOFF_UNITS_BAD_DIR)/check_views.txt \
	&& echo "handoff-units-bad: failed as it must"

# Pin order of every level from its pin table, committed under doc/pins
pin-tables: $(foreach level,$(HANDOFF_LEVELS),flow/pins/$(level).pins)
	python3 scripts/pin_table.py --output doc/pins $(foreach level,$(HANDOFF_LEVELS),flow/pins/$(level).pins)

# Timing models of each partition with its constraints read before the
# parasitics, as the abstract reads them, and after them, one session per
# corner and order
HANDOFF_ORDER_DIR := $(BUILD)/handoff_order
HANDOFF_ORDER_LEVELS := pcc_lane pcc_frontend
HANDOFF_ORDER_CORNERS := SS FF
abstract-order: $(foreach level,$(HANDOFF_ORDER_LEVELS),$(HANDOFF_LAYOUT)/$(level)/eco.odb \
	$(foreach corner,$(HANDOFF_ORDER_CORNERS),$(HANDOFF_LAYOUT)/$(level)/$(level)_$(corner).lib))
	@for level in $(HANDOFF_ORDER_LEVELS); do for corner in $(HANDOFF_ORDER_CORNERS); do for order in constraints parasitics; do \
	  folder=$(HANDOFF_ORDER_DIR)/$$level/$$corner/$$order; rm -rf $$folder && mkdir -p $$folder; \
	  echo "timing model of $$level at $$corner, $$order first, log in $$folder/model.log"; \
	  DESIGN=$$level RESULTS=$(HANDOFF_LAYOUT)/$$level SDC=constraints/$${level}_func.sdc CORNER=$$corner ORDER=$$order \
	    OUTPUT=$$folder $(HANDOFF_LAYPNR) flow/abstract_order.tcl > $$folder/model.log 2>&1 \
	    || { tail -20 $$folder/model.log; exit 1; }; \
	done; done; done
	@python3 -B scripts/compare_timing_models.py --release $(HANDOFF_LAYOUT) \
	  $(foreach level,$(HANDOFF_ORDER_LEVELS),$(foreach corner,$(HANDOFF_ORDER_CORNERS),--case $(level) $(corner) $(HANDOFF_ORDER_DIR)/$(level)/$(corner))) \
	  > $(HANDOFF_ORDER_DIR)/comparison.txt 2>&1; \
	status=$$?; cat $(HANDOFF_ORDER_DIR)/comparison.txt; exit $$status
