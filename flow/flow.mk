# Layout stages

.PHONY: floorplan pdn scan gplace stitch dplace repair ir ir-map grid-share check-floorplan picture

# The layout hooks hold the place-and-route tool's own commands and options
LAYOUT_HOOKS := tools/layout_hooks.tcl
PNR_ENV = DESIGN=$(TOP) LIMITS=signoff/$(TOP).limits.toml SOURCES_FILE=signoff/$(TOP).sources.toml \
    NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) PNR_DIR=$(PNR_DIR) FOOTPRINT=$(FOOTPRINT) \
    PATCH=$(PATCH_FILE) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
PNR_COMMON := flow/settings.tcl $(LAYOUT_HOOKS)
OPENROAD ?= openroad

# Run one layout script, keep its log, and show its summary lines
define run_layout
	@echo "layout: $(2)"
	@start=$$(date +%s); $(PNR_ENV) $(if $(3),$(3),$(PNR)) $(1) > $(PNR_DIR)/$(2).log 2>&1; status=$$?; \
	    grep -h -E "^[a-z_]+: " $(PNR_DIR)/$(2).log | cut -c1-160; \
	    if [ $$status -ne 0 ]; then grep -h -E "ERROR|^Error" $(PNR_DIR)/$(2).log | head -10; fi; \
	    echo "layout: $(2) took $$(( $$(date +%s) - start )) s"; exit $$status
endef

# Stage inputs
$(PNR_DIR)/1_floorplan.sha: private STAMP_WORDS = PREFIXES=$(PREFIXES)
$(PNR_DIR)/1_floorplan.sha: $(SYNTH_NETLIST) $(FUNC_SDC) $(STACK_LEF) flow/floorplan.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/2_pdn.sha: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/3_scan.sha: $(PNR_DIR)/2_pdn.odb flow/scan_swap.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/4_gplace.sha: $(PNR_DIR)/3_scan.odb $(FUNC_SDC) flow/global_place.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/5_stitch.sha: $(PNR_DIR)/4_gplace.odb flow/scan_stitch.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/6_dplace.sha: $(PNR_DIR)/5_stitch.odb $(FUNC_SDC) flow/detail_place.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/7_repair.sha: $(PNR_DIR)/6_dplace.odb $(FUNC_SDC) flow/repair.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

# Stages, each writing its database and DEF
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha
	$(call run_layout,flow/floorplan.tcl,1_floorplan)
$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sha
	$(call run_layout,flow/pdn.tcl,2_pdn)
$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/3_scan.sha
	$(call run_layout,flow/scan_swap.tcl,3_scan)
$(PNR_DIR)/4_gplace.odb: $(PNR_DIR)/4_gplace.sha
	$(call run_layout,flow/global_place.tcl,4_gplace)
$(PNR_DIR)/5_stitch.odb: $(PNR_DIR)/5_stitch.sha
	$(call run_layout,flow/scan_stitch.tcl,5_stitch)
$(PNR_DIR)/6_dplace.odb: $(PNR_DIR)/6_dplace.sha
	$(call run_layout,flow/detail_place.tcl,6_dplace)
$(PNR_DIR)/7_repair.odb: $(PNR_DIR)/7_repair.sha
	$(call run_layout,flow/repair.tcl,7_repair)

$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan: $(PNR_DIR)/3_scan.odb
gplace: $(PNR_DIR)/4_gplace.odb
stitch: $(PNR_DIR)/5_stitch.odb
dplace: $(PNR_DIR)/6_dplace.odb
repair: $(PNR_DIR)/7_repair.odb

# Checks and reports on the placed design
IR_STAGE ?= 7_repair
CHECK_DB ?= $(PNR_DIR)/5_stitch.odb
GRID_DB ?= $(PNR_DIR)/2_pdn.odb
PICTURE_DEF ?= $(PNR_DIR)/7_repair.def
PICTURE_PNG ?= $(PNR_DIR)/$(TOP).png
PICTURE_LAYERS ?=

# Static IR drop
# Solve the drop in the open solver that sign-off runs, so that the flow's
# figure can be set against sign-off's. Power and drop are found in two
# sessions on the stage's DEF.
IR_ACTIVITY ?=
export IR_ACTIVITY

