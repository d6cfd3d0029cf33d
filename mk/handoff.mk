# GDS AND HAND-OFF VIEWS
# The views are written from the final DEF. Each corner's SPEF and each pair of models come from an
# openroad session of their own, since a session with several corners loaded gives the fast model
# the slow clock-to-output. `make -j3 handoff` runs the sessions side by side.
FINAL_DEF ?= $(LAYOUT_BUILD)/flow/barbtail_dir.final.def
FINAL_NETLIST ?= $(LAYOUT_BUILD)/flow/barbtail_dir.final.v
GDS_FILE := $(LAYOUT_BUILD)/flow/barbtail_dir.gds
HANDOFF_DIR := $(LAYOUT_BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES_full := func func_85 shift
HANDOFF_MODES_compact := func shift
HANDOFF_MODES := $(HANDOFF_MODES_$(LAYOUT))
HANDOFF_THREADS ?= 1
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SRAM_LEF := $(BUILD)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef
HANDOFF_SDC := constraints/barbtail_dir.func.sdc constraints/barbtail_dir_85.func.sdc constraints/barbtail_dir.func_mode.sdc \
               constraints/barbtail_dir.shift.sdc constraints/barbtail_dir.common.sdc
RUN ?= $(shell git describe --always --dirty --abbrev=12 2>/dev/null || echo unknown)

# The 85 MHz grade's functional mode is func_85. Its views are named for its configuration,
# barbtail_dir_85.func.sdc and barbtail_dir_85_func_CORNER_SIDE.lib, beside the product's
# barbtail_dir.func.sdc and barbtail_dir_func_CORNER_SIDE.lib.
mode_view = $(if $(findstring _,$(1)),barbtail_dir_$(word 2,$(subst _, ,$(1)))$(2)$(word 1,$(subst _, ,$(1))),barbtail_dir$(2)$(1))
mode_sdc = $(call mode_view,$(1),.).sdc
mode_model = $(call mode_view,$(1),_)_$(2)_$(3).lib

# Each view as file:kind:scope, for the manifest.
HANDOFF_VIEWS := barbtail_dir.gds:GDS:- barbtail_dir.lef:LEF:- barbtail_dir.v:netlist:- barbtail_dir.rules.rst:rules:- \
                 $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(mode)):SDC:$(mode)) \
                 $(foreach corner,$(HANDOFF_CORNERS),barbtail_dir_$(corner).spef:SPEF:$(corner)) \
                 $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach side,late early,\
                     $(call mode_model,$(mode),$(corner),$(side)):Liberty:$(mode)/$(corner)/$(side))))
HANDOFF_FILES := $(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst :, ,$(view))))
HANDOFF_MODELS := $(filter %.lib,$(HANDOFF_FILES))

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/sky130hd/lef
GDS_MERGE = $(HANDOFF_PYTHON) scripts/gds_merge.py --lef $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef \
            --lef $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef
HANDOFF_RUN = mkdir -p $(HANDOFF_DIR)/logs; \
              HANDOFF_STEP=$(1) HANDOFF_DEF=$(FINAL_DEF) HANDOFF_DIR=$(HANDOFF_DIR) KIT_VIEWS=$(BUILD)/kit \
              /usr/bin/time -f '%e s, %M kB' -o $(HANDOFF_DIR)/logs/$(1).time \
              openroad -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_views.tcl > $(HANDOFF_DIR)/logs/$(1).log 2>&1 \
              || { tail -20 $(HANDOFF_DIR)/logs/$(1).log; exit 1; }; \
              echo "$$(tail -1 $(HANDOFF_DIR)/logs/$(1).log) ($$(cat $(HANDOFF_DIR)/logs/$(1).time))"

.PHONY: gds handoff handoff-checks handoff-cases check-liberty check-abstract check-sdc check-models
.PHONY: gds-case abstract-case liberty-case abstract-view-case sdc-case models-case

# GDS
gds: $(GDS_FILE)

