# Hand-off views of every level with laypnr, their check, and the pin tables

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

.PHONY: handoff handoff-bad pin-tables

# One level: $(1) is its name
define handoff_level
HANDOFF_COPIES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib))
HANDOFF_WIRES_$(1) := $(HANDOFF_DIR)/$(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
HANDOFF_SDC_$(1) := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
HANDOFF_VIEWS_$(1) := $(HANDOFF_DIR)/$(1)/$(1).gds $$(HANDOFF_COPIES_$(1)) $$(HANDOFF_WIRES_$(1)) $$(HANDOFF_SDC_$(1))

# GDS, abstract and timing models as the layout wrote them
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_LAYOUT)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
$$(HANDOFF_COPIES_$(1)): $(HANDOFF_DIR)/$(1)/%: $(HANDOFF_LAYOUT)/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

# Netlist, parasitics and constraints from the final database
HANDOFF_INPUTS_$(1) = flow/handoff.tcl flow/views.tcl flow/helpers.tcl flow/$(1).tcl \
	$(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) $(wildcard constraints/pcc_partition_budget.sdc) \
	$(HANDOFF_LAYOUT)/$(1)/final.odb $$(HANDOFF_BLOCKS_$(1))
HANDOFF_COMMAND_$(1) = DESIGN=$(1) RESULTS=$(HANDOFF_LAYOUT)/$(1) HANDOFF=$(HANDOFF_DIR)/$(1) $(HANDOFF_LAYPNR) flow/handoff.tcl
$$(eval $$(call content_stamp,handoff-$(1),$$(HANDOFF_INPUTS_$(1)),$$(HANDOFF_COMMAND_$(1))))
$(STAMP_DIR)/handoff-$(1).sha: $(HANDOFF_LAYOUT)/$(1)/final.gds $$(HANDOFF_BLOCKS_$(1))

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
handoff_check = python3 scripts/check_views.py $(foreach level,$(1),--level $(level) $(2)/$(level) $(HANDOFF_LAYOUT)/$(level)/final.def)

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_VIEWS_$(level)))
	@$(call handoff_check,$(HANDOFF_LEVELS),$(HANDOFF_DIR)) > $(HANDOFF_DIR)/check_views.txt 2>&1; \
	status=$$?; cat $(HANDOFF_DIR)/check_views.txt; exit $$status

# A copy of the lane's LEF without the pin res_data[3] and 1 um taller must
# fail the LEF, and only the LEF, on both counts
HANDOFF_BAD_DIR := $(HANDOFF_DIR)/bad
handoff-bad: $(HANDOFF_VIEWS_pcc_lane)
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

# Pin order of every level, committed under doc/pins
pin-tables: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LAYOUT)/$(level)/final.gds)
	python3 scripts/pin_table.py --output doc/pins $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_LAYOUT)/$(level)/final.def)
