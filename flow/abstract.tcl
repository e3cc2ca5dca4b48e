# LEF abstract for the top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set top_layer $max_routing_layer
set pin_layer M4
set reserved_period 3
set closed_layers {M1 M2 M3 M4 M5 M6}

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc lef_rect {x0 y0 x1 y1} {
    return "        RECT  [microns $x0] [microns $y0] [microns $x1] [microns $y1] ;"
}

# Find the reserved and owned tracks of the top layer
# Every third track from the west edge belongs to the top. The floorplan
# blocks each of them for the block's router, so the blockages must match.
set layer [$tech findLayer $top_layer]
set grid [$block findTrackGrid $layer]
set tracks [$grid getGridX]
set wire_half [expr {[$layer getWidth] / 2}]
set reserved {}
set owned {}
set index 0
foreach x $tracks {
    if {$index % $reserved_period == 0} {
        lappend reserved $x
    } else {
        lappend owned $x
    }
    incr index
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $top_layer} {
        lappend blocked [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[lsort -integer $blocked] ne [lsort -integer $reserved]} {
    error "abstract: the $top_layer blockages of the layout ([llength $blocked]) are not the [llength $reserved] reserved tracks"
}

# Write the layout's own shapes for the abstract check
# The reserved tracks' routing blockages are no metal, so drop them first.
# The session saves nothing, so the layout keeps them.
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $top_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_factor 0 $view_dir/$design.drawn.lef

# Cover each owned track with a wire-wide obstruction
# Obstructions a wire wide keep the minimum spacing to a wire on the
# neighbouring reserved track. One rectangle over two tracks would be wide
# metal, which the spacing table keeps 0.072 um away, more than the gap.
set top_rects {}
foreach x $owned {
    lappend top_rects [lef_rect [expr {$x - $wire_half}] $die_y0 [expr {$x + $wire_half}] $die_y1]
}

# Open a channel to each signal pin
# A pin is reached on its own layer from the west edge. The channel spans
# the pin's length and clears it by the wide-metal spacing of the layer,
# since the closed layer is one wide obstruction.
set pin_tech_layer [$tech findLayer $pin_layer]
set clearance [$pin_tech_layer findV55Spacing [expr {$die_y1 - $die_y0}] 0]
set channels {}
set pin_boxes {}
set channel_end $die_x0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer || [$box xMin] != $die_x0} {
                error "abstract: pin [$term getName] is not on $pin_layer at the west edge"
            }
            lappend channels [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set channel_end [expr {max($channel_end, [$box xMax])}]
        }
    }
}
set channels [lsort -integer -index 0 $channels]

# Find the block's own metal inside the channels
# A wire of another net may run beside a pin at minimum spacing, closer
# than the clearance. It stays obstructed as drawn. Metal over a pin is the
# pin's own wire and stays open.
proc overlaps_pin {x0 y0 x1 y1} {
    foreach box $::pin_boxes {
        lassign $box px0 py0 px1 py1
        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
            return 1
        }
    }
    return 0
}
set in_channels {}
set reader [open $view_dir/$design.drawn.lef r]
set section ""
while {[gets $reader line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set section obstructions
    } elseif {$section eq "obstructions" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set current $name
    } elseif {$section eq "obstructions" && $current eq $pin_layer
            && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        if {$x0 >= $channel_end || [overlaps_pin $x0 $y0 $x1 $y1]} {
            continue
        }
        foreach channel $channels {
            lassign $channel low high
            if {$y1 > $low && $y0 < $high} {
                lappend in_channels [lef_rect [expr {max($x0, $die_x0)}] $y0 [expr {min($x1, $channel_end)}] $y1]
                break
            }
        }
    }
}
close $reader

# Close the pin layer around the channels
set pin_rects [list [lef_rect $channel_end $die_y0 $die_x1 $die_y1]]
set y $die_y0
foreach channel $channels {
    lassign $channel low high
    if {$low > $y} {
        lappend pin_rects [lef_rect $die_x0 $y $channel_end $low]
    }
    set y [expr {max($y, $high)}]
}
if {$y < $die_y1} {
    lappend pin_rects [lef_rect $die_x0 $y $channel_end $die_y1]
}
set pin_rects [concat $pin_rects $in_channels]

# Write the abstract with the new obstructions
# The writer's own pins and outline are kept as written.
write_abstract_lef $view_dir/$design.pins.lef
set reader [open $view_dir/$design.pins.lef r]
set lines [split [read $reader] "\n"]
close $reader
set writer [open $view_dir/$design.lef w]
puts $writer "# $generated"
set skipping 0
foreach line $lines {
    if {[regexp {^#\s*generated-by} $line]} {
        continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
        set skipping 1
        puts $writer "  OBS"
        foreach name $closed_layers {
            puts $writer "      LAYER $name ;"
            if {$name eq $pin_layer} {
                puts $writer [join $pin_rects "\n"]
            } else {
                puts $writer [lef_rect $die_x0 $die_y0 $die_x1 $die_y1]
            }
        }
        puts $writer "      LAYER $top_layer ;"
        puts $writer [join $top_rects "\n"]
        puts $writer "  END"
        continue
    }
    if {$skipping} {
        set skipping [expr {![regexp {^\s*END\s*$} $line]}]
        continue
    }
    puts $writer $line
}
close $writer
file delete $view_dir/$design.pins.lef
puts [format "views: wrote %s.lef, %s closed but %d pin channels clear by %s um on %s, with %d drawn shapes in them, %d %s tracks closed and %d open" \
    $design [join $closed_layers] [llength $channels] [microns $clearance] $pin_layer [llength $in_channels] \
    [llength $owned] $top_layer [llength $reserved]]
