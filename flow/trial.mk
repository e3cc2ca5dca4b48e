# Top routing trial

.PHONY: top-trial

TRIAL_LEF ?= views/$(TOP).lef
TRIAL_DIR ?= $(BUILD)/trial
TRIAL_ENV = TRIAL_LEF=$(TRIAL_LEF) TRIAL_DIR=$(TRIAL_DIR)

# Route a top around the abstract alone, then check the routed top
# The check runs after a failed route too, so that a missing or partial
# result fails in its own lines.
top-trial: $(STACK_LEF)
	$(call need_file,top_trial,$(TRIAL_LEF))
	@mkdir -p $(TRIAL_DIR)
	@rm -f $(addprefix $(TRIAL_DIR)/,trial.odb trial.def droute.drc.rpt check_drc.rpt trial.log check.log)
	@echo "top_trial: routing a top around $(TRIAL_LEF) in $(TRIAL_DIR), $(THREADS) threads"
	@start=$$(date +%s); \
	    $(PNR_ENV) $(TRIAL_ENV) $(PNR) flow/trial.tcl > $(TRIAL_DIR)/trial.log 2>&1; route=$$?; \
	    grep -h -E "^trial: " $(TRIAL_DIR)/trial.log | cut -c1-200; \
	    if [ $$route -ne 0 ]; then grep -h -E "ERROR|^Error" $(TRIAL_DIR)/trial.log | head -10; fi; \
	    echo "top_trial: route exit $$route after $$(( $$(date +%s) - start )) s"; \
	    $(PNR_ENV) $(TRIAL_ENV) $(PNR) scripts/trial_check.tcl > $(TRIAL_DIR)/check.log 2>&1; check=$$?; \
	    grep -h -E "^top_trial: " $(TRIAL_DIR)/check.log | cut -c1-240; \
	    verdict=$$(grep -h -x -E "top_trial: (PASS|FAIL)" $(TRIAL_DIR)/check.log | tail -n 1); \
	    if [ $$route -ne 0 -o $$check -ne 0 -o "$$verdict" != "top_trial: PASS" ]; then \
	        if [ "$$verdict" != "top_trial: FAIL" ]; then \
	            grep -h -E "ERROR|^Error" $(TRIAL_DIR)/check.log | head -10; echo "top_trial: FAIL"; fi; \
	        exit 1; fi
