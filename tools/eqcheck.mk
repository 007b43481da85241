# Equivalence of each level's netlist with its RTL, by eqcheck

# The netlist under proof, by default the synthesized one. The flow after
# placement passes its own netlist, with the scan chains stitched:
#   make equiv-frontend EQUIV_NETLIST_frontend=NETLIST
EQUIV_NETLIST_frontend ?= $(SYNTH_DIR)/frontend/pcc_frontend.v
EQUIV_NETLIST_lane ?= $(SYNTH_DIR)/lane/pcc_lane.v
EQUIV_NETLIST_top ?= $(SYNTH_DIR)/top/pcc_top.v

.PHONY: equiv $(addprefix equiv-,$(LEVELS))
equiv: $(addprefix equiv-,$(LEVELS))

# eqcheck refuses a path through a symbolic link, so the job runs in the real
# folder behind build, with its inputs one folder below.
define eqcheck_level
equiv-$(1): $$(sort $$(EQUIV_NETLIST_$(1)) $(SYNTH_DIR)/$(1)/reference.v $(SYNTH_DIR)/$(1)/pcc_$(1).v)
	@mkdir -p $(SYNTH_DIR)/$(1)/eqcheck
	@work=$$$$(realpath $(SYNTH_DIR)/$(1)/eqcheck) && \
	python3 tools/eqcheck_job.py $(1) $$(EQUIV_NETLIST_$(1)) $(SYNTH_DIR)/$(1) $$$$work $(THREADS) && \
	cd $$$$work && echo "equivalence of $(1): $$(EQUIV_NETLIST_$(1)), log in $$$$work/run.log" && \
	{ TMPDIR=/tmp eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; tail -1 run.log; exit $$$$status; }
endef
$(foreach level,$(LEVELS),$(eval $(call eqcheck_level,$(level))))
