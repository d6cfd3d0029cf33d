# BUILD SETTINGS
BUILD := build
THREADS ?= 8
TRACKER_ENTRIES ?= 24

# OUTLINES
# Synthesis, the bench and the kit views are shared. The full outline (product and 85 MHz grade)
# is laid out in $(BUILD), the compact derivative (LAYOUT=compact) in $(BUILD)/compact, each from
# the shared settings and its own flow/outline_LAYOUT.tcl.
LAYOUT ?= full
LAYOUT_SUFFIX := $(if $(filter-out full,$(LAYOUT)),_$(LAYOUT))
LAYOUT_BUILD := $(BUILD)$(if $(filter-out full,$(LAYOUT)),/$(LAYOUT))
LAYOUT_CONFIG := barbtail_dir$(LAYOUT_SUFFIX)
PIN_POSITIONS_FILE := flow/pin_positions$(LAYOUT_SUFFIX).tcl
FLOW_SETTINGS := flow/settings.tcl flow/outline_$(LAYOUT).tcl
export FLOW_OUTLINE := $(LAYOUT)

# The full outline closes at the 85 MHz grade, the compact at 78 MHz.
FLOW_SDC_full := constraints/barbtail_dir_85.func.sdc
FLOW_SDC_compact := constraints/barbtail_dir.func.sdc
FLOW_SDC ?= $(FLOW_SDC_$(LAYOUT))

.PHONY: all
all: place

# TOOLS AND STAGES
include mk/stamps.mk
include $(filter-out mk/stamps.mk,$(sort $(wildcard mk/*.mk)))
include $(sort $(wildcard tools/*.mk))
