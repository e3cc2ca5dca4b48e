# Layout stages

.PHONY: floorplan pdn scan gplace stitch dplace repair ir grid-share check-floorplan picture

PNR_ENV = NETLIST=$(SYNTH_NETLIST) SDC=$(FUNC_SDC) PNR_DIR=$(PNR_DIR)
PNR_COMMON := flow/settings.tcl
OPENROAD ?= openroad

# Run one layout script, keep its log, and show its own summary lines
define run_layout
	@echo "layout: $(2)"
	@start=$$(date +%s); $(PNR_ENV) $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1; status=$$?; \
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
PICTURE_PNG ?= $(PNR_DIR)/lpm.png

ir: $(PNR_DIR)/$(IR_STAGE).odb
	$(call run_layout,flow/ir.tcl,ir)

grid-share: $(GRID_DB)
	$(call run_layout,scripts/grid_share.tcl,grid_share)

check-floorplan: $(CHECK_DB)
	$(call run_layout,scripts/check_floorplan.tcl,check_floorplan)

picture: $(PICTURE_DEF)
	@PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -no_splash -exit scripts/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -5 $(PNR_DIR)/picture.log; exit 1; }
	@echo "picture: $(PICTURE_PNG)"

export IR_STAGE CHECK_DB GRID_DB
