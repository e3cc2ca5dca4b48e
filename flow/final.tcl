# Final database, netlist and parasitics

source flow/settings.tcl
set start [clock seconds]
set ::clock_tree_built 1
set final_stage [setting_from_env FINAL_STAGE 12_eco]
open_scenes $final_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
check_placement

# Drop the routing blockages of the abstract's footprint
# Only the reserved-track obstructions, one M7 wire wide, stay in the layout.
set dropped 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $max_routing_layer || [$box getDX] > $dbu / 10} {
        odb::dbObstruction_destroy $obstruction
        incr dropped
    }
}
puts "final: dropped $dropped routing blockages, kept [llength [$block getObstructions]] obstructions"

# Write the database and DEF ahead of extraction, which drops the router's patches
write_db [stage_path final].odb
write_def [stage_path final].def

# Write the netlist without taps and fill, which have no logic
set physical_cells [concat $tap_master $fill_cells]
write_verilog -remove_cells $physical_cells [stage_path final].v

# Extract the routed wires and time them
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_path final].spef
read_spef [stage_path final].spef
report_scenes "final: extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 3 -format full_clock_expanded
    report_checks -path_delay min -scenes $scene -group_path_count 3 -format full_clock_expanded
}

# Count the cells, their threshold flavors and the routed wire
set flavors [dict create R 0 L 0 SL 0]
set logic 0
set fill 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {$name in $physical_cells} {
        incr fill [expr {$name ne $tap_master}]
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavor]} {
        dict incr flavors $flavor
        incr logic
    }
}
set wire 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr wire [[$net getWire] getLength]
    }
}
puts [format "final: %d instances, %d logic cells of %.1f um2, %d fill cells" \
    [llength [$block getInsts]] $logic $cell_area $fill]
puts [format "final: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of the logic cells, %.0f um of signal wire" \
    {*}[lmap flavor {R L SL} {expr {100.0 * [dict get $flavors $flavor] / $logic}}] [expr {$wire / double($dbu)}]]
report_runtime final $start
