# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so each job runs in the
# real folder of build/ with its inputs in in/.
EQ_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQ_SRAM_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
PLACED_NETLIST ?= $(LAYOUT_BUILD)/flow/barbtail_dir.place.v
EQ_SCAN_PORTS := scan_out
EQ_MUTATE ?=

.PHONY: equivalence equivalence-synth equivalence-final

# The placed netlist of the flow against the RTL.
equivalence: place
	test -f $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eq-run EQ_NAME=placed EQ_NETLIST=$(PLACED_NETLIST)

# The final netlist of the routed design against the RTL. The tree stage gives a clock gate a copy
# for each leaf group of its registers, and a copy has no partner in the RTL, so registers can no
# longer be paired one to one. Each copy is folded into its gate first, where its clock, enable and
# test enable are shown to be the gate's, and the rest of the netlist is proved as before.
FINAL_NETLIST ?= $(LAYOUT_BUILD)/flow/barbtail_dir.final.v
FOLDED_NETLIST := $(LAYOUT_BUILD)/eqcheck/barbtail_dir.final.folded.v

equivalence-final: finish
	test -f $(FINAL_NETLIST)
	mkdir -p $(LAYOUT_BUILD)/eqcheck
	python3 scripts/merge_gate_copies.py $(FINAL_NETLIST) $(FOLDED_NETLIST) $(EQ_CELL_LIB)
	$(MAKE) --no-print-directory eq-run EQ_NAME=final EQ_NETLIST=$(FOLDED_NETLIST)

# A copy whose enable is moved to another net must not fold.
GATE_COPY_CASE := tests/cases/gate_copy_enable.sed

.PHONY: gate-copies-case
gate-copies-case: finish
	mkdir -p $(LAYOUT_BUILD)/eqcheck/case
	sed -f $(GATE_COPY_CASE) $(FINAL_NETLIST) > $(LAYOUT_BUILD)/eqcheck/case/moved_enable.v
	! cmp -s $(FINAL_NETLIST) $(LAYOUT_BUILD)/eqcheck/case/moved_enable.v || { echo "gate-copies-case: the case changed nothing"; exit 1; }
	! python3 scripts/merge_gate_copies.py $(LAYOUT_BUILD)/eqcheck/case/moved_enable.v $(LAYOUT_BUILD)/eqcheck/case/folded.v \
	    $(EQ_CELL_LIB) > $(LAYOUT_BUILD)/eqcheck/case/fold.log 2>&1 || { echo "gate-copies-case: a moved enable folded"; exit 1; }
	grep -q 'GATE on scan_en is not' $(LAYOUT_BUILD)/eqcheck/case/fold.log
	@echo "gate-copies-case: $$(tail -1 $(LAYOUT_BUILD)/eqcheck/case/fold.log)"

# The synthesized netlist against the RTL.
equivalence-synth: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory eq-run EQ_NAME=synth EQ_NETLIST=$(SYNTH_NETLIST)

.PHONY: eq-run
eq-run:
	rm -rf $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)
	mkdir -p $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/in
	gatesyn ref --top $(SYNTH_TOP) --lib $(EQ_CELL_LIB) --lib $(EQ_SRAM_LIB) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) \
	    --remove-port $(EQ_SCAN_PORTS) --findings $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/findings.txt \
	    -o $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/in/reference.v $(RTL_FILES) > $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/reference.log 2>&1 \
	    || { tail -20 $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/reference.log; exit 1; }
	scripts/netlist_drop_ports $(EQ_NETLIST) $(SYNTH_TOP) $(EQ_SCAN_PORTS) > $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/in/netlist.v
	$(if $(EQ_MUTATE),sed -i -f $(EQ_MUTATE) $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/in/netlist.v)
	cp -r $(SYNTH_DIR)/stages $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/in/stages
	sed -e 's|@TOP@|$(SYNTH_TOP)|' -e 's|@CELL_LIB@|$(EQ_CELL_LIB)|' -e 's|@SRAM_LIB@|$(EQ_SRAM_LIB)|' -e 's|@THREADS@|$(THREADS)|' \
	    tools/eqcheck.job > $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)/job.yaml
	cd $$(readlink -f $(LAYOUT_BUILD)/eqcheck/$(EQ_NAME)) && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|difference' run.log | tail -5; exit $$status
