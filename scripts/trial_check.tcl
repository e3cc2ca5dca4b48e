# Top routing trial check

source flow/settings.tcl
set trial_dir [setting_from_env TRIAL_DIR build/trial]
set track_offset 0.016
set channel_clearance 0.072
set failures 0
set judged 0
set expected_checks 7

# Print each verdict and count the failures
proc judge {name ok detail} {
    puts [format "top_trial: %-9s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    incr ::judged
    if {!$ok} {
        incr ::failures
    }
}

# Run one check, and fail it on any error inside
proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        judge $name 0 "could not run: [lindex [split $message "\n"] 0]"
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc box_text {layer x0 y0 x1 y1} {
    return "$layer ([microns $x0], [microns $y0]) - ([microns $x1], [microns $y1])"
}

# Count the entries of a router report, and fail on any line it cannot read
proc report_violations {report} {
    if {![file exists $report]} {
        error "$report is missing"
    }
    set handle [open $report r]
    set lines [split [read $handle] "\n"]
    close $handle
    set count 0
    foreach line $lines {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {![regexp {^\s*$|^\s+srcs:|^\s+bbox = } $line]} {
            error "$report has a line that is not read: [string range $line 0 80]"
        }
    }
    return $count
}

# Return true where two boxes touch or overlap
proc touch {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Return true where a box overlaps the block's outline by some area
proc inside_block {box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x0 < $::block_x1 && $x1 > $::block_x0 && $y0 < $::block_y1 && $y1 > $::block_y0}]
}

# List a signal net's wire shapes as {layer x0 y0 x1 y1 group}
# The boxes of one via share a group, since the via joins them.
proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $iterator begin $wire
    set group 0
    while {[$iterator next $shape]} {
        incr group
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $group]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                $group]
        }
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $iterator
    return $shapes
}

# List a net's pin boxes as {layer x0 y0 x1 y1 name}
proc terminal_shapes {net} {
    set shapes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$bterm getName]]
            }
        }
    }
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $shapes
}

# Find the root of a node in the union of connected shapes
proc root {node} {
    while {$::parent($node) != $node} {
        set node $::parent($node)
    }
    return $node
}

# Return the terminals that the wire does not join to the first one
proc open_terminals {wires terminals} {
    array unset ::parent
    set nodes {}
    foreach shape [concat $wires $terminals] {
        set node [llength $nodes]
        lappend nodes $shape
        set ::parent($node) $node
    }
    set wire_count [llength $wires]
    set group_node [dict create]
    for {set i 0} {$i < [llength $nodes]} {incr i} {
        set a [lindex $nodes $i]
        if {$i < $wire_count} {
            set group [lindex $a 5]
            if {[dict exists $group_node $group]} {
                set ::parent([root $i]) [root [dict get $group_node $group]]
            } else {
                dict set group_node $group $i
            }
        }
        for {set j [expr {$i + 1}]} {$j < [llength $nodes]} {incr j} {
            set b [lindex $nodes $j]
            if {[lindex $a 0] eq [lindex $b 0] && [touch [lrange $a 1 4] [lrange $b 1 4]]} {
                set ::parent([root $j]) [root $i]
            }
        }
    }
    set open {}
    set first [root $wire_count]
    for {set i [expr {$wire_count + 1}]} {$i < [llength $nodes]} {incr i} {
        if {[root $i] != $first} {
            lappend open [lindex $nodes $i 5]
        }
    }
    return $open
}

