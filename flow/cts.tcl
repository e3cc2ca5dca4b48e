# Clock tree

source flow/settings.tcl
set start [clock seconds]
open_scenes 7_repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Find the clock mux and the net it drives
set root_net [clock_root_net]
set mux [[$root_net getFirstOutput] getInst]
lassign [$mux getLocation] mux_x mux_y
puts [format "cts: clock mux %s (%s) at %.1f, %.1f um drives %s" [$mux getName] [[$mux getMaster] getName] \
    [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}] [$root_net getName]]

# Take the macros off the clock
# Hang them on the register tree once it is built, each at the arrival that
# its paths need, because the tree builder would give them a tree of their
# own that is balanced against nothing.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin is_clock]} {
            dict set macro_clocks $inst $iterm
            $iterm disconnect
        }
    }
}
puts "cts: took [dict size $macro_clocks] macro clock pins off the clock"

# Build the register tree from the mux
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_slew $clock_max_slew -max_skew $clock_max_skew
report_cts -out_file [stage_path 8_cts].cts.rpt

# Hang a macro on the tree net nearest its target arrival
# A buffer is placed at the macro's clock pin, and its input is tried on the
# tree nets whose predicted arrival is closest to the target. The best net is
# kept, and the prediction learns the buffer's delay from each try.
set tree [tree_nets $root_net]
set hung 0
proc hang_macro {inst clock_iterm target} {
    global block dbu tree hung
    incr hung
    set db [ord::get_db]
    set buffer [odb::dbInst_create $block [$db findMaster $::macro_clock_buffer] macro_clock_buffer_$hung]
    set net [odb::dbNet_create $block macro_clock_$hung]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $clock_iterm connect $net
    set box [$clock_iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set pin "[$inst getName]/[[$clock_iterm getMTerm] getName]"

    # Try the nets within reach of the pin first, then the farther ones
    # Take a far net only where no near one comes within the tolerance,
    # because a long wire from the middle band to the pin's end of the macro
    # routes faster than its estimate and the macro's clock then runs early.
    # Nets from across the die are not tried. Hung on the root's first levels
    # in run R9, the east bucket macros broke the clock slew limit at their
    # buffers and were clocked 172 and 213 ps ahead of their registers.
    set near {}
    set far {}
    foreach tree_net $tree {
        set driver [$tree_net getFirstOutput]
        lassign [$driver getAvgXY] ok x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set candidate [list $tree_net [clock_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $distance]
        if {$distance <= $::macro_clock_reach} {
            lappend near $candidate
        } elseif {$distance <= $::macro_clock_far_reach} {
            lappend far $candidate
        }
    }

    # Start the prediction at 20 ps of buffer delay
    set overhead 20.0
    set per_micron $::macro_clock_wire_delay
    set tried {}
    set best {}
    foreach candidates [list $near [concat $near $far]] {
        if {$best ne "" && abs([lindex $best 1]) <= $::macro_clock_tolerance} {
            break
        }
        for {set try 0} {$try < $::macro_clock_tries} {incr try} {
            set ranked {}
            foreach candidate $candidates {
                lassign $candidate tree_net arrival distance
                if {$tree_net ni $tried} {
                    lappend ranked [list [expr {abs($arrival + $overhead + $per_micron * $distance - $target)}] {*}$candidate]
                }
            }
            if {![llength $ranked]} {
                break
            }
            lassign [lindex [lsort -real -index 0 $ranked] 0] predicted tree_net arrival distance
            [$buffer findITerm A] connect $tree_net
            lappend tried $tree_net
            estimate_parasitics -placement
            set reached [clock_arrival $pin]
            set overhead [expr {$reached - $arrival - $per_micron * $distance}]
            set error [expr {$reached - $target}]
            if {$best eq "" || abs($error) < abs([lindex $best 1])} {
                set best [list $tree_net $error]
            }
            if {abs($error) <= $::macro_clock_tolerance} {
                break
            }
        }
    }
    lassign $best tree_net error
    [$buffer findITerm A] connect $tree_net

    # Trim the rest by the buffer's size
    set best_master [$buffer getMaster]
    foreach master_name $::macro_clock_buffers {
        if {abs($error) <= $::macro_clock_tolerance / 2} {
            break
        }
        $buffer swapMaster [$db findMaster $master_name]
        estimate_parasitics -placement
        set trimmed [expr {[clock_arrival $pin] - $target}]
        if {abs($trimmed) < abs($error)} {
            set error $trimmed
            set best_master [$buffer getMaster]
        }
    }
    $buffer swapMaster $best_master
    set_dont_touch [$buffer getName]
    return [list $tree_net $error]
}

# Clock each macro against its registers
# The bucket macros are clocked ahead of their lanes and capture registers by
# bucket_clock_lead, and the trie and free-list macros with their registers.
dict for {inst clock_iterm} $macro_clocks {
    set master [[$inst getMaster] getName]
    set lead [expr {$master eq $bucket_master ? $bucket_clock_lead : 0.0}]
    set inputs [expr {$master eq $bucket_master ? "wd_in*" : "*"}]
    set registers [macro_registers $inst $inputs]
    if {![llength $registers]} {
        error "[$inst getName] talks to no register"
    }
    set reference [mean_arrival $registers]
    lassign [hang_macro $inst $clock_iterm [expr {$reference - $lead}]] tree_net error
    puts [format "cts: %s on %s, %.1f ps ahead of its %d registers (aim %.0f, off by %.1f)" [$inst getName] \
        [$tree_net getName] [expr {$lead - $error}] [llength $registers] $lead $error]
}

# Legalize the new cells and connect their supplies
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_clock_skew
report_clock_latency
puts "cts: tree of [llength [tree_nets $root_net]] nets"

# Time the ports against the built tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scenes "cts: tree"

# Repair setup, then hold in every scene
# Free the HB delay cells for hold repair only, because the hold fixes at the
# macro inputs need delay rather than drive. The platform bars them with the
# other small cells. Some cannot drive a macro input within the slew limit,
# so the design is repaired again before a second hold pass.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
repair_design
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
set_dont_use $hold_cells

# Legalize and report
detailed_placement
check_placement
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach scene [scene_names] {
    report_checks -path_delay max -scenes $scene -group_path_count 2 -format full_clock_expanded
    report_checks -path_delay min -scenes $scene -group_path_count 2 -format full_clock_expanded
}
report_scenes "cts: repaired"
puts "cts: [llength [$block getInsts]] instances"

save_stage 8_cts
report_runtime cts $start