# The merge and the views run again when the content of their inputs changes (content stamps).
$(LAYOUT_BUILD)/stamps/gds.stamp: FORCE | $(FINAL_DEF) $(HANDOFF_SRAM_LEF)
	@$(STAMP) $@ scripts/gds_merge.py $(FINAL_DEF) $(HANDOFF_SRAM_LEF)

$(LAYOUT_BUILD)/stamps/handoff.stamp: FORCE | $(FINAL_DEF) $(HANDOFF_SRAM_LEF)
	@$(STAMP) $@ scripts/handoff_views.tcl $(FLOW_SETTINGS) $(FINAL_DEF) $(FINAL_NETLIST) $(HANDOFF_SDC) $(HANDOFF_SRAM_LEF)

$(LAYOUT_BUILD)/stamps/rule_report.stamp: FORCE | $(FINAL_DEF)
	@$(STAMP) $@ scripts/rule_report.tcl $(FLOW_SETTINGS) $(FINAL_DEF)

$(GDS_FILE): $(LAYOUT_BUILD)/stamps/gds.stamp
	@mkdir -p $(LAYOUT_BUILD)/flow/logs
	@$(GDS_MERGE) --lef $(HANDOFF_SRAM_LEF) --def $(FINAL_DEF) --out $@ > $(LAYOUT_BUILD)/flow/logs/gds_merge.log 2>&1 \
	    || { grep -v '^Warning' $(LAYOUT_BUILD)/flow/logs/gds_merge.log | tail -20; exit 1; }
	@grep -E '^(DEF|GDS|gds_merge):' $(LAYOUT_BUILD)/flow/logs/gds_merge.log

# VIEWS
handoff: $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_DIR)/barbtail_dir.gds: $(GDS_FILE)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/barbtail_dir.v: $(LAYOUT_BUILD)/stamps/handoff.stamp
	@mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_NETLIST) $@

# The manufacturability rule report as a hand-off document; it fails on a broken rule.
$(HANDOFF_DIR)/barbtail_dir.rules.rst: $(LAYOUT_BUILD)/stamps/rule_report.stamp
	@$(MAKE) --no-print-directory rule-report RULE_DOCUMENT=$@

$(HANDOFF_DIR)/barbtail_dir.lef: $(LAYOUT_BUILD)/stamps/handoff.stamp
	@$(call HANDOFF_RUN,abstract)

# The RC of each corner: max at ss, nominal at tt and min at ff.
$(HANDOFF_DIR)/barbtail_dir_%.spef: $(LAYOUT_BUILD)/stamps/handoff.stamp
	@$(call HANDOFF_RUN,spef-$*)
	@echo "$*: $$(grep -c '^\*D_NET' $@) nets in the SPEF"

# The SDC of each mode is written from the slow corner's session, with its SPEF read back.
define HANDOFF_SDC_RULE
$(HANDOFF_DIR)/$(call mode_sdc,$(1)): $(HANDOFF_DIR)/barbtail_dir_ss_100C_1v60.spef $(LAYOUT_BUILD)/stamps/handoff.stamp
	@$$(call HANDOFF_RUN,sdc-$(1))
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_SDC_RULE,$(mode))))

# The late and early model of a mode and corner come from one session, whose writer's model and
# port timing the rewrite turns into the two.
define HANDOFF_MODEL_RULE
$(HANDOFF_DIR)/$(call mode_model,$(1),$(2),late) $(HANDOFF_DIR)/$(call mode_model,$(1),$(2),early) &: \
        $(HANDOFF_DIR)/$(call mode_sdc,$(1)) $(HANDOFF_DIR)/barbtail_dir_$(2).spef scripts/early_late_models.py
	@$$(call HANDOFF_RUN,model-$(1)-$(2))
	@$(HANDOFF_PYTHON) scripts/early_late_models.py $(HANDOFF_DIR)/work/model-$(1)-$(2)/writer.lib \
	    $(HANDOFF_DIR)/work/model-$(1)-$(2)/port_timing.tsv $(HANDOFF_DIR)/$(call mode_model,$(1),$(2),late) \
	    $(HANDOFF_DIR)/$(call mode_model,$(1),$(2),early)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_MODEL_RULE,$(mode),$(corner)))))