# Open the routed top
puts "top_trial: checking $trial_dir"
if {![file exists $trial_dir/trial.odb]} {
    puts "top_trial: $trial_dir/trial.odb is missing"
    puts "top_trial: FAIL"
    exit 1
}
if {[catch {read_db $trial_dir/trial.odb} message]} {
    puts "top_trial: cannot read $trial_dir/trial.odb: [lindex [split $message "\n"] 0]"
    puts "top_trial: FAIL"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Find the block and its outline
run_check setup {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != 1} {
        error "the top holds [llength $macros] blocks, not one"
    }
    set block_inst [lindex $macros 0]
    if {[$block_inst getOrient] ne "R0"} {
        error "the block is placed [$block_inst getOrient], not R0"
    }
    set outline [$block_inst getBBox]
    set block_x0 [$outline xMin]
    set block_y0 [$outline yMin]
    set block_x1 [$outline xMax]
    set block_y1 [$outline yMax]
    puts "top_trial: block [$block_inst getName] ([[$block_inst getMaster] getName]) at\
        ([microns $block_x0], [microns $block_y0]) - ([microns $block_x1], [microns $block_y1]), [$block_inst getPlacementStatus]"

    # Take the reserved tracks from the block's own grid
    set m7 [$tech findLayer M7]
    set m7_pitch [$m7 getPitch]
    set m7_half_width [expr {[$m7 getWidth] / 2}]
    set first_center [expr {$block_x0 + round($track_offset * $dbu)}]
    set reserved_pitch [expr {$reserved_m7_period * $m7_pitch}]
    set top_grid [$block findTrackGrid $m7]
    if {$top_grid eq "NULL" || [lsearch -exact -integer [$top_grid getGridX] $first_center] < 0} {
        error "the block's M7 track 0 at x = [microns $first_center] um is not on the top's M7 grid"
    }

    # Gather the signal nets with their wires and the sampled block pins
    set signal_nets {}
    set sampled_pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lappend signal_nets $net
        set wires([$net getName]) [wire_shapes $net]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $block_inst} {
                lappend sampled_pins $iterm
            }
        }
    }

    # Draw each sampled pin's channel
    set channels {}
    set clearance [expr {round($channel_clearance * $dbu)}]
    foreach iterm $sampled_pins {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend channels [list [[$iterm getNet] getName] [[$box getTechLayer] getName] \
                    [expr {$block_x0 + [$box xMin]}] [expr {$block_y0 + [$box yMin] - $clearance}] \
                    [expr {$block_x0 + [$box xMax]}] [expr {$block_y0 + [$box yMax] + $clearance}]]
            }
        }
    }

    # Sort the abstract's obstructions into columns 1 um wide
    set column_width [expr {round(1.0 * $dbu)}]
    set obstruction_count 0
    foreach box [[$block_inst getMaster] getObstructions] {
        set layer [[$box getTechLayer] getName]
        set x0 [expr {$block_x0 + [$box xMin]}]
        set x1 [expr {$block_x0 + [$box xMax]}]
        for {set column [expr {($x0 - $block_x0) / $column_width}]} {$column <= ($x1 - $block_x0) / $column_width} \
                {incr column} {
            lappend obstructions($layer,$column) [list $x0 [expr {$block_y0 + [$box yMin]}] $x1 [expr {$block_y0 + [$box yMax]}]]
        }
        incr obstruction_count
    }
    puts "top_trial: [llength $signal_nets] signal nets, [llength $sampled_pins] of them on block pins,\
        $obstruction_count obstructions in the abstract"
}

# Return true where a box overlaps an obstruction of its layer by some area
proc over_obstruction {layer x0 y0 x1 y1} {
    for {set column [expr {max(0, ($x0 - $::block_x0) / $::column_width)}]} \
            {$column <= ($x1 - $::block_x0) / $::column_width} {incr column} {
        if {![info exists ::obstructions($layer,$column)]} {
            continue
        }
        foreach box $::obstructions($layer,$column) {
            lassign $box ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                return 1
            }
        }
    }
    return 0
}

# Count the router's violations, and check the saved top again
run_check router {
    set routed_count [report_violations $trial_dir/droute.drc.rpt]
    drt::check_drc -output_file $trial_dir/check_drc.rpt
    set fresh_count [report_violations $trial_dir/check_drc.rpt]
    judge router [expr {$routed_count == 0 && $fresh_count == 0}] \
        "$routed_count violations in droute.drc.rpt, $fresh_count in a fresh check (check_drc.rpt)"
}

# Check the top's shapes inside the block's outline
run_check inside {
    set on_reserved 0
    set off_reserved {}
    set in_channel 0
    set lower {}
    set covered {}
    set die [$block getDieArea]
    set edge_to_edge 0
    set around {}
    foreach net $signal_nets {
        set name [$net getName]
        set spans {}
        foreach shape $wires($name) {
            lassign $shape layer x0 y0 x1 y1
            if {![inside_block [list $x0 $y0 $x1 $y1]]} {
                continue
            }
            if {[over_obstruction $layer $x0 $y0 $x1 $y1]} {
                lappend covered "$name [box_text $layer $x0 $y0 $x1 $y1]"
            }
            if {$layer eq "M7"} {
                set offset [expr {($x0 + $x1) / 2 - $first_center}]
                set track [expr {round($offset / double($reserved_pitch))}]
                set center [expr {$first_center + $track * $reserved_pitch}]
                lappend spans [list $y0 $y1]
                if {$x0 >= $center - $m7_half_width && $x1 <= $center + $m7_half_width} {
                    incr on_reserved
                } else {
                    lappend off_reserved "$name [box_text $layer $x0 $y0 $x1 $y1]"
                }
                continue
            }

            # Allow a wire's part inside the outline in its own pin's channel
            set cut [list [expr {max($x0, $block_x0)}] [expr {max($y0, $block_y0)}] \
                [expr {min($x1, $block_x1)}] [expr {min($y1, $block_y1)}]]
            set allowed 0
            foreach channel $channels {
                lassign $channel channel_net channel_layer cx0 cy0 cx1 cy1
                lassign $cut kx0 ky0 kx1 ky1
                if {$channel_net eq $name && $channel_layer eq $layer
                        && $kx0 >= $cx0 && $kx1 <= $cx1 && $ky0 >= $cy0 && $ky1 <= $cy1} {
                    set allowed 1
                }
            }
            if {$allowed} {
                incr in_channel
            } else {
                lappend lower "$name [box_text $layer $x0 $y0 $x1 $y1]"
            }
        }

        # Follow a net with pins on both die edges across the block
        set edges {}
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box yMin] == [$die yMin]} {
                lappend edges south
            } elseif {[$box yMax] == [$die yMax]} {
                lappend edges north
            }
        }
        if {"south" in $edges && "north" in $edges} {
            incr edge_to_edge
            set reach $block_y0
            foreach span [lsort -integer -index 0 $spans] {
                lassign $span y0 y1
                if {$y0 <= $reach} {
                    set reach [expr {max($reach, $y1)}]
                }
            }
            if {$reach < $block_y1} {
                lappend around $name
            }
        }
    }

    # Let supply wires meet the outline but not enter it
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[inside_block [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                    set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
                    set entry "[$net getName] [box_text $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
                    if {$layer eq "M7"} {
                        lappend off_reserved $entry
                    } else {
                        lappend lower $entry
                    }
                }
            }
        }
    }
    foreach entry [lrange $off_reserved 0 9] {
        puts "top_trial:   off a reserved track: $entry"
    }
    foreach entry [lrange $around 0 9] {
        puts "top_trial:   not across the block on M7: $entry"
    }
    judge tracks [expr {[llength $off_reserved] == 0 && $on_reserved > 0 && $edge_to_edge > 0 && [llength $around] == 0}] \
        "$on_reserved M7 shapes inside the block on reserved tracks, [llength $off_reserved] off them,\
        [expr {$edge_to_edge - [llength $around]}] of $edge_to_edge nets from the south edge to the north cross on M7"
    foreach entry [lrange $lower 0 9] {
        puts "top_trial:   below M7 inside the block: $entry"
    }
    judge layers [expr {[llength $lower] == 0}] \
        "[llength $lower] shapes on M1 to M6 or a via layer inside the block, $in_channel M4 shapes inside pin channels"
    foreach entry [lrange $covered 0 9] {
        puts "top_trial:   over an obstruction: $entry"
    }
    judge clear [expr {[llength $covered] == 0}] \
        "[llength $covered] top shapes inside the block over an obstruction of the abstract"
}

