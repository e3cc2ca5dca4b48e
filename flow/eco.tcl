# Timing ECO on the routed design

source flow/settings.tcl
set start [clock seconds]
set ::clock_tree_built 1
open_scenes 11_fill
set_thread_count $route_threads
set block [ord::get_db_block]

# Time the routed wires
set routed_spef [stage_path 11_fill].spef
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
if {![llength $misses] && !$limits} {
    foreach kind {odb def} {
        file copy -force [stage_path 11_fill].$kind [stage_path 12_eco].$kind
    }
    puts "eco: nothing to repair, 12_eco is 11_fill"
    report_runtime eco $start
    exit
}
puts "eco: [llength $misses] scenes miss, $limits limit violations"

remove_fillers
set nets_before [signal_nets]
set cells_before [placed_cells]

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
set violations [route_and_mend [stage_path 12_eco].drc.rpt eco]
puts "eco: $violations router violations"
filler_placement $fill_cells
global_connect
check_placement

# Save, then time the result
# Write the database first, because extraction drops the router's patches.
save_stage 12_eco
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_scenes "eco: repaired"
report_runtime eco $start
if {$violations} {
    exit 1
}
