# Mudstone-RMSC build

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include tools/pnr.mk
ifneq ($(wildcard tools/synth.mk),)
include tools/synth.mk
else
synth grade equivalence:
	@echo "make: tools/synth.mk is missing, so $@ cannot run"; exit 1
endif

# design inputs
NETLIST ?= $(SYNTH_NETLIST)
SDC_FILE ?= $(FUNC_SDC)
PNR_DIR ?= build/pnr
EARLY_OUT ?= build/signoff/rmsc-early
SIGNOFF_CONFIG ?= signoff/rmsc.toml
SIGNOFF_JOBS ?= 4
SIGNOFF_RUN ?= signoff run
IMAGE ?= doc/layout.png
FINAL_DIR ?= build/final
SIGNOFF_OUT ?= build/signoff/rmsc
SLACK_OUT ?= build/so-slack
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
# a derivative level's own settings and scripts, none for rmsc
LEVEL_SETTINGS ?=
LEVEL_FILES ?=

RUN_PNR = LEVEL_SETTINGS=$(LEVEL_SETTINGS) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) RESULTS=$(PNR_DIR) RMSC_GRADE=$(abspath $(GRADE_FILE)) \
	FLOW_HOOKS=$(PNR_HOOKS) $(PNR)
RUN_LATE = LEVEL_SETTINGS=$(LEVEL_SETTINGS) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) RESULTS=$(PNR_DIR) RMSC_GRADE=$(abspath $(GRADE_FILE)) \
	FLOW_HOOKS=$(PNR_HOOKS) SHIFT_SDC=$(SHIFT_SDC) THREADS=$(PNR_LATE_THREADS) FINAL_DIR=$(FINAL_DIR) $(PNR_LATE)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/checks.tcl tools/pnr.mk $(wildcard $(PNR_HOOKS)/*.tcl) $(SDC_FILE) \
	$(wildcard constraints/*.tcl) $(GRADE_FILE) $(LEVEL_FILES)
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/macro_procs.tcl flow/pins.tcl \
	flow/pdn.tcl flow/scan_swap.tcl flow/port_flops.tcl flow/north_pins.txt
PLACE_INPUTS := $(PNR_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl
CTS_INPUTS := $(PNR_DIR)/placed.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/corners.tcl flow/cts.tcl flow/clock_gates.tcl
ROUTE_INPUTS := $(PNR_DIR)/cts.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/corners.tcl flow/route.tcl
FINISH_INPUTS := $(PNR_DIR)/routed.odb $(FLOW_COMMON) $(SHIFT_SDC) flow/corners.tcl flow/finish.tcl

FORCE:

.PHONY: FORCE function ci-function startup-cost rate-selftest row-start grade-derates grade-derates-selftest fourstate fourstate-selftest own-checks equivalence-placed floorplan place check-constraints check-constraints-selftest check-floorplan check-floorplan-selftest image early ci \
	north-pins cts route finish gds views check-trunk check-trunk-selftest check-utilization check-scan \
	check-scan-selftest signoff signoff-slack slvt-routed slvt-routed-selftest drop-map drop-map-selftest cell-origins

# Rewrite a stage's stamp only when the hash of its inputs or of the tool's command changes,
# so that a new date alone redoes nothing.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(or $(2),$(PNR)) $(PNR_VERSION)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

$(PNR_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(PNR_DIR)/cts.inputs: $(CTS_INPUTS) FORCE
	$(call hash_inputs,$(CTS_INPUTS),$(PNR_LATE))

$(PNR_DIR)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(ROUTE_INPUTS),$(PNR_LATE))

$(PNR_DIR)/finish.inputs: $(FINISH_INPUTS) FORCE
	$(call hash_inputs,$(FINISH_INPUTS),$(PNR_LATE))

# floorplan, grid, taps and scan flops
floorplan: $(PNR_DIR)/floorplan.odb

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	@echo "floorplan: $(NETLIST) into $(PNR_DIR), log $(PNR_DIR)/floorplan.log"
	@$(RUN_PNR) flow/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^check:\|^scan:" $(PNR_DIR)/floorplan.log

# placement, scan chains and the timing report
place: $(PNR_DIR)/placed.odb

$(PNR_DIR)/placed.odb: $(PNR_DIR)/place.inputs
	@echo "place: $(PNR_DIR)/floorplan.odb, log $(PNR_DIR)/place.log"
	@$(RUN_PNR) flow/place.tcl > $(PNR_DIR)/place.log 2>&1 || { tail -20 $(PNR_DIR)/place.log; exit 1; }
	@grep -h "^place:\|^check:\|^scan: [0-9]" $(PNR_DIR)/place.log

$(PNR_DIR)/placed.def $(PNR_DIR)/placed.v: $(PNR_DIR)/placed.odb

# macros, supplies and check_setup on the placed design
check-constraints: $(PNR_DIR)/placed.odb
	@echo "check: $(PNR_DIR)/placed.odb against $(SDC_FILE), log $(PNR_DIR)/check.log"
	@$(RUN_PNR) flow/check.tcl > $(PNR_DIR)/check.log 2>&1 || { tail -40 $(PNR_DIR)/check.log; exit 1; }
	@grep -h "^check:" $(PNR_DIR)/check.log

# The check must fail when one input loses its port delay.
check-constraints-selftest: $(PNR_DIR)/placed.odb
	@mkdir -p $(PNR_DIR)/selftest
	cp $(SDC_FILE) $(PNR_DIR)/selftest/rmsc_func.sdc
	sed 's/tile_data tile_valid refw_data/tile_data refw_data/' constraints/rmsc_ports.tcl > $(PNR_DIR)/selftest/rmsc_ports.tcl
	@if NETLIST=$(NETLIST) SDC_FILE=$(PNR_DIR)/selftest/rmsc_func.sdc RESULTS=$(PNR_DIR) RMSC_GRADE=$(abspath $(GRADE_FILE)) \
		FLOW_HOOKS=$(PNR_HOOKS) $(PNR) flow/check.tcl > $(PNR_DIR)/selftest/check_constraints.log 2>&1; \
	then echo "selftest: the constraint check passed an input without a delay"; exit 1; fi
	@grep -q "^  tile_valid" $(PNR_DIR)/selftest/check_constraints.log || \
		{ tail -5 $(PNR_DIR)/selftest/check_constraints.log; echo "selftest: the check failed for another reason"; exit 1; }
	@echo "selftest: the constraint check failed on tile_valid without a delay, as it must"

# floorplan and scan targets on the placed design, and a pin order file that its generator still writes
check-floorplan: $(PNR_DIR)/placed.def
	@python3 scripts/north_pins.py $(PNR_DIR)/north_pins.txt
	@cmp flow/north_pins.txt $(PNR_DIR)/north_pins.txt || { echo "check: flow/north_pins.txt is stale, run make north-pins"; exit 1; }
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/placed.def --settings flow/settings.tcl \
		--pins flow/north_pins.txt --chains $(PNR_DIR)/reports/scan_chains.txt

# The check must fail on a damaged copy of the placed design.
check-floorplan-selftest: $(PNR_DIR)/placed.def
	@mkdir -p $(PNR_DIR)/selftest
	python3 scripts/check_floorplan.py --damage $(PNR_DIR)/placed.def $(PNR_DIR)/selftest/damaged.def
	@if python3 scripts/check_floorplan.py --def $(PNR_DIR)/selftest/damaged.def --settings flow/settings.tcl \
		--pins flow/north_pins.txt --chains $(PNR_DIR)/reports/scan_chains.txt > $(PNR_DIR)/selftest/check.log 2>&1; \
	then cat $(PNR_DIR)/selftest/check.log; echo "selftest: the check passed a damaged design"; exit 1; fi
	@grep "FAIL" $(PNR_DIR)/selftest/check.log
	@grep -q "^FAIL: .* is fixed at MX" $(PNR_DIR)/selftest/check.log && \
		grep -q "^FAIL: .* north pins in the order" $(PNR_DIR)/selftest/check.log || \
		{ echo "selftest: the check missed the turned macro or the swapped pins"; exit 1; }
	@grep -q "^FAIL: VDD straps on M6" $(PNR_DIR)/selftest/check.log || \
		{ echo "selftest: the check missed the VDD straps moved to M6"; exit 1; }
	@echo "selftest: the check failed the damaged design, as it must"

north-pins:
	python3 scripts/north_pins.py flow/north_pins.txt

# Draw the routed DEF large enough to show the cells, then halve it for the documents.
image: $(PNR_DIR)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_IMAGE=$(PNR_DIR)/layout_full.png \
		openroad -no_splash -exit scripts/layout_image.tcl > $(PNR_DIR)/image.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/image.log; exit 1; }
	python3 scripts/shrink_png.py $(PNR_DIR)/layout_full.png $(IMAGE)

# constraints and taps of the placed design
early: $(PNR_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/placed.def --out $(EARLY_OUT) -j $(SIGNOFF_JOBS)

# lock, design, bench and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/rmsc-function -j $(SIGNOFF_JOBS)

# the RTL checks, then the start-up cost from their workload run
ci-function:
	$(MAKE) function
	$(MAKE) startup-cost

equivalence-placed: $(PNR_DIR)/placed.v
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/placed.v

ci: ci-function fourstate grade-derates grade-derates-selftest synth place placed-def check-constraints check-constraints-selftest \
	check-floorplan check-floorplan-selftest equivalence-placed early eco1-ci eco2-ci refs3-ci spares-selftest-ci rate-selftest

# clock tree, timing and hold repair
cts: $(PNR_DIR)/cts.odb

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs
	@echo "cts: $(PNR_DIR)/placed.odb, log $(PNR_DIR)/cts.log"
	@$(RUN_LATE) flow/cts.tcl > $(PNR_DIR)/cts.log 2>&1 || { tail -20 $(PNR_DIR)/cts.log; exit 1; }
	@grep -h "^cts: [0-9]\|^cts: hold\|^cts: setup\|^check:" $(PNR_DIR)/cts.log

# global routing, its checks, detailed routing
route: $(PNR_DIR)/routed.odb

$(PNR_DIR)/routed.odb: $(PNR_DIR)/route.inputs
	@echo "route: $(PNR_DIR)/cts.odb, log $(PNR_DIR)/route.log"
	@$(RUN_LATE) flow/route.tcl > $(PNR_DIR)/route.log 2>&1 || { grep -h "^groute" $(PNR_DIR)/route.log; tail -20 $(PNR_DIR)/route.log; exit 1; }
	@grep -h "^groute\|^route:\|^check:" $(PNR_DIR)/route.log

# Stages write these beside their database, so make must look at them again afterwards.
$(PNR_DIR)/routed.def: $(PNR_DIR)/routed.odb
	@test -f $@

# fill, final checks, extraction and the netlist, DEF, SPEF and SDC
finish: $(PNR_DIR)/final.odb

$(PNR_DIR)/final.odb: $(PNR_DIR)/finish.inputs
	@echo "finish: $(PNR_DIR)/routed.odb into $(FINAL_DIR), log $(PNR_DIR)/finish.log"
	@$(RUN_LATE) flow/finish.tcl > $(PNR_DIR)/finish.log 2>&1 || { tail -20 $(PNR_DIR)/finish.log; exit 1; }
	@grep -h "^finish:\|^final:\|^check:" $(PNR_DIR)/finish.log

$(PNR_DIR)/final.def $(FINAL_DIR)/rmsc.def $(FINAL_DIR)/rmsc.v $(FINAL_DIR)/rmsc.spef $(FINAL_DIR)/rmsc.sdc: $(PNR_DIR)/final.odb
	@test -f $@

# GDS merged from the kit's cell layouts; the SRAM abstracts have none
GDS_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(KIT_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

gds: $(PNR_DIR)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	@echo "gds: $(PNR_DIR)/final.def, log $(PNR_DIR)/gds.log"
	@klayout -zz -r flow/gds.py -rd def_file=$(PNR_DIR)/final.def -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(PNR_DIR)/gds.log 2>&1 || { tail -20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(PNR_DIR)/gds.log

# Timing views, one corner a session, from constraints without the driving cell, which
# would add its delay to every arc of the model.
VIEW_DIR := $(PNR_DIR)/views
VIEW_CORNERS := ss tt ff
role_ss := slow
role_tt := typical
role_ff := fast

$(FINAL_DIR)/rmsc.gds: $(PNR_DIR)/final.gds
	cp $< $@

views: $(FINAL_DIR)/rmsc.gds $(FINAL_DIR)/rmsc.lef $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/rmsc_$(corner).lib) \
	$(FINAL_DIR)/rmsc.v $(FINAL_DIR)/rmsc.spef $(FINAL_DIR)/rmsc.sdc
	@ls -l $^

$(VIEW_DIR)/$(notdir $(SDC_FILE)): $(SDC_FILE) $(wildcard constraints/*.tcl)
	@mkdir -p $(VIEW_DIR)
	cp $(SDC_FILE) $@
	sed '/set_driving_cell/d' constraints/rmsc_ports.tcl > $(VIEW_DIR)/rmsc_ports.tcl

$(FINAL_DIR)/rmsc_%.lib: $(PNR_DIR)/final.odb flow/views.tcl $(VIEW_DIR)/$(notdir $(SDC_FILE))
	@echo "views: corner $*, log $(PNR_DIR)/views_$*.log"
	@CORNER=$(shell echo $* | tr a-z A-Z) SIGNOFF_ROLE=$(role_$*) SDC_FILE=$(VIEW_DIR)/$(notdir $(SDC_FILE)) \
		RESULTS=$(PNR_DIR) RMSC_GRADE=$(abspath $(GRADE_FILE)) THREADS=$(PNR_LATE_THREADS) FINAL_DIR=$(FINAL_DIR) \
		$(PNR_LATE) flow/views.tcl > $(PNR_DIR)/views_$*.log 2>&1 || { tail -20 $(PNR_DIR)/views_$*.log; exit 1; }
	@grep -h "^views:" $(PNR_DIR)/views_$*.log

$(FINAL_DIR)/rmsc.lef: $(FINAL_DIR)/rmsc_ss.lib

# clock trunk layers of the routed design
check-trunk: $(PNR_DIR)/routed.def
	python3 scripts/trunk_layers.py $(PNR_DIR)/routed.def

# The check must fail on a copy whose trunk runs on M4 and M5.
check-trunk-selftest: $(PNR_DIR)/routed.def
	@mkdir -p $(PNR_DIR)/selftest
	python3 scripts/trunk_layers.py $(PNR_DIR)/routed.def --damage $(PNR_DIR)/selftest/trunk.def
	@if python3 scripts/trunk_layers.py $(PNR_DIR)/selftest/trunk.def > $(PNR_DIR)/selftest/trunk.log 2>&1; \
	then cat $(PNR_DIR)/selftest/trunk.log; echo "selftest: the trunk check passed a trunk on M4 and M5"; exit 1; fi
	@grep "^FAIL" $(PNR_DIR)/selftest/trunk.log
	@echo "selftest: the trunk check failed the moved trunk, as it must"

# routed utilization, without fill and decap
check-utilization: $(PNR_DIR)/final.def
	python3 scripts/utilization.py $(PNR_DIR)/final.def

# shift a pattern through every scan chain of the routed netlist
check-scan: $(FINAL_DIR)/rmsc.v
	python3 scripts/scan_shift.py $(FINAL_DIR)/rmsc.v --chains $(PNR_DIR)/reports/scan_chains.txt \
		--work $(PNR_DIR)/scan --simulator "$(SCAN_SIM)"

# The shift must fail on a netlist with two scan inputs swapped.
check-scan-selftest: $(FINAL_DIR)/rmsc.v
	@mkdir -p $(PNR_DIR)/selftest
	python3 scripts/scan_shift.py $(FINAL_DIR)/rmsc.v --damage $(PNR_DIR)/selftest/scan.v
	@if python3 scripts/scan_shift.py $(PNR_DIR)/selftest/scan.v --chains $(PNR_DIR)/reports/scan_chains.txt \
		--work $(PNR_DIR)/selftest/scan --simulator "$(SCAN_SIM)" > $(PNR_DIR)/selftest/scan.log 2>&1; \
	then cat $(PNR_DIR)/selftest/scan.log; echo "selftest: the shift passed a broken chain"; exit 1; fi
	@grep "^FAIL" $(PNR_DIR)/selftest/scan.log
	@echo "selftest: the shift failed the broken chain, as it must"

# The whole sign-off takes about 20 minutes and 36 GB, so run one at a time. Between
# layouts, signoff-slack runs only the timing and electrical checks.
# four-state reset check of the RTL, and its self-test on a copy without one reset
fourstate:
	bash scripts/fourstate.sh

fourstate-selftest:
	bash scripts/fourstate.sh --selftest

# grade derates as each corner's session sources them, and a self-test on a grade without the aging
grade-derates: $(GRADE_FILE)
	tclsh scripts/grade_derates.tcl $(GRADE_FILE)

grade-derates-selftest: $(GRADE_FILE)
	sed 's/-late -cell_delay 1.09$$/-late -cell_delay 1.05/' $(GRADE_FILE) > $(dir $(GRADE_FILE))selftest_grade.tcl
	@if tclsh scripts/grade_derates.tcl $(dir $(GRADE_FILE))selftest_grade.tcl > $(dir $(GRADE_FILE))selftest.log; \
	then echo "selftest: the derate check passed a grade without the aging derate"; exit 1; fi
	@grep "FAIL" $(dir $(GRADE_FILE))selftest.log
	@echo "selftest: the derate check failed the grade without the aging derate, as it must"

# block-row start-up cost of the workload run against the 10% allowance
STARTUP_REPORT ?= build/signoff/rmsc-function/report.json

startup-cost:
	python3 scripts/startup_cost.py $(STARTUP_REPORT)

# The latency run of each level must fail on the rate that the documents gave before and pass on
# the documented one.
rate-selftest: eco2-src refs3-src
	python3 scripts/bench_rate.py selftest

# Row start-up cost of a frame of 120 block columns with prompt patches, at both reference counts.
# The cases are written into build/row_start.
row-start: eco2-src refs3-src
	python3 scripts/bench_rate.py row-start

# SLVT share of the routed netlist, without fill, decap and taps
slvt-routed: $(FINAL_DIR)/rmsc.v
	tclsh scripts/vt_share.tcl $(FINAL_DIR)/rmsc.v $(SLVT_MAX_PERCENT)

# The check must fail on a copy whose RVT cells are SLVT.
slvt-routed-selftest: $(FINAL_DIR)/rmsc.v
	@mkdir -p $(PNR_DIR)/selftest
	sed 's/^\(\s*\w*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /' $(FINAL_DIR)/rmsc.v > $(PNR_DIR)/selftest/slvt.v
	@if tclsh scripts/vt_share.tcl $(PNR_DIR)/selftest/slvt.v $(SLVT_MAX_PERCENT) > $(PNR_DIR)/selftest/slvt.log 2>&1; \
	then cat $(PNR_DIR)/selftest/slvt.log; echo "selftest: the SLVT check passed a netlist of SLVT cells"; exit 1; fi
	@grep "FAIL" $(PNR_DIR)/selftest/slvt.log
	@echo "selftest: the SLVT check failed the netlist of SLVT cells, as it must"

# drop map of the sign-off's IR tables
DROP_MAP ?= $(SIGNOFF_OUT)/drop_map.png

drop-map: $(PNR_DIR)/final.def
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir --def $(PNR_DIR)/final.def --out $(DROP_MAP)

# The map must fail on a copy of the tables with a spoilt voltage.
drop-map-selftest:
	@mkdir -p $(PNR_DIR)/selftest
	python3 scripts/drop_map.py $(SIGNOFF_OUT)/ir --damage $(PNR_DIR)/selftest/ir
	@if python3 scripts/drop_map.py $(PNR_DIR)/selftest/ir > $(PNR_DIR)/selftest/drop_map.log 2>&1; \
	then cat $(PNR_DIR)/selftest/drop_map.log; echo "selftest: the drop map read a spoilt table"; exit 1; fi
	@grep "^FAIL" $(PNR_DIR)/selftest/drop_map.log
	@echo "selftest: the drop map failed the spoilt table, as it must"

# routed cells by origin, against the stage logs
cell-origins: $(PNR_DIR)/final.def $(SYNTH_NETLIST)
	python3 scripts/cell_origins.py --def $(PNR_DIR)/final.def --synth $(SYNTH_NETLIST) --logs $(PNR_DIR)

# the project's own checks of the routed design, beside the sign-off command
own-checks: check-floorplan check-trunk check-trunk-selftest check-utilization check-scan check-scan-selftest \
	fourstate fourstate-selftest slvt-routed slvt-routed-selftest grade-derates grade-derates-selftest \
	drop-map drop-map-selftest cell-origins
	$(MAKE) startup-cost STARTUP_REPORT=$(SIGNOFF_OUT)/report.json

# Release 1.0 with its ECOs 1.1 and 1.2, and rmsc_refs3 of 2.0 with its spare cells of 2.1, each with
# the sign-off command and the own checks. The two chains build side by side, and each sign-off
# run starts once its layout is built, one run at a time.
signoff:
	RELEASE_MAKE="$(MAKE_COMMAND)" bash scripts/release_run.sh

signoff-slack: $(PNR_DIR)/final.def $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical --out $(SLACK_OUT)
include handoff.mk
include eco.mk
include refs3.mk
include spares.mk
