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
IMAGE ?= doc/layout.png

RUN_PNR = NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) RESULTS=$(PNR_DIR) RMSC_GRADE=$(abspath $(GRADE_FILE)) \
	FLOW_HOOKS=$(PNR_HOOKS) $(PNR)

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/checks.tcl tools/pnr.mk $(wildcard $(PNR_HOOKS)/*.tcl) $(SDC_FILE) \
	$(wildcard constraints/*.tcl) $(GRADE_FILE)
FLOORPLAN_INPUTS := $(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
	flow/pdn.tcl flow/scan_swap.tcl flow/port_flops.tcl flow/north_pins.txt
PLACE_INPUTS := $(PNR_DIR)/floorplan.odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl

FORCE:

.PHONY: FORCE floorplan place check-constraints check-floorplan check-floorplan-selftest image early ci \
	north-pins cts route gds signoff

# Rewrite a stage's stamp only when the hash of its inputs or of the tool's command changes,
# so that a new date alone redoes nothing.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(PNR) $(PNR_VERSION)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

$(PNR_DIR)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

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
	@echo "selftest: the check failed the damaged design, as it must"

north-pins:
	python3 scripts/north_pins.py flow/north_pins.txt

# Draw the placed DEF large enough to show the cells, then halve it for the documents.
image: $(PNR_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PNR_DIR)/placed.def LAYOUT_IMAGE=$(PNR_DIR)/layout_full.png \
		openroad -no_splash -exit scripts/layout_image.tcl > $(PNR_DIR)/image.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/image.log; exit 1; }
	python3 scripts/shrink_png.py $(PNR_DIR)/layout_full.png $(IMAGE)

# constraints and taps of the placed design
early: $(PNR_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/placed.def --out $(EARLY_OUT) -j $(SIGNOFF_JOBS)

ci: synth place check-constraints check-floorplan check-floorplan-selftest
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/placed.v
	$(MAKE) early

# later stages
cts route gds signoff:
	@echo "make: $@ is not in the flow yet"; exit 1
