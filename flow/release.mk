# Hand-off views against the release

.PHONY: abstract-check arc-compare

# Take committed views out of the release commit into RELEASE_DIR
# Arguments: check name, committed files
define release_views
	@git rev-parse -q --verify "$(RELEASE_COMMIT)^{commit}" > /dev/null || { \
	    echo "$(1): release commit $(RELEASE_COMMIT) is not in this clone (a shallow clone lacks it), set RELEASE_COMMIT or fetch the history"; \
	    echo "$(1): FAIL"; exit 1; }
	@mkdir -p $(RELEASE_DIR)
	@for file in $(2); do \
	    copy=$(RELEASE_DIR)/$$(basename $$file); \
	    git show "$(RELEASE_COMMIT):$$file" > $$copy.new \
	        || { rm -f $$copy.new; echo "$(1): $$file is not in $(RELEASE_COMMIT)"; echo "$(1): FAIL"; exit 1; }; \
	    mv $$copy.new $$copy; \
	done
endef

# Abstract against the released one
# Any change of a pin, supply pin, site or macro outline fails. Release 1.3
# closes M1 to M6 and the owned M7 tracks, so the obstructions are listed by
# layer and not judged here; the layer check judges them.
ABSTRACT_LEF ?= views/lpm.lef

abstract-check:
	$(call need_file,abstract_check,$(ABSTRACT_LEF))
	$(if $(ABSTRACT_DRAWN),$(call need_file,abstract_check,$(ABSTRACT_DRAWN)))
	$(call release_views,abstract_check,views/lpm.lef)
	@$(PYTHON_EXE) scripts/abstract_check.py --macro $(TOP) --supply VDD --supply VSS --obstructions list \
	    $(if $(ABSTRACT_DRAWN),--drawn $(ABSTRACT_DRAWN) $(addprefix --layer ,$(ABSTRACT_LAYERS))) \
	    $(RELEASE_DIR)/lpm.lef $(ABSTRACT_LEF)

# The released abstract, which a patched layout hands off again
$(RELEASE_DIR)/lpm.lef:
	$(call release_views,views,views/lpm.lef)

# Timing arcs against the released models
# The table lists what moved, and only a model that cannot be read fails.
# Release 1.0 has no shift models, so only the functional ones are compared.
ARC_MODEL_DIR ?= views
ARC_THRESHOLD_PS ?= 1
ARC_CAPACITANCE_FF ?= 0.01
ARC_TABLE ?= build/arc_compare/arc_compare.rst

arc-compare:
	$(call release_views,arc_compare,$(filter-out views/$(TOP)_shift_%,$(filter %.lib,$(COMMITTED_VIEWS))))
	@mkdir -p $(dir $(ARC_TABLE)); rm -f $(ARC_TABLE)
	@corners=; for corner in $(VIEW_CORNERS); do name=$$(echo $$corner | tr A-Z a-z); \
	    corners="$$corners --corner $$corner $(RELEASE_DIR)/lpm_$$name.lib $(ARC_MODEL_DIR)/lpm_$$name.lib"; done; \
	$(PYTHON_EXE) scripts/arc_compare.py --cell $(TOP) --threshold $(ARC_THRESHOLD_PS) \
	    --capacitance-threshold $(ARC_CAPACITANCE_FF) --reference-label "release commit $(RELEASE_COMMIT)" \
	    --candidate-label "the models in $(ARC_MODEL_DIR)" --table $(ARC_TABLE) $$corners

# Routing blockages outside the released abstract's obstructions
$(PNR_DIR)/footprint.txt: scripts/abstract_footprint.py
	$(call release_views,footprint,views/lpm.lef)
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/abstract_footprint.py --macro $(TOP) $(foreach layer,M2 M3 M4 M5 M6,--layer $(layer)) \
	    --closed M7 $(RELEASE_DIR)/lpm.lef $@

# Released layout, rebuilt from its commit
# Release 1.1 patches the routed database of release 1.0, which that commit's
# flow rebuilds the same from a clean tree. The settings that this flow
# exports are taken off, so that the release tree runs its own defaults.
RELEASE_TREE = build/release-tree/$(RELEASE_COMMIT)
RELEASED_LAYOUT = $(RELEASE_TREE)/build/pnr/final.odb