# VIEW CHECKS
TECH_LEF = $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef
ABSTRACT_CHECK = $(HANDOFF_PYTHON) scripts/check_abstract.py --tech-lef $(TECH_LEF) --settings flow/settings.tcl \
                 --def $(FINAL_DEF) --macro-lef $(HANDOFF_SRAM_LEF) --abstract
SDC_CHECK = SDC_NETLIST=$(HANDOFF_DIR)/barbtail_dir.v KIT_VIEWS=$(BUILD)/kit sta -no_init -exit scripts/check_sdc.tcl

# Interfaces sampled by the model check, and its tolerances (integration notes, Timing models).
MODEL_INTERFACES := north=core0_*,core1_*,core2_* south=core3_*,core4_*,core5_* l2=l2_* \
                    ring=ring_in_*,ring_out_* scan=scan_in*,scan_out*
MODEL_CHECK_TOLERANCE := 0.010
MODEL_DELAY_TOLERANCE := 0.020
MODEL_CHECK = $(HANDOFF_PYTHON) scripts/check_models.py --netlist $(HANDOFF_DIR)/barbtail_dir.v \
              $(foreach interface,$(MODEL_INTERFACES),--interface '$(interface)') \
              --check-tolerance $(MODEL_CHECK_TOLERANCE) --delay-tolerance $(MODEL_DELAY_TOLERANCE)
MODEL_READING = $(HANDOFF_PYTHON) scripts/check_model_reading.py

handoff-checks: check-liberty check-abstract check-sdc check-models pin-map-check

# The clocks that each model must carry are those of its mode's SDC.
check-liberty: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MODELS)) $(HANDOFF_DIR)/barbtail_dir.v
	@status=0; $(foreach mode,$(HANDOFF_MODES), \
	    clocks=$$(sed -n 's/^create_clock .*\[get_ports \([^]]*\)\].*/--clock \1/p' $(HANDOFF_DIR)/$(call mode_sdc,$(mode))); \
	    $(HANDOFF_PYTHON) scripts/check_liberty.py --netlist $(HANDOFF_DIR)/barbtail_dir.v $$clocks --supply VDD --supply VSS \
	        $(foreach corner,$(HANDOFF_CORNERS),$(foreach side,late early,$(HANDOFF_DIR)/$(call mode_model,$(mode),$(corner),$(side)))) \
	        || status=1;) \
	exit $$status

check-abstract: $(HANDOFF_DIR)/barbtail_dir.lef
	@$(ABSTRACT_CHECK) $<

check-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(call mode_sdc,$(mode))) $(HANDOFF_DIR)/barbtail_dir.v
	@status=0; for view in $(foreach mode,$(HANDOFF_MODES),$(call mode_sdc,$(mode))); do \
	    log=$(HANDOFF_DIR)/logs/check_sdc_$${view%.sdc}.log; \
	    SDC_FILE=$(HANDOFF_DIR)/$$view $(SDC_CHECK) > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)|^check_sdc' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

# Each pair of models is held to the block timed with the SDC that the models were written from,
# and then read by the timer into a small chip, as a chip reads them.
check-models: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MODELS)) $(HANDOFF_DIR)/barbtail_dir.v
	@status=0; $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	    models="--late $(HANDOFF_DIR)/$(call mode_model,$(mode),$(corner),late) --early $(HANDOFF_DIR)/$(call mode_model,$(mode),$(corner),early)"; \
	    $(MODEL_CHECK) $$models --corner $(corner) \
	        --spef $(HANDOFF_DIR)/barbtail_dir_$(corner).spef --sdc $(HANDOFF_DIR)/work/model-$(mode)-$(corner)/$(call mode_sdc,$(mode)) \
	        --work $(HANDOFF_DIR)/work/check-$(mode)-$(corner) || status=1; \
	    $(MODEL_READING) $$models --work $(HANDOFF_DIR)/work/chip-$(mode)-$(corner) || status=1;)) \
	exit $$status

