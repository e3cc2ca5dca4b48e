# Static IR drop at placement

source flow/settings.tcl
set start [clock seconds]
set ir_stage [setting_from_env IR_STAGE 7_repair]
open_stage $ir_stage $ir_corner
setup_timing
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ir_dir $pnr_dir/ir
file mkdir $ir_dir

# Add the macros' power, which their Liberty lacks
set macro_total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power_mw $master]} {
        set watts [expr {[dict get $macro_power_mw $master] / 1000.0}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set macro_total [expr {$macro_total + $watts}]
    }
}

# Report the cells' power
# The design's power comes as four figures for all cells, then four for
# each group, and the macros' Liberty power is the fifth group.
report_power
set power [sta::design_power [sta::cmd_scene]]
set cell_total [expr {[lindex $power 3] - [lindex $power 19]}]
puts [format "ir: macros %.1f mW, cells %.1f mW at %s, default activity" \
    [expr {1000 * $macro_total}] [expr {1000 * $cell_total}] $ir_corner]

# Feed each net at its pins only, the M7 strap ends on the north and south edges
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set source_file $ir_dir/$net_name.vsrc
    set handle [open $source_file w]
    set sources 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $ir_source_size $volts]
            incr sources
        }
    }
    close $handle

    # Solve the grid
    analyze_power_grid -net $net_name -vsrc $source_file \
        -voltage_file $ir_dir/$net_name.voltage.csv -error_file $ir_dir/$net_name.errors.txt
    set worst 0.0
    set reader [open $ir_dir/$net_name.voltage.csv r]
    gets $reader
    while {[gets $reader line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $volts))}]
    }
    close $reader
    set percent [expr {100 * $worst / $supply_volts}]
    set verdict [expr {$percent <= $ir_limit_pct ? "pass" : "FAIL"}]
    puts [format "ir: %s fed at %d M7 strap ends, worst drop %.1f mV, %.2f%% of %.2f V, limit %.0f%%: %s" \
        $net_name $sources [expr {1000 * $worst}] $percent $supply_volts $ir_limit_pct $verdict]
    if {$percent > $ir_limit_pct} {
        set failed 1
    }
}

report_runtime ir $start
if {[info exists failed]} {
    exit 1
}
