# Hand-off of the routed block

HANDOFF_DIR ?= build/handoff

# The hand-off is release 1.2, the second ECO's layout. Those of releases 1.0 and 1.1 stay buildable
# with make handoff-1.0 and make handoff-1.1.
HANDOFF_PNR ?= build/eco2/pnr
HANDOFF_FINAL ?= build/eco2/final
HANDOFF_SIGNOFF ?= build/signoff/rmsc_eco2
HANDOFF_THREADS ?= 4
# files of a level's own, such as the spare inventory of rmsc_refs3, taken from its final folder
HANDOFF_EXTRA ?=
VIEW_TOLERANCE_PS ?= 4

HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SPEF := $(HANDOFF_DIR)/parasitics/rmsc.spef
HANDOFF_LEF := $(HANDOFF_DIR)/views/rmsc.lef

# The timing sessions share one lock, so that even make -j runs them one at a time.
HANDOFF_SESSION = flock $(HANDOFF_WORK)/session.lock env THREADS=$(HANDOFF_THREADS) RMSC_GRADE=$(abspath $(GRADE_FILE))

# mode and corner of a session name such as func_ss
handoff_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_sdc = $(if $(filter func,$(call handoff_mode,$(1))),$(FUNC_SDC),$(SHIFT_SDC))
handoff_session = $(call handoff_mode,$(1)):$(call handoff_upper,$(call handoff_corner,$(1))):$(HANDOFF_DIR)/timing/$(1)

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/layout/final.,odb def gds) \
	$(HANDOFF_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/views/rmsc_$(corner).lib) \
	$(HANDOFF_DIR)/netlist/rmsc.v $(HANDOFF_DIR)/netlist/rmsc_physical.v $(HANDOFF_SPEF) \
	$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/sdc/rmsc_$(session).sdc) \
	$(HANDOFF_DIR)/grade/rmsc_grade.tcl $(HANDOFF_DIR)/grade/derates.txt \
	$(HANDOFF_DIR)/pins/pin_order.txt \
	$(HANDOFF_DIR)/timing/summary.txt $(HANDOFF_DIR)/timing/port_groups.txt \
	$(HANDOFF_DIR)/view-check/func_ss.txt $(HANDOFF_DIR)/view-check/func_ff.txt \
	$(addprefix $(HANDOFF_DIR)/signoff/,report.txt drop_map.png slvt.txt trunk.txt utilization.txt) \
	$(HANDOFF_EXTRA)

# Name the files that the sessions write beside their targets, so that make keeps them.
HANDOFF_KEPT := $(foreach session,$(HANDOFF_SESSIONS),\
		$(addprefix $(HANDOFF_DIR)/timing/$(session)/,clocks.tsv ports.tsv ports_without_crpr.tsv rmsc.sdc)) \
	$(foreach corner,ss ff,$(HANDOFF_DIR)/view-check/func_$(corner).sdc $(HANDOFF_WORK)/view/$(corner)/ports.tsv)

.PHONY: handoff handoff-1.0 handoff-1.1 handoff-selftest view-check view-check-selftest

handoff: $(HANDOFF_DIR)/MANIFEST

handoff-1.0:
	$(MAKE) handoff HANDOFF_PNR=$(PNR_DIR) HANDOFF_FINAL=$(FINAL_DIR) HANDOFF_SIGNOFF=$(SIGNOFF_OUT) \
		HANDOFF_DIR=build/handoff-1.0

handoff-1.1:
	$(MAKE) handoff HANDOFF_PNR=build/eco1/pnr HANDOFF_FINAL=build/eco1/final HANDOFF_SIGNOFF=build/signoff/rmsc_eco1 \
		HANDOFF_DIR=build/handoff-1.1

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_KEPT)
	cd $(HANDOFF_DIR) && find . -path ./work -prune -o -type f ! -name MANIFEST -print | sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF_DIR), listed with their checksums in MANIFEST"

# routed database and GDS
$(HANDOFF_DIR)/layout/final.odb $(HANDOFF_DIR)/layout/final.gds: $(HANDOFF_DIR)/layout/final.%: $(HANDOFF_PNR)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/layout/final.def: $(HANDOFF_PNR)/final.def
	@mkdir -p $(@D)
	cp $< $@
	@if grep -q "^FILLS" $@; then echo "handoff: $@ holds metal fill"; \
	else echo "handoff: $@ holds filler and decap cells, and no metal fill"; fi