HANDOFF_CHECKS := scripts/check_liberty.py scripts/check_abstract.py scripts/check_sdc.tcl scripts/check_models.py \
                  scripts/block_port_timing.tcl scripts/check_model_reading.py scripts/chip_model_reading.tcl

$(HANDOFF_DIR)/MANIFEST: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_CHECKS) mk/handoff.mk
	@$(MAKE) --no-print-directory -k handoff-checks
	@cd $(HANDOFF_DIR) && { echo "run $(RUN)"; printf '%-42s %-8s %-27s %12s  %s\n' file view scope bytes sha256; \
	    for view in $(HANDOFF_VIEWS); do \
	        set -- $$(echo $$view | tr : ' '); \
	        printf '%-42s %-8s %-27s %12s  %s\n' $$1 $$2 $$3 $$(stat -c %s $$1) $$(sha256sum $$1 | cut -d' ' -f1); \
	    done; } > MANIFEST.partial && mv MANIFEST.partial MANIFEST
	@cat $@

# GDS MERGE CASES
# Each bad input must stop the merge with its own message, and the small routed DEF they are
# made from must pass. The map without via2 and the fill layers without met2 are run-time copies
# of the platform's KLayout technology and the kit's Magic technology.
GDS_CASE_DIR := $(HANDOFF_DIR)/cases
GDS_CASES := tests/cases/gds_merge

gds-case: $(HANDOFF_SRAM_LEF)
	@mkdir -p $(GDS_CASE_DIR)
	@$(GDS_MERGE) --lef $(HANDOFF_SRAM_LEF) --def $(GDS_CASES)/routed.def --out $(GDS_CASE_DIR)/routed.gds \
	    > $(GDS_CASE_DIR)/routed.log 2>&1 || { cat $(GDS_CASE_DIR)/routed.log; echo "routed: the merge failed on a good input"; exit 1; }
	@echo "routed: $$(tail -1 $(GDS_CASE_DIR)/routed.log)"
	@! $(GDS_MERGE) --lef $(GDS_CASES)/blank_macro.lef --def $(GDS_CASES)/blank_macro.def --out $(GDS_CASE_DIR)/blank_macro.gds \
	    > $(GDS_CASE_DIR)/blank_macro.log 2>&1 || { echo "blank_macro: the merge passed on a bad input"; exit 1; }
	@grep -m1 '^FAIL no layout for blank_macro' $(GDS_CASE_DIR)/blank_macro.log
	@! $(GDS_MERGE) --lef $(HANDOFF_SRAM_LEF) --def $(GDS_CASES)/undefined_via.def --out $(GDS_CASE_DIR)/undefined_via.gds \
	    > $(GDS_CASE_DIR)/undefined_via.log 2>&1 || { echo "undefined_via: the merge passed on a bad input"; exit 1; }
	@grep -m1 '^FAIL .*vias M1M2_LOST, which no LEF or DEF defines' $(GDS_CASE_DIR)/undefined_via.log
	@sed "s|'via2.drawing : 69/44';||" $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(GDS_CASE_DIR)/no_via2.lyt
	@! $(GDS_MERGE) --lef $(HANDOFF_SRAM_LEF) --def $(GDS_CASES)/routed.def --lyt $(GDS_CASE_DIR)/no_via2.lyt \
	    --out $(GDS_CASE_DIR)/no_via2.gds > $(GDS_CASE_DIR)/no_via2.log 2>&1 || { echo "no_via2: the merge passed on a bad input"; exit 1; }
	@grep -m1 '^FAIL layers missing from the map .*via2.drawing' $(GDS_CASE_DIR)/no_via2.log
	@grep -v 'calma MET2FILL' $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech > $(GDS_CASE_DIR)/no_met2_fill.tech
	@! $(GDS_MERGE) --lef $(HANDOFF_SRAM_LEF) --def $(GDS_CASES)/routed.def --magic-tech $(GDS_CASE_DIR)/no_met2_fill.tech \
	    --out $(GDS_CASE_DIR)/no_met2_fill.gds > $(GDS_CASE_DIR)/no_met2_fill.log 2>&1 || { echo "no_met2_fill: the merge passed on a bad input"; exit 1; }
	@grep -m1 '^FAIL no fill layer for met2' $(GDS_CASE_DIR)/no_met2_fill.log
	@echo "gds-case: the merge passed its good input and stopped on each bad one"

