# Layout stages after placement with laypnr: clock tree, routing, finish

# This fragment is read before layout.mk, so it names the folder, the levels
# and the command itself.
BACKEND_DIR := $(BUILD)/layout
BACKEND_LEVELS := pcc_lane pcc_frontend pcc_top
BACKEND_PARTITIONS := pcc_lane pcc_frontend
BACKEND_LAYPNR := TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) laypnr -threads 4 -no_splash -exit
BACKEND_SCRIPTS := flow/backend.tcl flow/helpers.tcl flow/checks.tcl

.PHONY: backend
backend: $(addprefix finish-,$(BACKEND_PARTITIONS))

# One level: $(1) is its name
define backend_level
BACKEND_ENV_$(1) = DESIGN=$(1) RESULTS=$(BACKEND_DIR)/$(1) SDC=constraints/$(1)_func.sdc PYTHON_EXE=$(PYTHON_EXE) \
	CLOCK_TREE_OPTIONS=tools/clock_tree_options.tcl
BACKEND_SETTINGS_$(1) := flow/$(1).tcl $(BACKEND_SCRIPTS) constraints/$(1)_func.sdc $(wildcard constraints/pcc_partition_budget.sdc)

CTS_INPUTS_$(1) = $$(BACKEND_SETTINGS_$(1)) flow/cts.tcl tools/clock_tree_options.tcl $(BACKEND_DIR)/$(1)/place.odb $$(CTS_START_$(1)) \
	$$(LAYOUT_BLOCKS_$(1))
CTS_COMMAND_$(1) = $$(BACKEND_ENV_$(1)) $(BACKEND_LAYPNR) flow/cts.tcl
$$(eval $$(call content_stamp,cts-$(1),$$(CTS_INPUTS_$(1)),$$(CTS_COMMAND_$(1))))
$(STAMP_DIR)/cts-$(1).sha: $(BACKEND_DIR)/$(1)/place.odb $$(CTS_START_$(1))
$(BACKEND_DIR)/$(1)/cts.odb: $(STAMP_DIR)/cts-$(1).sha
	@echo "clock tree of $(1), log in $$(@D)/cts.log"
	@$$(CTS_COMMAND_$(1)) > $$(@D)/cts.log 2>&1 || { tail -20 $$(@D)/cts.log; exit 1; }
	@grep -E '^(clock insertion|worst slack|tns|hold buffers|slvt)' $$(@D)/cts.log

ROUTE_INPUTS_$(1) = $$(BACKEND_SETTINGS_$(1)) flow/route.tcl $(BACKEND_DIR)/$(1)/cts.odb $$(LAYOUT_BLOCKS_$(1))
ROUTE_COMMAND_$(1) = $$(BACKEND_ENV_$(1)) $(BACKEND_LAYPNR) flow/route.tcl
$$(eval $$(call content_stamp,route-$(1),$$(ROUTE_INPUTS_$(1)),$$(ROUTE_COMMAND_$(1))))
$(STAMP_DIR)/route-$(1).sha: $(BACKEND_DIR)/$(1)/cts.odb
$(BACKEND_DIR)/$(1)/route.odb: $(STAMP_DIR)/route-$(1).sha
	@echo "routing of $(1), log in $$(@D)/route.log"
	@$$(ROUTE_COMMAND_$(1)) > $$(@D)/route.log 2>&1 || { tail -20 $$(@D)/route.log; exit 1; }
	@grep -E '^(clock insertion|worst slack|tns|hold buffers|slvt|router markers)' $$(@D)/route.log

ECO_INPUTS_$(1) = $$(BACKEND_SETTINGS_$(1)) flow/eco.tcl $(BACKEND_DIR)/$(1)/route.odb $$(LAYOUT_BLOCKS_$(1))
ECO_COMMAND_$(1) = $$(BACKEND_ENV_$(1)) $(BACKEND_LAYPNR) flow/eco.tcl
$$(eval $$(call content_stamp,eco-$(1),$$(ECO_INPUTS_$(1)),$$(ECO_COMMAND_$(1))))
$(STAMP_DIR)/eco-$(1).sha: $(BACKEND_DIR)/$(1)/route.odb
$(BACKEND_DIR)/$(1)/eco.odb: $(STAMP_DIR)/eco-$(1).sha
	@echo "routed repair of $(1), log in $$(@D)/eco.log"
	@$$(ECO_COMMAND_$(1)) > $$(@D)/eco.log 2>&1 || { tail -20 $$(@D)/eco.log; exit 1; }
	@grep -E '^(before repair|eco:|clock insertion|worst slack|tns|hold buffers|router markers|scan input)' $$(@D)/eco.log

