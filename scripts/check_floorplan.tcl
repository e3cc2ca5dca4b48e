# Floorplan and scan check

source flow/settings.tcl
set check_db [setting_from_env CHECK_DB $pnr_dir/5_stitch.odb]
read_db $check_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "check_floorplan: $check_db"

set failures 0
set repeater_pattern {^(BUF|INV|CKINV|HB)}

# Print each verdict and count the failures
proc judge {name ok detail} {
    puts [format "check_floorplan: %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Check the outline
set ratio [expr {$core_width / $core_height}]
judge outline [expr {abs($ratio - $aspect_ratio) <= $aspect_tolerance * $aspect_ratio && $core_height < $core_width}] \
    [format "core %.1f x %.1f um, %.2f to 1, west edge %.1f um" $core_width $core_height $ratio $core_height]

# Check the utilization of cells, taps and macros over the core
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
judge utilization [expr {$utilization >= $core_utilization - 0.01 && $utilization <= $max_utilization}] \
    [format "%.1f%%, from %.0f%% at the floorplan to at most %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}] [expr {100 * $max_utilization}]]

# Check the macro count and their edges
set count [dict create]
foreach inst $macros {
    dict incr count [[$inst getMaster] getName]
}
set expected [dict create $bucket_master [expr {$prefixes / 3}] $trie_master 4 $free_list_master 1]
judge macros [expr {[lsort -stride 2 $count] eq [lsort -stride 2 $expected]}] "found $count"

# Check that every macro is fixed against the north or south edge
set off_edge {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend off_edge "[$inst getName] outside the core"
    } elseif {[$box yMin] - [$core yMin] > 0.1 * $dbu && [$core yMax] - [$box yMax] > 0.1 * $dbu} {
        lappend off_edge "[$inst getName] against neither edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend off_edge "[$inst getName] is not fixed"
    }
}
judge macro_edges [expr {[llength $off_edge] == 0}] \
    [expr {[llength $off_edge] ? [lrange $off_edge 0 3] : "every macro fixed against the north or south edge"}]

# Check the keep-outs
# Each macro needs its halo, no overlap and no row inside the halo. Once the
# cells stand in rows, none may lie inside a halo either.
set halo [expr {round($macro_halo * $dbu)}]
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set inst_halo [$inst getHalo]
    if {$inst_halo eq "NULL" || [$inst_halo xMin] < $halo || [$inst_halo yMin] < $halo
            || [$inst_halo xMax] < $halo || [$inst_halo yMax] < $halo} {
        lappend faults "[$inst getName] has no halo of $macro_halo um"
    }
    set keepout($inst) [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc inside_keepout {box} {
    foreach macro $::macros {
        lassign $::keepout($macro) x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
            return $macro
        }
    }
    return ""
}
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
set row_sites [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[inside_keepout $box] ne ""} {
        lappend faults "row [$row getName] enters the halo of [[inside_keepout $box] getName]"
    }
    dict lappend row_sites [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing]]
}
set in_rows 1
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set on_site 0
    if {[dict exists $row_sites [$box yMin]]} {
        foreach site [dict get $row_sites [$box yMin]] {
            lassign $site low high step
            if {[$box xMin] >= $low && [$box xMax] <= $high && ([$box xMin] - $low) % $step == 0} {
                set on_site 1
            }
        }
    }
    if {!$on_site} {
        set in_rows 0
    }
    if {[inside_keepout $box] ne ""} {
        incr intruders
    }
}
if {$in_rows && $intruders} {
    lappend faults "$intruders cells inside halos"
}
set state [expr {$in_rows ? "cells legal and clear of them" : "cells not yet legal, rows clear of them"}]
judge keepouts [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [lrange $faults 0 3] : "$macro_halo um halos, $state"}]

# Check the macro orientations
# Bucket read data and the other macros' addresses must face the middle band,
# and the pins a channel. Both are judged from the placed pin shapes, whatever
# the orientation names.
proc pin_centre {inst pattern} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set band_middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set faults {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set toward_band [expr {$centre_y > $band_middle ? -1 : 1}]

    # Find the pins that must face the band
    set facing [expr {$master eq $bucket_master ? "rd_out*" : "addr_in*"}]
    lassign [pin_centre $inst $facing] pin_x pin_y
    if {($pin_y - $centre_y) * $toward_band <= 0} {
        lappend faults "[$inst getName] turns its $facing pins away from the band"
    }

    # Measure the channel in front of the pin edge
    set pins_east [expr {$pin_x > $centre_x}]
    set edge [expr {$pins_east ? [$box xMax] : [$box xMin]}]
    set room [expr {$pins_east ? [$core xMax] - $edge : $edge - [$core xMin]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {$pins_east && [$other_box xMin] >= $edge} {
            set room [expr {min($room, [$other_box xMin] - $edge)}]
        } elseif {!$pins_east && [$other_box xMax] <= $edge} {
            set room [expr {min($room, $edge - [$other_box xMax])}]
        }
    }
    set needed [expr {$master eq $free_list_master ? $free_list_clearance : 0.9 * $channel_width}]
    if {$room < $needed * $dbu} {
        lappend faults [format "[$inst getName] faces %.1f um of channel" [microns $room]]
    }
}
judge orientation [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [lrange $faults 0 3] : "read data and trie addresses face the band, pins face channels"}]

