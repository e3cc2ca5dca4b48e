# Static IR drop at placement

source flow/settings.tcl
set start [clock seconds]
set ir_stage [setting_from_env IR_STAGE 7_repair]
set ir_dir [setting_from_env IR_DIR $pnr_dir/ir]
file mkdir $ir_dir

# Read the stage from its DEF
# The open solver reads no database of the layout tool, so the stage comes in
# as DEF on the reduced stack.
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [stage_path $ir_stage].def

# Read the macros' Liberty with their clocked arcs made combinational
# The timer carries no activity through a clocked arc, so the memories'
# read energy, which Liberty ties to their outputs, would count for nothing.
foreach file [liberty_files $ir_corner] {
    set master [file rootname [file tail $file]]
    if {$master ni $macro_masters} {
        read_liberty $file
        continue
    }
    set handle [open $file r]
    set text [read $handle]
    close $handle
    regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text
    set copy $ir_dir/$master.lib
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copy
}
setup_timing
if {[file exists [stage_path $ir_stage].spef]} {
    read_spef [stage_path $ir_stage].spef
    set wires "extracted wires"
} else {
    estimate_parasitics -placement
    set wires "placement estimate"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Give the layers the kit's resistance
# The kit states ohms per micron of a minimum-width wire and ohms per cut, in
# kilohms, so a metal's sheet resistance is that figure times its width.
set handle [open $platform_dir/setRC.tcl r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name kilohms]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            continue
        }
        set ohms [expr {1000.0 * $kilohms}]
        if {$kind eq "layer"} {
            set ohms [expr {$ohms * [$layer getWidth] / double($dbu)}]
        }
        $layer setResistance $ohms
    }
}
close $handle

# Take the workload's activity
# Every pin that this netlist shares with the final one gets its sign-off
# rate and duty, and the timer carries them through the cells added since.
if {$ir_activity_file ne ""} {
    set handle [open $ir_activity_file r]
    set pattern {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$}
    while {[gets $handle line] >= 0} {
        if {[regexp $pattern $line -> name density duty]} {
            set activity([string map {\\ {}} $name]) [list $density $duty]
        }
    }
    close $handle
    if {![array size activity]} {
        error "$ir_activity_file holds no activity"
    }
    set annotated 0
    set pins [get_pins -hierarchical *]
    foreach pin $pins {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists activity($name)]} {
            sta::set_power_pin_activity $pin {*}$activity($name)
            incr annotated
        }
    }
    foreach port [get_ports *] {
        set name [string map {\\ {}} [get_full_name $port]]
        if {[info exists activity($name)]} {
            sta::set_power_input_port_activity $port {*}$activity($name)
        }
    }
    set activity_text [format "sign-off activity on %d of %d pins" $annotated [llength $pins]]
} else {
    set_power_activity -global -activity $ir_default_activity -duty 0.5
    set_power_activity -input -activity $ir_default_activity -duty 0.5
    set activity_text "default activity $ir_default_activity"
}

# Read the macros' added power from the locked limits
set added_mw [dict create]
set handle [open $ir_limits_file r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set added_mw $master $milliwatts
    }
}
close $handle

# Find each instance's power
set scene [sta::cmd_scene]
set design_total 0.0
foreach inst [$block getInsts] {
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    set power($inst) $watts
    set design_total [expr {$design_total + $watts}]
}

# Spread the power of an unbuffered clock over its sinks
# Before the tree is built, the clock mux on the west edge drives every clock
# pin over one net, and all of that net's power would sit in the mux. The
# tree later puts it into buffers beside the sinks.
set clock_net [clock_root_net]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks [$iterm getInst]
    } else {
        set driver [$iterm getInst]
    }
}
set spread_text "clock tree built"
if {[llength $sinks] > $ir_clock_sinks} {
    set share [expr {$power($driver) / [llength $sinks]}]
    set spread_text [format "%.2f mW of the unbuffered clock spread over %d sinks" [expr {1000 * $power($driver)}] [llength $sinks]]
    set power($driver) 0.0
    foreach inst $sinks {
        set power($inst) [expr {$power($inst) + $share}]
    }
}

# Set each macro to its Liberty power plus the added figure
set macro_total 0.0
set liberty_total 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set liberty_total [expr {$liberty_total + $power($inst)}]
    set master [[$inst getMaster] getName]
    if {[dict exists $added_mw $master]} {
        set power($inst) [expr {$power($inst) + [dict get $added_mw $master] / 1000.0}]
    }
    set macro_total [expr {$macro_total + $power($inst)}]
}
# Hand every instance's power to the solver
foreach inst [$block getInsts] {
    psm::set_inst_power $inst $scene [expr {max($power($inst), 1e-15)}]
}
puts [format "ir: %s at %s, %s, %s, %s" $ir_stage $ir_corner $wires $activity_text $spread_text]
set cell_total [expr {$design_total - $liberty_total}]
puts [format "ir: macros %.1f mW (%.1f mW Liberty), cells %.1f mW, %.1f mW in all" [expr {1000 * $macro_total}] \
    [expr {1000 * $liberty_total}] [expr {1000 * $cell_total}] [expr {1000 * ($macro_total + $cell_total)}]]

# Feed each net at its pins only, the M7 strap ends on the north and south edges
foreach net_name [setting_from_env IR_NETS {VDD VSS}] {
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set source_file $ir_dir/$net_name.vsrc
    set handle [open $source_file w]
    set sources 0
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            puts $handle [format "%.4f, %.4f, %.3f, %.3f" $x $y $ir_source_size $volts]
            incr sources
        }
    }
    close $handle

    # Solve the grid and find its worst pin
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $ir_dir/$net_name.voltage.csv
    set worst 0.0
    set reader [open $ir_dir/$net_name.voltage.csv r]
    gets $reader
    while {[gets $reader line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields end] - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set where [format "%s (%.1f, %.1f)" [string map {\\ {}} [lindex $fields 0]] [lindex $fields 3] [lindex $fields 4]]
        }
    }
    close $reader
    set percent [expr {100 * $worst / $supply_volts}]
    if {$percent > $ir_limit_pct} {
        set verdict FAIL
        set failed 1
    } elseif {$percent > $ir_aim_pct} {
        set verdict "pass, above the aim of $ir_aim_pct%"
    } else {
        set verdict pass
    }
    puts [format "ir: %s fed at %d M7 strap ends, worst drop %.1f mV, %.2f%% of %.2f V at %s, limit %.0f%%: %s" \
        $net_name $sources [expr {1000 * $worst}] $percent $supply_volts $where $ir_limit_pct $verdict]
}

report_runtime ir $start
if {[info exists failed]} {
    exit 1
}
