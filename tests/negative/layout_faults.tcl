# Bad database copies

source flow/settings.tcl
set fault $::env(FAULT)
set source_db $::env(FAULT_SOURCE)
set target_db $::env(FAULT_TARGET)
puts "layout_faults: $fault, from $source_db"
read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the instance of an RTL register bit, such as u_front.u_queue.count[1]
proc find_register {register} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "no instance of $register"
}

switch $fault {
    grid_wide {
        # Widen every M6 strap threefold about its centre
        set layer [$tech findLayer M6]
        set widened 0
        foreach net_name {VDD VSS} {
            foreach swire [[$block findNet $net_name] getSWires] {
                set boxes {}
                foreach box [$swire getWires] {
                    if {![$box isVia] && [$box getTechLayer] eq $layer} {
                        lappend boxes $box
                    }
                }
                foreach box $boxes {
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    set half [expr {3 * ([$box yMax] - [$box yMin]) / 2}]
                    odb::dbSBox_create $swire $layer [$box xMin] [expr {$centre - $half}] \
                        [$box xMax] [expr {$centre + $half}] [$box getWireShapeType]
                    odb::dbSBox_destroy $box
                    incr widened
                }
            }
        }
        puts [format "layout_faults: widened %d M6 straps from %.3f um to %.3f um" $widened $m6_strap_width [expr {3 * $m6_strap_width}]]
    }
    macro_off_edge {
        # Move the first bucket macro 1 um off its edge, toward the band
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $bucket_master} {
                lappend macros [list [$inst getName] $inst]
            }
        }
        set inst [lindex [lsort -index 0 $macros] 0 1]
        set core [$block getCoreArea]
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
        set step [expr {$north ? -$dbu : $dbu}]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + $step}]
        $inst setPlacementStatus $status
        puts [format "layout_faults: moved %s by %+.1f um in y, still %s" [$inst getName] \
            [expr {$step / double($dbu)}] $status]
    }
    chain_cut {
        # Cut the scan input of one register
        set inst [find_register u_front.u_queue.count\[1\]]
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        $iterm disconnect
        puts "layout_faults: SI of [$inst getName] cut from [$net getName]"
    }
    slvt_swap {
        # Swap logic cells to their SLVT twins, in name order, up to 30%
        set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
        set physical_cells [concat $tap_master $fill_cells]
        set logic {}
        set slvt 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in $physical_types || [$master getName] in $physical_cells} {
                continue
            }
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            } else {
                lappend logic [list [$inst getName] $inst]
            }
        }
        set total [expr {[llength $logic] + $slvt}]
        set goal [expr {int(ceil(0.30 * $total))}]
        set swapped 0
        foreach entry [lsort -index 0 $logic] {
            if {$slvt >= $goal} {
                break
            }
            set inst [lindex $entry 1]
            regsub {_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} twin_name
            set twin [[ord::get_db] findMaster $twin_name]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr slvt
                incr swapped
            }
        }
        puts [format "layout_faults: swapped %d cells to SLVT, %d of %d logic cells (%.1f%%) now SLVT" \
            $swapped $slvt $total [expr {100.0 * $slvt / $total}]]
    }
    clock_open {
        # Disconnect every load of the clk port
        set net [[$block findBTerm clk] getNet]
        set loads 0
        foreach iterm [$net getITerms] {
            $iterm disconnect
            incr loads
        }
        puts "layout_faults: clk port net [$net getName] cut from its $loads loads"
    }
    default {
        error "unknown fault $fault"
    }
}

file mkdir [file dirname $target_db]
write_db $target_db
puts "layout_faults: wrote $target_db"
