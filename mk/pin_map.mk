# PIN MAP
# The table of pins by face in the integration notes, written from the final DEF.
FINAL_DEF ?= $(LAYOUT_BUILD)/flow/barbtail_dir.final.def
RUN ?= $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)
PIN_MAP := doc/pin_map$(LAYOUT_SUFFIX).rst
PIN_MAP_DIR := $(LAYOUT_BUILD)/pin_map
PIN_MAP_KIT_LEF := $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
PIN_MAP_TOOL = KIT_VIEWS=$(BUILD)/kit FINAL_DEF=$(1) PIN_MAP_RUN=$(RUN) PIN_MAP_OUT=$(2) \
               openroad -no_init -exit -threads 1 scripts/pin_map.tcl

.PHONY: pin-map pin-map-case

pin-map: $(PIN_MAP_KIT_LEF)
	@mkdir -p $(PIN_MAP_DIR)
	@test -f $(FINAL_DEF) || { echo "FAIL pin map: no final DEF $(FINAL_DEF)"; exit 1; }
	@$(call PIN_MAP_TOOL,$(FINAL_DEF),$(PIN_MAP)) > $(PIN_MAP_DIR)/pin_map.log 2>&1 \
	    || { grep '^FAIL' $(PIN_MAP_DIR)/pin_map.log || tail -20 $(PIN_MAP_DIR)/pin_map.log; exit 1; }
	@tail -1 $(PIN_MAP_DIR)/pin_map.log

# The damaged copy has a signal port without a pin shape and a pin moved in from the die edge.
# The generator must stop on both and write no map.
PIN_MAP_CASES := tests/cases/pin_map
PIN_MAP_CASE_DIR := $(PIN_MAP_DIR)/case

pin-map-case: $(PIN_MAP_KIT_LEF)
	@mkdir -p $(PIN_MAP_CASE_DIR)
	@rm -f $(PIN_MAP_CASE_DIR)/pin_map.rst
	@python3 $(PIN_MAP_CASES)/damage_def.py $(FINAL_DEF) $(PIN_MAP_CASE_DIR)/damaged.def
	@! $(call PIN_MAP_TOOL,$(PIN_MAP_CASE_DIR)/damaged.def,$(PIN_MAP_CASE_DIR)/pin_map.rst) > $(PIN_MAP_CASE_DIR)/pin_map.log 2>&1 \
	    || { tail -3 $(PIN_MAP_CASE_DIR)/pin_map.log; echo "pin-map-case: the generator passed a damaged DEF"; exit 1; }
	@grep '^FAIL' $(PIN_MAP_CASE_DIR)/pin_map.log
	@for says in 'port core4_ack_valid has no pin shape' 'pin l2_req_ready at .* is off the die edge'; do \
	    grep -q "^FAIL $$says" $(PIN_MAP_CASE_DIR)/pin_map.log || { echo "pin-map-case: no '$$says'"; exit 1; }; \
	done
	@test ! -e $(PIN_MAP_CASE_DIR)/pin_map.rst || { echo "pin-map-case: a map was written from the damaged DEF"; exit 1; }
	@rm -f $(PIN_MAP_CASE_DIR)/damaged.def
	@echo "pin-map-case: the generator stopped on the damaged DEF and named both faults"

# The committed pin map must be the one the final DEF gives, apart from the run it names.
PIN_MAP_COMMITTED ?= $(PIN_MAP)
PIN_MAP_RUN_OF = sed -n '1s/.* of run \([^ ]*\)\. .*/\1/p' $(1)

.PHONY: pin-map-check pin-map-check-case
pin-map-check: $(PIN_MAP_KIT_LEF)
	@mkdir -p $(PIN_MAP_DIR)
	@test -f $(FINAL_DEF) || { echo "FAIL pin map: no final DEF $(FINAL_DEF)"; exit 1; }
	@$(call PIN_MAP_TOOL,$(FINAL_DEF),$(PIN_MAP_DIR)/built.rst) > $(PIN_MAP_DIR)/built.log 2>&1 \
	    || { grep '^FAIL' $(PIN_MAP_DIR)/built.log || tail -20 $(PIN_MAP_DIR)/built.log; exit 1; }
	@committed=$$($(call PIN_MAP_RUN_OF,$(PIN_MAP_COMMITTED))); built=$$($(call PIN_MAP_RUN_OF,$(PIN_MAP_DIR)/built.rst)); \
	    test -n "$$committed" -a -n "$$built" || { echo "FAIL pin map: no run named in the first line"; exit 1; }; \
	    sed "s/$$committed/RUN/g" $(PIN_MAP_COMMITTED) > $(PIN_MAP_DIR)/committed.cmp; \
	    sed "s/$$built/RUN/g" $(PIN_MAP_DIR)/built.rst > $(PIN_MAP_DIR)/built.cmp; \
	    if diff -q $(PIN_MAP_DIR)/committed.cmp $(PIN_MAP_DIR)/built.cmp > /dev/null; then \
	        echo "PASS pin map: $(PIN_MAP_COMMITTED) (run $$committed) is the map of $(FINAL_DEF)"; \
	    else \
	        echo "FAIL pin map: $(PIN_MAP_COMMITTED) differs from the map of $(FINAL_DEF) in $$(diff $(PIN_MAP_DIR)/committed.cmp $(PIN_MAP_DIR)/built.cmp | grep -c '^<') lines"; \
	        exit 1; \
	    fi