ir: $(PNR_DIR)/$(IR_STAGE).odb
	$(call run_layout,flow/ir_power.tcl,ir_power,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS))
	$(call run_layout,flow/ir.tcl,ir,$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS))

# Drop maps of a sign-off run's IR check, one picture for each supply
IR_RUN ?= I1
IR_RUN_DIR ?= $(BUILD)/signoff-i1
IR_MAP_DIR ?= runs

ir-map: $(PNR_DIR)/final.def
	@for net in VDD VSS; do \
	    supply=$$( [ $$net = VDD ] && echo 0.7 || echo 0 ); \
	    $(PYTHON_EXE) scripts/ir_map.py --voltage $(IR_RUN_DIR)/ir/$$net.voltage.csv --net $$net \
	        --supply $$supply --volts 0.7 --def $(PNR_DIR)/final.def $(addprefix --lef ,$(MACRO_LEFS)) \
	        --run $(IR_RUN) --out $(IR_MAP_DIR)/ir_$(IR_RUN)_$$net.png || exit 1; \
	done

# Grid share of the upper tracks
grid-share: $(GRID_DB)
	$(call run_layout,scripts/grid_share.tcl,grid_share)

# Floorplan check
check-floorplan: $(CHECK_DB)
	$(call run_layout,scripts/check_floorplan.tcl,check_floorplan)

# Picture of a stage
picture: $(PICTURE_DEF)
	@PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_LAYERS="$(PICTURE_LAYERS)" \
	    PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_AREA="$(PICTURE_AREA)" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/picture.log; exit 1; }
	@echo "picture: $(PICTURE_PNG)"

export IR_STAGE CHECK_DB GRID_DB

# Stages after placement

.PHONY: cts groute droute fill eco final gds views update-views figures view-check check-layers clock-report power-sources

# The final layout is release 1.0's routed layout with the functional patch
# and a timing ECO, both routed inside release 1.0's abstract
# (flow/release.mk, runs P14 and E14). FINAL_STAGE = 12_eco takes this
# tree's own full layout instead (run L1).
FINAL_STAGE ?= 14_patch_eco
export FINAL_STAGE

# Routing blockages outside the handed-off abstract's obstructions
# With ROUTE_IN_ABSTRACT = 1, global routing blocks every part of M2 to M6
# outside the released abstract's obstructions, and all of M7 but the grid.
# Run G1 showed that a new placement does not route so (see the run record
# Release 1.1), so the release flow leaves it off.
ROUTE_IN_ABSTRACT ?= 0
FOOTPRINT := $(if $(filter 1,$(ROUTE_IN_ABSTRACT)),$(PNR_DIR)/footprint.txt)

# Stage inputs
$(PNR_DIR)/8_cts.sha: $(PNR_DIR)/7_repair.odb $(FUNC_SDC) $(SHIFT_SDC) flow/cts.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/9_groute.sha: $(PNR_DIR)/8_cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/global_route.tcl $(PNR_COMMON) \
    $(FOOTPRINT) FORCE
	$(stamp_inputs)
$(PNR_DIR)/10_droute.sha: $(PNR_DIR)/9_groute.odb $(FUNC_SDC) $(SHIFT_SDC) flow/detail_route.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/11_fill.sha: $(PNR_DIR)/10_droute.odb flow/fill.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/12_eco.sha: $(PNR_DIR)/11_fill.odb $(FUNC_SDC) $(SHIFT_SDC) flow/eco.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)
$(PNR_DIR)/final.sha: private STAMP_WORDS = FINAL_STAGE=$(FINAL_STAGE)
$(PNR_DIR)/final.sha: $(PNR_DIR)/$(FINAL_STAGE).odb $(FUNC_SDC) $(SHIFT_SDC) flow/final.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

# Stages
$(PNR_DIR)/8_cts.odb: $(PNR_DIR)/8_cts.sha
	$(call run_layout,flow/cts.tcl,8_cts)
$(PNR_DIR)/9_groute.odb: $(PNR_DIR)/9_groute.sha
	$(call run_layout,flow/global_route.tcl,9_groute)
$(PNR_DIR)/10_droute.odb: $(PNR_DIR)/10_droute.sha
	$(call run_layout,flow/detail_route.tcl,10_droute)
