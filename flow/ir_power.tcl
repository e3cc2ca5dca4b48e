# Power for the static IR analysis

source flow/settings.tcl
set start [clock seconds]
set ir_stage [setting_from_env IR_STAGE 7_repair]
set ir_dir [setting_from_env IR_DIR $pnr_dir/ir]
file mkdir $ir_dir

# Read the stage from its DEF
# The open tools cannot read the layout tool's database, so the stage is read
# as DEF on the reduced stack.
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [stage_path $ir_stage].def

# Read the macros' Liberty with their clocked arcs made combinational
# The timer carries no activity through a clocked arc, so the memories' read
# energy, which Liberty ties to their outputs, would otherwise count for
# nothing.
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
# Scale each memory's internal power, which is almost all clock energy, to
# the workload's clock rate. Before the tree is built the timer takes a
# memory's clock pin at a rate of its own (27% of the workload's in run R11),
# whatever activity the pin is given.
set macro_total 0.0
set liberty_total 0.0
set timer_total 0.0
set rescaled 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set timer_total [expr {$timer_total + $power($inst)}]
    set clock_pin [macro_clock_pin $inst]
    set pin_name [string map {\\ {} / .} [get_full_name $clock_pin]]
    set timer_rate [lindex [get_property $clock_pin activity] 0]
    if {[info exists activity($pin_name)] && $timer_rate > 0} {
        set workload_rate [lindex $activity($pin_name) 0]
        if {abs($workload_rate / $timer_rate - 1.0) > 0.01} {
            set internal [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0]
            set power($inst) [expr {$power($inst) + $internal * ($workload_rate / $timer_rate - 1.0)}]
            incr rescaled
        }
    }
    set liberty_total [expr {$liberty_total + $power($inst)}]
    set master [[$inst getMaster] getName]
    if {[dict exists $added_mw $master]} {
        set power($inst) [expr {$power($inst) + [dict get $added_mw $master] / 1000.0}]
    }
    set macro_total [expr {$macro_total + $power($inst)}]
}
puts [format "ir: %s at %s, %s, %s, %s" $ir_stage $ir_corner $wires $activity_text $spread_text]
puts "ir: internal power of $rescaled macros scaled to the workload's clock rate"
set cell_total [expr {$design_total - $timer_total}]
puts [format "ir: macros %.1f mW (%.1f mW Liberty), cells %.1f mW, %.1f mW in all" [expr {1000 * $macro_total}] \
    [expr {1000 * $liberty_total}] [expr {1000 * $cell_total}] [expr {1000 * ($macro_total + $cell_total)}]]

# Write each instance's power for the solver
# Run the solver in a session of its own without Liberty. With the cells'
# timing views loaded it read 29.7 mV on the routed VDD grid, against 18.4 mV
# without them for the same power and feeds.
set handle [open $ir_dir/power.tsv w]
foreach inst [$block getInsts] {
    if {$power($inst) > 0} {
        puts $handle "[$inst getName]\t$power($inst)"
    }
}
close $handle
report_runtime ir_power $start
