# Release 1.1: functional ECO on the routed database of release 1.0

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PNR := $(ECO_DIR)/pnr
ECO_FINAL := $(ECO_DIR)/final
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/rmsc.v
ECO_PLAN := $(ECO_DIR)/plan.tcl
ECO_CONFIG := signoff/rmsc_eco1.toml
ECO_SIGNOFF_OUT := build/signoff/rmsc_eco1
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/fourstate.patch eco/design.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TB := $(ECO_SRC)/tb
ECO_UNIT_DIR := $(ECO_DIR)/unit

RUN_ECO = RESULTS=$(ECO_PNR) START_DB=$(PNR_DIR)/final.odb ECO_PLAN=$(ECO_PLAN) \
	START_CHAINS=$(PNR_DIR)/reports/scan_chains.txt NETLIST=$(ECO_NETLIST) SDC_FILE=$(SDC_FILE) \
	SHIFT_SDC=$(SHIFT_SDC) RMSC_GRADE=$(abspath $(GRADE_FILE)) FLOW_HOOKS=$(PNR_HOOKS) \
	THREADS=$(PNR_LATE_THREADS) FINAL_DIR=$(ECO_FINAL) $(PNR_LATE)

.PHONY: eco-src eco-synth eco-plan eco-place eco-route eco-finish eco-gds eco eco-function eco-checks \
	eco-equivalence eco-unit eco-unit-selftest eco-crossing eco-crossing-selftest eco-mutants \
	signoff-rmsc signoff-eco1 start-def eco-ir-centre eco-image

# patched copy of the RTL, the testbench and the design file
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv) tests/fourstate/rmsc_fourstate_tb.sv design.json
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/fourstate
	cp -r rtl tb design.json $(ECO_SRC)/
	cp tests/fourstate/rmsc_fourstate_tb.sv $(ECO_SRC)/tests/fourstate/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@echo "eco: patched copy in $(ECO_SRC)"

# synthesis of the patched RTL, redone only when its content changes
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# cones of the changed registers, from both netlists and the start layout's
$(ECO_DIR)/plan.inputs: eco-synth $(SYNTH_NETLIST) $(FINAL_DIR)/rmsc.v scripts/eco_plan.py FORCE
	$(call hash_inputs,$(SYNTH_NETLIST) $(ECO_NETLIST) $(FINAL_DIR)/rmsc.v scripts/eco_plan.py,python3)

$(ECO_PLAN): $(ECO_DIR)/plan.inputs
	python3 scripts/eco_plan.py $(SYNTH_NETLIST) $(ECO_NETLIST) --layout $(FINAL_DIR)/rmsc.v \
		$(addprefix --lib ,$(SYNTH_LIBS)) --plan $@ > $(ECO_DIR)/plan.log 2>&1 || { cat $(ECO_DIR)/plan.log; rm -f $@; exit 1; }
	@grep -v "^eco_plan: changed u_regs.ahb_hrdata" $(ECO_DIR)/plan.log

eco-plan: $(ECO_PLAN)

# The ECO starts from the routed database of release 1.0, whose DEF stands for its content.
ECO_INPUTS := $(PNR_DIR)/final.def $(PNR_DIR)/reports/scan_chains.txt $(ECO_PLAN) $(FLOW_COMMON) $(SHIFT_SDC) \
	flow/corners.tcl flow/eco.tcl flow/eco_settings.tcl

$(ECO_PNR)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call hash_inputs,$(ECO_INPUTS),$(PNR_LATE))

$(ECO_PNR)/eco_placed.odb: $(ECO_PNR)/eco.inputs $(PNR_DIR)/final.odb
	@mkdir -p $(ECO_PNR)/reports
	@echo "eco: $(PNR_DIR)/final.odb into $(ECO_PNR), log $(ECO_PNR)/eco.log"
	@$(RUN_ECO) flow/eco.tcl > $(ECO_PNR)/eco.log 2>&1 || { tail -20 $(ECO_PNR)/eco.log; exit 1; }
	@grep -h "^eco:\|^eco_edit:\|^eco_repaired:" $(ECO_PNR)/eco.log

eco-place: $(ECO_PNR)/eco_placed.odb

$(ECO_PNR)/routed.odb: $(ECO_PNR)/eco_placed.odb flow/eco_route.tcl
	@echo "eco route: $(ECO_PNR)/eco_placed.odb, log $(ECO_PNR)/eco_route.log"
	@$(RUN_ECO) flow/eco_route.tcl > $(ECO_PNR)/eco_route.log 2>&1 || { tail -20 $(ECO_PNR)/eco_route.log; exit 1; }
	@grep -h "^route:\|^check:" $(ECO_PNR)/eco_route.log

$(ECO_PNR)/routed.def: $(ECO_PNR)/routed.odb
	@test -f $@

eco-route: $(ECO_PNR)/routed.odb

# fill, checks, extraction and hand-off files with the stage of release 1.0
$(ECO_PNR)/final.odb: $(ECO_PNR)/routed.odb flow/finish.tcl
	@echo "eco finish: $(ECO_PNR)/routed.odb into $(ECO_FINAL), log $(ECO_PNR)/finish.log"
	@$(RUN_ECO) flow/finish.tcl > $(ECO_PNR)/finish.log 2>&1 || { tail -20 $(ECO_PNR)/finish.log; exit 1; }
	@grep -h "^finish:\|^final:\|^check:" $(ECO_PNR)/finish.log

$(ECO_PNR)/final.def $(ECO_FINAL)/rmsc.v $(ECO_FINAL)/rmsc.spef $(ECO_FINAL)/rmsc.sdc: $(ECO_PNR)/final.odb
	@test -f $@

