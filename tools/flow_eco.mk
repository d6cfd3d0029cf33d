# ECO 1 LAYOUT
# A metal-only change on the final DEF of the released layout, in two laypnr sessions. The first
# wires the spare and routes the touched nets with every other net held, the splice puts those
# nets into the released DEF, and the second checks the fill and writes the netlist, the
# parasitics and the timing. The ECO's folder then holds what the layout checks read under
# build/flow, so that they run on it in a make of their own (BUILD=$(ECO_DIR) LAYOUT_GIVEN=1).
ECO_FLOW := $(ECO_DIR)/flow
ECO_ROUTE := $(ECO_DIR)/route
ECO_START_DEF := $(FLOW_DIR)/barbtail_dir.final.def
ECO_FINAL_DEF := $(ECO_FLOW)/barbtail_dir.final.def

.PHONY: eco-layout eco-synth

eco-layout: $(ECO_FINAL_DEF)

$(BUILD)/stamps/eco1_layout.stamp: FORCE | $(ECO_START_DEF)
	@$(STAMP) $@ flow/settings.tcl flow/eco_ring_node.tcl flow/eco_ring_node_finish.tcl flow/parasitics.tcl flow/extract.tcl \
	    flow/timing.tcl scripts/def_splice.py $(FLOW_SDC_ALL) $(ECO_START_DEF) $(FLOW_DIR)/reports/scan_chains.rpt

$(ECO_FINAL_DEF): $(BUILD)/stamps/eco1_layout.stamp
	@rm -rf $(ECO_ROUTE) $(ECO_FLOW)
	@mkdir -p $(ECO_ROUTE) $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@ECO_START_DEF=$(ECO_START_DEF) ECO_OUT=$(ECO_ROUTE) FLOW_BUILD=$(ECO_ROUTE) KIT_VIEWS=$(KIT_DIR) \
	    /usr/bin/time -f '%e s, %M kB' -o $(ECO_ROUTE)/route.time \
	    $(PNR) -exit -no_init -threads $(THREADS) flow/eco_ring_node.tcl > $(ECO_ROUTE)/route.log 2>&1 \
	    || { tail -20 $(ECO_ROUTE)/route.log; cat $(ECO_ROUTE)/eco_edit.rpt 2> /dev/null; exit 1; }
	@cat $(ECO_ROUTE)/eco_edit.rpt
	@python3 scripts/def_splice.py $(ECO_START_DEF) $(ECO_ROUTE)/eco_route.def $(ECO_ROUTE)/eco_edits.tsv \
	    $(ECO_ROUTE)/barbtail_dir.eco.def
	@ECO_DEF=$(ECO_ROUTE)/barbtail_dir.eco.def FLOW_BUILD=$(ECO_FLOW) FLOW_SDC=$(FLOW_SDC) KIT_VIEWS=$(KIT_DIR) \
	    /usr/bin/time -f '%e s, %M kB' -o $(ECO_FLOW)/logs/finish.time \
	    $(PNR) -exit -no_init -threads $(THREADS) flow/eco_ring_node_finish.tcl > $(ECO_FLOW)/logs/finish.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/finish.log; exit 1; }
	@grep -E '^(fill|eco path|final)' $(ECO_FLOW)/logs/finish.log
	@cp $(FLOW_DIR)/barbtail_dir.floorplan.def $(ECO_FLOW)/
	@cp $(FLOW_DIR)/reports/scan_chains.rpt $(ECO_FLOW)/reports/
	@echo "eco layout: route $$(cat $(ECO_ROUTE)/route.time), finish $$(cat $(ECO_FLOW)/logs/finish.time)"

# The patched RTL, synthesized as the release's RTL was, for sign-off's equivalence check.
eco-synth: $(ECO_SOURCES)
	@$(MAKE) --no-print-directory BUILD=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) LAYOUT_GIVEN=1 synth
