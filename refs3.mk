# Three-reference level rmsc_refs3
#
# The level's sources are release 1.2's with the patch sets of release 2.0 applied to a copy,
# as the ECOs are. Its layout runs the stages of rmsc with its own settings and macro placement,
# through a make of its own with the level's folders.

REFS3_PATCHES := $(eco2_PATCHES) $(addprefix eco/release-2.0/,rtl.patch tb.patch fourstate.patch design.patch)
REFS3_SRC := build/refs3/src
REFS3_PNR := build/refs3/pnr
REFS3_FINAL := build/refs3/final
REFS3_SYNTH_DIR := build/refs3/synth
REFS3_NETLIST := $(REFS3_SYNTH_DIR)/rmsc.v
REFS3_CONFIG := signoff/rmsc_refs3.toml
REFS3_SIGNOFF_OUT := build/signoff/rmsc_refs3
REFS3_SETTINGS := flow/refs3_settings.tcl
REFS3_RTL_FILES := $(sort $(patsubst rtl/%,$(REFS3_SRC)/rtl/%,$(RTL_FILES)) $(REFS3_SRC)/rtl/rmsc_gated_register.v)
REFS3_IMAGE := doc/layout_refs3.png

REFS3_MAKE = $(MAKE) LEVEL_SETTINGS=$(REFS3_SETTINGS) LEVEL_FILES="$(REFS3_SETTINGS) flow/refs3_macros.tcl" \
	PNR_DIR=$(REFS3_PNR) FINAL_DIR=$(REFS3_FINAL) SYNTH_DIR=$(REFS3_SYNTH_DIR) NUM_REFS=3 \
	RTL_FILES="$(REFS3_RTL_FILES)" SIGNOFF_CONFIG=$(REFS3_CONFIG) SIGNOFF_OUT=$(REFS3_SIGNOFF_OUT) \
	EARLY_OUT=build/signoff/rmsc_refs3-early EQ_DIR=build/refs3/equivalence IMAGE=$(REFS3_IMAGE)

.PHONY: refs3-src refs3-synth refs3-floorplan refs3-place refs3-cts refs3-route refs3-finish refs3-gds refs3 \
	refs3-function refs3-ci refs3-early refs3-early-placed refs3-equivalence refs3-checks refs3-trunk-selftest refs3-mutants refs3-image signoff-refs3

# patched copy of the RTL, the testbench and the design file
refs3-src: $(REFS3_SRC)/design.json

