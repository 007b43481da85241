# Simulation of the top-level testbench: every run in the simulator (sim) or in
# Verilator (sim-verilator), each run's log under build/tb/.

SIM_BUILD   ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD  ?= 0.870

SIM_RTL   = $(wildcard rtl/common/*.sv) $(wildcard rtl/frontend/*.sv) \
            $(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
SIM_MODELS = $(wildcard tb/models/*.sv)
SIM_BENCH = tb/pcc_model_pkg.sv tb/pcc_scene_pkg.sv tb/pcc_tb.sv
SIM_FILES = $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)

# The design's bench runs, one plusargs line each
SIM_RUNS = python3 -c 'import json; print("\n".join(json.load(open("designs/pcc_top.json"))["bench"]["plusargs"]))'

# A run passes when its last line, ahead of Verilator's own closing report
# (lines that start with "- "), is BENCH PASS and no error was reported.
sim_judge = grep -v -e '^- ' -e '^[[:space:]]*$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
            && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion' $(1)

.PHONY: sim sim-verilator

# Verilator
$(SIM_BUILD)/verilator/Vpcc_tb: $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/verilator
	TMPDIR=/tmp verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pcc_tb -j $(SIM_THREADS) -Mdir $(SIM_BUILD)/verilator \
	  $(SIM_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1

sim-verilator: $(SIM_BUILD)/verilator/Vpcc_tb
	@$(SIM_RUNS) > $(SIM_BUILD)/verilator/runs.txt
	@status=0; index=0; \
	while read -r args; do \
	  index=$$((index + 1)); log=$(SIM_BUILD)/verilator/run$$index.log; \
	  $(SIM_BUILD)/verilator/Vpcc_tb $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if $(call sim_judge,$$log); then echo "PASS $$args"; else echo "FAIL $$args ($$log)"; status=1; fi; \
	done < $(SIM_BUILD)/verilator/runs.txt; \
	test $$index -gt 0 || { echo "no runs"; status=1; }; exit $$status

# Four-state simulator
sim:
	@mkdir -p $(SIM_BUILD)/sim
	@$(SIM_RUNS) > $(SIM_BUILD)/sim/runs.txt
	@status=0; index=0; \
	while read -r args; do \
	  index=$$((index + 1)); log=$(SIM_BUILD)/sim/run$$index.log; \
	  TMPDIR=/tmp poppy sim --threads $(SIM_THREADS) --cache $(SIM_BUILD)/sim/cache --timescale 1ns/1ps \
	    --top pcc_tb $(SIM_FILES) \
	    $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 \
	    && $(call sim_judge,$$log) && echo "PASS $$args" || { echo "FAIL $$args ($$log)"; status=1; }; \
	done < $(SIM_BUILD)/sim/runs.txt; \
	test $$index -gt 0 || { echo "no runs"; status=1; }; exit $$status
