# Pixel color classification engine

BUILD := build
STAMP_DIR := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
LEVELS := frontend lane top
THREADS := 4

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: synth

# Content stamps
# A stage is redone when the contents of its inputs change, not their dates,
# because a fresh checkout gives every file a new date. After
#   $(eval $(call content_stamp,NAME,FILES,TEXT))
# the file $(STAMP_DIR)/NAME.sha holds a hash of FILES (names and contents) and
# of TEXT, and is rewritten only when that hash changes. Make the stage's
# outputs depend on it, and put the stage's command and every variable that it
# reads into TEXT. A missing input stops the build. Synthesis of the lane, for
# example:
#   $(eval $(call content_stamp,synth-lane,$(SYNTH_INPUTS_lane),$(SYNTH_COMMAND_lane)))
#   $(SYNTH_DIR)/lane/pcc_lane.v: $(STAMP_DIR)/synth-lane.sha
define content_stamp
$(STAMP_DIR)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' '$(subst ','\'',$(3))' > $$@.text
	@sha256sum $$@.text $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

include tools/tools.mk

# Continuous integration, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# SLVT and hold-buffer shares of a finished level
SHARE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef fakeram_256x128.lef)
.PHONY: check-shares-pcc_lane check-shares-pcc_frontend check-shares-pcc_top check-shares-bad
check-shares-pcc_lane check-shares-pcc_frontend: check-shares-%: $(BUILD)/layout/%/final.def
	python3 scripts/check_cell_shares.py --def $< --lef $(SHARE_LEFS)
check-shares-pcc_top: $(BUILD)/layout/pcc_top/final.def
	python3 scripts/check_cell_shares.py --def $< --lef $(SHARE_LEFS) \
		$(BUILD)/layout/pcc_lane/pcc_lane.lef $(BUILD)/layout/pcc_frontend/pcc_frontend.lef

# A lane turned to SLVT, with its synthesized cells renamed as hold buffers,
# must fail both targets
check-shares-bad: $(BUILD)/layout/pcc_lane/final.def
	@sed -e 's/_ASAP7_75t_R /_ASAP7_75t_SL /' -e 's/^\( *\)- _\([0-9]*\)_ /\1- hold_\2_ /' $< > $(BUILD)/layout/pcc_lane/shares_bad.def
	@if python3 scripts/check_cell_shares.py --def $(BUILD)/layout/pcc_lane/shares_bad.def --lef $(SHARE_LEFS) \
		> $(BUILD)/layout/pcc_lane/shares_bad.txt; then cat $(BUILD)/layout/pcc_lane/shares_bad.txt; \
		echo "the share check passed a bad layout"; exit 1; fi
	@test $$(grep -c FAIL $(BUILD)/layout/pcc_lane/shares_bad.txt) -eq 2 && echo "share check fails on both planted faults, as it must"

# Sign-off: every level rebuilt to GDS, the sign-off command on each, and
# the project's own checks. It stops at the first failure, which is the next
# work; make -k signoff SIGNOFF_KEEP_GOING=1 runs every step and fails at the
# end.
SIGNOFF_LEVELS := pcc_lane pcc_frontend pcc_top
SIGNOFF_OWN := unit xcheck xcheck-bad scan-sim scan-sim-bad check-shares-pcc_lane check-shares-pcc_frontend \
	check-shares-pcc_top check-shares-bad check-floorplan check-tap-spread check-tap-spread-bad check-layout-bad \
	flat-timing flat-timing-bad gating-strict gating-strict-bad gating-mutants handoff handoff-bad \
	pin-assign-check pin-assign-check-bad remap-mutants
.PHONY: signoff signoff-own $(addprefix signoff-,$(SIGNOFF_LEVELS))
signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS)) signoff-own

# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv
signoff-pcc_lane signoff-pcc_frontend: signoff-%: finish-%
	signoff run signoff/$*.toml -j 5 --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS)

# The tops' static drop takes each partition's power from the partition's
# own sign-off run, so the tops wait for those runs, also under make -j.
signoff-pcc_top: finish-pcc_top | signoff-pcc_lane signoff-pcc_frontend
	signoff run signoff/pcc_top.toml -j 5 --out $(BUILD)/signoff/pcc_top $(SIGNOFF_FLAGS)