FINISH_INPUTS_$(1) = $$(BACKEND_SETTINGS_$(1)) flow/finish.tcl $(BACKEND_DIR)/$(1)/eco.odb $$(FINISH_BLOCKS_$(1))
FINISH_COMMAND_$(1) = $$(BACKEND_ENV_$(1)) $(BACKEND_LAYPNR) flow/finish.tcl
$$(eval $$(call content_stamp,finish-$(1),$$(FINISH_INPUTS_$(1)),$$(FINISH_COMMAND_$(1))))
$(STAMP_DIR)/finish-$(1).sha: $(BACKEND_DIR)/$(1)/eco.odb $$(FINISH_BLOCKS_$(1))
$(BACKEND_DIR)/$(1)/final.def $(BACKEND_DIR)/$(1)/final.gds &: $(STAMP_DIR)/finish-$(1).sha
	@echo "finish of $(1), log in $(BACKEND_DIR)/$(1)/finish.log"
	@$$(FINISH_COMMAND_$(1)) > $(BACKEND_DIR)/$(1)/finish.log 2>&1 || { tail -20 $(BACKEND_DIR)/$(1)/finish.log; exit 1; }
	@grep -E '^gds:' $(BACKEND_DIR)/$(1)/finish.log

.PHONY: cts-$(1) route-$(1) eco-$(1) finish-$(1)
cts-$(1): $(BACKEND_DIR)/$(1)/cts.odb
route-$(1): $(BACKEND_DIR)/$(1)/route.odb
eco-$(1): $(BACKEND_DIR)/$(1)/eco.odb
finish-$(1): $(BACKEND_DIR)/$(1)/final.gds
endef

# The top's own tree hangs below its H-tree, so it starts from that stage,
# and its GDS takes in the partitions' own
CTS_START_pcc_top := $(BACKEND_DIR)/pcc_top/htree.odb
FINISH_BLOCKS_pcc_top := $(foreach level,$(BACKEND_PARTITIONS),$(BACKEND_DIR)/$(level)/final.gds)

$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_level,$(level))))

# Abstracts: always of the repaired, routed database, so that a build from
# a clean checkout never hands the top a placed partition, and a typical
# view beside the slow and fast ones
define backend_abstract
ABSTRACT_ROUTED_$(1) := $(BACKEND_DIR)/$(1)/eco.odb
$(BACKEND_DIR)/$(1)/$(1).lef $(BACKEND_DIR)/$(1)/$(1)_SS.lib $(BACKEND_DIR)/$(1)/$(1)_FF.lib: $(BACKEND_DIR)/$(1)/eco.odb
$(BACKEND_DIR)/$(1)/$(1)_TT.lib: $(STAMP_DIR)/abstract-$(1).sha $(BACKEND_DIR)/$(1)/eco.odb
	@echo "abstract of $(1) at TT, log in $(BACKEND_DIR)/$(1)/abstract_TT.log"
	@CORNER=TT $$(ABSTRACT_COMMAND_$(1)) > $(BACKEND_DIR)/$(1)/abstract_TT.log 2>&1 || { tail -20 $(BACKEND_DIR)/$(1)/abstract_TT.log; exit 1; }
abstract-$(1): $(BACKEND_DIR)/$(1)/$(1)_TT.lib
endef

$(foreach level,$(BACKEND_PARTITIONS) pcc_top,$(eval $(call backend_abstract,$(level))))

# Clock arrival, hold at FF and setup at SS between each macro and the
# registers around it, on the repaired, routed database
.PHONY: $(addprefix macro-neighbours-,$(BACKEND_PARTITIONS))
$(addprefix macro-neighbours-,$(BACKEND_PARTITIONS)): macro-neighbours-%: $(BACKEND_DIR)/%/eco.odb
	@DESIGN=$* RESULTS=$(BACKEND_DIR)/$* SDC=constraints/$*_func.sdc $(BACKEND_LAYPNR) flow/macro_neighbours.tcl \
		> $(BACKEND_DIR)/$*/macro_neighbours.log 2>&1 || { tail -20 $(BACKEND_DIR)/$*/macro_neighbours.log; exit 1; }
	@sed -n '/^registers/,$$p' $(BACKEND_DIR)/$*/macro_neighbours.log

# Mean clock arrival at a level's own registers, per clock and corner
.PHONY: $(addprefix clock-arrivals-,$(BACKEND_LEVELS))
$(addprefix clock-arrivals-,$(BACKEND_LEVELS)): clock-arrivals-%: $(BACKEND_DIR)/%/eco.odb
	@DESIGN=$* RESULTS=$(BACKEND_DIR)/$* SDC=constraints/$*_func.sdc $(BACKEND_LAYPNR) flow/clock_arrivals.tcl \
		> $(BACKEND_DIR)/$*/clock_arrivals.log 2>&1 || { tail -20 $(BACKEND_DIR)/$*/clock_arrivals.log; exit 1; }
	@grep '^clock arrival' $(BACKEND_DIR)/$*/clock_arrivals.log
