# Mutants of release 1.4's class remap, each of which the patched bench must
# catch. Every mutant runs in Poppy exactly as eco2-sim runs a bench line, and
# the script counts a run as failed only when the bench itself says so.
ECO2_MUTANTS := $(ECO2_DIR)/mutants

.PHONY: eco2-mutants
eco2-mutants: export ECO2_MUTANT_RUN = TMPDIR=/tmp poppy sim --threads $(SIM_THREADS) --cache {cache} \
	--timescale 1ns/1ps --top pcc_tb {files} {args} +period_ns=$(SIM_PERIOD) > {log} 2>&1 \
	&& $(call sim_judge,{log})
eco2-mutants: $(ECO2_DIR)/src/applied
	python3 tests/eco2/mutants.py --source $(ECO2_DIR)/src --design $(ECO2_DESIGN) \
	  --list tests/eco2/mutants.txt --work $(ECO2_MUTANTS)
