# LAYOUT THROUGH PLACEMENT
# One laypnr run per stage, each reading the database of the stage before. A stage reruns when
# the content of its scripts, settings or inputs changes, or when an earlier stage did.
FLOW_DIR := $(LAYOUT_BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/barbtail_dir.v
FLOW_SDC ?= constraints/barbtail_dir_85.func.sdc
FLOW_SDC_ALL := $(FLOW_SDC) constraints/barbtail_dir.func_mode.sdc constraints/barbtail_dir.common.sdc
KIT_DIR := $(BUILD)/kit
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
CELL_KIT_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
CELL_KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
PNR ?= laypnr
FLOW_TOOL_OPTIONS := tools/flow_options.tcl
PNR_RUN = mkdir -p $(FLOW_DIR)/logs; \
          FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) KIT_VIEWS=$(KIT_DIR) \
          FLOW_TOOL_OPTIONS=$(FLOW_TOOL_OPTIONS) \
          /usr/bin/time -f '%e s, %M kB' -o $(FLOW_DIR)/logs/$(1).time \
          $(PNR) -exit -no_init -threads $(THREADS) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
          || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
          echo "$(1): $$(cat $(FLOW_DIR)/logs/$(1).time)"

.PHONY: kit-views floorplan scan-swap rules power global-place scan-stitch place

# KIT VIEWS
kit-views: $(KIT_DIR)/$(SRAM).lef

$(BUILD)/stamps/kit.stamp: FORCE
	@$(STAMP) $@ scripts/kit_views.py scripts/cell_lef_cuts.py $(SRAM_KIT_LEF) $(SRAM_KIT_LIB) $(CELL_KIT_LEF) $(CELL_KIT_GDS)

$(KIT_DIR)/$(SRAM).lef: $(BUILD)/stamps/kit.stamp
	python3 scripts/kit_views.py $(SRAM_KIT_LEF) $(SRAM_KIT_LIB) $(KIT_DIR)
	python3 scripts/cell_lef_cuts.py $(CELL_KIT_LEF) $(CELL_KIT_GDS) $(KIT_DIR)/$(notdir $(CELL_KIT_LEF))

# A make that only checks a layout made elsewhere (LAYOUT_GIVEN=1) has no stage rules, so that
# it never builds one of its own in place of the given files.
ifeq ($(LAYOUT_GIVEN),)

# STAGES
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan-swap: $(FLOW_DIR)/2_scan.odb
rules: $(FLOW_DIR)/3_rules.odb
power: $(FLOW_DIR)/4_power.odb
global-place: $(FLOW_DIR)/5_global.odb
scan-stitch: $(FLOW_DIR)/6_stitch.odb
place: $(FLOW_DIR)/7_place.odb

$(LAYOUT_BUILD)/stamps/floorplan.stamp: $(BUILD)/stamps/kit.stamp $(FLOW_NETLIST) FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) $(FLOW_TOOL_OPTIONS) flow/floorplan.tcl flow/pins.tcl $(wildcard $(PIN_POSITIONS_FILE)) $(FLOW_NETLIST) $(FLOW_SDC_ALL) $<

$(LAYOUT_BUILD)/stamps/scan_swap.stamp: $(LAYOUT_BUILD)/stamps/floorplan.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) flow/scan_swap.tcl $<

$(LAYOUT_BUILD)/stamps/rules.stamp: $(LAYOUT_BUILD)/stamps/scan_swap.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) flow/rules.tcl $<

$(LAYOUT_BUILD)/stamps/power.stamp: $(LAYOUT_BUILD)/stamps/rules.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) flow/power.tcl $<

$(LAYOUT_BUILD)/stamps/global_place.stamp: $(LAYOUT_BUILD)/stamps/power.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) flow/global_place.tcl flow/timing.tcl $(FLOW_SDC_ALL) $<

$(LAYOUT_BUILD)/stamps/scan_stitch.stamp: $(LAYOUT_BUILD)/stamps/global_place.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) flow/scan_stitch.tcl $<