$(PNR_DIR)/11_fill.odb: $(PNR_DIR)/11_fill.sha
	$(call run_layout,flow/fill.tcl,11_fill)
$(PNR_DIR)/12_eco.odb: $(PNR_DIR)/12_eco.sha
	$(call run_layout,flow/eco.tcl,12_eco)
$(PNR_DIR)/final.odb: $(PNR_DIR)/final.sha
	$(call run_layout,flow/final.tcl,final)

$(PNR_DIR)/final.v $(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb ;

cts: $(PNR_DIR)/8_cts.odb
groute: $(PNR_DIR)/9_groute.odb
droute: $(PNR_DIR)/10_droute.odb
fill: $(PNR_DIR)/11_fill.odb
eco: $(PNR_DIR)/12_eco.odb
final: $(PNR_DIR)/final.odb

# GDS on the reduced stack, with the kit's cells
# The kit has no layout for the memories, which stay empty black boxes.
GDS_DIR := $(BUILD)/gds
LAYOUT_GDS := $(GDS_DIR)/$(TOP).gds
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
LAYOUT_LEFS := $(STACK_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(GDS_DIR)/inputs.sha: $(PNR_DIR)/final.def $(LAYOUT_LEFS) $(CELL_GDS) scripts/merge_gds.py FORCE
	$(stamp_inputs)

$(LAYOUT_GDS): $(GDS_DIR)/inputs.sha
	@echo "gds: $@"
	@start=$$(date +%s); $(PYTHON_EXE) scripts/merge_gds.py --def $(PNR_DIR)/final.def --lyt $(KLAYOUT_TECH) \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(addprefix --gds ,$(CELL_GDS)) $(addprefix --allow-empty ,$(MACROS)) \
	    --out $@ > $(GDS_DIR)/merge_gds.log 2>&1; status=$$?; \
	    grep -h "^merge_gds: " $(GDS_DIR)/merge_gds.log; \
	    echo "gds: took $$(( $$(date +%s) - start )) s"; exit $$status

gds: $(LAYOUT_GDS)

# Layer and track check of the final GDS, DEF and LEF abstract
CHECK_GDS ?= $(LAYOUT_GDS)
CHECK_DEF ?= $(PNR_DIR)/final.def
CHECK_LEF ?= $(BUILD)/views/$(TOP).lef

# CHECK_ABSTRACT_ONLY = 1 checks the abstract alone, with the DEF's tracks
# and straps, and reads no GDS.
CHECK_ABSTRACT_ONLY ?= 0
CHECK_LAYOUT_ARGS := $(if $(filter 1,$(CHECK_ABSTRACT_ONLY)),--skip-def,--gds $(CHECK_GDS))

check-layers: $(if $(filter 1,$(CHECK_ABSTRACT_ONLY)),,$(CHECK_GDS)) $(CHECK_DEF) $(CHECK_LEF)
	@$(PYTHON_EXE) scripts/check_layers.py $(CHECK_LAYOUT_ARGS) --def $(CHECK_DEF) --lyt $(KLAYOUT_TECH) \
	    --kit-lef $(KIT_TECH_LEF) $(addprefix --lef ,$(LAYOUT_LEFS)) --top-layer M7 --reserved-period 3 \
	    --abstract $(CHECK_LEF) --supply VDD --supply VSS --pin-layer M4 --pin-clearance 0.072

# Hand-off views
# Each corner gets sessions of its own, since with several corners loaded
# every timing model would get the slow corner's clock-to-output. The
# budget sessions come first, because the model is written from their
# constraints.
VIEW_DIR := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_STEPS := $(addprefix budgets:,$(VIEW_MODES)) $(addprefix model:,$(VIEW_MODES))
COMMITTED_VIEWS := views/$(TOP).lef $(foreach corner,ss tt ff,views/$(TOP)_$(corner).lib views/$(TOP)_shift_$(corner).lib)

# Abstract checks of the views
# The layout's own shapes, written without bloat, must lie under the
# abstract's obstructions or pins on every routing layer. lpm's abstract is
# also held to release 1.0's, whose outline and pins it keeps; the change of
# its obstructions is listed.
ABSTRACT_LAYERS := M1 M2 M3 M4 M5 M6 M7
ABSTRACT_DRAWN := $(VIEW_DIR)/$(TOP).drawn.lef
ABSTRACT_REFERENCE := $(if $(filter lpm,$(TOP)),$(RELEASE_DIR)/lpm.lef)

$(VIEW_DIR)/inputs.sha: $(PNR_DIR)/final.odb $(PNR_DIR)/final.spef $(PNR_DIR)/final.v $(FUNC_SDC) $(SHIFT_SDC) \
    flow/views.tcl flow/abstract.tcl scripts/port_timing.tcl scripts/abstract_check.py $(PNR_COMMON) \
    $(ABSTRACT_REFERENCE) FORCE
	$(stamp_inputs)

$(VIEW_DIR)/$(TOP).lef: $(VIEW_DIR)/inputs.sha
	@for corner in $(VIEW_CORNERS); do for step in $(VIEW_STEPS); do \
	    mode=$${step#*:}; step=$${step%%:*}; log=$(VIEW_DIR)/views_$${step}_$${mode}_$$corner.log; \
	    echo "layout: views, $$step of $$mode at $$corner"; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_STEP=$$step VIEW_DIR=$(VIEW_DIR) \
	        $(PNR_ENV) $(PNR) flow/views.tcl > $$log 2>&1; status=$$?; grep -h -E "^[a-z_]+: " $$log | cut -c1-160; \
	    if [ $$status -ne 0 ]; then grep -h -E "ERROR|^Error" $$log | head -10; rm -f $@; exit $$status; fi; \
	done; done
	@$(PYTHON_EXE) scripts/abstract_check.py --macro $(TOP) --supply VDD --supply VSS --drawn $(ABSTRACT_DRAWN) \
	    $(addprefix --layer ,$(ABSTRACT_LAYERS)) --obstructions list $(ABSTRACT_REFERENCE) $@ \
	    > $(VIEW_DIR)/abstract_check.log 2>&1; \
	    status=$$?; grep -v -E "not judged|outside the obstructions at|obstruction: (removed|added) " $(VIEW_DIR)/abstract_check.log; \
	    if [ $$status -ne 0 ]; then rm -f $@; echo "views: the abstract fails its check"; exit 1; fi

views: gds $(VIEW_DIR)/$(TOP).lef

# Copy the LEF abstract and the timing models to their committed place
update-views: $(VIEW_DIR)/$(TOP).lef
	@mkdir -p views
	@for file in $(COMMITTED_VIEWS); do cp $(VIEW_DIR)/$$(basename $$file) $$file; echo "views: updated $$file"; done

# Output transitions of the committed models at the budgets' load and four times it
.PHONY: output-transitions
output-transitions:
	$(PYTHON_EXE) scripts/output_transitions.py --load 10 --load 40 --title "Output transitions of $(TOP)" \
	    $(foreach corner,ss tt ff,--corner $(shell echo $(corner) | tr a-z A-Z) views/$(TOP)_$(corner).lib) \
	    --out doc/$(TOP)_output_transitions.rst

# Layout figures for the integration notes and the specification
# The clock and budget figures come from the logs of the views.
FIGURES_LOG := $(VIEW_DIR)/figures.log

figures: $(VIEW_DIR)/$(TOP).lef
	@echo "layout: figures"
	@$(PNR_ENV) $(PNR) scripts/layout_figures.tcl > $(FIGURES_LOG) 2>&1 \
	    || { grep -h -E "ERROR|^Error" $(FIGURES_LOG) | head -10; exit 1; }
	@$(PYTHON_EXE) scripts/routing_use.py --def $(PNR_DIR)/final.def --tech-lef $(STACK_LEF) \
	    --macro-lef $(PLATFORM)/lef/fakeram7_256x256.lef --macro fakeram7_256x256 \
	    --layer M5 --layer M6 --layer M7 >> $(FIGURES_LOG) 2>&1 || { tail -3 $(FIGURES_LOG); exit 1; }
	@grep -h -E "^views: .* (insertion|budgets count)" $(VIEW_DIR)/views_budgets_*.log >> $(FIGURES_LOG)
	@grep -h -E "^(figures|routing_use|views): " $(FIGURES_LOG) | grep -v -E "done in|^figures: macro"

# Timing models against flat timing
# Each corner is timed flat under the hand-off constraints, which must
# agree with the block's own at every port, then flat and through its
# model under the same constraints without port drivers, in the functional
# and then the shift mode. VIEW_CHECK_MODEL and VIEW_CHECK_SHIFT_MODEL put
# another model in place of a single corner's, to see the check fail.
VIEW_CHECK_DIR := $(BUILD)/view-check
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEW_CHECK_MODEL ?=
VIEW_CHECK_SHIFT_MODEL ?=
VIEW_TOLERANCE_PS := 5.0
HANDOFF_TOLERANCE_PS := 0.5

# Run one timing session of the view check
# Arguments: corner, side, constraints, record, model
define view_check_session
	VIEW_CORNER=$(1) CHECK_SIDE=$(2) CHECK_SDC=$(3) CHECK_RECORD=$(4) CHECK_MODEL=$(5) VIEW_DIR=$(VIEW_DIR) \
	    $(PNR_ENV) $(PNR) scripts/view_check.tcl > $(4:.tsv=.log) 2>&1 \
	    || { grep -h -E "ERROR|^Error" $(4:.tsv=.log) | head -5; echo "view_check: $(1) $(2) did not run"; exit 1; }; \
	grep -h "^view_check: " $(4:.tsv=.log) | grep -v "done in"
endef

view-check:
	$(call need_file,view_check,$(VIEW_DIR)/$(TOP).lef)
	@rm -rf $(VIEW_CHECK_DIR); mkdir -p $(VIEW_CHECK_DIR); status=0; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	    name=$$(echo $$corner | tr A-Z a-z); record=$(VIEW_CHECK_DIR)/ports_$$name; \
	    model=$(if $(VIEW_CHECK_MODEL),$(VIEW_CHECK_MODEL),$(VIEW_DIR)/$(TOP)_$$name.lib); \
	    echo "view_check: $$corner: model $$model"; \
	    for mode in $(VIEW_MODES); do \
	        $(call view_check_session,$$corner,flat,$(VIEW_DIR)/$(TOP)_$${mode}_$$name.sdc,$${record}_$${mode}_handoff.tsv,$$model); \
	        $(PYTHON_EXE) scripts/compare_port_timing.py --label "$$corner $$mode" --slack-only \
	            --tolerance $(HANDOFF_TOLERANCE_PS) --reference $(VIEW_DIR)/ports_$${mode}_$${name}_block.tsv \
	            --candidate $${record}_$${mode}_handoff.tsv --table $(VIEW_CHECK_DIR)/handoff.txt \
	            > $${record}_$${mode}_handoff.txt; result=$$?; \
	        grep -h -E "misses|miss:" $${record}_$${mode}_handoff.txt; [ $$result -eq 0 ] || status=1; \
	    done; \
	    $(call view_check_session,$$corner,flat,$(VIEW_DIR)/model_$$name.sdc,$${record}_flat.tsv,$$model); \
	    $(call view_check_session,$$corner,model,$(VIEW_DIR)/model_$$name.sdc,$${record}_model.tsv,$$model); \
	    $(PYTHON_EXE) scripts/compare_port_timing.py --label $$corner --tolerance $(VIEW_TOLERANCE_PS) \
	        --reference $${record}_flat.tsv --candidate $${record}_model.tsv --table $(VIEW_CHECK_DIR)/model.txt \
	        || status=1; \
	    model=$(if $(VIEW_CHECK_SHIFT_MODEL),$(VIEW_CHECK_SHIFT_MODEL),$(VIEW_DIR)/$(TOP)_shift_$$name.lib); \
	    echo "view_check: $$corner shift: model $$model"; \
	    $(call view_check_session,$$corner,flat,$(VIEW_DIR)/model_shift_$$name.sdc,$${record}_shift_flat.tsv,$$model); \
	    $(call view_check_session,$$corner,model,$(VIEW_DIR)/model_shift_$$name.sdc,$${record}_shift_model.tsv,$$model); \
	    $(PYTHON_EXE) scripts/compare_port_timing.py --label "$$corner shift" --tolerance $(VIEW_TOLERANCE_PS) \
	        --reference $${record}_shift_flat.tsv --candidate $${record}_shift_model.tsv \
	        --table $(VIEW_CHECK_DIR)/model_shift.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "view_check: FAIL"; exit 1; fi; echo "view_check: PASS"

# Clock figures of a stage, and the sign-off feed points of the final grid
CLOCK_STAGE ?= final
export CLOCK_STAGE

clock-report: $(PNR_DIR)/$(CLOCK_STAGE).odb
	$(call run_layout,scripts/clock_report.tcl,clock_report)

signoff/$(TOP).sources.toml: $(PNR_DIR)/final.odb scripts/power_sources.tcl
	$(call run_layout,scripts/power_sources.tcl,power_sources)

power-sources: signoff/$(TOP).sources.toml

# Own checks of the routed block

.PHONY: scan-shift xcheck vt-share check-outputs

# No check names the final files as prerequisites, so none of them can start
# a layout stage. Each one stops where its input is missing.
OWN_CHECKS := $(BUILD)/own-checks
CELL_MODELS := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)
MACRO_MODELS := $(sort $(wildcard models/*.sv))
SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_REFERENCE ?= $(SCAN_NETLIST)
SCAN_SEED ?= 1
XCHECK_NETLIST ?= $(PNR_DIR)/final.v
VT_DATABASE ?= $(PNR_DIR)/final.odb

# Stop a check on a missing input
define need_file
	@test -f $(2) || { echo "$(1): $(2) is missing"; echo "$(1): FAIL"; exit 1; }
endef

# Write the flavor twins of a netlist's cells
define flavor_twins
	@$(PYTHON_EXE) tests/gate/flavor_twins.py $(addprefix --model ,$(CELL_MODELS)) --out $(2) $(3) \
	    || { echo "$(1): FAIL"; exit 1; }
endef

# Scan shift on the netlist
# The chains are traced in SCAN_REFERENCE, which is the netlist under test
# unless set to another, such as the routed netlist beside a copy of it.
SCAN_RUN := $(OWN_CHECKS)/scan
SCAN_MODELS = $(CELL_MODELS) $(SCAN_RUN)/flavor_twins.v
SCAN_SOURCES = $(SIM_NETLIST_FLAGS) $(LEVEL_DEFINES) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/lpm_scan_tb.sv

scan-shift:
	$(call need_file,scan_shift,$(SCAN_NETLIST))
	$(call need_file,scan_shift,$(SCAN_REFERENCE))
	@echo "scan_shift: $(SCAN_NETLIST), chains traced in $(SCAN_REFERENCE)"
	@mkdir -p $(SCAN_RUN)
	@$(PYTHON_EXE) tests/scan/scan_chains.py --out $(SCAN_RUN)/scan_chains.svh $(SCAN_REFERENCE) \
	    || { echo "scan_shift: FAIL"; exit 1; }
	$(call flavor_twins,scan_shift,$(SCAN_RUN)/flavor_twins.v,$(SCAN_NETLIST))
	@echo "scan_shift: shifting every chain with scan_mode and scan_en at 1"
	@start=$$(date +%s); \
	    $(call simulate,lpm_scan_tb,$(SCAN_RUN)/scan_shift.log,$(SCAN_MODELS),$(SCAN_RUN),$(SCAN_SOURCES),+seed=$(SCAN_SEED)); \
	    status=$$?; grep -h "^lpm_scan_tb: " $(SCAN_RUN)/scan_shift.log; \
	    echo "scan_shift: simulation took $$(( $$(date +%s) - start )) s, log in $(SCAN_RUN)/scan_shift.log"; \
	    if [ $$status -ne 0 ] || ! grep -q "^lpm_scan_tb: PASS" $(SCAN_RUN)/scan_shift.log; then \
	        echo "scan_shift: FAIL"; exit 1; fi; \
	    echo "scan_shift: PASS"

# Reset test in four-state simulation
XCHECK_RUN := $(OWN_CHECKS)/xcheck
XCHECK_BENCH := tb/lpm_ref_pkg.sv tb/lpm_tb.sv tests/xcheck/lpm_xcheck.sv

# Run the reset test on one view
# Arguments: view, cell model files, design sources. The verdict is kept in
# a file, so that a failed view does not stop the next.
define xcheck_view
	@echo "xcheck: $(1): reset test"
	@start=$$(date +%s); \
	    $(call simulate,lpm_xcheck,$(XCHECK_RUN)/$(1).log,$(2),,$(LEVEL_DEFINES) $(3) $(XCHECK_BENCH),+test=reset); status=$$?; \
	    grep -h -E "^lpm_xcheck: |^BENCH " $(XCHECK_RUN)/$(1).log | sed -e 's/^lpm_xcheck: //' -e 's/^BENCH /bench /' \
	        -e 's/^/xcheck: $(1): /'; \
	    if [ $$status -eq 0 ] && grep -q "^lpm_xcheck: PASS" $(XCHECK_RUN)/$(1).log; then verdict=pass; \
	        else verdict=FAIL; fi; \
	    echo "xcheck: $(1): $$verdict in $$(( $$(date +%s) - start )) s, log in $(XCHECK_RUN)/$(1).log"; \
	    echo "$(1) $$verdict" >> $(XCHECK_RUN)/verdicts
endef

xcheck:
	$(call need_file,xcheck,$(XCHECK_NETLIST))
	@echo "xcheck: reset test from an unknown state on the RTL and on $(XCHECK_NETLIST)"
	@mkdir -p $(XCHECK_RUN)
	@rm -f $(XCHECK_RUN)/verdicts
	$(call flavor_twins,xcheck,$(XCHECK_RUN)/flavor_twins.v,$(XCHECK_NETLIST))
	$(call xcheck_view,rtl,$(CELL_MODELS),$(RTL) $(MACRO_MODELS))
	$(call xcheck_view,netlist,$(CELL_MODELS) $(XCHECK_RUN)/flavor_twins.v,\
	    $(SIM_NETLIST_FLAGS) $(MACRO_MODELS) $(XCHECK_NETLIST))
	@if grep -q FAIL $(XCHECK_RUN)/verdicts; then echo "xcheck: FAIL"; exit 1; fi; echo "xcheck: PASS"

# Threshold flavor share
# The limit is SLVT_LIMIT_PERCENT in the environment, 25 by default.
vt-share:
	$(call need_file,vt_share,$(VT_DATABASE))
	@mkdir -p $(OWN_CHECKS)
	@echo "layout: vt_share"
	@start=$$(date +%s); \
	    VT_DATABASE=$(VT_DATABASE) $(PNR_ENV) $(PNR) scripts/vt_share.tcl > $(OWN_CHECKS)/vt_share.log 2>&1; \
	    status=$$?; \
	    grep -h -E "^[a-z_]+: " $(OWN_CHECKS)/vt_share.log | cut -c1-160; \
	    if [ $$status -ne 0 ]; then grep -h -E "ERROR|^Error" $(OWN_CHECKS)/vt_share.log | head -10; \
	        grep -q "^vt_share: FAIL" $(OWN_CHECKS)/vt_share.log || echo "vt_share: FAIL"; fi; \
	    echo "layout: vt_share took $$(( $$(date +%s) - start )) s"; exit $$status

# Output drivers
# Each output must be driven by one buffer placed by its pin.
OUTPUTS_DB ?= $(PNR_DIR)/final.odb

check-outputs:
	$(call need_file,check_outputs,$(OUTPUTS_DB))
	@mkdir -p $(OWN_CHECKS)
	@OUTPUTS_DB=$(OUTPUTS_DB) $(PNR_ENV) $(PNR) scripts/check_outputs.tcl > $(OWN_CHECKS)/check_outputs.log 2>&1; \
	    status=$$?; grep -h -E "^check_outputs: " $(OWN_CHECKS)/check_outputs.log | cut -c1-200; \
	    if [ $$status -ne 0 ]; then grep -q "^check_outputs: FAIL" $(OWN_CHECKS)/check_outputs.log || echo "check_outputs: FAIL"; fi; \
	    exit $$status

# Level-two count paths of the routed block at SS
.PHONY: count-paths
count-paths: $(PNR_DIR)/final.odb
	@mkdir -p $(BUILD)/reports
	@$(PNR_ENV) $(PNR) scripts/count_paths.tcl > $(BUILD)/reports/count_paths.log 2>&1 \
	    || { grep -h -E "ERROR|^Error" $(BUILD)/reports/count_paths.log | head -10; exit 1; }
	@grep -h -E "^count_paths: " $(BUILD)/reports/count_paths.log
