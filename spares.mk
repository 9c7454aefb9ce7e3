# Spare cells of rmsc_refs3, release 2.1
#
# A stage of its own adds the spare groups to the routed database of release 2.0, then the ECO's
# route and the finish stage of the flow wire, fill and write the layout.

SPARES_PNR := build/spares/pnr
SPARES_FINAL := build/spares/final
SPARES_CONFIG := signoff/rmsc_refs3_spares.toml
SPARES_SIGNOFF_OUT := build/signoff/rmsc_refs3_spares
SPARES_IMAGE := doc/layout_refs3_spares.png

SPARES_RUN = LEVEL_SETTINGS=$(REFS3_SETTINGS) RESULTS=$(SPARES_PNR) START_DB=$(REFS3_PNR)/final.odb \
	START_CHAINS=$(REFS3_PNR)/reports/scan_chains.txt NETLIST=$(REFS3_NETLIST) SDC_FILE=$(SDC_FILE) \
	SHIFT_SDC=$(SHIFT_SDC) RMSC_GRADE=$(abspath $(GRADE_FILE)) FLOW_HOOKS=$(PNR_HOOKS) \
	THREADS=$(PNR_LATE_THREADS) FINAL_DIR=$(SPARES_FINAL) $(PNR_LATE)

# The stage starts from the routed database of release 2.0, whose DEF stands for its content.
SPARES_INPUTS := $(REFS3_PNR)/final.def $(REFS3_PNR)/reports/scan_chains.txt flow/settings.tcl flow/setup.tcl \
	flow/corners.tcl $(REFS3_SETTINGS) tools/pnr.mk $(SDC_FILE) $(SHIFT_SDC) $(wildcard constraints/*.tcl) $(GRADE_FILE) \
	flow/spares.tcl flow/spare_settings.tcl

.PHONY: spares-place spares-route spares-finish spares-gds spares spares-image

# Each stage target first brings the layout of release 2.0 up to date through its own make.
SPARES_STAGE_place := $(SPARES_PNR)/eco_placed.odb
SPARES_STAGE_route := $(SPARES_PNR)/routed.odb
SPARES_STAGE_finish := $(SPARES_PNR)/final.odb
SPARES_STAGE_gds := $(SPARES_PNR)/final.gds

spares-place spares-route spares-finish spares-gds: spares-%: refs3-finish
	$(MAKE) $(SPARES_STAGE_$*)

$(SPARES_PNR)/spares.inputs: $(SPARES_INPUTS) FORCE
	$(call hash_inputs,$(SPARES_INPUTS),$(PNR_LATE))

$(SPARES_PNR)/eco_placed.odb: $(SPARES_PNR)/spares.inputs
	@mkdir -p $(SPARES_PNR)/reports
	@echo "spares: $(REFS3_PNR)/final.odb into $(SPARES_PNR), log $(SPARES_PNR)/spares.log"
	@$(SPARES_RUN) flow/spares.tcl > $(SPARES_PNR)/spares.log 2>&1 || { tail -20 $(SPARES_PNR)/spares.log; exit 1; }
	@grep -h "^spares:\|^spare_edit:\|^spare_repaired:" $(SPARES_PNR)/spares.log

$(SPARES_PNR)/routed.odb: $(SPARES_PNR)/eco_placed.odb flow/eco_route.tcl
	@echo "spares route: $(SPARES_PNR)/eco_placed.odb, log $(SPARES_PNR)/eco_route.log"
	@$(SPARES_RUN) flow/eco_route.tcl > $(SPARES_PNR)/eco_route.log 2>&1 || { tail -20 $(SPARES_PNR)/eco_route.log; exit 1; }
	@grep -h "^route:\|^check:" $(SPARES_PNR)/eco_route.log

$(SPARES_PNR)/routed.def: $(SPARES_PNR)/routed.odb
	@test -f $@

$(SPARES_PNR)/final.odb: $(SPARES_PNR)/routed.odb flow/finish.tcl
	@echo "spares finish: $(SPARES_PNR)/routed.odb into $(SPARES_FINAL), log $(SPARES_PNR)/finish.log"
	@$(SPARES_RUN) flow/finish.tcl > $(SPARES_PNR)/finish.log 2>&1 || { tail -20 $(SPARES_PNR)/finish.log; exit 1; }
	@grep -h "^finish:\|^final:\|^check:" $(SPARES_PNR)/finish.log

$(SPARES_PNR)/final.def $(SPARES_FINAL)/rmsc.v $(SPARES_FINAL)/rmsc.spef $(SPARES_FINAL)/rmsc.sdc: $(SPARES_PNR)/final.odb
	@test -f $@

$(SPARES_PNR)/final.gds: $(SPARES_PNR)/final.def flow/gds.py
	@echo "gds: $(SPARES_PNR)/final.def, log $(SPARES_PNR)/gds.log"
	@klayout -zz -r flow/gds.py -rd def_file=$(SPARES_PNR)/final.def -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(SPARES_PNR)/gds.log 2>&1 || { tail -20 $(SPARES_PNR)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(SPARES_PNR)/gds.log

spares: spares-gds

# The final netlist against the RTL of release 2.0: the synthesized netlist of 2.0 against the RTL,
# then the final netlist, whose spare flops and gates stand outside every cone, against it.
.PHONY: spares-equivalence spares-strip-selftest

# The proof takes a copy of the final netlist without the spare cells, because the proof refuses
# a clock gate whose enable is tied. The copy joins each chain again where the spare flops stood,
# and the script fails if a spare cell drives anything but the scan input of one flop.
spares-equivalence: spares-finish refs3-synth
	$(REFS3_MAKE) equivalence EQ_NETLIST=$(REFS3_SYNTH_DIR)/rmsc.v EQ_DIR=build/spares/equivalence/synth
	mkdir -p build/spares/equivalence/stripped
	python3 scripts/strip_spares.py $(SPARES_FINAL)/rmsc.v build/spares/equivalence/stripped/rmsc.v
	$(REFS3_MAKE) equivalence-netlists EQ_NETLIST=build/spares/equivalence/stripped/rmsc.v \
		EQ_DIR=build/spares/equivalence/final

# The copy must be refused where a flop of the design reads a spare flop.
spares-strip-selftest: spares-finish
	@mkdir -p $(SPARES_PNR)/selftest
	python3 scripts/strip_spares.py $(SPARES_FINAL)/rmsc.v $(SPARES_PNR)/selftest/spare_read.v --damage
	@if python3 scripts/strip_spares.py $(SPARES_PNR)/selftest/spare_read.v $(SPARES_PNR)/selftest/stripped.v \
		> $(SPARES_PNR)/selftest/strip.log 2>&1; \
	then cat $(SPARES_PNR)/selftest/strip.log; echo "selftest: the copy dropped a spare flop that the design reads"; exit 1; fi
	@grep "^FAIL" $(SPARES_PNR)/selftest/strip.log
	@echo "selftest: the copy was refused where the design reads a spare flop, as it must"

# the sign-off command, then the own checks of the layout, the spare checks and the equivalence proof
SIGNOFF_RUN ?= signoff run
.PHONY: signoff-spares spares-own-checks spares-trunk-selftest handoff-2.1 view-check-2.1

signoff-spares: spares-gds refs3-synth
	$(SIGNOFF_RUN) $(SPARES_CONFIG) --out $(SPARES_SIGNOFF_OUT); status=$$?; \
	$(MAKE) -k spares-own-checks spares-checks spares-checks-selftest spares-equivalence spares-strip-selftest || status=1; \
	exit $$status

# the own checks of rmsc_refs3 on the layout of release 2.1
spares-own-checks: spares-finish refs3-src
	status=0; \
	python3 scripts/trunk_layers.py $(SPARES_PNR)/routed.def || status=1; \
	python3 scripts/utilization.py $(SPARES_PNR)/final.def || status=1; \
	python3 scripts/scan_shift.py $(SPARES_FINAL)/rmsc.v --chains $(SPARES_PNR)/reports/scan_chains.txt \
		--work $(SPARES_PNR)/scan --simulator "$(SCAN_SIM)" || status=1; \
	FOURSTATE_DIR=build/spares/fourstate FOURSTATE_RTL=$(REFS3_SRC)/rtl FOURSTATE_TB=$(REFS3_SRC)/tb \
		FOURSTATE_BENCH=$(REFS3_SRC)/tests/fourstate/rmsc_fourstate_tb.sv FOURSTATE_CASES=tests/cases/refs3 \
		FOURSTATE_DEFINES=+define+TB_NUM_REFS=3 bash scripts/fourstate.sh || status=1; \
	tclsh scripts/vt_share.tcl $(SPARES_FINAL)/rmsc.v $(SLVT_MAX_PERCENT) || status=1; \
	tclsh scripts/grade_derates.tcl $(GRADE_FILE) || status=1; \
	python3 scripts/drop_map.py $(SPARES_SIGNOFF_OUT)/ir --def $(SPARES_PNR)/final.def \
		--limits signoff/rmsc_refs3.limits.toml --out $(SPARES_SIGNOFF_OUT)/drop_map.png || status=1; \
	python3 scripts/startup_cost.py $(SPARES_SIGNOFF_OUT)/report.json --config tests/cases/refs3/workload/config.hex || status=1; \
	$(MAKE) spares-trunk-selftest || status=1; \
	exit $$status

# The trunk check must fail on a copy with a buffer after a register clock gate.
spares-trunk-selftest: spares-route
	@mkdir -p $(SPARES_PNR)/selftest
	python3 scripts/trunk_layers.py $(SPARES_PNR)/routed.def --damage-gate $(SPARES_PNR)/selftest/gate.def
	@if python3 scripts/trunk_layers.py $(SPARES_PNR)/selftest/gate.def > $(SPARES_PNR)/selftest/gate.log 2>&1; \
	then cat $(SPARES_PNR)/selftest/gate.log; echo "selftest: the trunk check passed a buffer after a clock gate"; exit 1; fi
	@grep "^FAIL" $(SPARES_PNR)/selftest/gate.log
	@echo "selftest: the trunk check failed the buffer after a clock gate, as it must"

# layout picture of the routed DEF with the spare groups framed
spares-image: spares-finish
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SPARES_PNR)/final.def LAYOUT_IMAGE=$(SPARES_PNR)/layout_full.png \
		LAYOUT_DIE_ONLY=1 openroad -no_splash -exit scripts/layout_image.tcl > $(SPARES_PNR)/image.log 2>&1 \
		|| { tail -20 $(SPARES_PNR)/image.log; exit 1; }
	python3 scripts/mark_spares.py $(SPARES_PNR)/layout_full.png $(SPARES_PNR)/final.def $(SPARES_PNR)/layout_marked.png
	python3 scripts/shrink_png.py $(SPARES_PNR)/layout_marked.png $(SPARES_IMAGE)

# hand-off of release 2.1 with its spare inventory, and the check of its timing views, after make signoff
SPARES_HANDOFF = HANDOFF_PNR=$(SPARES_PNR) HANDOFF_FINAL=$(SPARES_FINAL) HANDOFF_SIGNOFF=$(SPARES_SIGNOFF_OUT) \
	HANDOFF_DIR=build/handoff-2.1 HANDOFF_EXTRA=build/handoff-2.1/spares/spare_inventory.csv

handoff-2.1: spares-checks
	$(MAKE) handoff $(SPARES_HANDOFF)

view-check-2.1:
	$(MAKE) view-check $(SPARES_HANDOFF)

include spares_checks.mk
