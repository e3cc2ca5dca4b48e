# Layout figures for the documents

source flow/settings.tcl
set start [clock seconds]
open_stage final $place_corner
read_spef [stage_path final].spef
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Report the outline
puts [format "figures: die %.3f by %.3f um, core %.3f by %.3f um at (%.3f, %.3f)" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]

# Report the routed utilization
# Fill cells are left out, so that the figure compares with the floorplan's.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $fill_cells} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "figures: utilization %.1f%% after routing (cells, taps and macros over the core, fill left out)" \
    [expr {100 * $used / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]

# Find the M7 strap pattern by track index
set top_layer [[ord::get_db_tech] findLayer $max_routing_layer]
set grid [$block findTrackGrid $top_layer]
set tracks [$grid getGridX]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set period [expr {$m7_strap_tracks}]
foreach net_name {VDD VSS} {
    set residues [dict create]
    set count 0
    set widths {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            set index [expr {($centre - $first) / $pitch}]
            if {($centre - $first) % $pitch} {
                error "$net_name strap at x = $centre is off the $max_routing_layer tracks"
            }
            dict incr residues [expr {$index % $period}]
            lappend widths [expr {[$box xMax] - [$box xMin]}]
            incr count
        }
    }
    puts [format "figures: %s %d straps on %s tracks %s (mod %d), %.3f um wide, pitch %.3f um" $net_name $count \
        $max_routing_layer [join [lmap residue [dict keys $residues] {format "%d n + %d" $period $residue}] ", "] \
        $period [expr {[lindex [lsort -unique $widths] 0] / double($dbu)}] [expr {$period * $pitch / double($dbu)}]]
}
puts [format "figures: %s track k at %.3f + %.3f k um from the west die edge, every %d reserved" \
    $max_routing_layer [expr {$first / double($dbu)}] [expr {$pitch / double($dbu)}] $reserved_m7_period]

# Give the early and late rising arrival of clk at a pin
proc rising_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clk does not reach [get_full_name $pin]"
    }
    return [list $early $late]
}

# Time each bucket read from its macro to the capture registers
# The data path runs from the macro's clock pin to the register input, and
# its wire share is the part of that delay spent on nets.
set capture_pins [get_pins -hierarchical *held_row*/D]
set worst ""
foreach inst [lsort [get_cells -hierarchical -filter "ref_name == $bucket_master"]] {
    set name [get_full_name $inst]
    set path [find_timing_paths -through [get_pins $name/rd_out*] -to $capture_pins -path_delay max]
    if {$path eq ""} {
        error "no timed path from $name to the capture registers"
    }
    set launch [lindex [rising_arrival [get_pins $name/clk]] 1]
    set previous ""
    set wire 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
        }
        set previous $arrival
    }
    set delay [expr {$previous - $launch}]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "figures: bucket read %s: slack %.1f ps, data path %.1f ps, of it %.1f ps on wires (%.1f%%), to %s" \
        $name $slack $delay $wire [expr {100.0 * $wire / $delay}] $endpoint]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $delay $wire $name]
    }
}
lassign $worst slack delay wire name
puts [format "figures: bucket read worst at %s: slack %.1f ps, data path %.1f ps, wire share %.1f%%" \
    $name $slack $delay [expr {100.0 * $wire / $delay}]]

# Report where the bucket macros stand
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bucket_master} {
        set box [$inst getBBox]
        puts [format "figures: macro %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
report_runtime figures $start