$(HANDOFF_DIR)/spares/%: $(HANDOFF_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

# The layout has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF_SPEF): $(HANDOFF_FINAL)/rmsc.spef
	@mkdir -p $(@D)
	cp $< $@

# netlists with and without taps, fill and decap
$(HANDOFF_DIR)/netlist/rmsc.v: $(HANDOFF_PNR)/final.odb flow/handoff_netlists.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: netlists, log $(HANDOFF_WORK)/netlists.log"
	@$(HANDOFF_SESSION) RESULTS=$(HANDOFF_PNR) OUT_DIR=$(@D) $(PNR_LATE) flow/handoff_netlists.tcl \
		> $(HANDOFF_WORK)/netlists.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlists.log; exit 1; }
	@grep -h "^netlists:" $(HANDOFF_WORK)/netlists.log

$(HANDOFF_DIR)/netlist/rmsc_physical.v: $(HANDOFF_DIR)/netlist/rmsc.v
	@test -f $@

# Timing views, one corner a session, from constraints without the driving cell.
$(HANDOFF_WORK)/views/$(notdir $(FUNC_SDC)): $(FUNC_SDC) constraints/rmsc_ports.tcl
	@mkdir -p $(@D)
	cp $(FUNC_SDC) $@
	sed '/set_driving_cell/d' constraints/rmsc_ports.tcl > $(@D)/rmsc_ports.tcl

$(HANDOFF_DIR)/views/rmsc_%.lib: $(HANDOFF_PNR)/final.odb $(HANDOFF_SPEF) flow/views.tcl \
		$(HANDOFF_WORK)/views/$(notdir $(FUNC_SDC)) $(GRADE_FILE)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: views of corner $*, log $(HANDOFF_WORK)/views_$*.log"
	@$(HANDOFF_SESSION) CORNER=$(call handoff_upper,$*) SIGNOFF_ROLE=$(role_$*) \
		SDC_FILE=$(HANDOFF_WORK)/views/$(notdir $(FUNC_SDC)) RESULTS=$(HANDOFF_PNR) FINAL_DIR=$(HANDOFF_FINAL) \
		VIEW_OUT=$(@D) VIEW_SPEF=$(HANDOFF_SPEF) $(PNR_LATE) flow/views.tcl \
		> $(HANDOFF_WORK)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1; }
	@grep -h "^views:" $(HANDOFF_WORK)/views_$*.log

$(HANDOFF_LEF): $(HANDOFF_DIR)/views/rmsc_ss.lib
	@test -f $@

# grade as the layout used it, checked against what the kit gives now
$(HANDOFF_DIR)/grade/rmsc_grade.tcl: $(GRADE_FILE) flow/grade.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/grade
	tclsh flow/grade.tcl $(HANDOFF_WORK)/grade/rmsc_grade.tcl $(KIT_LIB_DIR) > $(@D)/grade.log
	@cmp -s $(HANDOFF_WORK)/grade/rmsc_grade.tcl $(GRADE_FILE) || \
		{ echo "handoff: $(GRADE_FILE) is not the grade that flow/grade.tcl derives from the kit, run make grade"; exit 1; }
	cp $(GRADE_FILE) $@
	@grep -h "^grade: cells\|^grade: SS" $(@D)/grade.log

$(HANDOFF_DIR)/grade/derates.txt: $(HANDOFF_DIR)/grade/rmsc_grade.tcl scripts/grade_derates.tcl
	tclsh scripts/grade_derates.tcl $< > $@ || { cat $@; exit 1; }
	@tail -1 $@

# pin table, held to the interface and to the abstract
$(HANDOFF_DIR)/pins/pin_order.txt: $(HANDOFF_DIR)/layout/final.def $(HANDOFF_LEF) doc/interface.rst doc/integration.rst \
		flow/north_pins.txt scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(HANDOFF_DIR)/layout/final.def --lef $(HANDOFF_LEF) --table $@ \
		> $(@D)/pin_check.log; status=$$?; cat $(@D)/pin_check.log; exit $$status

