# Timing repair

source flow/settings.tcl
set start [clock seconds]
open_stage 6_dplace $place_corner
set block [ord::get_db_block]
setup_timing
estimate_parasitics -placement
puts "repair: before, WNS [format %.1f [worst_slack -max]] ps, TNS [format %.1f [total_negative_slack -max]] ps"

# Buffer each port that meets logic directly
# Sign-off wants a buffer at each switching port. A port whose net already
# ends in one buffer keeps it, and the clock ports get theirs from the tree
# builder.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk scan_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr port_buffers
}
puts "repair: buffered $port_buffers ports"

# Keep the port buffers through setup repair
# Hold them until the repair is done, because it removes buffers that it
# finds useless for timing, the port buffers among them.
set port_buffer_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {clk scan_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        lappend port_buffer_cells [[[lindex $iterms 0] getInst] getName]
    }
}
set_dont_touch $port_buffer_cells

# Repair slew, load and fanout
# Ask for the case-analysis ports too, so that scan_en gets its buffer tree
# here. The functional constraints hold scan_en by case analysis, and the
# repair leaves such ports unbuffered otherwise.
repair_design {*}[design_repair_options]

# Repair setup with the clock ideal
repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $port_buffer_cells

# Place each output's buffer at its pin and fix it
# Its net to the pin stays untouched from here on, so that hold repair puts
# any delay ahead of the buffer and the buffer alone drives the pin.
if {$output_buffer_last} {
    set core [$block getCoreArea]
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        set inst [lindex $drivers 0]
        if {[llength $drivers] != 1 || ![regexp $output_buffer_pattern [[$inst getMaster] getName]]} {
            error "repair: output [$bterm getName] is not driven by one port buffer"
        }
        if {[[$inst getMaster] getName] ne $port_buffer_cell} {
            $inst swapMaster [[ord::get_db] findMaster $port_buffer_cell]
        }
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
        $inst setLocation [$core xMin] $y
        $inst setDoNotTouch 1
        $net setDoNotTouch 1
        incr moved
    }
    puts "repair: placed $moved output buffers at their pins"
}

# Legalize the new cells
detailed_placement
check_placement

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3
report_count_paths repair
report_missing_paths [stage_path 7_repair].failing.tsv $report_slack 40
puts [format "repair: after, WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Count the instances and the threshold flavors of the logic cells
set flavors [dict create R 0 L 0 SL 0]
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"
            && [regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
        incr logic
    }
}
puts [format "repair: %d instances, %d logic cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%" \
    [llength [$block getInsts]] $logic {*}[lmap flavor {R L SL} {expr {100.0 * [dict get $flavors $flavor] / $logic}}]]

# Report routing room
report_routing_room [stage_path 7_repair].congestion.rpt

save_stage 7_repair
report_runtime repair $start