# ABSTRACT CASE
# The small routed DEF gets two reserved met4 tracks, drawn as the rules stage draws them, and
# the bad copy a met4 stripe on one of them. The abstract must pass the first and stop on the
# second.
ABSTRACT_CASE_RUN = HANDOFF_STEP=abstract HANDOFF_DEF=$(GDS_CASE_DIR)/$(1).def HANDOFF_DIR=$(GDS_CASE_DIR)/$(1) \
                    KIT_VIEWS=$(BUILD)/kit openroad -no_init -exit scripts/handoff_views.tcl > $(GDS_CASE_DIR)/$(1).log 2>&1

abstract-case: $(HANDOFF_SRAM_LEF)
	@mkdir -p $(GDS_CASE_DIR)
	@sed 's/^SPECIALNETS 2 ;/BLOCKAGES 2 ;\n    - LAYER met4 RECT ( 7670 0 ) ( 7970 16320 ) ;\n    - LAYER met4 RECT ( 11350 0 ) ( 11650 16320 ) ;\nEND BLOCKAGES\n&/' \
	    $(GDS_CASES)/routed.def > $(GDS_CASE_DIR)/reserved.def
	@sed 's/^ *NEW met5 1600 + SHAPE STRIPE ( 0 12000 ) ( 20240 12000 )$$/&\n      NEW met4 300 + SHAPE STRIPE ( 7820 1000 ) ( 7820 9000 )/' \
	    $(GDS_CASE_DIR)/reserved.def > $(GDS_CASE_DIR)/reserved_wire.def
	@$(call ABSTRACT_CASE_RUN,reserved) || { tail -5 $(GDS_CASE_DIR)/reserved.log; echo "reserved: the abstract failed on a good input"; exit 1; }
	@tail -1 $(GDS_CASE_DIR)/reserved.log
	@! $(call ABSTRACT_CASE_RUN,reserved_wire) || { echo "reserved_wire: the abstract passed on a bad input"; exit 1; }
	@grep -m1 '^FAIL met4 obstruction .* of the reserved track at x = 7.820 um' $(GDS_CASE_DIR)/reserved_wire.log
	@echo "abstract-case: the abstract kept the good input's tracks open and stopped on the bad one"

# LIBERTY VIEW CASES
# The bad copy misses a bus bit, has one input turned and an extra pin, and clk is no clock.
LIBERTY_CASES := tests/cases/liberty_view

liberty-case:
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_PYTHON) scripts/check_liberty.py --netlist $(LIBERTY_CASES)/ports.v --clock clk $(LIBERTY_CASES)/good.lib
	@! $(HANDOFF_PYTHON) scripts/check_liberty.py --netlist $(LIBERTY_CASES)/ports.v --clock clk $(LIBERTY_CASES)/bad.lib \
	    > $(HANDOFF_DIR)/liberty_case.log 2>&1 || { cat $(HANDOFF_DIR)/liberty_case.log; echo "liberty-case: the check passed a bad model"; exit 1; }
	@cat $(HANDOFF_DIR)/liberty_case.log
	@for says in 'ports missing' 'pins that the netlist lacks' 'pins of the wrong direction' 'clk is not a clock pin'; do \
	    grep -q "^FAIL .*$$says" $(HANDOFF_DIR)/liberty_case.log || { echo "liberty-case: no '$$says'"; exit 1; }; \
	done
	@echo "liberty-case: the check passed the good model and named each fault of the bad one"

