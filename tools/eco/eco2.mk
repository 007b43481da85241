# Release 1.4 (ECO 2) with gatesyn and Poppy: the patched copy's synthesis
# and bench

# Synthesis runs inside the patched copy, whose rtl/ and constraints/ the
# script reads by relative path, with the same script and settings as the
# released top.
ECO2_SYNTH := $(ECO2_DIR)/synth
ECO2_SYNTH_COMMAND = cd $(ECO2_DIR)/src && TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	gatesyn $(CURDIR)/tools/synth.tcl top $(abspath $(ECO2_SYNTH)) THREADS=$(THREADS)
ECO2_SYNTH_INPUTS := tools/synth.tcl \
	$(addprefix $(ECO2_DIR)/src/,$(sort $(wildcard rtl/*/*.sv)) constraints/pcc_top_func.sdc)
$(eval $(call content_stamp,eco2-synth,$(ECO2_SYNTH_INPUTS),$(ECO2_SYNTH_COMMAND)))
$(STAMP_DIR)/eco2-synth.sha: $(ECO2_DIR)/src/applied
$(ECO2_SYNTH)/pcc_top.v: $(STAMP_DIR)/eco2-synth.sha
	@mkdir -p $(@D)
	@echo "synthesis of the ECO 2 top, log in $(@D)/synth.log"
	@$(ECO2_SYNTH_COMMAND) > $(abspath $(@D))/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/figures.txt

.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH)/pcc_top.v

# Bench of the patched copy: each plusargs line of its design is one run in
# the four-state simulator, judged as make sim judges the released bench.
ECO2_SIM := $(ECO2_DIR)/sim
ECO2_DESIGN := designs/pcc_top_eco2.json
ECO2_SIM_RUNS = python3 -c 'import json; print("\n".join(json.load(open("$(ECO2_DESIGN)"))["bench"]["plusargs"]))'
ECO2_SIM_LIST = python3 -c 'import json; design = json.load(open("$(ECO2_DESIGN)")); \
	print(" ".join(design["files"] + design["bench"]["files"]))'

.PHONY: eco2-sim
eco2-sim: $(ECO2_DIR)/src/applied
	@mkdir -p $(ECO2_SIM)
	@$(ECO2_SIM_RUNS) > $(ECO2_SIM)/runs.txt
	@files="$(wildcard $(ECO2_DIR)/src/tb/models/*.sv) $$($(ECO2_SIM_LIST))" || exit 1; \
	for file in $$files; do \
	  case $$file in $(ECO2_DIR)/src/*) ;; *) echo "$$file is not in the patched copy"; exit 1;; esac; \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done; \
	status=0; index=0; \
	while read -r args; do \
	  index=$$((index + 1)); log=$(ECO2_SIM)/run$$index.log; \
	  TMPDIR=/tmp poppy sim --threads $(SIM_THREADS) --cache $(ECO2_SIM)/cache --timescale 1ns/1ps \
	    --top pcc_tb $$files \
	    $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 \
	    && $(call sim_judge,$$log) && echo "PASS $$args" || { echo "FAIL $$args ($$log)"; status=1; }; \
	done < $(ECO2_SIM)/runs.txt; \
	test $$index -gt 0 || { echo "no runs"; status=1; }; exit $$status

# The ECO's layout: the patch in the spares of the released top's routed,
# filled database, hold repair with spare buffers, then the release's own
# finish, which adds no fill where no cell moved
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_BASE := $(BACKEND_DIR)/pcc_top
ECO2_ENV = DESIGN=pcc_top RESULTS=$(ECO2_LAYOUT) SDC=constraints/pcc_top_func.sdc PYTHON_EXE=$(PYTHON_EXE)
ECO2_SETTINGS := flow/pcc_top.tcl $(BACKEND_SCRIPTS)

ECO2_PATCH_COMMAND = $(ECO2_ENV) START=$(ECO2_BASE)/final.odb PATCH=flow/eco2_patch.tcl $(BACKEND_LAYPNR) flow/eco2.tcl
$(eval $(call content_stamp,eco2-patch,$(ECO2_SETTINGS) flow/eco2.tcl flow/eco2_patch.tcl $(ECO2_BASE)/final.odb,$(ECO2_PATCH_COMMAND)))
$(STAMP_DIR)/eco2-patch.sha: $(ECO2_BASE)/final.gds
$(ECO2_LAYOUT)/patched.odb: $(STAMP_DIR)/eco2-patch.sha
	@mkdir -p $(@D)
	@echo "ECO 2 in the spares of the routed top, log in $(@D)/eco2.log"
	@$(ECO2_PATCH_COMMAND) > $(@D)/eco2.log 2>&1 || { tail -20 $(@D)/eco2.log; exit 1; }
	@grep -E '^(eco2: [0-9]+ (spares|nets|cells)|router markers)' $(@D)/eco2.log

ECO2_REPAIR_COMMAND = $(ECO2_ENV) $(BACKEND_LAYPNR) flow/eco2_repair.tcl
$(eval $(call content_stamp,eco2-repair,$(ECO2_SETTINGS) flow/eco2_repair.tcl $(ECO2_LAYOUT)/patched.odb,$(ECO2_REPAIR_COMMAND)))
$(STAMP_DIR)/eco2-repair.sha: $(ECO2_LAYOUT)/patched.odb
$(ECO2_LAYOUT)/eco.odb: $(STAMP_DIR)/eco2-repair.sha
	@echo "hold repair of ECO 2 with spare buffers, log in $(@D)/repair.log"
	@$(ECO2_REPAIR_COMMAND) > $(@D)/repair.log 2>&1 || { tail -20 $(@D)/repair.log; exit 1; }
	@grep -E '^eco2 repair' $(@D)/repair.log

ECO2_FINISH_COMMAND = $(ECO2_ENV) $(BACKEND_LAYPNR) flow/finish.tcl
$(eval $(call content_stamp,eco2-finish,$(ECO2_SETTINGS) flow/finish.tcl $(ECO2_LAYOUT)/eco.odb $(FINISH_BLOCKS_pcc_top),$(ECO2_FINISH_COMMAND)))
$(STAMP_DIR)/eco2-finish.sha: $(ECO2_LAYOUT)/eco.odb $(FINISH_BLOCKS_pcc_top)
$(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.gds &: $(STAMP_DIR)/eco2-finish.sha
	@echo "finish of the ECO 2 top, log in $(ECO2_LAYOUT)/finish.log"
	@$(ECO2_FINISH_COMMAND) > $(ECO2_LAYOUT)/finish.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/finish.log; exit 1; }
	@grep -E '^gds:|filler instances' $(ECO2_LAYOUT)/finish.log

.PHONY: eco2-layout eco2-timing
eco2-layout: $(ECO2_LAYOUT)/final.gds

# Setup and hold of the patch's endpoints on extracted wires, at SS and FF
# in both modes, one corner a session
eco2-timing: $(ECO2_LAYOUT)/final.gds
	@rm -f $(ECO2_LAYOUT)/eco2.spef
	@for run in "SS func" "SS shift" "FF func" "FF shift"; do set -- $$run; \
	  $(ECO2_ENV) CORNER=$$1 MODE=$$2 $(BACKEND_LAYPNR) flow/eco2_timing.tcl > $(ECO2_LAYOUT)/timing_$$2_$$1.log 2>&1 \
	    || { tail -20 $(ECO2_LAYOUT)/timing_$$2_$$1.log; exit 1; }; \
	  grep '^eco2 ' $(ECO2_LAYOUT)/timing_$$2_$$1.log; \
	done

# Scan shift through every chain of the ECO's top, the placed partitions
# inside, as scan-sim runs the released top
SCAN_NETLISTS_eco2 := $(ECO2_LAYOUT)/final.v $(SCAN_NETLISTS_lane) $(SCAN_NETLISTS_frontend)
$(CHECKS_DIR)/scan/eco2.args: tests/scan/scan_chains.py $(ECO2_LAYOUT)/final.gds $(SCAN_NETLISTS_lane) $(SCAN_NETLISTS_frontend)
	@mkdir -p $(@D)
	python3 tests/scan/scan_chains.py --top pcc_top --summary $(CHECKS_DIR)/scan/eco2.chains $(SCAN_NETLISTS_eco2) > $@

.PHONY: scan-sim-eco2
scan-sim-eco2: $(CHECKS_CELLS) $(CHECKS_DIR)/scan/eco2.args
	@if $(call scan_run,top,$(SCAN_NETLISTS_eco2),$(CHECKS_DIR)/scan/eco2.args,$(CHECKS_DIR)/scan/eco2.log) \
	    && $(call scan_judge,top,$(CHECKS_DIR)/scan/eco2.log,$(CHECKS_DIR)/scan/eco2.args); then \
	  echo "scan-sim-eco2 PASS: $$(grep -c ': ok$$' $(CHECKS_DIR)/scan/eco2.log) chains of the ECO's top shift with the traced length and polarity"; \
	else echo "scan-sim-eco2 FAIL (log in $(CHECKS_DIR)/scan/eco2.log)"; exit 1; fi

# The ECO top's abstract and timing models, for the hand-off
ECO2_ABSTRACT_COMMAND = $(ECO2_ENV) $(BACKEND_LAYPNR) flow/abstract.tcl
$(eval $(call content_stamp,eco2-abstract,$(ECO2_SETTINGS) flow/abstract.tcl flow/views.tcl $(ECO2_LAYOUT)/eco.odb,$(ECO2_ABSTRACT_COMMAND)))
$(STAMP_DIR)/eco2-abstract.sha: $(ECO2_LAYOUT)/eco.odb
$(ECO2_LAYOUT)/pcc_top.lef $(ECO2_LAYOUT)/pcc_top_SS.lib &: $(STAMP_DIR)/eco2-abstract.sha
	@echo "abstract of the ECO 2 top at SS, log in $(ECO2_LAYOUT)/abstract_SS.log"
	@CORNER=SS $(ECO2_ABSTRACT_COMMAND) > $(ECO2_LAYOUT)/abstract_SS.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/abstract_SS.log; exit 1; }
$(ECO2_LAYOUT)/pcc_top_TT.lib $(ECO2_LAYOUT)/pcc_top_FF.lib: $(ECO2_LAYOUT)/pcc_top_%.lib: $(STAMP_DIR)/eco2-abstract.sha
	@echo "abstract of the ECO 2 top at $*, log in $(ECO2_LAYOUT)/abstract_$*.log"
	@CORNER=$* $(ECO2_ABSTRACT_COMMAND) > $(ECO2_LAYOUT)/abstract_$*.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/abstract_$*.log; exit 1; }

.PHONY: eco2-abstract
eco2-abstract: $(addprefix $(ECO2_LAYOUT)/,pcc_top.lef pcc_top_SS.lib pcc_top_TT.lib pcc_top_FF.lib)

# Pictures of the ECO's finished top, and of the spares that it took with
# the nets that it changed
.PHONY: record-pictures-eco2
record-pictures-eco2: $(ECO2_LAYOUT)/final.gds
	@for stage in final ecospares; do \
	  DESIGN=pcc_top RESULTS=$(ECO2_LAYOUT) STAGE=$$stage $(OPENROAD_PICTURE) flow/picture.tcl \
	    > $(ECO2_LAYOUT)/picture_$$stage.log 2>&1 || { tail -5 $(ECO2_LAYOUT)/picture_$$stage.log; exit 1; }; \
	  convert $(ECO2_LAYOUT)/$$stage.png -resize 1400x runs/pictures/pcc_top_eco2_$$stage.png || exit 1; \
	  echo "picture: runs/pictures/pcc_top_eco2_$$stage.png"; \
	done

# Tables of the spares taken and of every changed net for the run record
.PHONY: record-eco2-tables
record-eco2-tables: eco2-timing
	python3 scripts/eco2_tables.py $(ECO2_LAYOUT) --output runs/eco2_tables.rst
