# Tools and their options

SYNTH := gatesyn
PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)
PNR = laypnr $(PNR_FLAGS)
SIM := poppy
EQUIV := eqcheck

# Signoff's port budget helper, which the constraints source
SIGNOFF_SDC_DIR := /opt/signoff

# Liberty at SS for a list of flavors
# List the macros last, because the first library sets the time unit (ps for
# the cells, ns for the macros).
ss_libs = $(foreach vt,$(1),\
    $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(MACRO_LIBS)
SYNTH_LIBS := $(call ss_libs,RVT LVT)
EQ_LIBS := $(call ss_libs,RVT LVT SLVT)

# Synthesis
SYNTH_DIR := $(BUILD)/synth

$(SYNTH_DIR)/inputs.sha: private STAMP_WORDS = PREFIXES=$(PREFIXES) $(SYNTH_LIBS) $(shell $(SYNTH) --version)
$(SYNTH_DIR)/inputs.sha: $(RTL) $(FUNC_SDC) $(STACK_LEF) tools/synth.tcl tools/tools.mk FORCE
	$(stamp_inputs)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(TOP), PREFIXES=$(PREFIXES), $(THREADS) threads"
	@rm -rf $@ $(SYNTH_DIR)/stages
	@SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_OUT=$(SYNTH_DIR) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" TECH_LEF=$(STACK_LEF) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { grep -E "ERROR|Error" $(SYNTH_DIR)/synth.log | head -20; exit 1; }
	@grep -h -E "FLOW-04[0-2]|PROOF-001|OUT-01" $(SYNTH_DIR)/synth.log | cut -c1-200
	@sed -n '2,5p' $(SYNTH_DIR)/results.txt

# Equivalence of a netlist with the RTL
# The job runs in the real folder, with its inputs one folder below it, since
# the checker refuses paths through a link and inputs in its working folder.
EQ_DIR := $(BUILD)/eqcheck
EQ_NETLIST ?= $(EQ_DIR)/5_stitch.v
EQ_WALL_S ?= 1800
EQ_REMOVED_PORTS := scan_out

$(EQ_DIR)/5_stitch.v: $(PNR_DIR)/5_stitch.odb
	@mkdir -p $(@D)
	STAGE_DB=$< STAGE_NETLIST=$@ $(PNR) scripts/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1

$(EQ_DIR)/inputs.sha: private STAMP_WORDS = PREFIXES=$(PREFIXES) $(EQ_LIBS) $(EQ_WALL_S) \
    $(shell $(SYNTH) --version) $(shell $(EQUIV) --version)
$(EQ_DIR)/inputs.sha: $(RTL) $(EQ_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml tools/eqcheck_netlist.tcl \
    tools/tools.mk FORCE
	$(stamp_inputs)

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	@rm -rf $@ $(EQ_DIR)/job
	@mkdir -p $(EQ_DIR)/job/in
	@echo "eqcheck: $(EQ_NETLIST) against the RTL"
	@$(SYNTH) ref --top $(TOP) -G PREFIXES=$(PREFIXES) $(addprefix --lib ,$(EQ_LIBS)) \
	    $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --findings $(EQ_DIR)/job/findings.txt \
	    -o $(EQ_DIR)/job/in/ref.v $(RTL) > $(EQ_DIR)/job/ref.log 2>&1 \
	    || { grep -E "ERROR|Error" $(EQ_DIR)/job/ref.log | head -20; exit 1; }
	@tclsh tools/eqcheck_netlist.tcl $(TOP) $(EQ_NETLIST) $(EQ_DIR)/job/in/net.v $(EQ_REMOVED_PORTS)
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/job/in/stages
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@LIBERTY@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e "s|,]|]|" tools/eqcheck.yaml > $(EQ_DIR)/job/job.yaml
	@cd $$(realpath $(EQ_DIR)/job) && start=$$(date +%s) \
	    && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; } \
	    ; grep -h "Verdict" eqcheck.out | sed 's/.*Verdict/eqcheck: verdict/' | cut -c1-300 \
	    ; echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s" \
	    ; test $$status -eq 0
	@touch $@

# Equivalence of every unit with a release
# Each unit is synthesized from the release's sources and proven equal to the
# current sources, with the parameters that the top gives it. The top is
# checked with the engine as a black box. Where the checker gives no answer,
# the cell counts of both releases are compared instead.
UNIT_RELEASE ?= e91b11a
UNIT_SOURCE_DIR ?= rtl
UNIT_DIR ?= build/unit-equiv
UNIT_NAMES ?=
UNIT_WALL_S ?= 900
UNIT_EXCLUDED := lpm lpm_engine
UNIT_BOXED_TOPS := lpm:lpm_engine
UNIT_PARAMETER_SETS := lpm_reset:STAGES=2 lpm_engine:PREFIXES=$(PREFIXES) lpm_compare:PREFIXES=$(PREFIXES) \
    lpm_respond:PREFIXES=$(PREFIXES) lpm_select:ENTRIES=$(PREFIXES) lpm_popcount:WIDTH=$(PREFIXES) \
    lpm_first_entry:WIDTH=$(PREFIXES) $(foreach byte,0 1 2 3 4 5 6 7,lpm_byte_count:BYTE=$(byte))

.PHONY: unit-equiv
unit-equiv:
	@SYNTH=$(SYNTH) EQUIV=$(EQUIV) SYNTH_LIBS="$(SYNTH_LIBS)" EQ_LIBS="$(EQ_LIBS)" \
	    UNIT_RELEASE=$(UNIT_RELEASE) UNIT_SOURCE_DIR=$(UNIT_SOURCE_DIR) UNIT_DIR=$(UNIT_DIR) \
	    UNIT_NAMES="$(UNIT_NAMES)" UNIT_WALL_S=$(UNIT_WALL_S) UNIT_EXCLUDED="$(UNIT_EXCLUDED)" \
	    UNIT_BOXED_TOPS="$(UNIT_BOXED_TOPS)" UNIT_PARAMETER_SETS="$(UNIT_PARAMETER_SETS)" \
	    bash tools/unit_equiv.sh

# Simulation
# Every run is four-state, and registers and memory rows start unknown.
# Netlists run on the kit's cell models without their timing.
SIM_FLAGS = --threads $(THREADS)
SIM_NETLIST_FLAGS := -nospecify

# Run one bench into a log
# Arguments: top, log, cell model files, include folders, sources, plusargs
simulate = $(SIM) sim $(SIM_FLAGS) $(addprefix -v ,$(3)) $(addprefix +incdir+,$(4)) $(5) --top $(1) $(6) > $(2) 2>&1

# Whole bench at one size
# Every run of the design's bench list goes through the simulator on the RTL,
# one after another, with the reference model and the design sized by
# PREFIXES and the capture gate check around the bench. A run passes on exit
# 0 when its last bench line is BENCH PASS.
BENCH_SIZE_DIR = build/bench-size/$(TOP)-$(PREFIXES)
BENCH_SIZE_SOURCES = +define+LPM_TOP=$(TOP) +define+LPM_PREFIXES=$(PREFIXES) $(RTL) $(MACRO_MODELS) \
    tb/lpm_ref_pkg.sv tb/lpm_tb.sv tb/lpm_gate_check.sv

.PHONY: bench-size
bench-size:
	@rm -rf $(BENCH_SIZE_DIR)
	@mkdir -p $(BENCH_SIZE_DIR)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' \
	    > $(BENCH_SIZE_DIR)/runs.txt
	@period=$$(python3 -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])'); \
	    echo "bench-size: PREFIXES=$(PREFIXES), $$(wc -l < $(BENCH_SIZE_DIR)/runs.txt) runs, logs in $(BENCH_SIZE_DIR)"; \
	    begin=$$(date +%s); passed=0; count=0; \
	    while read -r plusargs; do \
	        name=$$(echo "$$plusargs" | sed -e 's/+//g' -e 's/ /,/g'); \
	        log=$(BENCH_SIZE_DIR)/$$name.log; \
	        start=$$(date +%s); \
	        $(call simulate,lpm_gate_tb,$$log,$(CELL_MODELS),,$(BENCH_SIZE_SOURCES),$$plusargs +period_ns=$$period) \
	            < /dev/null; \
	        status=$$?; count=$$((count + 1)); \
	        if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ]; then \
	            verdict=pass; passed=$$((passed + 1)); else verdict=FAIL; fi; \
	        echo "bench-size: $$name: $$verdict in $$(( $$(date +%s) - start )) s"; \
	        grep -h -m 2 -E "^BENCH FAIL|ERROR" $$log | cut -c1-240 | sed 's/^/bench-size:   /'; \
	    done < $(BENCH_SIZE_DIR)/runs.txt; \
	    echo "bench-size: PREFIXES=$(PREFIXES): $$passed of $$count runs passed in $$(( $$(date +%s) - begin )) s"; \
	    test $$passed -eq $$count
