# Level-two count paths of the routed block

source flow/settings.tcl

# Time the final layout at SS with its extraction
open_stage final SS
read_spef [stage_path final].spef
set ::clock_tree_built 1
read_sdc $sdc_file

# Report both paths through the count registers
report_count_paths count_paths
set counts [get_cells -hierarchical $count_pattern]
puts "count_paths: [llength $counts] cells match $count_pattern"
foreach side {to from} {
    report_checks -path_delay max -$side $counts -format full_clock_expanded -digits 1 -fields {cap slew}
}
