# Layout stages of the three levels with laypnr, and pictures with openroad

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_THREADS := 4
LAYOUT_LEVELS := pcc_lane pcc_frontend pcc_top
LAYOUT_PARTITIONS := pcc_lane pcc_frontend
LAYOUT_SCRIPTS := flow/views.tcl flow/helpers.tcl
LAYPNR := TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
OPENROAD_PICTURE := TMPDIR=/tmp QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -threads $(LAYOUT_THREADS) -no_splash -exit
LAYOUT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef)

.PHONY: layout check-floorplan check-floorplan-bad
layout: $(addprefix place-,$(LAYOUT_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS)) check-floorplan-bad

# Power grid script of each level
LAYOUT_GRID_pcc_lane := flow/pdn_block.tcl
LAYOUT_GRID_pcc_frontend := flow/pdn_block.tcl
LAYOUT_GRID_pcc_top := flow/pdn_top.tcl

# One level: $(1) is its name, $(2) the short name of its synthesis folder
define layout_level
LAYOUT_NETLIST_$(1) := $(SYNTH_DIR)/$(2)/$(1).v
LAYOUT_SDC_$(1) := constraints/$(1)_func.sdc
LAYOUT_ENV_$(1) = DESIGN=$(1) RESULTS=$(LAYOUT_DIR)/$(1) NETLIST=$$(LAYOUT_NETLIST_$(1)) SDC=$$(LAYOUT_SDC_$(1))
LAYOUT_SETTINGS_$(1) := flow/$(1).tcl $(LAYOUT_SCRIPTS) $$(LAYOUT_SDC_$(1)) $(wildcard constraints/pcc_partition_budget.sdc)

FLOORPLAN_INPUTS_$(1) = $$(LAYOUT_SETTINGS_$(1)) flow/floorplan.tcl flow/pins/$(1).pins flow/pins/$(1).macros $$(LAYOUT_GRID_$(1)) \
	flow/scripts/scan_swap.tcl $$(LAYOUT_NETLIST_$(1)) $$(LAYOUT_BLOCKS_$(1))
FLOORPLAN_COMMAND_$(1) = $$(LAYOUT_ENV_$(1)) $(LAYPNR) flow/floorplan.tcl
$$(eval $$(call content_stamp,floorplan-$(1),$$(FLOORPLAN_INPUTS_$(1)),$$(FLOORPLAN_COMMAND_$(1))))
$(STAMP_DIR)/floorplan-$(1).sha: $$(LAYOUT_NETLIST_$(1)) $$(LAYOUT_BLOCKS_$(1))
$(LAYOUT_DIR)/$(1)/floorplan.odb: $(STAMP_DIR)/floorplan-$(1).sha
	@mkdir -p $$(@D)
	@echo "floorplan of $(1), log in $$(@D)/floorplan.log"
	@$$(FLOORPLAN_COMMAND_$(1)) > $$(@D)/floorplan.log 2>&1 || { tail -20 $$(@D)/floorplan.log; exit 1; }
	@grep '^floorplan:' $$(@D)/floorplan.log

PLACE_INPUTS_$(1) = $$(LAYOUT_SETTINGS_$(1)) flow/place.tcl flow/scripts/spare_cells.tcl flow/scripts/sync_pairs.tcl flow/scripts/scan_stitch.tcl $(LAYOUT_DIR)/$(1)/floorplan.odb \
	$$(LAYOUT_BLOCKS_$(1))
PLACE_COMMAND_$(1) = $$(LAYOUT_ENV_$(1)) $(LAYPNR) flow/place.tcl
$$(eval $$(call content_stamp,place-$(1),$$(PLACE_INPUTS_$(1)),$$(PLACE_COMMAND_$(1))))
$(STAMP_DIR)/place-$(1).sha: $(LAYOUT_DIR)/$(1)/floorplan.odb $$(LAYOUT_BLOCKS_$(1))
$(LAYOUT_DIR)/$(1)/place.odb: $(STAMP_DIR)/place-$(1).sha
	@echo "placement of $(1), log in $$(@D)/place.log"
	@$$(PLACE_COMMAND_$(1)) > $$(@D)/place.log 2>&1 || { tail -20 $$(@D)/place.log; exit 1; }
	@grep -E '^(worst slack|tns|scan stitch)' $$(@D)/place.log | sort -u