# A copy of the committed map with its first pin coordinate moved by 0.46 um must fail the
# comparison.
pin-map-check-case: $(PIN_MAP_KIT_LEF)
	@mkdir -p $(PIN_MAP_CASE_DIR)
	@awk '!done && /^     - [0-9]+\.[0-9][0-9]$$/ { printf "     - %.2f\n", $$2 + 0.46; done = 1; next } { print }' \
	    $(PIN_MAP) > $(PIN_MAP_CASE_DIR)/moved.rst
	@! cmp -s $(PIN_MAP) $(PIN_MAP_CASE_DIR)/moved.rst || { echo "pin-map-check-case: the copy was not changed"; exit 1; }
	@! $(MAKE) --no-print-directory pin-map-check PIN_MAP_COMMITTED=$(PIN_MAP_CASE_DIR)/moved.rst > $(PIN_MAP_CASE_DIR)/check.log 2>&1 \
	    || { cat $(PIN_MAP_CASE_DIR)/check.log; echo "pin-map-check-case: the check passed a moved pin"; exit 1; }
	@grep '^FAIL pin map: .* differs' $(PIN_MAP_CASE_DIR)/check.log
	@echo "pin-map-check-case: the check found the moved pin"

# PIN POSITIONS
# The flow's pin position file from a final DEF: make pin-positions PIN_DEF=... PIN_RUN=NAME.
.PHONY: pin-positions
pin-positions:
	@test -n "$(PIN_DEF)" -a -n "$(PIN_RUN)" || { echo "pin-positions: give PIN_DEF and PIN_RUN"; exit 1; }
	@KIT_VIEWS=$(BUILD)/kit PIN_DEF=$(PIN_DEF) PIN_POSITIONS_RUN="$(PIN_RUN)" PIN_POSITIONS_OUT=$(PIN_POSITIONS_FILE) \
	    openroad -no_init -exit scripts/pin_positions.tcl > $(LAYOUT_BUILD)/pin_positions.log 2>&1 \
	    || { tail -5 $(LAYOUT_BUILD)/pin_positions.log; exit 1; }
	@tail -1 $(LAYOUT_BUILD)/pin_positions.log

# The committed pin position file must place every pin of the floorplan, and a copy that lacks
# one pin must stop the floorplan's pin step.
.PHONY: pin-positions-case
pin-positions-case: $(LAYOUT_BUILD)/flow/1_floorplan.odb
	@mkdir -p $(PIN_MAP_DIR)/case
	@grep -v '^    {clk met3 ' $(PIN_POSITIONS_FILE) > $(PIN_MAP_DIR)/case/no_clk.tcl
	@KIT_VIEWS=$(BUILD)/kit PIN_CASE_DEF=$(LAYOUT_BUILD)/flow/barbtail_dir.floorplan.def PIN_CASE_FILE=$(PIN_POSITIONS_FILE) \
	    openroad -no_init -exit tests/cases/pin_positions/place_pins.tcl > $(PIN_MAP_DIR)/case/committed.log 2>&1 \
	    || { tail -5 $(PIN_MAP_DIR)/case/committed.log; echo "pin-positions-case: the committed file failed"; exit 1; }
	@grep -m1 '^pins: 659 placed from' $(PIN_MAP_DIR)/case/committed.log
	@! KIT_VIEWS=$(BUILD)/kit PIN_CASE_DEF=$(LAYOUT_BUILD)/flow/barbtail_dir.floorplan.def PIN_CASE_FILE=$(PIN_MAP_DIR)/case/no_clk.tcl \
	    openroad -no_init -exit tests/cases/pin_positions/place_pins.tcl > $(PIN_MAP_DIR)/case/no_clk.log 2>&1 \
	    || { echo "pin-positions-case: a file without clk passed"; exit 1; }
	@grep -m1 'places 658 pins of 659' $(PIN_MAP_DIR)/case/no_clk.log
	@echo "pin-positions-case: the committed file places every pin and the copy without clk stops"
