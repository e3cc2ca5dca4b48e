# Detailed routing

source flow/settings.tcl
set start [clock seconds]
set ::clock_tree_built 1
open_scenes 9_groute
set_thread_count $route_threads

# Start only from routes whose setup nearly meets
estimate_parasitics -global_routing
report_scenes "droute: global routes"
set slack [worst_slack -max -scene func_ss]
if {$slack < -$route_start_slack} {
    error [format "setup misses by %.1f ps on the global routes, more than the %.0f ps that detailed routing may start from" \
        [expr {-$slack}] $route_start_slack]
}

# Route, and move cells aside where markers are left
set drc_report [stage_path 10_droute].drc.rpt
set violations [route_and_mend $drc_report droute]

# Report the violations and antennas
puts "droute: $violations router violations"
puts "droute: [check_antennas -report_file [stage_path 10_droute].antenna.rpt] antenna violations"

save_stage 10_droute
report_runtime droute $start
if {$violations} {
    exit 1
}
