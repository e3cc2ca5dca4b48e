# Global routing

source flow/settings.tcl
set start [clock seconds]
set ::clock_tree_built 1
open_scenes 8_cts
set_thread_count $route_threads
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment

# Sum a congestion report
# An edge over the adjusted capacity still routes while its usage fits the
# tracks that the layer really has, which the adjustment divides back out.
proc congestion_summary {report adjustment} {
    if {![file exists $report]} {
        return "no congestion report was written"
    }
    set edges 0
    set tracks 0
    set short 0
    set handle [open $report r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {capacity:(\d+) usage:\d+ congestion:(\d+)} $line -> capacity over]} {
            incr edges
            incr tracks $over
            if {$capacity + $over > floor($capacity / (1.0 - $adjustment))} {
                incr short
            }
        }
    }
    close $handle
    set entries [count_violations $report]
    if {$entries != $edges} {
        return "the congestion report has $entries entries, of which $edges were read"
    }
    return "the congestion report lists $edges gcell edges over the capacity that the adjustment of $adjustment leaves, by $tracks tracks, $short of them short of tracks"
}

# Keep the routing inside the handed-off abstract, if asked
if {$::env(FOOTPRINT) ne ""} {
    add_footprint_blockages $::env(FOOTPRINT) groute
}

# Route the nets
# An edge short of tracks stops the stage with an error, so that detailed
# routing does not start from one.
set congestion_report [stage_path 9_groute].congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
puts "groute: [congestion_summary $congestion_report $global_route_adjustment]"
estimate_parasitics -global_routing
report_scenes "groute: routed"

# Repair on the routes and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
set_dont_use $hold_cells
detailed_placement
check_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing

# Report the repaired routes
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 2 -format full_clock_expanded
    report_checks -path_delay min -scenes $scene -group_path_count 2
}
report_scenes "groute: repaired"
puts "groute: [congestion_summary $congestion_report $global_route_adjustment]"
puts "groute: [check_antennas -report_file [stage_path 9_groute].antenna.rpt] antenna violations that bridges cannot cure"

save_stage 9_groute
report_runtime groute $start