eco-finish: $(ECO_PNR)/final.odb

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def flow/gds.py
	@echo "gds: $(ECO_PNR)/final.def, log $(ECO_PNR)/gds.log"
	@klayout -zz -r flow/gds.py -rd def_file=$(ECO_PNR)/final.def -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
		> $(ECO_PNR)/gds.log 2>&1 || { tail -20 $(ECO_PNR)/gds.log; rm -f $@; exit 1; }
	@grep -h "^gds:" $(ECO_PNR)/gds.log

eco-gds: $(ECO_PNR)/final.gds

eco: $(ECO_PNR)/final.gds

# lock, design, bench, mutants and coverage of the patched copy
eco-function: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/rmsc_eco1-function -j $(SIGNOFF_JOBS)

# The ECO's final netlist against the patched RTL. The netlist is taken as it stands, because with
# another SYNTH_DIR the layout rules would see the patched synthesis as the netlist of release 1.0.
eco-equivalence: $(ECO_FINAL)/rmsc.v eco-synth
	$(MAKE) equivalence EQ_NETLIST=$(ECO_FINAL)/rmsc.v SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
		-o $(ECO_FINAL)/rmsc.v

# unit checks of the frame count and of the crossing, with self-tests
eco-unit: eco-src
	bash tests/eco1/run_unit.sh --rtl $(ECO_SRC)/rtl --work $(ECO_UNIT_DIR)/count

eco-unit-selftest: eco-src
	bash tests/eco1/run_unit.sh --rtl $(ECO_SRC)/rtl --work $(ECO_UNIT_DIR)/count-selftest --selftest

eco-crossing: eco-src
	bash tests/eco1/run_crossing.sh --rtl $(ECO_SRC)/rtl --work $(ECO_UNIT_DIR)/crossing

eco-crossing-selftest: eco-src
	bash tests/eco1/run_crossing.sh --rtl $(ECO_SRC)/rtl --work $(ECO_UNIT_DIR)/crossing-selftest --selftest

# mutants of the new and changed RTL lines
eco-mutants: eco-src
	python3 scripts/eco_mutants.py --rtl $(ECO_SRC)/rtl --tb $(ECO_TB) \
		--list tests/eco1/mutants.txt --work $(ECO_DIR)/mutants --jobs 8

# the project's own checks of the ECO's layout
eco-checks: $(ECO_PNR)/final.def $(ECO_PNR)/routed.def $(ECO_FINAL)/rmsc.v eco-src
	status=0; \
	python3 scripts/check_floorplan.py --def $(ECO_PNR)/final.def --settings flow/settings.tcl \
		--pins flow/north_pins.txt --chains $(ECO_PNR)/reports/scan_chains.txt || status=1; \
	python3 scripts/trunk_layers.py $(ECO_PNR)/routed.def || status=1; \
	python3 scripts/utilization.py $(ECO_PNR)/final.def || status=1; \
	python3 scripts/scan_shift.py $(ECO_FINAL)/rmsc.v --chains $(ECO_PNR)/reports/scan_chains.txt \
		--work $(ECO_PNR)/scan --simulator "$(SCAN_SIM)" || status=1; \
	FOURSTATE_DIR=$(ECO_DIR)/fourstate FOURSTATE_RTL=$(ECO_SRC)/rtl FOURSTATE_TB=$(ECO_TB) \
		FOURSTATE_BENCH=$(ECO_SRC)/tests/fourstate/rmsc_fourstate_tb.sv bash scripts/fourstate.sh || status=1; \
	tclsh scripts/vt_share.tcl $(ECO_FINAL)/rmsc.v $(SLVT_MAX_PERCENT) || status=1; \
	tclsh scripts/grade_derates.tcl $(GRADE_FILE) || status=1; \
	python3 scripts/drop_map.py $(ECO_SIGNOFF_OUT)/ir --def $(ECO_PNR)/final.def \
		--out $(ECO_SIGNOFF_OUT)/drop_map.png || status=1; \
	python3 scripts/startup_cost.py $(ECO_SIGNOFF_OUT)/report.json || status=1; \
	exit $$status

# the 1.0 routed DEF, which must match the one of release 1.0
start-def: $(PNR_DIR)/final.def
	python3 scripts/start_def.py $(PNR_DIR)/final.def --record runs/rebuild_1.0.txt

# Both sign-offs, one after the other, because each needs up to 36 GB.
signoff-rmsc: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) -k own-checks || status=1; exit $$status

signoff-eco1: $(ECO_PNR)/final.gds $(ECO_PNR)/final.def eco-synth eco-src
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_OUT); status=$$?; \
	$(MAKE) -k eco-checks eco-equivalence eco-unit eco-unit-selftest eco-crossing eco-crossing-selftest \
		eco-mutants || status=1; exit $$status

# IR drop of the ECO's layout fed at each pad's centre, beside the pad footprint of the sign-off
eco-ir-centre: $(ECO_PNR)/final.def eco-src eco-synth
	signoff run signoff/rmsc_eco1_centre.toml --only power,ir --out build/signoff/rmsc_eco1-centre

# layout picture of the ECO's routed DEF
eco-image: $(ECO_PNR)/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_PNR)/final.def LAYOUT_IMAGE=$(ECO_PNR)/layout_full.png \
		openroad -no_splash -exit scripts/layout_image.tcl > $(ECO_PNR)/image.log 2>&1 \
		|| { tail -20 $(ECO_PNR)/image.log; exit 1; }
	python3 scripts/shrink_png.py $(ECO_PNR)/layout_full.png $(IMAGE)