# Time each mode and corner in a session of its own, on the routed database and its SPEF.
$(HANDOFF_DIR)/timing/%/clocks.tsv $(HANDOFF_DIR)/timing/%/ports.tsv $(HANDOFF_DIR)/timing/%/ports_without_crpr.tsv \
		$(HANDOFF_DIR)/timing/%/rmsc.sdc: $(HANDOFF_PNR)/final.odb $(HANDOFF_SPEF) flow/handoff_timing.tcl $(FUNC_SDC) $(SHIFT_SDC) \
		$(wildcard constraints/*.tcl) $(GRADE_FILE)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "handoff: timing of $*, log $(@D)/session.log"
	@$(HANDOFF_SESSION) MODE=$(call handoff_mode,$*) CORNER=$(call handoff_upper,$(call handoff_corner,$*)) \
		SIGNOFF_ROLE=$(role_$(call handoff_corner,$*)) SDC_FILE=$(call handoff_sdc,$*) RESULTS=$(HANDOFF_PNR) \
		SPEF_FILE=$(HANDOFF_SPEF) OUT_DIR=$(@D) $(PNR_LATE) flow/handoff_timing.tcl \
		> $(@D)/session.log 2>&1 || { tail -20 $(@D)/session.log; exit 1; }
	@grep -h "^timing: [fs]" $(@D)/session.log

# constraints of each mode and corner as the timer read them, with reference pins and derates resolved
$(HANDOFF_DIR)/sdc/rmsc_%.sdc: $(HANDOFF_DIR)/timing/%/rmsc.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/timing/summary.txt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/timing/$(session)/clocks.tsv) \
		scripts/port_timing.py
	python3 scripts/port_timing.py summary --output $@ $(foreach session,$(HANDOFF_SESSIONS),$(call handoff_session,$(session)))

$(HANDOFF_DIR)/timing/port_groups.txt: $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/timing/$(session)/ports.tsv) \
		doc/interface.rst scripts/port_timing.py
	python3 scripts/port_timing.py groups --output $@ $(foreach session,$(HANDOFF_SESSIONS),$(call handoff_session,$(session)))

# The pin check must fail on a copy with two north pins swapped and a west pin on M5,
# the budget check on an interface with another budget, and the sign-off figures on
# another layout or none.
handoff-selftest: $(HANDOFF_DIR)/layout/final.def $(HANDOFF_LEF) $(HANDOFF_DIR)/timing/func_ss/ports.tsv
	@mkdir -p $(HANDOFF_WORK)/selftest
	python3 scripts/pin_order.py --damage $(HANDOFF_DIR)/layout/final.def $(HANDOFF_WORK)/selftest/damaged.def
	@if python3 scripts/pin_order.py --def $(HANDOFF_WORK)/selftest/damaged.def --table $(HANDOFF_WORK)/selftest/pins.txt \
		> $(HANDOFF_WORK)/selftest/pins.log 2>&1; \
	then cat $(HANDOFF_WORK)/selftest/pins.log; echo "selftest: the pin check passed a damaged layout"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_WORK)/selftest/pins.log
	@grep -q "^FAIL: 670 north pins in the order" $(HANDOFF_WORK)/selftest/pins.log && \
		grep -q "^FAIL: 1 west pins off" $(HANDOFF_WORK)/selftest/pins.log || \
		{ echo "selftest: the pin check missed the swapped pins or the moved one"; exit 1; }
	sed 's/^\(``vec_ready`` *in *1 *\)410/\1400/' doc/interface.rst > $(HANDOFF_WORK)/selftest/interface.rst
	@if python3 scripts/port_timing.py groups --interface $(HANDOFF_WORK)/selftest/interface.rst \
		--output $(HANDOFF_WORK)/selftest/groups.txt $(call handoff_session,func_ss) > $(HANDOFF_WORK)/selftest/groups.log 2>&1; \
	then cat $(HANDOFF_WORK)/selftest/groups.log; echo "selftest: the budget check passed a budget of 400 ps"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_WORK)/selftest/groups.log
	@grep -q "^FAIL: vec_ready: .* 410 ps, the interface states 400" $(HANDOFF_WORK)/selftest/groups.log || \
		{ echo "selftest: the budget check failed for another reason"; exit 1; }
	@if python3 scripts/handoff_signoff.py $(HANDOFF_SIGNOFF) $(HANDOFF_WORK)/selftest/signoff \
		--def $(HANDOFF_WORK)/selftest/damaged.def --gds $(HANDOFF_DIR)/layout/final.gds --layout-dir $(HANDOFF_PNR) \
		> $(HANDOFF_WORK)/selftest/signoff.log 2>&1 || \
		python3 scripts/handoff_signoff.py $(HANDOFF_WORK)/selftest/none $(HANDOFF_WORK)/selftest/signoff \
		--def $(HANDOFF_DIR)/layout/final.def --gds $(HANDOFF_DIR)/layout/final.gds --layout-dir $(HANDOFF_PNR) \
		>> $(HANDOFF_WORK)/selftest/signoff.log 2>&1; \
	then cat $(HANDOFF_WORK)/selftest/signoff.log; echo "selftest: the sign-off figures were taken from another layout or none"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_WORK)/selftest/signoff.log
	@echo "selftest: the pin, budget and sign-off checks failed their damaged inputs, as they must"

# Time the views as the SoC reads them: the Liberty of a corner on an instance of the
# abstract in a wrapper, with the block's port constraints counted from the clock port.
$(HANDOFF_WORK)/view/wrapper.v: $(HANDOFF_LEF) scripts/port_timing.py
	@mkdir -p $(@D)
	python3 scripts/port_timing.py wrapper $< $@

$(HANDOFF_DIR)/view-check/func_%.sdc: $(HANDOFF_DIR)/timing/func_%/clocks.tsv $(HANDOFF_DIR)/timing/func_%/rmsc.sdc \
		scripts/port_timing.py
	@mkdir -p $(@D)
	python3 scripts/port_timing.py surroundings $(HANDOFF_DIR)/timing/func_$*/rmsc.sdc $< $@ > $(@D)/func_$*.log; \
		status=$$?; cat $(@D)/func_$*.log; exit $$status

$(HANDOFF_WORK)/view/%/ports.tsv: $(HANDOFF_DIR)/views/rmsc_%.lib $(HANDOFF_DIR)/view-check/func_%.sdc \
		$(HANDOFF_WORK)/view/wrapper.v flow/handoff_timing.tcl
	@mkdir -p $(@D)
	@echo "handoff: timing of the $* view, log $(@D)/session.log"
	@$(HANDOFF_SESSION) MODE=func CORNER=$(call handoff_upper,$*) SDC_FILE=$(HANDOFF_DIR)/view-check/func_$*.sdc \
		VIEW_LIB=$< VIEW_LEF=$(HANDOFF_LEF) WRAPPER=$(HANDOFF_WORK)/view/wrapper.v OUT_DIR=$(@D) $(PNR_LATE) \
		flow/handoff_timing.tcl > $(@D)/session.log 2>&1 || { tail -20 $(@D)/session.log; exit 1; }
	@grep -h "^timing: [fs]" $(@D)/session.log

$(HANDOFF_DIR)/view-check/func_%.txt: $(HANDOFF_WORK)/view/%/ports.tsv $(HANDOFF_DIR)/timing/func_%/ports.tsv \
		$(HANDOFF_DIR)/timing/func_%/ports_without_crpr.tsv
	python3 scripts/port_timing.py compare --block $(HANDOFF_DIR)/timing/func_$*/ports.tsv \
		--block-without-crpr $(HANDOFF_DIR)/timing/func_$*/ports_without_crpr.tsv \
		--block-sdc $(HANDOFF_DIR)/timing/func_$*/rmsc.sdc --view $< --tolerance $(VIEW_TOLERANCE_PS) \
		--label "func $(call handoff_upper,$*)" --output $@

view-check: $(HANDOFF_DIR)/view-check/func_ss.txt $(HANDOFF_DIR)/view-check/func_ff.txt

# The comparison must fail on the fast block timed against the slow view.
view-check-selftest: $(HANDOFF_DIR)/views/rmsc_ss.lib $(HANDOFF_DIR)/view-check/func_ff.sdc $(HANDOFF_WORK)/view/wrapper.v \
		$(HANDOFF_DIR)/timing/func_ff/ports.tsv $(HANDOFF_DIR)/timing/func_ff/ports_without_crpr.tsv
	@mkdir -p $(HANDOFF_WORK)/selftest/view
	@echo "selftest: the FF surroundings on the SS view, log $(HANDOFF_WORK)/selftest/view/session.log"
	@$(HANDOFF_SESSION) MODE=func CORNER=FF SDC_FILE=$(HANDOFF_DIR)/view-check/func_ff.sdc \
		VIEW_LIB=$(HANDOFF_DIR)/views/rmsc_ss.lib VIEW_LEF=$(HANDOFF_LEF) WRAPPER=$(HANDOFF_WORK)/view/wrapper.v \
		OUT_DIR=$(HANDOFF_WORK)/selftest/view $(PNR_LATE) flow/handoff_timing.tcl \
		> $(HANDOFF_WORK)/selftest/view/session.log 2>&1 || { tail -20 $(HANDOFF_WORK)/selftest/view/session.log; exit 1; }
	@if python3 scripts/port_timing.py compare --block $(HANDOFF_DIR)/timing/func_ff/ports.tsv \
		--block-without-crpr $(HANDOFF_DIR)/timing/func_ff/ports_without_crpr.tsv \
		--block-sdc $(HANDOFF_DIR)/timing/func_ff/rmsc.sdc --view $(HANDOFF_WORK)/selftest/view/ports.tsv \
		--tolerance $(VIEW_TOLERANCE_PS) --label "func FF against the SS view" \
		--output $(HANDOFF_WORK)/selftest/view_check.txt > $(HANDOFF_WORK)/selftest/view_check.log 2>&1; \
	then cat $(HANDOFF_WORK)/selftest/view_check.log; echo "selftest: the view check passed the SS view as the FF one"; exit 1; fi
	@grep "^FAIL\|^compare" $(HANDOFF_WORK)/selftest/view_check.log
	@echo "selftest: the view check failed the SS view against the FF block, as it must"

# Copy the sign-off figures of this layout. A missing sign-off output fails the hand-off.
$(HANDOFF_SIGNOFF)/report.json:
	@echo "handoff: $(HANDOFF_SIGNOFF) holds no sign-off output, run make signoff first"; exit 1

$(HANDOFF_DIR)/signoff/report.txt: $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_DIR)/layout/final.def $(HANDOFF_DIR)/layout/final.gds \
		scripts/handoff_signoff.py
	python3 scripts/handoff_signoff.py $(HANDOFF_SIGNOFF) $(@D) --def $(HANDOFF_DIR)/layout/final.def \
		--gds $(HANDOFF_DIR)/layout/final.gds --layout-dir $(HANDOFF_PNR)

