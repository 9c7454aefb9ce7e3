# Grade, synthesis and equivalence

NUM_REFS ?= 2
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/rmsc.v
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= build/equivalence/$(basename $(notdir $(EQ_NETLIST)))
GRADE_FILE ?= build/grade/rmsc_grade.tcl
FUNC_SDC ?= constraints/rmsc_func.sdc
SHIFT_SDC ?= constraints/rmsc_shift.sdc
SYNTH_SDC ?= $(FUNC_SDC)
KIT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SLVT_MAX_PERCENT ?= 32
SYNTH_EMPTY :=
SYNTH_SPACE := $(SYNTH_EMPTY) $(SYNTH_EMPTY)
SYNTH_COMMA := ,

# Slow corner in the three flavours, macros last
SYNTH_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(firstword $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))))
SYNTH_LIBS += $(foreach macro,fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(KIT_LIB_DIR)/$(macro).lib)
EQ_LIBERTY = [$(subst $(SYNTH_SPACE),$(SYNTH_COMMA) ,$(foreach library,$(SYNTH_LIBS),'$(library)'))]

.PHONY: grade synth slvt equivalence equivalence-netlists

grade: $(GRADE_FILE)

$(GRADE_FILE): flow/grade.tcl
	mkdir -p $(@D)
	tclsh flow/grade.tcl $@ $(KIT_LIB_DIR)

synth: $(SYNTH_NETLIST)

# Redo synthesis only when the content of its inputs changes, not their dates.
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) constraints/rmsc_ports.tcl $(GRADE_FILE) tools/synth.tcl

$(SYNTH_DIR)/synth.inputs: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && echo "NUM_REFS=$(NUM_REFS) $$(gatesyn --version 2>&1 | head -1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of synthesis changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@test -n "$(filter %/rmsc.v,$(RTL_FILES))" || { echo "synth: no rmsc.v among the RTL files"; exit 1; }
	@test $(words $(SYNTH_LIBS)) -eq 18 || { echo "synth: found $(words $(SYNTH_LIBS)) of 18 Liberty files in $(KIT_LIB_DIR)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	@echo "gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) NUM_REFS=$(NUM_REFS) SYNTH_SDC=$(SYNTH_SDC) GRADE_FILE=$(GRADE_FILE) RMSC_GRADE=$(abspath $(GRADE_FILE)) \
	SYNTH_LIBS="$(SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-04[0-2]\|PROOF-001" $(SYNTH_DIR)/synth.log
	@if grep -n "SDC-0\|ERROR" $(SYNTH_DIR)/synth.log; then echo "synth: the constraints did not read cleanly"; rm -f $@; exit 1; fi
	tclsh scripts/vt_share.tcl $@ $(SLVT_MAX_PERCENT) || { rm -f $@; exit 1; }

slvt: $(SYNTH_NETLIST)
	tclsh scripts/vt_share.tcl $(SYNTH_NETLIST) $(SLVT_MAX_PERCENT)

# The checker refuses inputs behind a symbolic link or in its working folder,
# so it runs in the real path of EQ_DIR with its inputs in EQ_DIR/in.
equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	@echo "gatesyn ref > $(EQ_DIR)/ref.log"
	@gatesyn ref --top rmsc $(addprefix --lib ,$(SYNTH_LIBS)) -G NUM_REFS=$(NUM_REFS) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { cat $(EQ_DIR)/ref.log; exit 1; }
	@grep -v "^\(wire\|memory\|module\|file\|box\) " $(EQ_DIR)/in/findings.txt || true
	tclsh scripts/drop_port.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v rmsc scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " $(EQ_DIR)/in/findings.txt; then \
		echo "eqcheck: the RTL leaves values open, so an x of the reference is a don't-care"; x=dont_care; \
	else x=free; fi; \
	echo "sed tools/eqcheck.yaml > $(EQ_DIR)/job.yaml"; \
	sed "s|@LIBERTY@|$(EQ_LIBERTY)|; s|@GOLDEN_X@|$$x|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && eqcheck --config job.yaml > run.txt 2>&1; status=$$?; \
		grep -h "Verdict" run.txt || tail -20 run.txt; echo "eqcheck: exit $$status"; exit $$status

# The layout netlist against the synthesized one, register by register. A layout that clones
# clock gates is checked so, beside the synthesized netlist against the RTL.
EQ_GOLDEN ?= $(SYNTH_NETLIST)

equivalence-netlists: $(EQ_NETLIST) $(EQ_GOLDEN)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	tclsh scripts/drop_port.tcl $(EQ_GOLDEN) $(EQ_DIR)/in/golden.v rmsc scan_out
	tclsh scripts/drop_port.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v rmsc scan_out
	@echo "sed tools/eqcheck_netlists.yaml > $(EQ_DIR)/job.yaml"
	@sed "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck_netlists.yaml > $(EQ_DIR)/job.yaml
	cd $$(readlink -f $(EQ_DIR)) && eqcheck --config job.yaml > run.txt 2>&1; status=$$?; \
		grep -h "Verdict" run.txt || tail -20 run.txt; echo "eqcheck: exit $$status"; exit $$status

