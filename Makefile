# Suevite-LPM build

THREADS ?= 4

# Level
# lpm is the released block at 30 prefixes. lpm36 is the derivative at 36
# prefixes, whose top wraps lpm and whose results stand in build/lpm36.
LEVEL ?= lpm
LEVEL_TOPS := rtl/lpm36.sv
ifeq ($(LEVEL),lpm)
PREFIXES ?= 30
BUILD := build
DESIGN_FILE := design.json
else ifeq ($(LEVEL),lpm36)
PREFIXES := 36
BUILD := build/lpm36
DESIGN_FILE := designs/lpm36.json
FINAL_STAGE ?= 12_eco
else
$(error LEVEL is lpm or lpm36, not $(LEVEL))
endif

TOP := $(LEVEL)
RTL := rtl/lpm_pkg.sv $(filter-out rtl/lpm_pkg.sv $(LEVEL_TOPS),$(sort $(wildcard rtl/*.sv))) \
    $(filter rtl/$(TOP).sv,$(LEVEL_TOPS))
FUNC_SDC := constraints/lpm_func.sdc
SHIFT_SDC := constraints/lpm_shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

# Benches pick the design's top and size
LEVEL_DEFINES := +define+LPM_TOP=$(TOP) +define+LPM_PREFIXES=$(PREFIXES)

# Kit
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
KIT_TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
MACROS := fakeram_256x128 fakeram7_256x256 fakeram7_256x32
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Build results
STACK_LEF := build/stack/asap7_tech_m7.lef
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
PNR_DIR := $(BUILD)/pnr

# Release 1.0, whose routed layout and abstract release 1.1 keeps
RELEASE_COMMIT ?= e91b11a
RELEASE_DIR = build/release/$(RELEASE_COMMIT)

export PREFIXES THREADS LEVEL

.DEFAULT_GOAL := place
.PHONY: synth place ci-flow gate equiv early model bench ci signoff own-checks FORCE
FORCE:

# Record the content of a stage's inputs
# The stamp is rewritten only when that content changes, so a stage reruns
# after an edit but not after a fresh checkout, which gives every file a new
# date. STAMP_WORDS adds settings and tool versions to the record.
define stamp_inputs
	@mkdir -p $(@D)
	@{ echo "$(strip $(STAMP_WORDS))"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Reduced stack
build/stack/inputs.sha: $(KIT_TECH_LEF) scripts/reduced_stack.tcl FORCE
	$(stamp_inputs)

$(STACK_LEF): build/stack/inputs.sha
	tclsh scripts/reduced_stack.tcl $(KIT_TECH_LEF) $@

include tools/tools.mk
include flow/flow.mk
include flow/release.mk
include flow/trial.mk
include tests/negative/negative.mk

# Stages
synth: $(SYNTH_NETLIST)

place: repair

ci-flow: synth stitch gate

# Stop the flow on loose constraints, illegal macros or supply faults
gate: $(PNR_DIR)/5_stitch.odb
	$(call run_layout,flow/gate.tcl,gate)

equiv: $(EQ_DIR)/pass

# Constraints and taps of the last placed database
EARLY_DEF ?= $(PNR_DIR)/5_stitch.def
early: $(EARLY_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(BUILD)/signoff-early

# Models and testbench
model:
	bash model/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff-bench

# Status bound (interface, Update status)
# The bench's status_bound run sends the longest update sequence alone and six
# times back to back, and fails when a status comes later than STATUS_BOUND
# cycles after its transfer. The target runs it at the interface's bound,
# which must pass, and at one cycle less, which must fail with the bound's
# line, so the check is seen to catch a bound that the block does not keep.
STATUS_BOUND := 519
STATUS_BOUND_DIR = $(BUILD)/status-bound
STATUS_BOUND_SOURCES = $(LEVEL_DEFINES) $(RTL) $(MACRO_MODELS) tb/lpm_ref_pkg.sv tb/lpm_tb.sv tb/lpm_gate_check.sv

define status_bound_run
	@$(call simulate,lpm_gate_tb,$(STATUS_BOUND_DIR)/bound_$(1).log,$(CELL_MODELS),,$(STATUS_BOUND_SOURCES),\
	    +test=status_bound +status_bound=$(1)) < /dev/null; echo $$? > $(STATUS_BOUND_DIR)/bound_$(1).status
endef

.PHONY: status-bound
status-bound:
	@rm -rf $(STATUS_BOUND_DIR)
	@mkdir -p $(STATUS_BOUND_DIR)
	$(call status_bound_run,$(STATUS_BOUND))
	$(call status_bound_run,$(shell echo $$(( $(STATUS_BOUND) - 1 ))))
	@good=$(STATUS_BOUND_DIR)/bound_$(STATUS_BOUND).log; bad=$(STATUS_BOUND_DIR)/bound_$$(( $(STATUS_BOUND) - 1 )).log; \
	    grep -h -E "^lpm_tb: status_bound: (status [A-Z_]+ [0-9]+ cycles|longest time)" $$good | sed 's/^lpm_tb: //'; \
	    status=0; \
	    if [ "$$(cat $${good%.log}.status)" = 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$good | tail -1)" = "BENCH PASS" ]; then \
	        echo "status_bound: bound $(STATUS_BOUND) kept"; else echo "status_bound: FAIL: bound $(STATUS_BOUND) not kept, see $$good"; status=1; fi; \
	    line=$$(grep -h -m 1 -E "cycles after its transfer, bound $$(( $(STATUS_BOUND) - 1 ))" $$bad); \
	    if [ "$$(cat $${bad%.log}.status)" != 0 ] && [ -n "$$line" ]; then \
	        echo "status_bound: bound $$(( $(STATUS_BOUND) - 1 )) fails as it must: $$(echo "$$line" | cut -c1-200)"; \
	    else echo "status_bound: FAIL: bound $$(( $(STATUS_BOUND) - 1 )) did not fail with its line, see $$bad"; status=1; fi; \
	    exit $$status

# The project's own checks of the routed block
# lpm's outputs end in hold delay cells (Integration notes, Known limits of
# the views), so the output check runs on the derivative alone.
OWN_CHECK_TARGETS := check-layers grid-share check-floorplan vt-share scan-shift xcheck \
    $(if $(filter lpm36,$(LEVEL)),check-outputs)

own-checks: final gds
	@status=0; for target in $(OWN_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Whole rebuild and sign-off
# The command's verdict and the own checks both count; each prints its misses.
signoff: final gds views
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	    signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff-all || status=1; exit $$status

# Continuous integration
# The steps call make for both levels, so clear what this make exports, or
# lpm's stage and database choices would reach lpm36's steps.
ci:
	env -u CHECK_DB -u GRID_DB -u IR_STAGE -u IR_ACTIVITY -u FINAL_STAGE -u CLOCK_STAGE -u PREFIXES -u LEVEL \
	    -u MAKEFLAGS -u MAKELEVEL bash scripts/ci.sh
