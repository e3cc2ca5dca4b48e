# Global placement

source flow/settings.tcl
set start [clock seconds]
open_stage 3_scan $place_corner
setup_timing

# Place for timing and routing room
global_placement -timing_driven -routability_driven -density $place_density

# Report the placement
estimate_parasitics -placement
report_design_area
puts [format "gplace: WNS %.1f ps, TNS %.1f ps at %s" [worst_slack -max] [total_negative_slack -max] $place_corner]

save_stage 4_gplace
report_runtime gplace $start
