# ECO 1 with gatesyn and laypnr: synthesis of the patched top, and the ECO
# stage on the released top's routed database

ECO1_SYNTH := $(ECO1_DIR)/synth
ECO1_LAYOUT := $(ECO1_DIR)/layout

# Synthesis runs inside the patched copy, whose rtl/ and constraints/ the
# script reads by relative path.
ECO1_SYNTH_COMMAND = cd $(ECO1_DIR)/src && TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	gatesyn $(CURDIR)/tools/synth.tcl top $(abspath $(ECO1_SYNTH)) THREADS=$(THREADS)
ECO1_SYNTH_INPUTS := tools/synth.tcl $(sort $(wildcard rtl/*/*.sv)) constraints/pcc_top_func.sdc eco/rtl.patch
$(eval $(call content_stamp,eco1-synth,$(ECO1_SYNTH_INPUTS),$(ECO1_SYNTH_COMMAND)))
$(ECO1_SYNTH)/pcc_top.v: $(STAMP_DIR)/eco1-synth.sha | $(ECO1_DIR)/src/applied
	@mkdir -p $(@D)
	@echo "synthesis of the ECO 1 top, log in $(@D)/synth.log"
	@$(ECO1_SYNTH_COMMAND) > $(abspath $(@D))/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/figures.txt

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/pcc_top.v

# Patch: the changed cones as database edits, found by comparing the
# released top's final netlist with the new one
ECO1_BASE := $(BUILD)/layout/pcc_top
ECO1_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBS := $(foreach group,AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz \
	SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz,$(foreach vt,LVT RVT SLVT,$(ECO1_LIB_DIR)/asap7sc7p5t_$(subst VT,$(vt),$(group))))
ECO1_BLOCK_LEFS := $(BUILD)/layout/pcc_lane/pcc_lane.lef $(BUILD)/layout/pcc_frontend/pcc_frontend.lef
ECO1_PATCH_COMMAND = python3 scripts/eco_patch.py --old $(ECO1_BASE)/final.v --def $(ECO1_BASE)/final.def \
	--new $(ECO1_SYNTH)/pcc_top.v --lib $(ECO1_LIBS) --lef $(ECO1_BLOCK_LEFS) --work $(ECO1_DIR)/patch/proofs \
	--tcl $(ECO1_DIR)/patch/edits.tcl --report $(ECO1_DIR)/patch/report.txt
ECO1_PATCH_INPUTS = scripts/eco_patch.py $(ECO1_BASE)/final.v $(ECO1_BASE)/final.def $(ECO1_SYNTH)/pcc_top.v $(ECO1_BLOCK_LEFS)
$(eval $(call content_stamp,eco1-patch,$(ECO1_PATCH_INPUTS),$(ECO1_PATCH_COMMAND)))
$(STAMP_DIR)/eco1-patch.sha: $(ECO1_BASE)/final.gds $(ECO1_SYNTH)/pcc_top.v
$(ECO1_DIR)/patch/edits.tcl: $(STAMP_DIR)/eco1-patch.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "functional patch of the top, log in $(@D)/patch.log"
	@$(ECO1_PATCH_COMMAND) > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	@tail -1 $(@D)/patch.log

# The ECO stage, then the release's own routed repair and finish on its
# database, and the top's abstract from it
ECO1_ENV = DESIGN=pcc_top RESULTS=$(ECO1_LAYOUT) SDC=constraints/pcc_top_eco1_func.sdc PYTHON_EXE=$(PYTHON_EXE) \
	CLOCK_TREE_OPTIONS=tools/clock_tree_options.tcl
ECO1_LAYPNR := TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) laypnr -threads 4 -no_splash -exit
ECO1_SETTINGS := flow/pcc_top.tcl $(BACKEND_SCRIPTS) constraints/pcc_top_func.sdc constraints/pcc_top_eco1_func.sdc

ECO1_ROUTE_COMMAND = $(ECO1_ENV) START=$(ECO1_BASE)/final.odb EDITS=$(ECO1_DIR)/patch/edits.tcl $(ECO1_LAYPNR) flow/eco1.tcl
$(eval $(call content_stamp,eco1-route,$(ECO1_SETTINGS) flow/eco1.tcl $(ECO1_DIR)/patch/edits.tcl $(ECO1_BASE)/final.odb,$(ECO1_ROUTE_COMMAND)))
$(STAMP_DIR)/eco1-route.sha: $(ECO1_DIR)/patch/edits.tcl
$(ECO1_LAYOUT)/route.odb: $(STAMP_DIR)/eco1-route.sha
	@mkdir -p $(@D)
	@echo "ECO 1 on the routed top, log in $(@D)/eco1.log"
	@$(ECO1_ROUTE_COMMAND) > $(@D)/eco1.log 2>&1 || { tail -20 $(@D)/eco1.log; exit 1; }
	@grep -E '^(eco1|router markers)' $(@D)/eco1.log | grep -v 'eco1: removed'

ECO1_REPAIR_COMMAND = $(ECO1_ENV) $(ECO1_LAYPNR) flow/eco.tcl
$(eval $(call content_stamp,eco1-repair,$(ECO1_SETTINGS) flow/eco.tcl $(ECO1_LAYOUT)/route.odb,$(ECO1_REPAIR_COMMAND)))
$(STAMP_DIR)/eco1-repair.sha: $(ECO1_LAYOUT)/route.odb
$(ECO1_LAYOUT)/eco.odb: $(STAMP_DIR)/eco1-repair.sha
	@echo "routed repair of the ECO 1 top, log in $(@D)/eco.log"
	@$(ECO1_REPAIR_COMMAND) > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	@grep -E '^(before repair|eco:|clock insertion|worst slack|tns|hold buffers|router markers)' $(@D)/eco.log

ECO1_FINISH_COMMAND = $(ECO1_ENV) $(ECO1_LAYPNR) flow/finish.tcl
ECO1_BLOCK_GDS := $(BUILD)/layout/pcc_lane/final.gds $(BUILD)/layout/pcc_frontend/final.gds
$(eval $(call content_stamp,eco1-finish,$(ECO1_SETTINGS) flow/finish.tcl $(ECO1_LAYOUT)/eco.odb $(ECO1_BLOCK_GDS),$(ECO1_FINISH_COMMAND)))
$(STAMP_DIR)/eco1-finish.sha: $(ECO1_LAYOUT)/eco.odb
$(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.gds &: $(STAMP_DIR)/eco1-finish.sha
	@echo "finish of the ECO 1 top, log in $(ECO1_LAYOUT)/finish.log"
	@$(ECO1_FINISH_COMMAND) > $(ECO1_LAYOUT)/finish.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/finish.log; exit 1; }
	@grep -E '^gds:' $(ECO1_LAYOUT)/finish.log

ECO1_ABSTRACT_COMMAND = $(ECO1_ENV) $(ECO1_LAYPNR) flow/abstract.tcl
$(eval $(call content_stamp,eco1-abstract,$(ECO1_SETTINGS) flow/abstract.tcl $(ECO1_LAYOUT)/eco.odb,$(ECO1_ABSTRACT_COMMAND)))
$(STAMP_DIR)/eco1-abstract.sha: $(ECO1_LAYOUT)/eco.odb
$(ECO1_LAYOUT)/pcc_top.lef $(ECO1_LAYOUT)/pcc_top_SS.lib $(ECO1_LAYOUT)/pcc_top_TT.lib $(ECO1_LAYOUT)/pcc_top_FF.lib &: $(STAMP_DIR)/eco1-abstract.sha
	@for corner in SS TT FF; do \
	  echo "abstract of the ECO 1 top at $$corner, log in $(ECO1_LAYOUT)/abstract_$$corner.log"; \
	  CORNER=$$corner $(ECO1_ABSTRACT_COMMAND) > $(ECO1_LAYOUT)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(ECO1_LAYOUT)/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: eco1-patch eco1-route eco1-repair finish-pcc_top_eco1 abstract-pcc_top_eco1
eco1-patch: $(ECO1_DIR)/patch/edits.tcl
eco1-route: $(ECO1_LAYOUT)/route.odb
eco1-repair: $(ECO1_LAYOUT)/eco.odb
finish-pcc_top_eco1: $(ECO1_LAYOUT)/final.gds
abstract-pcc_top_eco1: $(ECO1_LAYOUT)/pcc_top.lef

# Own checks on the ECO's top
# The same checks as on the released top, on the ECO's database and
# netlists: scan shift through every chain, reset X on the patched RTL and
# its synthesis, cell shares, floorplan, tap spread and flat timing.
.PHONY: scan-sim-eco1 xcheck-eco1 check-shares-pcc_top_eco1 check-floorplan-pcc_top_eco1 check-tap-spread-eco1 \
	flat-timing-eco1 own-eco1
own-eco1: scan-sim-eco1 xcheck-eco1 check-shares-pcc_top_eco1 check-floorplan-pcc_top_eco1 check-tap-spread-eco1 flat-timing-eco1 \
	eco1-except-bad

SCAN_NETLISTS_eco1 := $(ECO1_LAYOUT)/final.v $(SCAN_NETLISTS_lane) $(SCAN_NETLISTS_frontend)
$(CHECKS_DIR)/scan/eco1.args: tests/scan/scan_chains.py $(SCAN_NETLISTS_eco1)
	@mkdir -p $(@D)
	python3 tests/scan/scan_chains.py --top pcc_top --summary $(CHECKS_DIR)/scan/eco1.chains $(SCAN_NETLISTS_eco1) > $@

scan-sim-eco1: $(CHECKS_CELLS) $(CHECKS_DIR)/scan/eco1.args
	@if $(call scan_run,top,$(SCAN_NETLISTS_eco1),$(CHECKS_DIR)/scan/eco1.args,$(CHECKS_DIR)/scan/eco1.log) \
	   && $(call scan_judge,top,$(CHECKS_DIR)/scan/eco1.log,$(CHECKS_DIR)/scan/eco1.args); then \
	  echo "scan-sim-eco1 PASS: $$(grep -c ': ok$$' $(CHECKS_DIR)/scan/eco1.log) chains of the ECO's top shift with the traced length and polarity"; \
	else echo "scan-sim-eco1 FAIL (log in $(CHECKS_DIR)/scan/eco1.log)"; exit 1; fi

XCHECK_RTL_eco1 = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pcc_top_eco1.json"))["files"]))')
xcheck-eco1: $(CHECKS_CELLS) $(ECO1_SYNTH)/pcc_top.v
	@mkdir -p $(CHECKS_DIR)/xcheck_eco1
	@test -n "$(XCHECK_RTL_eco1)" || { echo "xcheck-eco1 FAIL: no file list in designs/pcc_top_eco1.json"; exit 1; }
	@failed=; \
	$(call xcheck_run,$(XCHECK_RTL_eco1),$(CHECKS_DIR)/xcheck_eco1/rtl.log) \
	  && $(call xcheck_judge,$(CHECKS_DIR)/xcheck_eco1/rtl.log) || failed="$$failed rtl"; \
	$(call xcheck_run,$(CHECKS_CELLS) $(filter-out %/rtl/top/%,$(XCHECK_RTL_eco1)) $(ECO1_SYNTH)/pcc_top.v,$(CHECKS_DIR)/xcheck_eco1/netlist.log,-nospecify) \
	  && $(call xcheck_judge,$(CHECKS_DIR)/xcheck_eco1/netlist.log) || failed="$$failed netlist"; \
	if [ -z "$$failed" ]; then \
	  echo "xcheck-eco1 PASS: patched RTL and its synthesized top, $$(grep -h 'clk cycles checked' $(CHECKS_DIR)/xcheck_eco1/rtl.log)"; \
	else echo "xcheck-eco1 FAIL:$$failed (logs in $(CHECKS_DIR)/xcheck_eco1)"; exit 1; fi

check-shares-pcc_top_eco1: $(ECO1_LAYOUT)/final.def
	python3 scripts/check_cell_shares.py --def $< --lef $(SHARE_LEFS) \
		$(BUILD)/layout/pcc_lane/pcc_lane.lef $(BUILD)/layout/pcc_frontend/pcc_frontend.lef

check-floorplan-pcc_top_eco1: $(ECO1_LAYOUT)/final.def
	python3 scripts/check_floorplan.py --def $< --settings flow/pcc_top.tcl \
		--pending signoff/pending --lef $(LAYOUT_LEFS) $(filter %.lef,$(LAYOUT_BLOCKS_pcc_top))

check-tap-spread-eco1: $(ECO1_LAYOUT)/eco.odb
	@for corner in SS FF; do \
	  DATABASE=$< SDC=constraints/pcc_top_eco1_func.sdc CORNER=$$corner $(HTREE_LAYPNR) scripts/check_tap_spread.tcl \
	    > $(ECO1_LAYOUT)/tap_spread_$$corner.log 2>&1; \
	  status=$$?; sed -n '/^tap spread at/,$$p' $(ECO1_LAYOUT)/tap_spread_$$corner.log; \
	  test $$status -eq 0 || { tail -3 $(ECO1_LAYOUT)/tap_spread_$$corner.log; exit 1; }; \
	done

FLAT_DIR_eco1 := $(ECO1_DIR)/flat
flat-timing-eco1: $(ECO1_LAYOUT)/final.gds finish-pcc_lane finish-pcc_frontend
	@mkdir -p $(FLAT_DIR_eco1)
	@export TOP_SPEF=$(ECO1_LAYOUT)/eco.spef SDC_func=$(CURDIR)/constraints/pcc_top_eco1_func.sdc; status=0; \
	for mode in $(FLAT_MODES); do \
	  $(call flat_run,$(FLAT_DIR_eco1),$${mode},$(ECO1_LAYOUT)/final.v); \
	  python3 scripts/check_flat_timing.py --results $(FLAT_DIR_eco1) --mode $$mode > $(FLAT_DIR_eco1)/check_$$mode.txt 2>&1 \
	    || status=1; \
	  cat $(FLAT_DIR_eco1)/check_$$mode.txt; \
	done; \
	exit $$status

# Except list of the ECO's [frozen] table, from the ECO stage
.PHONY: eco1-except eco1-except-check
eco1-except: $(ECO1_LAYOUT)/route.odb
	python3 scripts/eco_except.py --log $(ECO1_LAYOUT)/eco1.log --report $(ECO1_DIR)/patch/report.txt --config signoff/pcc_top_eco1.toml
eco1-except-check: $(ECO1_LAYOUT)/route.odb
	python3 scripts/eco_except.py --log $(ECO1_LAYOUT)/eco1.log --report $(ECO1_DIR)/patch/report.txt --config signoff/pcc_top_eco1.toml --check

# A configuration whose except list lacks one removed cell must fail
.PHONY: eco1-except-bad
eco1-except-bad: $(ECO1_LAYOUT)/route.odb
	@mkdir -p $(ECO1_DIR)/except_bad
	@awk '/^except = \[/ { inside = 1 } inside && /"_[0-9]+_",/ && !dropped { dropped = 1; next } { print }' \
		signoff/pcc_top_eco1.toml > $(ECO1_DIR)/except_bad/pcc_top_eco1.toml
	@! cmp -s signoff/pcc_top_eco1.toml $(ECO1_DIR)/except_bad/pcc_top_eco1.toml \
		|| { echo "eco1-except-bad: no cell was dropped"; exit 1; }
	@if python3 scripts/eco_except.py --log $(ECO1_LAYOUT)/eco1.log --report $(ECO1_DIR)/patch/report.txt \
		--config $(ECO1_DIR)/except_bad/pcc_top_eco1.toml --check > $(ECO1_DIR)/except_bad/check.txt 2>&1; then \
		echo "eco1-except-bad: the check passed a list without a removed cell"; exit 1; fi
	@grep -q 'differs from the ECO stage' $(ECO1_DIR)/except_bad/check.txt && echo "eco1-except-bad: failed as it must"

# Picture of the ECO's finished top
.PHONY: picture-pcc_top_eco1
picture-pcc_top_eco1: $(ECO1_LAYOUT)/final.png
$(ECO1_LAYOUT)/final.png: $(ECO1_LAYOUT)/final.def
	@DESIGN=pcc_top RESULTS=$(ECO1_LAYOUT) STAGE=final $(OPENROAD_PICTURE) flow/picture.tcl > $(ECO1_LAYOUT)/picture.log 2>&1 \
		|| { tail -20 $(ECO1_LAYOUT)/picture.log; exit 1; }

# The committed copy, at the size of the other layout pictures
runs/pictures/pcc_top_eco1_final.png: $(ECO1_LAYOUT)/final.png
	convert $< -resize 1400x $@
