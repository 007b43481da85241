# Equivalence of each level's netlist with its RTL, by eqcheck

# The netlist under proof, by default the synthesized one. The flow after
# placement passes its own netlist, with the scan chains stitched:
#   make eqcheck-frontend EQCHECK_NETLIST_frontend=NETLIST
EQCHECK_NETLIST_frontend ?= $(SYNTH_DIR)/frontend/pcc_frontend.v
EQCHECK_NETLIST_lane ?= $(SYNTH_DIR)/lane/pcc_lane.v
EQCHECK_NETLIST_top ?= $(SYNTH_DIR)/top/pcc_top.v

.PHONY: eqcheck $(addprefix eqcheck-,$(LEVELS))
eqcheck: $(addprefix eqcheck-,$(LEVELS))

# eqcheck refuses a path through a symbolic link, so the job runs in the real
# folder behind build, with its inputs one folder below.
define eqcheck_level
eqcheck-$(1): $$(sort $$(EQCHECK_NETLIST_$(1)) $(SYNTH_DIR)/$(1)/reference.v $(SYNTH_DIR)/$(1)/pcc_$(1).v)
	@mkdir -p $(SYNTH_DIR)/$(1)/eqcheck
	@work=$$$$(realpath $(SYNTH_DIR)/$(1)/eqcheck) && \
	python3 tools/eqcheck_job.py $(1) $$(EQCHECK_NETLIST_$(1)) $(SYNTH_DIR)/$(1) $$$$work $(THREADS) && \
	cd $$$$work && echo "equivalence of $(1): $$(EQCHECK_NETLIST_$(1)), log in $$$$work/run.log" && \
	{ TMPDIR=/tmp eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; tail -1 run.log; exit $$$$status; }
endef
$(foreach level,$(LEVELS),$(eval $(call eqcheck_level,$(level))))