PICTURE_INPUTS_$(1) = flow/$(1).tcl flow/picture.tcl $(LAYOUT_DIR)/$(1)/place.def $$(filter %.lef,$$(LAYOUT_BLOCKS_$(1)))
PICTURE_COMMAND_$(1) = $$(LAYOUT_ENV_$(1)) STAGE=place $(OPENROAD_PICTURE) flow/picture.tcl
$$(eval $$(call content_stamp,picture-$(1),$$(PICTURE_INPUTS_$(1)),$$(PICTURE_COMMAND_$(1))))
$(STAMP_DIR)/picture-$(1).sha: $(LAYOUT_DIR)/$(1)/place.odb
$(LAYOUT_DIR)/$(1)/place.png: $(STAMP_DIR)/picture-$(1).sha
	@$$(PICTURE_COMMAND_$(1)) > $$(@D)/picture.log 2>&1 || { tail -20 $$(@D)/picture.log; exit 1; }

.PHONY: floorplan-$(1) place-$(1) picture-$(1) check-floorplan-$(1)
floorplan-$(1): $(LAYOUT_DIR)/$(1)/floorplan.odb
place-$(1): $(LAYOUT_DIR)/$(1)/place.odb
picture-$(1): $(LAYOUT_DIR)/$(1)/place.png
check-floorplan-$(1): $(LAYOUT_DIR)/$(1)/place.odb
	python3 scripts/check_floorplan.py --def $(LAYOUT_DIR)/$(1)/place.def --settings flow/$(1).tcl \
		--pending tb/pending --lef $(LAYOUT_LEFS) $$(filter %.lef,$$(LAYOUT_BLOCKS_$(1)))
endef

# Abstracts of a routed partition: its LEF, and a timing model per corner,
# each written in a session of its own, because with both corners loaded
# the fast model takes the slow clock-to-output
define layout_abstract
ABSTRACT_INPUTS_$(1) = $$(LAYOUT_SETTINGS_$(1)) flow/abstract.tcl $$(ABSTRACT_ROUTED_$(1))
ABSTRACT_COMMAND_$(1) = $$(LAYOUT_ENV_$(1)) $(LAYPNR) flow/abstract.tcl
$$(eval $$(call content_stamp,abstract-$(1),$$(ABSTRACT_INPUTS_$(1)),$$(ABSTRACT_COMMAND_$(1))))
$(STAMP_DIR)/abstract-$(1).sha: $$(ABSTRACT_ROUTED_$(1))
$(LAYOUT_DIR)/$(1)/$(1).lef $(LAYOUT_DIR)/$(1)/$(1)_SS.lib &: $(STAMP_DIR)/abstract-$(1).sha
	@echo "abstract of $(1) at SS, log in $(LAYOUT_DIR)/$(1)/abstract_SS.log"
	@CORNER=SS $$(ABSTRACT_COMMAND_$(1)) > $(LAYOUT_DIR)/$(1)/abstract_SS.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1)/abstract_SS.log; exit 1; }
$(LAYOUT_DIR)/$(1)/$(1)_FF.lib: $(STAMP_DIR)/abstract-$(1).sha
	@echo "abstract of $(1) at FF, log in $(LAYOUT_DIR)/$(1)/abstract_FF.log"
	@CORNER=FF $$(ABSTRACT_COMMAND_$(1)) > $(LAYOUT_DIR)/$(1)/abstract_FF.log 2>&1 || { tail -20 $(LAYOUT_DIR)/$(1)/abstract_FF.log; exit 1; }

.PHONY: abstract-$(1)
abstract-$(1): $(LAYOUT_DIR)/$(1)/$(1).lef $(LAYOUT_DIR)/$(1)/$(1)_SS.lib $(LAYOUT_DIR)/$(1)/$(1)_FF.lib
endef

LAYOUT_BLOCKS_pcc_top := $(foreach level,$(LAYOUT_PARTITIONS),$(LAYOUT_DIR)/$(level)/$(level).lef \
	$(foreach corner,SS TT FF,$(LAYOUT_DIR)/$(level)/$(level)_$(corner).lib))
$(eval $(call layout_level,pcc_lane,lane))
$(eval $(call layout_level,pcc_frontend,frontend))
$(eval $(call layout_level,pcc_top,top))
$(foreach level,$(LAYOUT_PARTITIONS) pcc_top,$(eval $(call layout_abstract,$(level))))

