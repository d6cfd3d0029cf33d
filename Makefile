# BUILD SETTINGS
BUILD := build
THREADS ?= 8
TRACKER_ENTRIES ?= 24

.PHONY: all
all: place

# TOOLS AND STAGES
include mk/stamps.mk
include $(filter-out mk/stamps.mk,$(sort $(wildcard mk/*.mk)))
include $(sort $(wildcard tools/*.mk))