$(RELEASED_LAYOUT):
	@git rev-parse -q --verify "$(RELEASE_COMMIT)^{commit}" > /dev/null || { \
	    echo "release-tree: release commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	@rm -rf $(RELEASE_TREE)
	@mkdir -p $(RELEASE_TREE)
	@git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE)
	@echo "release-tree: building the layout of $(RELEASE_COMMIT) in $(RELEASE_TREE)"
	@env -u FINAL_STAGE -u IR_STAGE -u CHECK_DB -u GRID_DB -u IR_ACTIVITY -u MAKEFLAGS -u MAKELEVEL \
	    $(MAKE) --no-print-directory -C $(RELEASE_TREE) final THREADS=$(THREADS) > $(RELEASE_TREE).log 2>&1 \
	    || { tail -20 $(RELEASE_TREE).log; exit 1; }
	@grep -h -E "^final: " $(RELEASE_TREE).log

$(PNR_DIR)/12_released.odb: $(RELEASED_LAYOUT)
	@mkdir -p $(@D)
	@for kind in odb def spef v; do cp $(RELEASE_TREE)/build/pnr/final.$$kind $(PNR_DIR)/12_released.$$kind; done
	@echo "released: copied the routed layout of $(RELEASE_COMMIT) to $(PNR_DIR)/12_released"

