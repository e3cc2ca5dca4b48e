# Power grid

source flow/settings.tcl
set start [clock seconds]
open_stage 1_floorplan $place_corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M7 straps on free tracks
# Track m7_strap_tracks * n + 1 carries VDD and the track half a period
# later VSS. Neither index is a multiple of the reserved period.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_pitch [expr {[$m7 getPitch] / double($dbu)}]
set m7_width [expr {[$m7 getWidth] / double($dbu)}]
set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set first_track 1
while {[lindex $m7_tracks $first_track] / double($dbu) - $m7_width / 2 < $core_left} {
    incr first_track $m7_strap_tracks
}
set vss_offset_tracks [expr {$m7_strap_tracks / 2}]
foreach index [list $first_track [expr {$first_track + $vss_offset_tracks}]] {
    if {$index % $reserved_m7_period == 0} {
        error "M7 strap track $index is a reserved track"
    }
}
set m7_offset [expr {[lindex $m7_tracks $first_track] / double($dbu) - $core_left}]
set m7_strap_pitch [expr {$m7_strap_tracks * $m7_pitch}]
set m7_spacing [expr {$vss_offset_tracks * $m7_pitch - $m7_width}]

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Put M3 straps halfway between the M5 straps of each supply
# An M3 strap under an M5 strap of the other supply would block the via
# stacks from the rails up to M5. One under an M5 strap of its own supply
# would join it over its whole length in one M4 shape far wider than M4
# allows. Outside the macros the M3 straps halve the length of rail that a
# cell's current runs along. The first strap is placed half a pitch in,
# because a strap on the west core edge would put rail vias beyond the rails'
# ends.
add_pdn_stripe -grid core -layer M3 -width $m3_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$m5_strap_pitch / 2}] -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch \
    -offset [expr {$m5_strap_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -offset [expr {$m6_strap_pitch / 4}] -snap_to_grid
# Put a VSS strap on M6 by the north and south core edges
# The M7 straps are one track wide, and each feed current runs along M7 from
# the die edge to the first M6 strap of its supply. In the regular pattern
# the first VSS strap lies over 5 um in at both edges, twice as far as VDD's,
# and lpm36's edge rows read 1.5 mV for each um of it.
if {$m6_edge_straps} {
    set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
    foreach offset [list $m6_edge_inset [expr {$core_height - $m6_edge_top_inset - $m6_strap_width}]] {
        add_pdn_stripe -grid core -layer M6 -nets VSS -width $m6_strap_width -pitch [expr {$core_height / 2}] \
            -offset $offset -number_of_straps 1
    }
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_strap_pitch \
    -spacing $m7_spacing -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]

# Join the macros' M4 supply stripes to the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Count the supply pins
# The grid builder makes a pin wherever a strap meets the die edge. The pins
# are therefore the M7 strap ends on the north and south edges, where the
# top's straps join, and they are the grid's only feed points.
foreach net_name {VDD VSS} {
    set pins 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        incr pins [llength [$bpin getBoxes]]
    }
    puts "pdn: $net_name has $pins pins on M7 strap ends"
}

# Check the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Report how far each supply's feed current runs on M7
set die_top [[$block getDieArea] yMax]
foreach net_name {VDD VSS} {
    set south $die_top
    set north $die_top
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                set south [expr {min($south, [$box yMin])}]
                set north [expr {min($north, $die_top - [$box yMax])}]
            }
        }
    }
    puts [format "pdn: first %s strap on M6 %.2f um from the south die edge and %.2f um from the north" $net_name \
        [expr {$south / double($dbu)}] [expr {$north / double($dbu)}]]
}

# Block the top level's M7 tracks
# Give each reserved track an obstruction one wire wide over the full die
# height, so that the abstract shows the same pattern. Make them after the
# grid, because the grid builder drops any strap that lies at exactly the
# minimum spacing from an obstruction.
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set reserved 0
for {set index 0} {$index < [llength $m7_tracks]} {incr index $reserved_m7_period} {
    set x [expr {[lindex $m7_tracks $index] / double($dbu)}]
    create_obstruction -layer M7 -region [list [expr {$x - $m7_width / 2}] 0 [expr {$x + $m7_width / 2}] $die_height]
    incr reserved
}
puts "pdn: blocked $reserved of [llength $m7_tracks] M7 tracks"

# Record the M7 strap pattern that the top continues
set first_offset [expr {[lindex $m7_tracks 0] / double($dbu)}]
puts [format "pdn: M7 straps one track wide, %.3f um apart for each supply: VDD on tracks %dn+%d, VSS on %dn+%d, track k at %.3f + %.3f k um from the west die edge" \
    $m7_strap_pitch $m7_strap_tracks [expr {$first_track % $m7_strap_tracks}] \
    $m7_strap_tracks [expr {($first_track + $vss_offset_tracks) % $m7_strap_tracks}] $first_offset $m7_pitch]

save_stage 2_pdn
report_runtime pdn $start