$(LAYOUT_BUILD)/stamps/detail_place.stamp: $(LAYOUT_BUILD)/stamps/scan_stitch.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) flow/detail_place.tcl flow/reset_tree.tcl flow/reset_tree_keep.tcl flow/pins.tcl $(wildcard $(PIN_POSITIONS_FILE)) flow/spares.tcl flow/timing.tcl $(FLOW_SDC_ALL) $<

$(FLOW_DIR)/1_floorplan.odb: $(LAYOUT_BUILD)/stamps/floorplan.stamp | $(KIT_DIR)/$(SRAM).lef
	@$(call PNR_RUN,floorplan)

$(FLOW_DIR)/2_scan.odb: $(LAYOUT_BUILD)/stamps/scan_swap.stamp | $(FLOW_DIR)/1_floorplan.odb
	@$(call PNR_RUN,scan_swap)

$(FLOW_DIR)/3_rules.odb: $(LAYOUT_BUILD)/stamps/rules.stamp | $(FLOW_DIR)/2_scan.odb
	@$(call PNR_RUN,rules)

$(FLOW_DIR)/4_power.odb: $(LAYOUT_BUILD)/stamps/power.stamp | $(FLOW_DIR)/3_rules.odb
	@$(call PNR_RUN,power)

$(FLOW_DIR)/5_global.odb: $(LAYOUT_BUILD)/stamps/global_place.stamp | $(FLOW_DIR)/4_power.odb
	@$(call PNR_RUN,global_place)

$(FLOW_DIR)/6_stitch.odb: $(LAYOUT_BUILD)/stamps/scan_stitch.stamp | $(FLOW_DIR)/5_global.odb
	@$(call PNR_RUN,scan_stitch)

$(FLOW_DIR)/7_place.odb: $(LAYOUT_BUILD)/stamps/detail_place.stamp | $(FLOW_DIR)/6_stitch.odb
	@$(call PNR_RUN,detail_place)
	@sed -n 's/^placed worst/place: worst/p' $(FLOW_DIR)/logs/detail_place.log

# CLOCK TREE, ROUTING AND FINISHING
.PHONY: cts global-route detail-route eco finish

cts: $(FLOW_DIR)/8_cts.odb
global-route: $(FLOW_DIR)/9_global_route.odb
detail-route: $(FLOW_DIR)/10_detail_route.odb
eco: $(FLOW_DIR)/11_eco.odb
finish: $(FLOW_DIR)/barbtail_dir.final.def

$(LAYOUT_BUILD)/stamps/cts.stamp: $(LAYOUT_BUILD)/stamps/detail_place.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) $(FLOW_TOOL_OPTIONS) flow/cts.tcl flow/reset_tree_keep.tcl flow/timing.tcl $(FLOW_SDC_ALL) $<

$(LAYOUT_BUILD)/stamps/global_route.stamp: $(LAYOUT_BUILD)/stamps/cts.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) $(FLOW_TOOL_OPTIONS) flow/global_route.tcl flow/clock_nets.tcl flow/reset_tree_keep.tcl flow/timing.tcl $(FLOW_SDC_ALL) $<

$(LAYOUT_BUILD)/stamps/detail_route.stamp: $(LAYOUT_BUILD)/stamps/global_route.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) $(FLOW_TOOL_OPTIONS) flow/detail_route.tcl flow/clock_nets.tcl $<

$(LAYOUT_BUILD)/stamps/eco.stamp: $(LAYOUT_BUILD)/stamps/detail_route.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) $(FLOW_TOOL_OPTIONS) flow/eco.tcl flow/clock_nets.tcl flow/timing.tcl flow/parasitics.tcl \
	    flow/extract.tcl $(FLOW_SDC_ALL) $<

$(LAYOUT_BUILD)/stamps/finish.stamp: $(LAYOUT_BUILD)/stamps/eco.stamp FORCE
	@$(STAMP) $@ $(FLOW_SETTINGS) $(FLOW_TOOL_OPTIONS) flow/finish.tcl flow/timing.tcl flow/parasitics.tcl flow/extract.tcl \
	    $(FLOW_SDC_ALL) $<