$(HANDOFF_DIR)/signoff/drop_map.png: $(HANDOFF_DIR)/signoff/report.txt scripts/drop_map.py
	python3 scripts/drop_map.py $(@D)/ir --def $(HANDOFF_DIR)/layout/final.def --out $@ > $(@D)/drop_map.txt; \
		status=$$?; cat $(@D)/drop_map.txt; exit $$status

$(HANDOFF_DIR)/signoff/slvt.txt: $(HANDOFF_DIR)/signoff/report.txt scripts/vt_share.tcl
	tclsh scripts/vt_share.tcl $(HANDOFF_SIGNOFF)/layout/final.v $(SLVT_MAX_PERCENT) > $@ || { cat $@; exit 1; }
	@tail -1 $@

$(HANDOFF_DIR)/signoff/trunk.txt: $(HANDOFF_DIR)/signoff/report.txt scripts/trunk_layers.py
	python3 scripts/trunk_layers.py $(HANDOFF_SIGNOFF)/layout/final.def > $@ || { cat $@; exit 1; }
	@tail -2 $@

$(HANDOFF_DIR)/signoff/utilization.txt: $(HANDOFF_DIR)/signoff/report.txt scripts/utilization.py
	python3 scripts/utilization.py $(HANDOFF_SIGNOFF)/layout/final.def > $@ || { cat $@; exit 1; }
	@tail -2 $@