# The front end's congestion map comes with its picture
$(LAYOUT_DIR)/pcc_frontend/congestion.png: $(LAYOUT_DIR)/pcc_frontend/place.png

# The checker must fail on a lane with a macro facing the core edge, a pin
# on the wrong side, a pin above M5, overlapping pins, a broken chain and a
# stray flop
check-floorplan-bad:
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad_lane.def --settings flow/pcc_lane.tcl \
		--lef $(LAYOUT_LEFS) > $(BUILD)/check_floorplan_bad.txt 2>&1; \
	status=$$?; cat $(BUILD)/check_floorplan_bad.txt; \
	test $$status -eq 1 \
	&& grep -q 'FAIL macros: the pins of u_coef0.u_ram face the core edge' $(BUILD)/check_floorplan_bad.txt \
	&& grep -q 'FAIL pins: res_valid is on the west edge' $(BUILD)/check_floorplan_bad.txt \
	&& grep -q 'FAIL layers: pin pix_valid on M6' $(BUILD)/check_floorplan_bad.txt \
	&& grep -q 'FAIL pins: scan_in.1. and scan_out.1. overlap' $(BUILD)/check_floorplan_bad.txt \
	&& grep -q 'FAIL scan: chain 1 holds no flop' $(BUILD)/check_floorplan_bad.txt \
	&& grep -q 'FAIL scan: 1 flops on no chain' $(BUILD)/check_floorplan_bad.txt \
	&& echo "check-floorplan-bad: failed as it must"

# The layout checks on a placed front end damaged in four ways must fail
.PHONY: check-layout-bad
check-layout-bad: $(LAYOUT_DIR)/pcc_frontend/place.odb
	@RESULTS=$(LAYOUT_DIR)/pcc_frontend $(LAYPNR) tests/cases/layout_checks/damage.tcl \
		> $(LAYOUT_DIR)/pcc_frontend/check_layout_bad.log 2>&1 || { tail -20 $(LAYOUT_DIR)/pcc_frontend/check_layout_bad.log; exit 1; }
	@tail -1 $(LAYOUT_DIR)/pcc_frontend/check_layout_bad.log

# Pictures of every level's placed, routed and finished layout, its routing
# stage's global-route congestion and its spare cells, and of the
# top's H-tree, at the width of the records, committed under runs/pictures
RECORD_PICTURES := $(foreach level,$(LAYOUT_LEVELS),$(foreach stage,place route final globalroute spares,runs/pictures/$(level)_$(stage).png)) \
	runs/pictures/pcc_top_htree.png
.PHONY: record-pictures
record-pictures: $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_DIR)/$(level)/final.gds)
	@for picture in $(RECORD_PICTURES); do \
	  name=$$(basename $$picture .png); level=$${name%_*}; stage=$${name##*_}; \
	  DESIGN=$$level RESULTS=$(LAYOUT_DIR)/$$level STAGE=$$stage $(OPENROAD_PICTURE) flow/picture.tcl \
	    > $(LAYOUT_DIR)/$$level/picture_$$stage.log 2>&1 || { tail -5 $(LAYOUT_DIR)/$$level/picture_$$stage.log; exit 1; }; \
	  convert $(LAYOUT_DIR)/$$level/$$stage.png -resize 1400x $$picture || exit 1; \
	  echo "picture: $$picture"; \
	done

# Trial of a new clock: the worst setup path of each unit and kind on a
# placed level, before and after the placement's repair, and after the
# clock tree where it exists
TRIAL_DIR := $(BUILD)/trial
.PHONY: $(addprefix trial-,$(LAYOUT_LEVELS))
$(addprefix trial-,$(LAYOUT_LEVELS)): trial-%: $(LAYOUT_DIR)/%/place.odb
	@mkdir -p $(TRIAL_DIR)
	@for stage in unrepaired place $(if $(wildcard $(LAYOUT_DIR)/$*/cts.odb),cts); do \
	  DESIGN=$* STAGE=$$stage RESULTS=$(LAYOUT_DIR)/$* OUTPUT=$(TRIAL_DIR) SDC=constraints/$*_func.sdc \
	    $(LAYPNR) flow/trial.tcl > $(TRIAL_DIR)/$*_$$stage.log 2>&1 || { tail -20 $(TRIAL_DIR)/$*_$$stage.log; exit 1; }; \
	  echo "trial of $*, $$stage"; cat $(TRIAL_DIR)/$*_$${stage}_groups.txt; \
	done
