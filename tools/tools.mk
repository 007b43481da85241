# Every tool fragment of the build
include $(sort $(filter-out tools/tools.mk,$(wildcard tools/*.mk)))