$(FLOW_DIR)/8_cts.odb: $(LAYOUT_BUILD)/stamps/cts.stamp | $(FLOW_DIR)/7_place.odb
	@$(call PNR_RUN,cts)
	@grep '^cts worst' $(FLOW_DIR)/logs/cts.log

$(FLOW_DIR)/9_global_route.odb: $(LAYOUT_BUILD)/stamps/global_route.stamp | $(FLOW_DIR)/8_cts.odb
	@$(call PNR_RUN,global_route)
	@grep '^global route worst' $(FLOW_DIR)/logs/global_route.log

$(FLOW_DIR)/10_detail_route.odb: $(LAYOUT_BUILD)/stamps/detail_route.stamp | $(FLOW_DIR)/9_global_route.odb
	@$(call PNR_RUN,detail_route)
	@grep '^detail route' $(FLOW_DIR)/logs/detail_route.log

$(FLOW_DIR)/11_eco.odb: $(LAYOUT_BUILD)/stamps/eco.stamp | $(FLOW_DIR)/10_detail_route.odb
	@$(call PNR_RUN,eco)
	@grep '^eco setup' $(FLOW_DIR)/logs/eco.log

$(FLOW_DIR)/barbtail_dir.final.def: $(LAYOUT_BUILD)/stamps/finish.stamp | $(FLOW_DIR)/11_eco.odb
	@$(call PNR_RUN,finish)
	@grep '^final' $(FLOW_DIR)/logs/finish.log

endif

# PLACED TIMING AND TRIAL ROUTE
# Setup at ss and hold at ff in each mode with ideal clocks, and a global route of the placed
# design that is kept apart from the flow. Neither writes a database.
.PHONY: place-report final-report trial-route

place-report: $(FLOW_DIR)/7_place.odb
	@for mode in barbtail_dir_85.func barbtail_dir.func barbtail_dir.shift; do \
	    FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=constraints/$$mode.sdc KIT_VIEWS=$(KIT_DIR) \
	        $(PNR) -exit -no_init -threads $(THREADS) flow/place_report.tcl > $(FLOW_DIR)/logs/place_report_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/logs/place_report_$$mode.log; exit 1; }; \
	    echo "$$mode: $$(tail -1 $(FLOW_DIR)/logs/place_report_$$mode.log)"; \
	done

final-report: $(FLOW_DIR)/barbtail_dir.final.def
	@for mode in barbtail_dir_85.func barbtail_dir.func barbtail_dir.shift; do \
	    FLOW_BUILD=$(FLOW_DIR) FLOW_SDC=constraints/$$mode.sdc KIT_VIEWS=$(KIT_DIR) \
	        $(PNR) -exit -no_init -threads $(THREADS) flow/final_report.tcl > $(FLOW_DIR)/logs/final_report_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/logs/final_report_$$mode.log; exit 1; }; \
	    echo "$$mode: $$(tail -1 $(FLOW_DIR)/logs/final_report_$$mode.log)"; \
	done

trial-route: $(FLOW_DIR)/7_place.odb
	@$(call PNR_RUN,trial_route)
	@sed -n '/Final congestion report/,/^Total/p; /GRT-9011/p; /GRT-9012/p; /^trial route/p' $(FLOW_DIR)/logs/trial_route.log

# PICTURES
# OpenROAD draws them, since the router draws none. The congestion map routes the placed DEF
# again in OpenROAD and is kept under build/ only.
.PHONY: layout-image routed-image congestion-image

layout-image: $(FLOW_DIR)/7_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/barbtail_dir.place.def IMAGE_PNG=doc/images/$(LAYOUT_CONFIG)_placed.png \
	IMAGE_WIDTH=900 IMAGE_COLOURS=64 KIT_VIEWS=$(KIT_DIR) openroad -no_init -exit scripts/layout_image.tcl \
	    > $(FLOW_DIR)/logs/layout_image.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/layout_image.log; exit 1; }

