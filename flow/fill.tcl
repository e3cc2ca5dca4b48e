# Fill

source flow/settings.tcl
set start [clock seconds]
open_stage 10_droute $place_corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the gaps in the rows
filler_placement $fill_cells
global_connect
check_placement

# Check that every row is covered from end to end
set spans [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set open_rows 0
set open_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set reach [$box xMin]
    set gap 0
    if {[dict exists $spans [$box yMin]]} {
        foreach span [lsort -integer -index 0 [dict get $spans [$box yMin]]] {
            lassign $span low high
            if {$high <= [$box xMin] || $low >= [$box xMax]} {
                continue
            }
            if {$low > $reach} {
                incr gap [expr {$low - $reach}]
            }
            set reach [expr {max($reach, $high)}]
        }
    }
    if {$reach < [$box xMax]} {
        incr gap [expr {[$box xMax] - $reach}]
    }
    if {$gap} {
        incr open_rows
        set open_area [expr {$open_area + double($gap) * [$box dy] / $dbu / $dbu}]
    }
}
puts [format "fill: %d of %d rows have gaps, %.2f um2 in all" $open_rows [llength [$block getRows]] $open_area]

save_stage 11_fill
report_runtime fill $start
if {$open_rows} {
    exit 1
}
