# Mutants of the class remap in Poppy, each run as make sim runs a bench line.
# The script counts a run as failed only when the bench itself says so.
REMAP_DIR := $(BUILD)/remap

.PHONY: remap-mutants
remap-mutants: export REMAP_MUTANT_RUN = TMPDIR=/tmp poppy sim --threads $(SIM_THREADS) --cache {cache} \
	--timescale 1ns/1ps --top pcc_tb {files} {args} +period_ns=$(SIM_PERIOD) > {log} 2>&1 \
	&& $(call sim_judge,{log})
remap-mutants:
	@rm -rf $(REMAP_DIR) && mkdir -p $(REMAP_DIR)/src
	@cp -r rtl tb $(REMAP_DIR)/src/
	python3 tests/remap/mutants.py --source $(REMAP_DIR)/src --design designs/pcc_top.json \
	  --list tests/remap/mutants.txt --work $(REMAP_DIR)/mutants
