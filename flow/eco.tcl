# Timing ECO on the routed design

source flow/settings.tcl
set start [clock seconds]
set ::clock_tree_built 1
set eco_from [setting_from_env ECO_FROM 11_fill]
set eco_to [setting_from_env ECO_TO 12_eco]
set in_footprint [expr {[setting_from_env FOOTPRINT_ABSTRACT ""] ne ""}]
open_scenes $eco_from
set_thread_count $route_threads
set block [ord::get_db_block]

# Time the routed wires
set routed_spef [stage_path $eco_from].spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $routed_spef
read_spef $routed_spef
report_scenes "eco: routed"

# Find what is left to repair
# Count hold below the ECO margin as a miss too, because sign-off has read
# hold at the fast corner 4.5 ps lower than this session.
set misses {}
foreach scene [scene_names] {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $eco_hold_margin} {
        lappend misses $scene
    }
}
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
# Inside a footprint the stage routes again whatever the timing, since the
# stage before may leave wire outside the abstract.
if {![llength $misses] && !$limits && !$in_footprint} {
    foreach kind {odb def} {
        file copy -force [stage_path $eco_from].$kind [stage_path $eco_to].$kind
    }
    puts "eco: nothing to repair, $eco_to is $eco_from"
    report_runtime eco $start
    exit
}
puts "eco: [llength $misses] scenes miss, $limits limit violations"

remove_fillers
set nets_before [signal_nets]
set cells_before [placed_cells]

# With a footprint, the new wires stay under the handed-off abstract's
# obstructions, as in the patch, and each route stops after five minutes.
set footprint {}
if {$in_footprint} {
    set footprint [add_footprint_blockages $::env(FOOTPRINT) eco]
    set route_time_limit 300
    # The routes inside the footprint detour, and took 17.2 ps more than
    # the repair's estimate in run E12
    set setup_margin 30.0
}

# Keep the routed parasitics for the nets that stay
global_route -start_incremental
estimate_parasitics -global_routing
read_spef $routed_spef

# Repair timing and limits
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# Remove the wires of every net whose pins changed or moved
lassign [route_again $nets_before $cells_before] changed touched
puts "eco: $changed cells added, resized or moved, $touched nets to route again"

# Route the touched nets and fill again
global_route -end_incremental
set violations [route_and_mend [stage_path $eco_to].drc.rpt eco]
set leaks 0
if {$in_footprint} {
    lassign [contain_in_footprint [stage_path $eco_to].drc.rpt eco] leaks violations
}
puts "eco: $violations router violations, $leaks wire pieces outside the abstract"
remove_footprint_blockages $footprint eco
filler_placement $fill_cells
global_connect
check_placement

# Save, then time the result
# Write the database first, because extraction drops the router's patches.
save_stage $eco_to
extract_parasitics -ext_model_file $rcx_rules {*}[extraction_options]
report_scenes "eco: repaired"
report_runtime eco $start
if {$violations || $leaks} {
    exit 1
}