# Check the ports
# Signal pins stand on the west edge, requests south of responses and buses
# in order. Supply pins are the M7 strap ends on the north and south edges.
set faults {}
set port_y [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            set on_edge [expr {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]}]
            if {[[$box getTechLayer] getName] ne "M7" || !$on_edge} {
                lappend faults "$name has a pin off the M7 strap ends"
                break
            }
        }
        continue
    }
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] pin shapes"
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMin] != [$die xMin] || [[$box getTechLayer] getName] ne $pin_layer} {
        lappend faults "$name is not on the west edge on $pin_layer"
    }
    dict set port_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc ports_matching {pattern} {
    set names {}
    foreach name [dict keys $::port_y] {
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}
proc y_of {names} {
    set ys {}
    foreach name $names {
        lappend ys [dict get $::port_y $name]
    }
    return $ys
}
set request_ys [y_of [ports_matching req_*]]
set response_ys [y_of [ports_matching rsp_*]]
if {[tcl::mathfunc::max {*}$request_ys] >= [tcl::mathfunc::min {*}$response_ys]} {
    lappend faults "a request pin lies north of a response pin"
}
foreach bus {req_data rsp_data scan_in scan_out} {
    set ys [y_of [ports_matching "$bus\\\[*"]]
    if {$ys ne [lsort -integer $ys]} {
        lappend faults "$bus is not in order from south to north"
    }
}
set scan_ys {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_ys {*}[y_of [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
if {$scan_ys ne [lsort -integer $scan_ys]} {
    lappend faults "scan pins are not paired by chain from south to north"
}
judge pins [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [lrange $faults 0 3] : "[dict size $port_y] ports on the west edge in order, supplies on M7 strap ends"}]

# Check that nothing lies above M7
set faults {}
set top [$tech findLayer $max_routing_layer]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top getRoutingLevel]} {
        lappend faults "the technology has [$layer getName]"
    }
}
if {$max_routing_layer ne "M7"} {
    lappend faults "the flow routes up to $max_routing_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
                lappend faults "[$net getName] has metal on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
judge layers [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [lrange $faults 0 3] : "routing and grid end at $max_routing_layer"}]

# Check the reserved M7 tracks
# Each needs an obstruction over the die height, and no supply metal may come
# within spacing of one.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set half_wire [expr {[$m7 getWidth] / 2}]
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] [$box dx]
    }
}
set faults {}
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_m7_period} {
    incr reserved
    set x [lindex $tracks $index]
    if {![dict exists $covered $x] || [dict get $covered $x] < 2 * $half_wire} {
        lappend faults [format "track %d at %.3f um is open" $index [microns $x]]
    }
}
set spacing [$m7 getSpacing]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} {
                continue
            }
            set first [expr {int(ceil(([$box xMin] - $spacing - $half_wire - [lindex $tracks 0]) / double([$m7 getPitch])))}]
            set last [expr {int(floor(([$box xMax] + $spacing + $half_wire - [lindex $tracks 0]) / double([$m7 getPitch])))}]
            for {set index [expr {max($first, 0)}]} {$index <= $last} {incr index} {
                set x [lindex $tracks $index]
                if {$index % $reserved_m7_period == 0 \
                        && $x - $half_wire < [$box xMax] + $spacing && $x + $half_wire > [$box xMin] - $spacing} {
                    lappend faults [format "%s strap at %.3f um touches reserved track %d" $net_name [microns [$box xMin]] $index]
                }
            }
        }
    }
}
judge m7_tracks [expr {[llength $faults] == 0 && $reserved > 0}] \
    [expr {[llength $faults] ? [lrange $faults 0 3] : "$reserved reserved tracks of [llength $tracks] blocked, grid on free tracks"}]

# Trace each scan chain from scan_in to scan_out
# Repair may have put buffers or inverter pairs on the functional nets that
# the chains share, so loads are followed through them, and through the A
# input of the gate that holds each scan output low outside scan mode.
proc loads_through_repeaters {net} {
    set loads {}
    set ports {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set gate_input [expr {[string match AND2* $master] && [[$iterm getMTerm] getName] eq "A"}]
            if {[regexp $::repeater_pattern $master] || $gate_input} {
                lappend frontier [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $ports]
}
set faults {}
set lengths {}
set visited [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
        lassign [loads_through_repeaters $net] loads ports
        set next {}
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend next [$iterm getInst]
            }
        }
        if {[llength $next] == 0} {
            if {"scan_out\[$chain\]" ni $ports} {
                lappend faults "chain $chain is broken after $length flops"
            }
            break
        }
        if {[llength $next] > 1 || [dict exists $visited $next]} {
            lappend faults "chain $chain forks or loops after $length flops"
            break
        }
        dict set visited $next $chain
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend faults "chain $chain ends in an open QN after $length flops"
            break
        }
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match ${scan_master_prefix}* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $visited $inst]} {
            lappend unchained [$inst getName]
        }
    }
}
if {[info exists unchained]} {
    lappend faults "[llength $unchained] scan flops in no chain, such as [lindex $unchained 0]"
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
if {$spread > $scan_length_tolerance} {
    lappend faults [format "lengths %d to %d differ by %.1f%%" $shortest $longest [expr {100 * $spread}]]
}
judge scan_chains [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [lrange $faults 0 3] : [format "%d chains of %d to %d of %d flops, spread %.2f%%" \
        $scan_chain_count $shortest $longest $scan_flops [expr {100 * $spread}]]}]

# Trace scan_en to every scan flop through buffers and inverters only
set reached 0
set largest_fanout 0
set frontier [list [[$block findBTerm scan_en] getNet]]
set faults {}
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $::repeater_pattern $master]} {
            lappend frontier [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match ${scan_master_prefix}* $master]} {
            incr reached
        }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
}
judge scan_enable [expr {$reached == $scan_flops}] \
    "$reached of $scan_flops scan flops on scan_en, largest fanout $largest_fanout"

# Report the verdict
if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: pass"
