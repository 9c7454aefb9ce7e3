# Functional ECOs on a released routed database
#
# Each release names its start layout, its patch sets and its new cells' prefix, and
# eco_rules makes the same targets for each under its own name (eco1-src, signoff-eco2 and so on).

# release 1.1, on the routed database of release 1.0
eco1_RELEASE := 1.1
eco1_START_PNR := $(PNR_DIR)
eco1_START_FINAL := $(FINAL_DIR)
eco1_START_SYNTH := $(SYNTH_NETLIST)
eco1_START_PREFIX :=
eco1_PATCHES := eco/rtl.patch eco/tb.patch eco/fourstate.patch eco/design.patch
eco1_SETTINGS := flow/eco_settings.tcl
eco1_BITS := 24
eco1_MUTANTS := tests/eco1/mutants.txt
eco1_DEF_COMMIT := 5ba6bd6

# release 1.2, on the routed database of release 1.1
eco2_RELEASE := 1.2
eco2_START_PNR := build/eco1/pnr
eco2_START_FINAL := build/eco1/final
eco2_START_SYNTH := build/eco1/synth/rmsc.v
eco2_START_PREFIX := eco1_
eco2_PATCHES := $(eco1_PATCHES) $(addprefix eco/release-1.2/,rtl.patch tb.patch fourstate.patch design.patch)
eco2_SETTINGS := flow/eco2_settings.tcl
eco2_BITS := 32
eco2_MUTANTS := tests/eco2/mutants.txt

ECO_RELEASES := eco1 eco2

define eco_rules
$(1)_DIR := build/$(1)
$(1)_SRC := build/$(1)/src
$(1)_PNR := build/$(1)/pnr
$(1)_FINAL := build/$(1)/final
$(1)_SYNTH_DIR := build/$(1)/synth
$(1)_NETLIST := build/$(1)/synth/rmsc.v
$(1)_PLAN := build/$(1)/plan.tcl
$(1)_CONFIG := signoff/rmsc_$(1).toml
$(1)_SIGNOFF_OUT := build/signoff/rmsc_$(1)
$(1)_RTL_FILES := $$(patsubst rtl/%,build/$(1)/src/rtl/%,$$(RTL_FILES))
$(1)_START_CHAINS := $$($(1)_START_PNR)/reports/scan_chains.txt

$(1)_RUN = RESULTS=$$($(1)_PNR) START_DB=$$($(1)_START_PNR)/final.odb ECO_PLAN=$$($(1)_PLAN) \
	START_CHAINS=$$($(1)_START_CHAINS) ECO_SETTINGS=$$($(1)_SETTINGS) NETLIST=$$($(1)_NETLIST) \
	SDC_FILE=$$(SDC_FILE) SHIFT_SDC=$$(SHIFT_SDC) RMSC_GRADE=$$(abspath $$(GRADE_FILE)) FLOW_HOOKS=$$(PNR_HOOKS) \
	THREADS=$$(PNR_LATE_THREADS) FINAL_DIR=$$($(1)_FINAL) $$(PNR_LATE)

.PHONY: $(1)-src $(1)-synth $(1)-plan $(1)-place $(1)-route $(1)-finish $(1)-gds $(1) $(1)-function $(1)-checks \
	$(1)-equivalence $(1)-unit $(1)-unit-selftest $(1)-crossing $(1)-crossing-selftest $(1)-mutants \
	signoff-$(1) $(1)-ir-centre $(1)-image $(1)-ci

# patched copy of the RTL, the testbench and the design file
$(1)-src: build/$(1)/src/design.json