# Under make -j the own checks run beside the sign-off runs, in a make of
# their own, so the layouts that they share are finished first.
signoff-own: finish-pcc_lane finish-pcc_frontend finish-pcc_top
	$(MAKE) $(if $(SIGNOFF_KEEP_GOING),-k) $(SIGNOFF_OWN)

# Pin tables and start DEFs
# The sign-off's frozen check compares every level's final pins, pin order,
# outline and macros with its start DEF. The tables, start DEFs and pin
# pages that are committed must be what the generators write now, and a
# copy of the tables and DEFs with the lane's u_coef1.u_ram one site east
# must fail for that DEF alone.
PIN_LEVELS := pcc_lane pcc_frontend pcc_top
PIN_DIR := $(BUILD)/pins
.PHONY: pin-assign-check pin-assign-check-bad

pin-assign-check:
	@rm -rf $(PIN_DIR)/generated && mkdir -p $(PIN_DIR)/generated
	@python3 scripts/pin_assign.py --check flow/pins > $(PIN_DIR)/generated.log 2>&1 \
		|| { cat $(PIN_DIR)/generated.log; exit 1; }
	@python3 scripts/pin_table.py --output $(PIN_DIR)/generated $(foreach level,$(PIN_LEVELS),flow/pins/$(level).pins) \
		> $(PIN_DIR)/pages.log 2>&1 || { cat $(PIN_DIR)/pages.log; exit 1; }
	@status=0; for level in $(PIN_LEVELS); do \
	  cmp -s doc/pins/$$level.rst $(PIN_DIR)/generated/$$level.rst \
	    || { echo "doc/pins/$$level.rst is not what scripts/pin_table.py writes from its table"; status=1; }; \
	done; exit $$status
	@echo "pin-assign-check: the committed tables, DEFs and pin pages are the generators'"

pin-assign-check-bad:
	@rm -rf $(PIN_DIR)/moved_macro && mkdir -p $(PIN_DIR)/moved_macro
	@cp $(foreach level,$(PIN_LEVELS),flow/pins/$(level).pins flow/pins/$(level).def) $(PIN_DIR)/moved_macro/
	@awk '$$2 == "u_coef1.u_ram" && $$5 == "FIXED" { sub("[(] " $$7 " ", "( " $$7 + 54 " ") } { print }' \
		flow/pins/pcc_lane.def > $(PIN_DIR)/moved_macro/pcc_lane.def
	@python3 scripts/pin_assign.py --check $(PIN_DIR)/moved_macro > $(PIN_DIR)/moved_macro.txt 2>&1; \
	status=$$?; grep -v '^pcc_' $(PIN_DIR)/moved_macro.txt; \
	test $$status -eq 1 \
	&& test "$$(grep -c 'is not what' $(PIN_DIR)/moved_macro.txt)" = 1 \
	&& grep -qF 'pin-assign: $(PIN_DIR)/moved_macro/pcc_lane.def is not what scripts/pin_assign.py writes' $(PIN_DIR)/moved_macro.txt \
	&& grep -qF 'pin-assign: -    - u_coef1.u_ram fakeram7_64x256 + FIXED ( 126212 7440 ) N ;' $(PIN_DIR)/moved_macro.txt \
	&& echo "pin-assign-check-bad: failed for the moved u_coef1.u_ram as it must"

# Directed tests of the macro clock gates and coefficient reuse
# The directed bench also runs with strict macro models, whose read data
# turns to noise once a clock period has passed without an edge, so that a
# word taken from a stopped macro fails; its bad case takes the coefficient
# registers' load flag stuck at 1. Every mutant of that logic must be caught
# by the released bench or by the directed one.
.PHONY: gating-strict gating-strict-bad gating-mutants
gating-strict:
	tests/gating/run_strict.sh $(BUILD)/gating/strict
gating-strict-bad:
	tests/gating/run_strict.sh $(BUILD)/gating/strict_bad --bad
gating-mutants:
	tests/gating/run_mutants.sh $(BUILD)/gating/mutants
