# Own checks on bad inputs

.PHONY: own-checks-negative views-negative

NEGATIVE_DIR := build/negative

# Release 1.2, whose abstracts the layer check must fail
RELEASE_1_2_COMMIT ?= 465780e

# Each check runs on its good input and on bad copies made from it, in
# NEGATIVE_DIR. The target passes when every good input passes and every bad
# copy fails with the check's own line for its fault.
own-checks-negative:
	@status=0; NEGATIVE_DIR=$(NEGATIVE_DIR) NEGATIVE_MAKE="$(MAKE)" NEGATIVE_PNR="$(PNR)" \
	    NEGATIVE_RELEASE_1_2=$(RELEASE_1_2_COMMIT) \
	    NEGATIVE_PNR_ENV="$(PNR_ENV)" PYTHON_EXE=$(PYTHON_EXE) bash tests/negative/run.sh || status=1; \
	    $(MAKE) --no-print-directory views-negative || status=1; exit $$status

# The view checks need no layout, only the committed views and the release commit.
views-negative:
	@NEGATIVE_DIR=$(NEGATIVE_DIR)/views NEGATIVE_MAKE="$(MAKE)" NEGATIVE_RELEASE=$(RELEASE_COMMIT) \
	    PYTHON_EXE=$(PYTHON_EXE) bash tests/negative/views.sh
