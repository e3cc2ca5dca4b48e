# Functional patch of the released layout

source flow/settings.tcl
set start [clock seconds]
set ::clock_tree_built 1
open_scenes 12_released
set_thread_count $route_threads

# Keep M7 as the top routing layer
# Below a lower top layer the router would route anew every net that has M7
# wire, 4,369 of them in run P3. The footprint's M7 blockages keep the new
# wires off M7 but where the release drew M7 wire.
set block [ord::get_db_block]
set db [ord::get_db]
set patch_file $::env(PATCH)

# Find a net or an instance under its netlist name
# The netlist escapes no brackets, while the database may hold them escaped.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "patch: no net $name in the released layout"
    }
    return $net
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "patch: no instance $name in the released layout"
    }
    return $inst
}

# Commands of the patch file
set patch_cells {}
proc patch_net {name} {
    odb::dbNet_create $::block $name
}
proc patch_cell {name master connections} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend ::patch_cells $name
}
proc patch_end {name pin net} {
    set iterm [[find_inst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [find_net $net]
}

# Add a register as its scan twin, clocked and shifted like a peer
# It enters the peer's chain just ahead of the peer.
proc patch_register {name master connections peer} {
    set scan_master [string map {DFFHQN SDFH} $master]
    set inst [odb::dbInst_create $::block [$::db findMaster $scan_master] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [find_net $net]
    }
    set peer_inst [find_inst $peer]
    foreach pin {CLK SE SI} {
        [$inst findITerm $pin] connect [[$peer_inst findITerm $pin] getNet]
    }
    set peer_in [$peer_inst findITerm SI]
    $peer_in disconnect
    $peer_in connect [[$inst findITerm QN] getNet]
    lappend ::patch_cells $name
}

# Apply the patch
remove_fillers
set nets_before [signal_nets]
set cells_before [placed_cells]
source $patch_file
puts "patch: [llength $patch_cells] cells added from $patch_file"

# Remove the cells that now drive nothing
set removed 0
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} [$master getName]]} {
            continue
        }
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {$outputs && !$loads} {
            set nets {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
            set sweeping 1
        }
    }
}
puts "patch: removed $removed cells that drove nothing"

# Place the new cells beside the cells that they connect to
# Each round moves a cell to the mean of its neighbours on nets of small
# fanout, so that the copied cones pull together between their ends.
set patch_max_fanout 12
foreach round {1 2 3 4 5 6 7 8} {
    foreach name $patch_cells {
        set inst [$block findInst $name]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
                    || [llength [$net getITerms]] > $patch_max_fanout} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst && ([$peer isPlaced] || $round > 1)} {
                    lassign [$peer getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $patch_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Block the routing outside the released abstract's obstructions
# The blockages are the obstructions grown by the margins that the released
# wires on their edges need (flow/release.mk).
set footprint [add_footprint_blockages $::env(FOOTPRINT) patch]

# Time with the released parasitics for the nets that stay
global_route -start_incremental
estimate_parasitics -global_routing
read_spef [stage_path 12_released].spef
report_scenes "patch: placed"
report_checks -path_delay max -scenes func_ss -group_path_count 5 -format full_clock_expanded

# Repair timing and limits
# Keep a setup margin for the routes that the estimate does not see yet.
set patch_setup_margin 20.0
repair_design
repair_timing -setup -setup_margin $patch_setup_margin
detailed_placement
repair_timing -setup -setup_margin $patch_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
report_scenes "patch: repaired"
report_checks -path_delay max -scenes func_ss -group_path_count 5 -format full_clock_expanded

if {[setting_from_env PATCH_STOP ""] eq "repaired"} {
    exit
}

# Route what changed and fill again
# The router's last violations inside the footprint do not clear by further
# passes (run P6 held one for ten minutes), so each route stops after five
# minutes and the cells beside what is left, or its nets' drivers, move
# instead.
set route_time_limit 300
lassign [route_again $nets_before $cells_before] changed touched
puts "patch: $changed cells added, resized or moved, $touched nets to route again"
global_route -end_incremental
set violations [route_and_mend [stage_path 13_patch].drc.rpt patch]
lassign [contain_in_footprint [stage_path 13_patch].drc.rpt patch] leaks violations
puts "patch: $violations router violations, $leaks wire pieces outside the abstract"
remove_footprint_blockages $footprint patch
filler_placement $fill_cells
global_connect
check_placement

# Save, then time the result
# Write the database first, because extraction drops the router's patches.
save_stage 13_patch
extract_parasitics -ext_model_file $rcx_rules {*}[extraction_options]
report_scenes "patch: routed"
report_runtime patch $start

# Leave what is left to the timing ECO, whose route must end clean
if {$violations || $leaks} {
    puts "patch: the violations and wire pieces outside go on to the timing ECO, which routes again"
}