build/$(1)/src/design.json: $$($(1)_PATCHES) $$(RTL_FILES) $$(wildcard tb/*.sv) tests/fourstate/rmsc_fourstate_tb.sv design.json
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src/tests/fourstate
	cp -r rtl tb design.json build/$(1)/src/
	cp tests/fourstate/rmsc_fourstate_tb.sv build/$(1)/src/tests/fourstate/
	for patch in $$($(1)_PATCHES); do patch -s -p1 -d build/$(1)/src < $$$$patch || exit 1; done
	@echo "$(1): patched copy in build/$(1)/src"

# synthesis of the patched RTL, redone only when its content changes
$(1)-synth: build/$(1)/src/design.json
	$$(MAKE) synth SYNTH_DIR=$$($(1)_SYNTH_DIR) RTL_FILES="$$($(1)_RTL_FILES)"

# cones of the changed registers, from both netlists and the start layout's
build/$(1)/plan.inputs: $(1)-synth $$($(1)_START_SYNTH) $$($(1)_START_FINAL)/rmsc.v scripts/eco_plan.py FORCE
	$$(call hash_inputs,$$($(1)_START_SYNTH) $$($(1)_NETLIST) $$($(1)_START_FINAL)/rmsc.v scripts/eco_plan.py,python3 $(1)_ $$($(1)_START_PREFIX))

$$($(1)_PLAN): build/$(1)/plan.inputs
	python3 scripts/eco_plan.py $$($(1)_START_SYNTH) $$($(1)_NETLIST) --layout $$($(1)_START_FINAL)/rmsc.v \
		$$(addprefix --lib ,$$(SYNTH_LIBS)) --prefix $(1)_ $$(if $$($(1)_START_PREFIX),--start-prefix $$($(1)_START_PREFIX)) \
		--plan $$@ > build/$(1)/plan.log 2>&1 || { cat build/$(1)/plan.log; rm -f $$@; exit 1; }
	@grep -v "^eco_plan: changed u_regs.ahb_hrdata" build/$(1)/plan.log

$(1)-plan: $$($(1)_PLAN)

# The ECO starts from the routed database of the release before, whose DEF stands for its content.
$(1)_INPUTS := $$($(1)_START_PNR)/final.def $$($(1)_START_CHAINS) $$($(1)_PLAN) $$(FLOW_COMMON) $$(SHIFT_SDC) \
	flow/corners.tcl flow/eco.tcl $$($(1)_SETTINGS) $$(if $$(filter-out flow/eco_settings.tcl,$$($(1)_SETTINGS)),flow/eco_settings.tcl)

build/$(1)/pnr/eco.inputs: $$($(1)_INPUTS) FORCE
	$$(call hash_inputs,$$($(1)_INPUTS),$$(PNR_LATE))

build/$(1)/pnr/eco_placed.odb: build/$(1)/pnr/eco.inputs $$($(1)_START_PNR)/final.odb
	@mkdir -p build/$(1)/pnr/reports
	@echo "$(1): $$($(1)_START_PNR)/final.odb into build/$(1)/pnr, log build/$(1)/pnr/eco.log"
	@$$($(1)_RUN) flow/eco.tcl > build/$(1)/pnr/eco.log 2>&1 || { tail -20 build/$(1)/pnr/eco.log; exit 1; }
	@grep -h "^eco:\|^eco_edit:\|^eco_repaired:" build/$(1)/pnr/eco.log

$(1)-place: build/$(1)/pnr/eco_placed.odb

build/$(1)/pnr/routed.odb: build/$(1)/pnr/eco_placed.odb flow/eco_route.tcl
	@echo "$(1) route: build/$(1)/pnr/eco_placed.odb, log build/$(1)/pnr/eco_route.log"
	@$$($(1)_RUN) flow/eco_route.tcl > build/$(1)/pnr/eco_route.log 2>&1 || { tail -20 build/$(1)/pnr/eco_route.log; exit 1; }
	@grep -h "^route:\|^check:" build/$(1)/pnr/eco_route.log

build/$(1)/pnr/routed.def: build/$(1)/pnr/routed.odb
	@test -f $$@

$(1)-route: build/$(1)/pnr/routed.odb

# fill, checks, extraction and hand-off files with the finish stage of release 1.0
build/$(1)/pnr/final.odb: build/$(1)/pnr/routed.odb flow/finish.tcl
	@echo "$(1) finish: build/$(1)/pnr/routed.odb into build/$(1)/final, log build/$(1)/pnr/finish.log"
	@$$($(1)_RUN) flow/finish.tcl > build/$(1)/pnr/finish.log 2>&1 || { tail -20 build/$(1)/pnr/finish.log; exit 1; }
	@grep -h "^finish:\|^final:\|^check:" build/$(1)/pnr/finish.log

build/$(1)/pnr/final.def build/$(1)/final/rmsc.v build/$(1)/final/rmsc.spef build/$(1)/final/rmsc.sdc: build/$(1)/pnr/final.odb
	@test -f $$@

$(1)-finish: build/$(1)/pnr/final.odb

build/$(1)/pnr/final.gds: build/$(1)/pnr/final.def flow/gds.py
	@echo "gds: build/$(1)/pnr/final.def, log build/$(1)/pnr/gds.log"
	@klayout -zz -r flow/gds.py -rd def_file=build/$(1)/pnr/final.def -rd out=$$@ -rd tech=$$(KIT_DIR)/KLayout/asap7.lyt \
		-rd lefs="$$(GDS_LEFS)" -rd cells="$$(GDS_CELLS)" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
		> build/$(1)/pnr/gds.log 2>&1 || { tail -20 build/$(1)/pnr/gds.log; rm -f $$@; exit 1; }
	@grep -h "^gds:" build/$(1)/pnr/gds.log

$(1)-gds: build/$(1)/pnr/final.gds

$(1): build/$(1)/pnr/final.gds

# lock, design, bench, mutants and coverage of the patched copy
$(1)-function: $(1)-src
	signoff run $$($(1)_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/rmsc_$(1)-function -j $$(SIGNOFF_JOBS)

# lock, design and bench of the patched copy, with the unit and crossing checks
$(1)-ci: $(1)-src
	signoff run $$($(1)_CONFIG) --only lock,design,bench --out build/signoff/rmsc_$(1)-ci -j $$(SIGNOFF_JOBS)
	$$(MAKE) $(1)-unit $(1)-unit-selftest $(1)-crossing $(1)-crossing-selftest

# The final netlist against the patched RTL. The netlist is taken as it stands, because with
# another SYNTH_DIR the layout rules would see the patched synthesis as the netlist of release 1.0.
$(1)-equivalence: build/$(1)/final/rmsc.v $(1)-synth
	$$(MAKE) equivalence EQ_NETLIST=build/$(1)/final/rmsc.v SYNTH_DIR=$$($(1)_SYNTH_DIR) RTL_FILES="$$($(1)_RTL_FILES)" \
		EQ_DIR=$$(EQ_DIR_$(1)) -o build/$(1)/final/rmsc.v

# unit checks of the frame count and of the crossing, with self-tests
$(1)-unit: $(1)-src
	bash tests/eco1/run_unit.sh --bits $$($(1)_BITS) --rtl build/$(1)/src/rtl --work build/$(1)/unit/count

$(1)-unit-selftest: $(1)-src
	bash tests/eco1/run_unit.sh --bits $$($(1)_BITS) --rtl build/$(1)/src/rtl --work build/$(1)/unit/count-selftest --selftest

$(1)-crossing: $(1)-src
	bash tests/eco1/run_crossing.sh --bits $$($(1)_BITS) --rtl build/$(1)/src/rtl --work build/$(1)/unit/crossing

$(1)-crossing-selftest: $(1)-src
	bash tests/eco1/run_crossing.sh --bits $$($(1)_BITS) --rtl build/$(1)/src/rtl --work build/$(1)/unit/crossing-selftest --selftest

# mutants of the new and changed RTL lines
$(1)-mutants: $(1)-src
	python3 scripts/eco_mutants.py --bits $$($(1)_BITS) --rtl build/$(1)/src/rtl --tb build/$(1)/src/tb \
		--list $$($(1)_MUTANTS) --work build/$(1)/mutants --jobs 8

# the project's own checks of the layout
$(1)-checks: build/$(1)/pnr/final.def build/$(1)/pnr/routed.def build/$(1)/final/rmsc.v $(1)-src
	status=0; \
	python3 scripts/check_floorplan.py --def build/$(1)/pnr/final.def --settings flow/settings.tcl \
		--pins flow/north_pins.txt --chains build/$(1)/pnr/reports/scan_chains.txt || status=1; \
	python3 scripts/trunk_layers.py build/$(1)/pnr/routed.def || status=1; \
	python3 scripts/utilization.py build/$(1)/pnr/final.def || status=1; \
	python3 scripts/scan_shift.py build/$(1)/final/rmsc.v --chains build/$(1)/pnr/reports/scan_chains.txt \
		--work build/$(1)/pnr/scan --simulator "$$(SCAN_SIM)" || status=1; \
	FOURSTATE_DIR=build/$(1)/fourstate FOURSTATE_RTL=build/$(1)/src/rtl FOURSTATE_TB=build/$(1)/src/tb \
		FOURSTATE_BENCH=build/$(1)/src/tests/fourstate/rmsc_fourstate_tb.sv bash scripts/fourstate.sh || status=1; \
	tclsh scripts/vt_share.tcl build/$(1)/final/rmsc.v $$(SLVT_MAX_PERCENT) || status=1; \
	tclsh scripts/grade_derates.tcl $$(GRADE_FILE) || status=1; \
	python3 scripts/drop_map.py $$($(1)_SIGNOFF_OUT)/ir --def build/$(1)/pnr/final.def \
		--out $$($(1)_SIGNOFF_OUT)/drop_map.png || status=1; \
	python3 scripts/startup_cost.py $$($(1)_SIGNOFF_OUT)/report.json || status=1; \
	exit $$$$status

# the sign-off command, then the own checks and the ECO's checks
signoff-$(1): build/$(1)/pnr/final.gds build/$(1)/pnr/final.def $(1)-synth $(1)-src
	$$(SIGNOFF_RUN) $$($(1)_CONFIG) --out $$($(1)_SIGNOFF_OUT); status=$$$$?; \
	$$(MAKE) -k $(1)-checks $(1)-equivalence $(1)-unit $(1)-unit-selftest $(1)-crossing $(1)-crossing-selftest \
		$(1)-mutants || status=1; exit $$$$status

# IR drop fed at each pad's centre, beside the pad footprint of the sign-off
$(1)-ir-centre: build/$(1)/pnr/final.def $(1)-src $(1)-synth
	signoff run signoff/rmsc_$(1)_centre.toml --only power,ir --out build/signoff/rmsc_$(1)-centre

# layout picture of the routed DEF
$(1)-image: build/$(1)/pnr/final.def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=build/$(1)/pnr/final.def LAYOUT_IMAGE=build/$(1)/pnr/layout_full.png \
		openroad -no_splash -exit scripts/layout_image.tcl > build/$(1)/pnr/image.log 2>&1 \
		|| { tail -20 build/$(1)/pnr/image.log; exit 1; }
	python3 scripts/shrink_png.py build/$(1)/pnr/layout_full.png $$(IMAGE)
endef

# Release 1.1 keeps the equivalence folder that its release run used.
EQ_DIR_eco1 := build/equivalence/rmsc
EQ_DIR_eco2 := build/eco2/equivalence

$(foreach release,$(ECO_RELEASES),$(eval $(call eco_rules,$(release))))

.PHONY: start-def placed-def signoff-rmsc

# the rebuilt routed DEFs of releases 1.0, 1.1 and 1.2, which must match those of their release runs
start-def: $(PNR_DIR)/final.def build/eco1/pnr/final.def build/eco2/pnr/final.def
	status=0; \
	python3 scripts/start_def.py $(PNR_DIR)/final.def --record runs/rebuild_1.0.txt --commit 77825f1 || status=1; \
	python3 scripts/start_def.py build/eco1/pnr/final.def --record runs/rebuild_1.1.txt --commit $(eco1_DEF_COMMIT) || status=1; \
	python3 scripts/start_def.py build/eco2/pnr/final.def --record runs/rebuild_1.2.txt --commit fca010a || status=1; \
	exit $$status

# the placed DEF of release 1.0, which CI rebuilds, against that of the release run of 1.2
placed-def: $(PNR_DIR)/placed.def
	python3 scripts/start_def.py $(PNR_DIR)/placed.def --record runs/placed_1.0.txt --commit fca010a

# release 1.0 with the sign-off command and the own checks
signoff-rmsc: $(PNR_DIR)/final.gds $(PNR_DIR)/final.def $(SYNTH_NETLIST)
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) -k own-checks || status=1; exit $$status
