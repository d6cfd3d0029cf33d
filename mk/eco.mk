# ECO 1: RING NODE AT 8'h30
# The released RTL, bench and model stay as they are. The patches in eco/ are applied to a copy
# in the build folder, and every ECO step reads that copy.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_SOURCES := $(ECO_SRC)/applied

.PHONY: eco-sources

eco-sources: $(ECO_SOURCES)

$(BUILD)/stamps/eco1_sources.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) scripts/eco_design.py design.json $(wildcard rtl/*.sv tb/*.sv model/*.sv)

# A patch must apply exactly, without fuzz, so that a change to the released files shows.
$(ECO_SOURCES): $(BUILD)/stamps/eco1_sources.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py design.json $(ECO_DESIGN) $(ECO_SRC)
	@touch $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# CHECKS OF THE ECO LAYOUT
# The layout checks, the views and the gate-level runs of the release read their files from
# $(BUILD)/flow and write under $(BUILD), so they run on the ECO in a make whose build folder is
# the ECO's. Its bench and power runs take the patched bench.
ECO_SIGNOFF_CONFIG := signoff/barbtail_dir_eco1.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/barbtail_dir_eco1
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) LAYOUT_GIVEN=1 DESIGN_JSON=$(ECO_DESIGN) \
           BENCH_FILES='$(ECO_BENCH_FILES)' RUN='$(RUN)'
ECO_CHECKS := rule-report utilization clock-skew clock-tree scan-shift reset-x idle-power

.PHONY: eco eco-views eco-equivalence eco-signoff $(addprefix eco-,$(ECO_CHECKS))

eco: eco-layout eco-synth

# The views of the ECO layout. Its abstract and pins must be those of the release.
# The ECO's folder needs its own copy of the kit views before any view or check reads it: the
# views' own rules do not wait for it, which a clean build shows.
eco-views: eco-layout handoff
	@$(ECO_MAKE) kit-views
	@$(ECO_MAKE) -j3 handoff
	@cmp $(HANDOFF_DIR)/barbtail_dir.lef $(ECO_DIR)/handoff/barbtail_dir.lef \
	    && echo "eco views: the abstract equals the release's"
	@$(ECO_MAKE) pin-map-check

$(addprefix eco-,$(ECO_CHECKS)): eco-%: eco-layout $(ECO_SOURCES)
	@$(ECO_MAKE) kit-views
	@$(ECO_MAKE) $*

eco-equivalence: eco-layout eco-synth
	@$(ECO_MAKE) eq-run EQ_NAME=final EQ_NETLIST=$(ECO_DIR)/flow/barbtail_dir.final.v

# The command exits 0 on SIGNOFF OPEN, so the verdict line is read as well.
eco-signoff: eco-layout eco-synth eco-views
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --out $(ECO_SIGNOFF_OUT) > $(SIGNOFF_DIR)/eco_command.txt 2>&1; \
	    status=$$?; tail -40 $(SIGNOFF_DIR)/eco_command.txt; \
	    test $$status -eq 0 && tail -1 $(SIGNOFF_DIR)/eco_command.txt | grep -q '^SIGNOFF PASS'

# CASES
# Each own step of the ECO must fail on a bad input: a patch on a released file that has moved, a
# splice that names a wire the released DEF lacks, and an abstract whose pin has moved.
ECO_CASE_DIR := $(ECO_DIR)/cases

.PHONY: eco-cases

eco-cases: eco-layout
	@rm -rf $(ECO_CASE_DIR)
	@mkdir -p $(ECO_CASE_DIR)/src
	@cp -r rtl tb model $(ECO_CASE_DIR)/src/
	@sed -i "s/localparam logic \[7:0\] RING_BASE = 8'h20;/localparam logic [7:0] RING_BASE = 8'h22;/" \
	    $(ECO_CASE_DIR)/src/rtl/barbtail_ring_node.sv
	@! patch -p1 --fuzz=0 --dry-run -d $(ECO_CASE_DIR)/src < eco/ring_node_rtl.patch > $(ECO_CASE_DIR)/patch.log 2>&1 \
	    && echo "eco-cases: the RTL patch fails on a moved base address: $$(grep -m1 FAILED $(ECO_CASE_DIR)/patch.log)"
	@! python3 scripts/def_splice.py $(ECO_START_DEF) $(ECO_ROUTE)/eco_route.def tests/cases/eco/splice_missing_segment.tsv \
	    $(ECO_CASE_DIR)/spliced.def > $(ECO_CASE_DIR)/splice.log 2>&1 \
	    && echo "eco-cases: the splice fails on a missing wire: $$(tail -1 $(ECO_CASE_DIR)/splice.log)"
	@test -f $(ECO_DIR)/handoff/barbtail_dir.lef || { echo "eco-cases: no ECO abstract, run make eco-views first"; exit 1; }
	@sed '0,/^ *RECT  *[0-9]/s/RECT  *[0-9.]*/RECT 1.0/' $(ECO_DIR)/handoff/barbtail_dir.lef > $(ECO_CASE_DIR)/moved_pin.lef
	@! cmp -s $(HANDOFF_DIR)/barbtail_dir.lef $(ECO_CASE_DIR)/moved_pin.lef \
	    && echo "eco-cases: the abstract comparison fails on a moved pin"