routed-image: $(FLOW_DIR)/barbtail_dir.final.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/barbtail_dir.final.def IMAGE_PNG=doc/images/$(LAYOUT_CONFIG)_routed.png \
	IMAGE_WIDTH=900 IMAGE_COLOURS=64 IMAGE_ROUTED=1 KIT_VIEWS=$(KIT_DIR) openroad -no_init -exit scripts/layout_image.tcl \
	    > $(FLOW_DIR)/logs/routed_image.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/routed_image.log; exit 1; }

congestion-image: $(FLOW_DIR)/7_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/barbtail_dir.place.def IMAGE_PNG=$(FLOW_DIR)/barbtail_dir.congestion.png \
	IMAGE_WIDTH=900 IMAGE_COLOURS=64 IMAGE_CONGESTION=1 KIT_VIEWS=$(KIT_DIR) openroad -no_init -exit -threads $(THREADS) \
	    scripts/layout_image.tcl > $(FLOW_DIR)/logs/congestion_image.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/congestion_image.log; exit 1; }

# PLACEMENT CHECK CASES
# Each case runs the placement stage again on a bad input, a damaged copy of the stitched
# database or a broken constraint file, and passes only if the stage fails with its message.
PLACE_CASES := unmatched unconstrained overlap_macro offgrid_macro cut_macro_supply flat_scan_enable unclocked_flop
PLACE_CASE_SAYS_unmatched := messages while reading
PLACE_CASE_SAYS_unconstrained := unconstrained endpoint
PLACE_CASE_SAYS_overlap_macro := detailed placement checks failed
PLACE_CASE_SAYS_offgrid_macro := off the manufacturing grid
PLACE_CASE_SAYS_cut_macro_supply := power grid VDD
PLACE_CASE_SAYS_flat_scan_enable := with scan_en test_mode switching
PLACE_CASE_SAYS_unclocked_flop := unclocked register/latch pins not tied

.PHONY: check-place-cases

check-place-cases: $(FLOW_DIR)/6_stitch.odb
	@for name in $(PLACE_CASES); do \
	    case_dir=$(FLOW_DIR)/case_$$name; rm -rf $$case_dir; mkdir -p $$case_dir/reports; sdc=$(FLOW_SDC); \
	    if [ -f tests/cases/place/$$name.tcl ]; then \
	        CASE_IN=$(FLOW_DIR)/6_stitch.odb CASE_OUT=$$case_dir/6_stitch.odb KIT_VIEWS=$(KIT_DIR) \
	            $(PNR) -exit -no_init tests/cases/place/$$name.tcl > $$case_dir/damage.log 2>&1 || exit 1; \
	    else \
	        cp $(FLOW_DIR)/6_stitch.odb $$case_dir/; sdc=tests/cases/place/$$name.sdc; \
	    fi; \
	    if FLOW_BUILD=$$case_dir FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$$sdc KIT_VIEWS=$(KIT_DIR) \
	        $(PNR) -exit -no_init -threads $(THREADS) flow/detail_place.tcl > $$case_dir/place.log 2>&1; then \
	        echo "$$name: the stage passed on a bad input"; exit 1; \
	    fi; \
	    case "$$name" in \
	        unmatched) says="$(PLACE_CASE_SAYS_unmatched)";; unconstrained) says="$(PLACE_CASE_SAYS_unconstrained)";; \
	        overlap_macro) says="$(PLACE_CASE_SAYS_overlap_macro)";; offgrid_macro) says="$(PLACE_CASE_SAYS_offgrid_macro)";; \
	        cut_macro_supply) says="$(PLACE_CASE_SAYS_cut_macro_supply)";; \
	        flat_scan_enable) says="$(PLACE_CASE_SAYS_flat_scan_enable)";; \
	        unclocked_flop) says="$(PLACE_CASE_SAYS_unclocked_flop)";; \
	    esac; \
	    grep -m1 -E "FAIL .*$$says|ERROR.*$$says" $$case_dir/place.log || { echo "$$name: failed without '$$says'"; tail -5 $$case_dir/place.log; exit 1; }; \
	done
