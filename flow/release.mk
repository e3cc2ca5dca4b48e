# Hand-off views against the release

.PHONY: abstract-check arc-compare

RELEASE_COMMIT ?= e91b11a
RELEASE_DIR = build/release/$(RELEASE_COMMIT)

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
# Any change of a pin, supply pin, obstruction or macro outline fails.
ABSTRACT_LEF ?= views/lpm.lef

abstract-check:
	$(call need_file,abstract_check,$(ABSTRACT_LEF))
	$(call release_views,abstract_check,views/lpm.lef)
	@$(PYTHON_EXE) scripts/abstract_check.py --macro $(TOP) --supply VDD --supply VSS \
	    $(RELEASE_DIR)/lpm.lef $(ABSTRACT_LEF)

# Timing arcs against the released models
# The table lists what moved, and only a model that cannot be read fails.
ARC_MODEL_DIR ?= views
ARC_THRESHOLD_PS ?= 1
ARC_CAPACITANCE_FF ?= 0.01
ARC_TABLE ?= build/arc_compare/arc_compare.rst

arc-compare:
	$(call release_views,arc_compare,$(filter %.lib,$(COMMITTED_VIEWS)))
	@mkdir -p $(dir $(ARC_TABLE)); rm -f $(ARC_TABLE)
	@corners=; for corner in $(VIEW_CORNERS); do name=$$(echo $$corner | tr A-Z a-z); \
	    corners="$$corners --corner $$corner $(RELEASE_DIR)/lpm_$$name.lib $(ARC_MODEL_DIR)/lpm_$$name.lib"; done; \
	$(PYTHON_EXE) scripts/arc_compare.py --cell $(TOP) --threshold $(ARC_THRESHOLD_PS) \
	    --capacitance-threshold $(ARC_CAPACITANCE_FF) --reference-label "release commit $(RELEASE_COMMIT)" \
	    --candidate-label "the models in $(ARC_MODEL_DIR)" --table $(ARC_TABLE) $$corners
