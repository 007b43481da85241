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
