# Global placement

source flow/settings.tcl
set start [clock seconds]
open_stage 3_scan $place_corner
setup_timing

# Hold the level-two counts beside the level-three address pins
# The level-three pair is the trie pair against the north edge. The region
# spans the channel between its address pins, down into the band.
if {$count_region} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set pin_xs {}
    set pin_ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $trie_master || [[$inst getBBox] yMin] < $die_middle} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[string match addr_in* [[$iterm getMTerm] getName]]} {
                lappend pin_xs [[$iterm getBBox] xMin] [[$iterm getBBox] xMax]
                lappend pin_ys [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
            }
        }
    }
    set halo [expr {round($macro_halo * $dbu)}]
    set x1 [expr {[tcl::mathfunc::min {*}$pin_xs] + $halo}]
    set x2 [expr {[tcl::mathfunc::max {*}$pin_xs] - $halo}]
    set y1 [expr {[tcl::mathfunc::min {*}$pin_ys] - round($count_region_depth * $dbu)}]
    set y2 [expr {[tcl::mathfunc::max {*}$pin_ys]}]
    set region [odb::dbRegion_create $block count_region]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region count_group]
    set counts 0
    foreach inst [$block getInsts] {
        if {[string match $count_pattern [$inst getName]]} {
            $group addInst $inst
            incr counts
        }
    }
    if {$counts == 0 || [llength $pin_xs] == 0} {
        error "gplace: found $counts count registers and [expr {[llength $pin_xs] / 2}] level-three address pins"
    }
    puts [format "gplace: %d level-two count registers held in %.1f %.1f %.1f %.1f um" $counts \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

# Place for timing and routing room
global_placement -timing_driven -routability_driven -density $place_density

# Report the placement
estimate_parasitics -placement
report_design_area
puts [format "gplace: WNS %.1f ps, TNS %.1f ps at %s" [worst_slack -max] [total_negative_slack -max] $place_corner]

save_stage 4_gplace
report_runtime gplace $start
