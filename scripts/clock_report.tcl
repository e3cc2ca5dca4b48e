# Clock report

source flow/settings.tcl
set clock_stage [setting_from_env CLOCK_STAGE final]
set ::clock_tree_built 1
open_scenes $clock_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [get_property [get_clocks clk] period]

# Time the stage's wires as well as they are known
if {[file exists [stage_path $clock_stage].spef]} {
    read_spef [stage_path $clock_stage].spef
    set wires "extracted"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set wires "estimated from the placement"
}
puts "clock_report: $clock_stage, wires $wires"

# Show where the first levels of the tree stand
# They should run along the middle band from the mux at the west edge.
set root_net [clock_root_net]
set level [list $root_net]
for {set depth 1} {$depth <= 3} {incr depth} {
    set next {}
    set places {}
    foreach net $level {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lassign [$inst getLocation] x y
                lappend places [format "(%.0f, %.0f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    puts "clock_report: level $depth buffers at [join $places {, }]"
    set level $next
}

# Collect the registers of clk, without the macros and clock gates
set registers {}
foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {![is_register $cell]} {
        continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set gate 1
        }
    }
    if {!$gate} {
        lappend registers $pin
    }
}

# Collect the registers on port paths
set port_registers {}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_clk}} {
        lappend inputs $port
    }
}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[is_register [$pin instance]]} {
        lappend port_registers {*}[get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[is_register [$pin instance]] && [get_property $pin is_register_clock]} {
        lappend port_registers $pin
    }
}
set port_registers [lsort -unique $port_registers]

# Report insertion delay and skew at the port registers in each corner
foreach scene {func_ss func_ff} {
    set arrivals {}
    foreach pin $registers {
        lappend arrivals [clock_arrival $pin $scene]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock_report: %s insertion delay %.1f to %.1f ps, mean %.1f ps, over %d registers" $scene \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [llength $arrivals]]
    set worst 0.0
    set worst_pin ""
    foreach pin $port_registers {
        set offset [expr {[clock_arrival $pin $scene] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "clock_report: %s %d port registers within %.1f ps of the mean (%.1f%% of the period), worst %s" \
        $scene [llength $port_registers] [expr {abs($worst)}] [expr {100 * abs($worst) / $period}] $worst_pin]

    # Report each macro's clock against its registers
    foreach entry [macro_clock_leads $scene] {
        lassign $entry inst clock_pin aim lead
        set line [format "clock_report: %s %s (%s) clocked %.1f ps ahead of its registers" $scene [$inst getName] \
            [[$inst getMaster] getName] $lead]
        if {$scene eq "func_ss"} {
            append line [format ", aim %.0f" $aim]
        }
        puts $line
    }
}
report_clock_skew -scenes func_ss
report_clock_skew -scenes func_ff