$(REFS3_SRC)/design.json: $(wildcard $(REFS3_PATCHES)) $(RTL_FILES) $(wildcard tb/*.sv) tests/fourstate/rmsc_fourstate_tb.sv design.json
	rm -rf $(REFS3_SRC)
	mkdir -p $(REFS3_SRC)/tests/fourstate
	cp -r rtl tb design.json $(REFS3_SRC)/
	cp tests/fourstate/rmsc_fourstate_tb.sv $(REFS3_SRC)/tests/fourstate/
	for patch in $(wildcard $(REFS3_PATCHES)); do patch -s -p1 -d $(REFS3_SRC) < $$patch || exit 1; done
	@echo "refs3: patched copy in $(REFS3_SRC)"

# synthesis and the layout stages with the level's settings
refs3-synth: refs3-src
	$(REFS3_MAKE) synth

refs3-floorplan refs3-place refs3-cts refs3-route refs3-finish refs3-gds: refs3-%: refs3-src
	$(REFS3_MAKE) $*

refs3: refs3-gds

# lock, design, bench, mutants and coverage of the patched copy
refs3-function: refs3-src
	signoff run $(REFS3_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/rmsc_refs3-function -j $(SIGNOFF_JOBS)

# constraints of the synthesized netlist, which CI does not place
refs3-early: refs3-synth
	signoff run $(REFS3_CONFIG) --early $(REFS3_NETLIST) --out build/signoff/rmsc_refs3-early -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed design, with the scan chains stitched. It stands in for the
# exception check of the early run on the synthesized netlist (signoff/pending).
refs3-early-placed: refs3-place
	signoff run $(REFS3_CONFIG) --early $(REFS3_PNR)/placed.def --out build/signoff/rmsc_refs3-early-placed -j $(SIGNOFF_JOBS)

# lock, design and bench of the patched copy, its synthesis and the early sign-off of the synthesized
# and the placed netlist
refs3-ci: refs3-src $(GRADE_FILE)
	signoff run $(REFS3_CONFIG) --only lock,design,bench --out build/signoff/rmsc_refs3-ci -j $(SIGNOFF_JOBS)
	$(MAKE) refs3-early refs3-early-placed

# The final netlist against the patched RTL: the synthesized netlist against the RTL, then the
# final netlist, whose registers take copies of their clock gates, against the synthesized one.
refs3-equivalence: refs3-finish
	$(REFS3_MAKE) equivalence EQ_NETLIST=$(REFS3_SYNTH_DIR)/rmsc.v EQ_DIR=build/refs3/equivalence/synth
	$(REFS3_MAKE) equivalence-netlists EQ_NETLIST=$(REFS3_FINAL)/rmsc.v EQ_DIR=build/refs3/equivalence/final

# layout picture of the routed DEF
refs3-image: refs3-finish
	$(REFS3_MAKE) image

# the project's own checks of the layout
refs3-checks: refs3-finish
	status=0; \
	python3 scripts/check_floorplan.py --def $(REFS3_PNR)/final.def --settings $(REFS3_SETTINGS) --num-refs 3 \
		--pins flow/north_pins.txt --chains $(REFS3_PNR)/reports/scan_chains.txt || status=1; \
	python3 scripts/trunk_layers.py $(REFS3_PNR)/routed.def || status=1; \
	python3 scripts/utilization.py $(REFS3_PNR)/final.def || status=1; \
	python3 scripts/scan_shift.py $(REFS3_FINAL)/rmsc.v --chains $(REFS3_PNR)/reports/scan_chains.txt \
		--work $(REFS3_PNR)/scan --simulator "$(SCAN_SIM)" || status=1; \
	FOURSTATE_DIR=build/refs3/fourstate FOURSTATE_RTL=$(REFS3_SRC)/rtl FOURSTATE_TB=$(REFS3_SRC)/tb \
		FOURSTATE_BENCH=$(REFS3_SRC)/tests/fourstate/rmsc_fourstate_tb.sv FOURSTATE_CASES=tests/cases/refs3 \
		FOURSTATE_DEFINES=+define+TB_NUM_REFS=3 bash scripts/fourstate.sh || status=1; \
	tclsh scripts/vt_share.tcl $(REFS3_FINAL)/rmsc.v $(SLVT_MAX_PERCENT) || status=1; \
	tclsh scripts/grade_derates.tcl $(GRADE_FILE) || status=1; \
	python3 scripts/drop_map.py $(REFS3_SIGNOFF_OUT)/ir --def $(REFS3_PNR)/final.def \
		--limits signoff/rmsc_refs3.limits.toml --out $(REFS3_SIGNOFF_OUT)/drop_map.png || status=1; \
	python3 scripts/startup_cost.py $(REFS3_SIGNOFF_OUT)/report.json --config tests/cases/refs3/workload/config.hex || status=1; \
	$(MAKE) refs3-trunk-selftest || status=1; \
	exit $$status

# The trunk check must fail on a copy with a buffer after a register clock gate.
refs3-trunk-selftest: refs3-route
	@mkdir -p $(REFS3_PNR)/selftest
	python3 scripts/trunk_layers.py $(REFS3_PNR)/routed.def --damage-gate $(REFS3_PNR)/selftest/gate.def
	@if python3 scripts/trunk_layers.py $(REFS3_PNR)/selftest/gate.def > $(REFS3_PNR)/selftest/gate.log 2>&1; \
	then cat $(REFS3_PNR)/selftest/gate.log; echo "selftest: the trunk check passed a buffer after a clock gate"; exit 1; fi
	@grep "^FAIL" $(REFS3_PNR)/selftest/gate.log
	@echo "selftest: the trunk check failed the buffer after a clock gate, as it must"

# mutants of the gated and three-reference lines
refs3-mutants: refs3-src
	python3 scripts/eco_mutants.py --rtl $(REFS3_SRC)/rtl --tb $(REFS3_SRC)/tb --design $(REFS3_SRC)/design.json \
		--list tests/refs3/mutants.txt --work build/refs3/mutants --jobs 8

# the sign-off command, then the own checks, the equivalence proof, the new lines' mutants and the
# unit checks of the count
signoff-refs3: refs3-gds refs3-synth
	$(SIGNOFF_RUN) $(REFS3_CONFIG) --out $(REFS3_SIGNOFF_OUT); status=$$?; \
	$(MAKE) -k refs3-checks refs3-equivalence refs3-mutants || status=1; \
	bash tests/eco1/run_unit.sh --bits 32 --rtl $(REFS3_SRC)/rtl --work build/refs3/unit/count || status=1; \
	bash tests/eco1/run_crossing.sh --bits 32 --rtl $(REFS3_SRC)/rtl --work build/refs3/unit/crossing || status=1; \
	exit $$status

# hand-off of the three-reference level and the check of its timing views, after make signoff
.PHONY: handoff-2.0 view-check-2.0

REFS3_HANDOFF = HANDOFF_PNR=$(REFS3_PNR) HANDOFF_FINAL=$(REFS3_FINAL) HANDOFF_SIGNOFF=$(REFS3_SIGNOFF_OUT) \
	HANDOFF_DIR=build/handoff-2.0

handoff-2.0:
	$(MAKE) handoff $(REFS3_HANDOFF)

view-check-2.0:
	$(MAKE) view-check $(REFS3_HANDOFF)

# Workload power of the same level ungated: release 1.2's RTL at three references, with the level's
# testbench, placed and routed on the level's outline with its settings, and only the power check run.
REFS3_UNGATED := build/refs3-ungated
REFS3_UNGATED_MAKE = $(MAKE) LEVEL_SETTINGS=$(REFS3_SETTINGS) LEVEL_FILES="$(REFS3_SETTINGS) flow/refs3_macros.tcl" \
	PNR_DIR=$(REFS3_UNGATED)/pnr FINAL_DIR=$(REFS3_UNGATED)/final SYNTH_DIR=$(REFS3_UNGATED)/synth NUM_REFS=3 \
	RTL_FILES="$(patsubst rtl/%,$(REFS3_UNGATED)/src/rtl/%,$(RTL_FILES))"

.PHONY: refs3-ungated-power

$(REFS3_UNGATED)/src/design.json: $(REFS3_SRC)/design.json build/eco2/src/design.json
	rm -rf $(REFS3_UNGATED)/src
	mkdir -p $(REFS3_UNGATED)/src
	cp -r build/eco2/src/rtl $(REFS3_SRC)/tb $(REFS3_UNGATED)/src/
	sed -i 's/parameter NUM_REFS = 2/parameter NUM_REFS = 3/' $(REFS3_UNGATED)/src/rtl/rmsc.v
	grep -v "rmsc_gated_register.v" $(REFS3_SRC)/design.json | sed 's#build/refs3/src#$(REFS3_UNGATED)/src#' > $@

refs3-ungated-power: $(REFS3_UNGATED)/src/design.json
	$(REFS3_UNGATED_MAKE) gds
	signoff run signoff/rmsc_refs3_ungated.toml --only power --out build/signoff/rmsc_refs3-ungated