# Check that every block pin is reached and every net joined
run_check pins {
    set reached 0
    set missed {}
    foreach iterm $sampled_pins {
        set name [[$iterm getNet] getName]
        set hit 0
        foreach channel $channels {
            lassign $channel channel_net layer cx0 cy0 cx1 cy1
            if {$channel_net ne $name} {
                continue
            }
            set pin [list $cx0 [expr {$cy0 + $clearance}] $cx1 [expr {$cy1 - $clearance}]]
            foreach shape $wires($name) {
                if {[lindex $shape 0] eq $layer && [touch [lrange $shape 1 4] $pin]} {
                    set hit 1
                }
            }
        }
        if {$hit} {
            incr reached
        } else {
            lappend missed [[$iterm getMTerm] getName]
        }
    }
    set unrouted {}
    set open {}
    foreach net $signal_nets {
        set name [$net getName]
        if {[llength $wires($name)] == 0} {
            lappend unrouted $name
            continue
        }
        set left [open_terminals $wires($name) [terminal_shapes $net]]
        if {[llength $left]} {
            lappend open "$name ([join $left {, }])"
        }
    }
    foreach entry [concat [lrange $missed 0 9] [lrange $unrouted 0 9] [lrange $open 0 9]] {
        puts "top_trial:   not reached or open: $entry"
    }
    judge pins [expr {[llength $sampled_pins] > 0 && [llength $missed] == 0}] \
        "$reached of [llength $sampled_pins] block pins reached by their wire"
    judge nets [expr {[llength $signal_nets] > 0 && [llength $unrouted] == 0 && [llength $open] == 0}] \
        "[expr {[llength $signal_nets] - [llength $unrouted] - [llength $open]}] of [llength $signal_nets] nets\
        joined, [llength $unrouted] unrouted, [llength $open] open"
}

# Check the supply straps from the block's pins to the die edges
run_check straps {
    set die [$block getDieArea]
    set met 0
    set unmet {}
    set pin_count 0
    foreach iterm [$block_inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set boxes {}
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
                            && ([$box yMin] == [$die yMin] || [$box yMax] == [$die yMax])} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                incr pin_count
                set pin [list [expr {$block_x0 + [$box xMin]}] [expr {$block_y0 + [$box yMin]}] \
                    [expr {$block_x0 + [$box xMax]}] [expr {$block_y0 + [$box yMax]}]]
                set hit 0
                foreach strap $boxes {
                    if {[touch $strap $pin] && [lindex $strap 0] == [lindex $pin 0] && [lindex $strap 2] == [lindex $pin 2]} {
                        set hit 1
                    }
                }
                if {$hit} {
                    incr met
                } else {
                    lappend unmet "[[$iterm getMTerm] getName] [box_text M7 {*}$pin]"
                }
            }
        }
    }
    foreach entry [lrange $unmet 0 9] {
        puts "top_trial:   supply pin without a strap: $entry"
    }
    judge straps [expr {$pin_count > 0 && [llength $unmet] == 0}] \
        "$met of $pin_count supply pin squares continued by a strap of their net to the die edge"
}

# Give the verdict
if {$failures == 0 && $judged == $expected_checks} {
    puts "top_trial: PASS"
} else {
    puts "top_trial: $failures of $judged checks failed, $expected_checks expected"
    puts "top_trial: FAIL"
    exit 1
}
