# Detailed placement

source flow/settings.tcl
set start [clock seconds]
open_stage 5_stitch $place_corner
setup_timing

# Legalize and improve
detailed_placement
improve_placement
check_placement

# Report the placement
estimate_parasitics -placement
report_design_area
puts [format "dplace: WNS %.1f ps, TNS %.1f ps at %s" [worst_slack -max] [total_negative_slack -max] $place_corner]

save_stage 6_dplace
report_runtime dplace $start