# Functional patch
# The cone ends whose logic the synthesis of this RTL changed are found by
# proving each against the release's synthesis, and the patch copies the
# changed cones onto the released layout. Whatever the proof leaves open is
# patched too, so a weak proof costs cells but no function.
PATCH_DIR := build/patch
PATCH_FILE := $(PATCH_DIR)/patch.tcl
PATCH_PARTS ?= 6
PATCH_LIBS = $(foreach group,INVBUF SIMPLE AO OA,$(foreach vt,RVT LVT SLVT,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
PATCH_LEFS = $(CELL_LEFS) $(MACRO_LEFS)

$(PATCH_DIR)/inputs.sha: $(SYNTH_NETLIST) $(RELEASED_LAYOUT) scripts/eco_patch.py FORCE
	$(stamp_inputs)

$(PATCH_FILE): $(PATCH_DIR)/inputs.sha
	@rm -rf $(PATCH_DIR)/compare $(PATCH_DIR)/lib $@
	@mkdir -p $(PATCH_DIR)/compare $(PATCH_DIR)/lib
	@for lib in $(PATCH_LIBS); do zcat $$lib > $(PATCH_DIR)/lib/$$(basename $$lib .gz); done
	@$(PYTHON_EXE) scripts/eco_patch.py --released $(RELEASE_TREE)/build/synth/lpm.v --changed $(SYNTH_NETLIST) \
	    $(addprefix --lef ,$(PATCH_LEFS)) --cut $(PATCH_DIR)/compare --parts $(PATCH_PARTS)
	@for part in $$(seq 0 $$(($(PATCH_PARTS) - 1))); do \
	    { for lib in $(PATCH_DIR)/lib/*.lib; do echo "read_liberty -ignore_miss_func $$lib"; done; \
	      echo "read_verilog $(PATCH_DIR)/compare/released_$$part.v"; \
	      echo "read_verilog $(PATCH_DIR)/compare/changed_$$part.v"; \
	      echo "hierarchy -check; flatten; opt_clean"; \
	      echo "equiv_make released changed equiv; hierarchy -top equiv"; \
	      echo "equiv_simple; tee -o $(PATCH_DIR)/compare/unproven_$$part.txt equiv_status"; \
	    } > $(PATCH_DIR)/compare/compare_$$part.ys; \
	    yosys -q -l $(PATCH_DIR)/compare/compare_$$part.log $(PATCH_DIR)/compare/compare_$$part.ys > /dev/null 2>&1 & \
	done; wait; \
	for part in $$(seq 0 $$(($(PATCH_PARTS) - 1))); do \
	    grep -q -E "^Found (a total of )?[0-9]+ unproven|successfully proven" $(PATCH_DIR)/compare/unproven_$$part.txt 2>/dev/null \
	        || { echo "patch: cone comparison $$part ended without a status, see $(PATCH_DIR)/compare"; exit 1; }; \
	done
	@cat $(PATCH_DIR)/compare/unproven_*.txt > $(PATCH_DIR)/unproven.txt
	@$(PYTHON_EXE) scripts/eco_patch.py --released $(RELEASE_TREE)/build/synth/lpm.v --changed $(SYNTH_NETLIST) \
	    --layout $(RELEASE_TREE)/build/pnr/final.v $(addprefix --lef ,$(PATCH_LEFS)) \
	    --unproven $(PATCH_DIR)/unproven.txt $@

# Blockages that keep the patch's wires under the released obstructions
# The pins' shapes, which are not obstructions, stay free too (--pins): with
# the strip that holds them left open, port nets kept wire outside them
# through every containment round (run P12). The obstructions' edges lie on the released wires' edges, and
# those wires need their spacing, corner spacing and line-end keep-out to a
# blockage (run P4, with blockages on the edges, began with 37,754 spacing
# violations). So the blockages are the obstructions grown by the margins
# below (x then y; M2, M4 and M6 run along x, the others along y). Across
# the tracks a margin passes the layer's spacing and corner spacing and stays
# under one pitch, so that no new wire fits beside a wire on the edge; on M7,
# whose obstructions are the wires one by one, it stays under 0.048 um, so
# that a free track between two wires stays blocked. Along the tracks it
# passes the line-end keep-out (0.031 um on M2 and M3, 0.048 um above),
# which run P5 broke at 300 line ends. Without the margins across y the
# route began with 1,582 violations (run P11). A new wire can still end
# inside a margin (run P8 left 82 such pieces), so the stage then routes
# again each net with wire outside the obstructions, with blockages around
# the pieces (contain_in_footprint). Blocking beside the wires that stay,
# and not beside every obstruction, left no room on the tracks that the
# patch freed (run P9, 719 violations).
PATCH_FOOTPRINT := $(PATCH_DIR)/footprint.txt
PATCH_GROW := M2:0.040,0.028 M3:0.028,0.040 M4:0.056,0.040 M5:0.040,0.056 M6:0.062,0.056 M7:0.044,0.062
PATCH_FOOTPRINT_ARGS := $(foreach layer,M2 M3 M4 M5 M6 M7,--layer $(layer)) $(addprefix --grow ,$(PATCH_GROW)) \
    --pins
PATCH_FOOTPRINT_ENV = FOOTPRINT_ABSTRACT=$(RELEASE_DIR)/lpm.lef FOOTPRINT_ARGS="$(PATCH_FOOTPRINT_ARGS)" \
    PYTHON_EXE=$(PYTHON_EXE)

$(PATCH_FOOTPRINT): scripts/abstract_footprint.py flow/release.mk
	$(call release_views,footprint,views/lpm.lef)
	@mkdir -p $(@D)
	@$(PYTHON_EXE) scripts/abstract_footprint.py --macro $(TOP) $(PATCH_FOOTPRINT_ARGS) $(RELEASE_DIR)/lpm.lef $@

$(PNR_DIR)/13_patch.sha: $(PNR_DIR)/12_released.odb $(PATCH_FILE) $(PATCH_FOOTPRINT) scripts/abstract_footprint.py \
    $(FUNC_SDC) $(SHIFT_SDC) \
    flow/patch.tcl $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(PNR_DIR)/13_patch.odb: $(PNR_DIR)/13_patch.sha
	$(call run_layout,flow/patch.tcl,13_patch,FOOTPRINT=$(PATCH_FOOTPRINT) FOOTPRINT_DIR=$(PNR_DIR)/13_patch.footprint \
	    $(PATCH_FOOTPRINT_ENV) $(PNR))

patch: $(PNR_DIR)/13_patch.odb
.PHONY: patch

# Timing ECO on the routed patch, inside the same footprint
$(PNR_DIR)/14_patch_eco.sha: $(PNR_DIR)/13_patch.odb $(PATCH_FOOTPRINT) scripts/abstract_footprint.py $(FUNC_SDC) \
    $(SHIFT_SDC) flow/eco.tcl \
    $(PNR_COMMON) FORCE
	$(stamp_inputs)

$(PNR_DIR)/14_patch_eco.odb: $(PNR_DIR)/14_patch_eco.sha
	$(call run_layout,flow/eco.tcl,14_patch_eco,ECO_FROM=13_patch ECO_TO=14_patch_eco \
	    FOOTPRINT=$(PATCH_FOOTPRINT) FOOTPRINT_DIR=$(PNR_DIR)/14_patch_eco.footprint $(PATCH_FOOTPRINT_ENV) $(PNR))

patch-eco: $(PNR_DIR)/14_patch_eco.odb
.PHONY: patch-eco

# Die share that sampled DRC runs covered together
# The sign-off command checks a draw of the die's windows, about 10 um
# square, in each run: 888 (37 by 24) on lpm and 1,000 (40 by 25) on lpm36.
# DRC_RUNS names the runs' drc folders.
DRC_RUNS ?=
DRC_WINDOWS_lpm := --die 365.85 230.31 --windows 888 --grid 37 24
DRC_WINDOWS_lpm36 := --die 394.362 248.13 --windows 1000 --grid 40 25

.PHONY: drc-windows
drc-windows:
	@test -n "$(DRC_RUNS)" || { echo "drc_windows: FAIL, name the runs' drc folders in DRC_RUNS"; exit 1; }
	@$(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_$(TOP)) --x-layer 70 0 --y-layer 60 0 $(DRC_RUNS)