# VIEW CHECK CASES
# Each damaged copy of a view must make its check fail with the fault named. The copies are made
# from the views just built, by the scripts in tests/cases/handoff_views.
VIEW_CASES := tests/cases/handoff_views
VIEW_CASE_DIR := $(HANDOFF_DIR)/cases/views

handoff-cases: abstract-view-case sdc-case models-case liberty-case pin-map-case pin-map-check-case

# A solid met4 obstruction over the whole block, one small shape 0.40 um from a reserved track's
# centre line, and a north pin drawn on met3.
abstract-view-case: $(HANDOFF_DIR)/barbtail_dir.lef
	@mkdir -p $(VIEW_CASE_DIR)
	@$(HANDOFF_PYTHON) $(VIEW_CASES)/abstract_damage.py $< $(VIEW_CASE_DIR)
	@for case in solid:'met4 shape .* closes the reserved track' near:'met4 shape .* closes the reserved track' \
	        layer:"pin .* is \[('met3'"; do \
	    name=$${case%%:*}; says=$${case#*:}; \
	    ! $(ABSTRACT_CHECK) $(VIEW_CASE_DIR)/$$name.lef > $(VIEW_CASE_DIR)/abstract_$$name.log 2>&1 \
	        || { echo "abstract-view-case: the check passed $$name.lef"; exit 1; }; \
	    grep -m1 "^FAIL $$says" $(VIEW_CASE_DIR)/abstract_$$name.log \
	        || { cat $(VIEW_CASE_DIR)/abstract_$$name.log; echo "abstract-view-case: no '$$says' for $$name.lef"; exit 1; }; \
	done
	@echo "abstract-view-case: the check stopped on each damaged abstract"

# Each functional SDC, the product's and on the full outline the grade's, gets each damage.
SDC_CASE_VIEWS := $(foreach mode,$(filter func%,$(HANDOFF_MODES)),$(call mode_sdc,$(mode)))

sdc-case: $(addprefix $(HANDOFF_DIR)/,$(SDC_CASE_VIEWS)) $(HANDOFF_DIR)/barbtail_dir.v
	@mkdir -p $(VIEW_CASE_DIR)
	@for view in $(SDC_CASE_VIEWS); do \
	    for case in unmatched unconstrained; do \
	        copy=$(VIEW_CASE_DIR)/$${view%.sdc}.$$case; \
	        sed -f $(VIEW_CASES)/sdc_$$case.sed $(HANDOFF_DIR)/$$view > $$copy.sdc; \
	        ! SDC_FILE=$$copy.sdc $(SDC_CHECK) > $$copy.log 2>&1 || { echo "sdc-case: the check passed $$copy.sdc"; exit 1; }; \
	        grep '^FAIL' $$copy.log; \
	    done; \
	    stem=$(VIEW_CASE_DIR)/$${view%.sdc}; label=$$(basename $$stem); \
	    for says in "$$label.unmatched.sdc stands alone" "$$label.unmatched.sdc reads" "$$label.unmatched.sdc names: 3 unmatched" \
	            "$$label.unconstrained.sdc endpoints: .* first l2_"; do \
	        grep -q "^FAIL $$says" $$stem.*.log || { echo "sdc-case: no '$$says'"; exit 1; }; \
	    done; \
	done
	@echo "sdc-case: the check named each fault of both damaged copies of $(SDC_CASE_VIEWS)"

# The latest output's clock-to-output arc of the slow functional late model scaled by 2%, and the
# earliest output's arc of the early model scaled by 0.98. The chip reading must fail on a chip
# that derates the check arcs as well.
MODEL_CASE_VIEWS := $(HANDOFF_DIR)/barbtail_dir_func_ss_100C_1v60_late.lib $(HANDOFF_DIR)/barbtail_dir_func_ss_100C_1v60_early.lib
MODEL_CASE_CHECK = $(MODEL_CHECK) --corner ss_100C_1v60 --spef $(HANDOFF_DIR)/barbtail_dir_ss_100C_1v60.spef \
                   --sdc $(HANDOFF_DIR)/work/model-func-ss_100C_1v60/barbtail_dir.func.sdc

models-case: $(MODEL_CASE_VIEWS) $(HANDOFF_DIR)/barbtail_dir.v
	@mkdir -p $(VIEW_CASE_DIR)
	@$(HANDOFF_PYTHON) $(VIEW_CASES)/model_damage.py $< $(VIEW_CASE_DIR)/scaled.lib 1.02 | tee $(VIEW_CASE_DIR)/scaled.txt
	@! $(MODEL_CASE_CHECK) --late $(VIEW_CASE_DIR)/scaled.lib --early $(word 2,$(MODEL_CASE_VIEWS)) --work $(VIEW_CASE_DIR)/scaled \
	    > $(VIEW_CASE_DIR)/models.log 2>&1 || { cat $(VIEW_CASE_DIR)/models.log; echo "models-case: the check passed a scaled arc"; exit 1; }
	@grep '^FAIL' $(VIEW_CASE_DIR)/models.log
	@port=$$(sed -n 's/^model_damage: clock to output of \([^ ]*\) .*/\1/p' $(VIEW_CASE_DIR)/scaled.txt); \
	    test "$$(grep -c '^FAIL' $(VIEW_CASE_DIR)/models.log)" -eq 1 && grep -qF "clock_to_output of $$port against" $(VIEW_CASE_DIR)/models.log \
	    || { echo "models-case: the check did not name the scaled arc alone"; exit 1; }
	@echo "models-case: the check found the scaled late arc and no other"
	@$(HANDOFF_PYTHON) $(VIEW_CASES)/early_damage.py $(word 2,$(MODEL_CASE_VIEWS)) $(VIEW_CASE_DIR)/early_scaled.lib \
	    | tee $(VIEW_CASE_DIR)/early_scaled.txt
	@! $(MODEL_CASE_CHECK) --late $< --early $(VIEW_CASE_DIR)/early_scaled.lib --work $(VIEW_CASE_DIR)/early_scaled \
	    > $(VIEW_CASE_DIR)/early_scaled.log 2>&1 \
	    || { cat $(VIEW_CASE_DIR)/early_scaled.log; echo "models-case: the check passed a scaled early arc"; exit 1; }
	@grep '^FAIL' $(VIEW_CASE_DIR)/early_scaled.log
	@port=$$(sed -n 's/^early_damage: clock to output of \([^ ]*\) .*/\1/p' $(VIEW_CASE_DIR)/early_scaled.txt); \
	    test "$$(grep -c '^FAIL' $(VIEW_CASE_DIR)/early_scaled.log)" -eq 1 \
	    && grep -qF "earliest_output of $$port against" $(VIEW_CASE_DIR)/early_scaled.log \
	    || { echo "models-case: the check did not name the scaled early arc alone"; exit 1; }
	@echo "models-case: the check found the scaled early arc and no other"
	@! $(MODEL_READING) --late $< --early $(word 2,$(MODEL_CASE_VIEWS)) --work $(VIEW_CASE_DIR)/check_derate \
	    --chip-constraints $(VIEW_CASES)/chip_check_derate.sdc > $(VIEW_CASE_DIR)/check_derate.log 2>&1 \
	    || { cat $(VIEW_CASE_DIR)/check_derate.log; echo "models-case: the chip reading passed derated check arcs"; exit 1; }
	@grep -m2 '^FAIL' $(VIEW_CASE_DIR)/check_derate.log
	@grep -q '^FAIL setup of .*, derated)' $(VIEW_CASE_DIR)/check_derate.log && grep -q '^FAIL hold of .*, derated)' $(VIEW_CASE_DIR)/check_derate.log \
	    || { echo "models-case: the chip reading did not name the derated setup and hold"; exit 1; }
	@echo "models-case: the chip reading found the derated check arcs"

# INTERFACE SLACK
# The worst setup and hold slack at each interface, timed on the hand-off netlist, SPEF and SDC
# with the derates kept: setup at ss, hold at ff, in every mode. The grade is timed once more
# with the product's channel budgets, for a chip that keeps them, from the SDC that the grade's
# SDC session writes into its work folder. The summary adds the clock insertion delay that each
# late model carries. A report for the integration notes, not a check. VIEWS_DIR may name the
# views of another build.
VIEWS_DIR ?= $(HANDOFF_DIR)
INTERFACE_SLACK_DIR := $(LAYOUT_BUILD)/interface_slack
INTERFACE_CORNERS := ss_100C_1v60 ff_n40C_1v95
INTERFACE_TABLES_full := func:$(call mode_sdc,func) func_85:$(call mode_sdc,func_85) \
                         func_85_product_budgets:work/sdc-func_85/$(call mode_view,func_85,.).product_budgets.sdc \
                         shift:$(call mode_sdc,shift)
INTERFACE_TABLES_compact := func:$(call mode_sdc,func) shift:$(call mode_sdc,shift)
INTERFACE_TABLES := $(INTERFACE_TABLES_$(LAYOUT))
INTERFACE_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                        $(mode):$(corner):$(VIEWS_DIR)/$(call mode_model,$(mode),$(corner),late)))
INTERFACE_SLACK_FILES := $(foreach table,$(INTERFACE_TABLES),$(foreach corner,$(INTERFACE_CORNERS),\
                             $(INTERFACE_SLACK_DIR)/$(firstword $(subst :, ,$(table)))-$(corner).tsv))

