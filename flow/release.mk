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
