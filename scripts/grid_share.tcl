# Grid share of the upper tracks

source flow/settings.tcl
set grid_db [setting_from_env GRID_DB $pnr_dir/2_pdn.odb]
read_db $grid_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Measure the taken tracks of each upper layer
# A track counts as taken wherever a minimum-width wire on it would overlap a
# supply shape or break the spacing that the shape's width asks for. Shares
# are lengths of taken track over the unreserved track length of the layer.
# Via metal lies within the straps and rails and is not counted again.
set failed 0
foreach layer_name {M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set track_length [expr {$vertical ? [$die dy] : [$die dx]}]
    set half_wire [expr {[$layer getWidth] / 2}]
    set first [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $first}]
    set count [llength $tracks]
    if {[lindex $tracks end] != $first + ($count - 1) * $step} {
        error "$layer_name tracks are not evenly spaced"
    }

    # Collect the taken stretch of every track
    array unset taken
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                if {$vertical} {
                    set across [list [$box xMin] [$box xMax]]
                    set along [list [$box yMin] [$box yMax]]
                } else {
                    set across [list [$box yMin] [$box yMax]]
                    set along [list [$box xMin] [$box xMax]]
                }
                lassign $across low high
                set width [expr {$high - $low}]
                set spacing [$layer getSpacing $width [expr {[lindex $along 1] - [lindex $along 0]}]]
                set reach [expr {$spacing + $half_wire}]
                set lowest [expr {max(0, ($low - $reach - $first) / $step + 1)}]
                set highest [expr {min($count - 1, ($high + $reach - $first - 1) / $step)}]
                for {set index $lowest} {$index <= $highest} {incr index} {
                    lappend taken($index) $along
                }
            }
        }
    }

    # Add up the taken length on unreserved tracks
    set unreserved 0
    set taken_length 0
    set reserved_hits 0
    for {set index 0} {$index < $count} {incr index} {
        set reserved [expr {$layer_name eq "M7" && $index % $reserved_m7_period == 0}]
        if {$reserved} {
            if {[info exists taken($index)]} {
                incr reserved_hits
            }
            continue
        }
        incr unreserved
        if {![info exists taken($index)]} {
            continue
        }
        set end -1
        foreach stretch [lsort -integer -index 0 $taken($index)] {
            lassign $stretch begin finish
            set begin [expr {max($begin, $end)}]
            if {$finish > $begin} {
                incr taken_length [expr {$finish - $begin}]
                set end $finish
            }
        }
    }
    set share [expr {double($taken_length) / ($unreserved * double($track_length))}]
    set verdict [expr {$share <= $grid_share_limit ? "pass" : "FAIL"}]
    puts [format "grid_share: %s %.1f%% of %d unreserved tracks, limit %.0f%%: %s" \
        $layer_name [expr {100 * $share}] $unreserved [expr {100 * $grid_share_limit}] $verdict]
    if {$share > $grid_share_limit} {
        set failed 1
    }
    if {$reserved_hits} {
        puts "grid_share: $layer_name supply metal near $reserved_hits reserved tracks: FAIL"
        set failed 1
    }
}

if {$failed} {
    puts "grid_share: FAIL"
    exit 1
}
puts "grid_share: pass"