.PHONY: interface-slack
interface-slack: $(INTERFACE_SLACK_FILES)
	@INTERFACE_STEP=summary INTERFACE_DIR=$(INTERFACE_SLACK_DIR) INTERFACE_OUT=$(INTERFACE_SLACK_DIR)/summary.txt \
	    INTERFACE_TABLES='$(foreach table,$(INTERFACE_TABLES),$(firstword $(subst :, ,$(table))))' \
	    INTERFACE_MODELS='$(strip $(INTERFACE_MODELS))' tclsh scripts/interface_slack.tcl

# One session for each table and corner. The files are remade on every call.
define INTERFACE_SLACK_RULE
$(INTERFACE_SLACK_DIR)/$(1)-$(3).tsv: FORCE
	@mkdir -p $(INTERFACE_SLACK_DIR)
	@INTERFACE_STEP=slack INTERFACE_NETLIST=$(VIEWS_DIR)/barbtail_dir.v INTERFACE_SPEF=$(VIEWS_DIR)/barbtail_dir_$(3).spef \
	    INTERFACE_SDC=$(VIEWS_DIR)/$(2) INTERFACE_CORNER=$(3) KIT_VIEWS=$(BUILD)/kit INTERFACE_OUT=$$@ \
	    sta -no_init -exit scripts/interface_slack.tcl > $(INTERFACE_SLACK_DIR)/$(1)-$(3).log 2>&1 \
	    || { grep '^FAIL' $(INTERFACE_SLACK_DIR)/$(1)-$(3).log || tail -5 $(INTERFACE_SLACK_DIR)/$(1)-$(3).log; exit 1; }
	@echo "$(1): $$$$(tail -1 $(INTERFACE_SLACK_DIR)/$(1)-$(3).log)"
endef
$(foreach table,$(INTERFACE_TABLES),$(foreach corner,$(INTERFACE_CORNERS),\
    $(eval $(call INTERFACE_SLACK_RULE,$(firstword $(subst :, ,$(table))),$(lastword $(subst :, ,$(table))),$(corner)))))
