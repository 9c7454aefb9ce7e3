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
