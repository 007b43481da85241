# Synthesis of the three levels with gatesyn

SYNTH_COMMON := $(wildcard rtl/common/*.sv)
SYNTH_INPUTS_frontend := tools/synth.tcl $(SYNTH_COMMON) $(wildcard rtl/frontend/*.sv) \
	constraints/pcc_frontend_func.sdc constraints/pcc_partition_budget.sdc
SYNTH_INPUTS_lane := tools/synth.tcl $(SYNTH_COMMON) $(wildcard rtl/lane/*.sv) \
	constraints/pcc_lane_func.sdc constraints/pcc_partition_budget.sdc
SYNTH_INPUTS_top := tools/synth.tcl $(SYNTH_COMMON) $(wildcard rtl/frontend/*.sv rtl/lane/*.sv rtl/top/*.sv) \
	constraints/pcc_top_func.sdc

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))

# Netlist and reports, then the reference that equivalence is proved against.
define synth_level
SYNTH_COMMAND_$(1) = TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) THREADS=$(THREADS)
REFERENCE_COMMAND_$(1) = TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(1) $(SYNTH_DIR)/$(1) reference

$$(eval $$(call content_stamp,synth-$(1),$$(SYNTH_INPUTS_$(1)),$$(SYNTH_COMMAND_$(1))))
$(SYNTH_DIR)/$(1)/pcc_$(1).v: $(STAMP_DIR)/synth-$(1).sha
	@mkdir -p $$(@D)
	@echo "synthesis of $(1), log in $$(@D)/synth.log"
	@$$(SYNTH_COMMAND_$(1)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/figures.txt

$$(eval $$(call content_stamp,reference-$(1),$$(filter-out %.sdc,$$(SYNTH_INPUTS_$(1))),$$(REFERENCE_COMMAND_$(1))))
$(SYNTH_DIR)/$(1)/reference.v: $(STAMP_DIR)/reference-$(1).sha
	@mkdir -p $$(@D)
	@$$(REFERENCE_COMMAND_$(1)) > $$(@D)/reference.log 2>&1 || { tail -20 $$(@D)/reference.log; exit 1; }

synth-$(1): $(SYNTH_DIR)/$(1)/pcc_$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
