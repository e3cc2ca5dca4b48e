# Timing model against flat timing

source flow/settings.tcl
source scripts/port_timing.tcl
set start [clock seconds]
set corner [string toupper [setting_from_env VIEW_CORNER $place_corner]]
set corner_name [string tolower $corner]
set view_dir [setting_from_env VIEW_DIR build/views]
set side [setting_from_env CHECK_SIDE flat]
set model [setting_from_env CHECK_MODEL $view_dir/${design}_$corner_name.lib]
set constraints [setting_from_env CHECK_SDC $view_dir/model_$corner_name.sdc]
set record [setting_from_env CHECK_RECORD build/view-check/ports_${corner_name}_$side.tsv]
file mkdir [file dirname $record]
set_thread_count $threads
read_libraries $corner

if {$side eq "flat"} {
    # Read the block flat from its netlist and parasitics
    read_verilog $view_dir/$design.v
    link_design $design
    read_spef $view_dir/$design.spef
} else {
    # Wrap the timing model in a netlist with the block's ports
    read_liberty $model
    set netlist [open $view_dir/$design.v r]
    set names {}
    set declarations {}
    set connections {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
            lappend names $name
            lappend declarations "  $direction $range$name;"
            lappend connections "    .$name\($name\)"
        } elseif {[regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+[\\A-Za-z_]\S*\s*\(} $line] && [llength $declarations]} {
            break
        }
    }
    close $netlist
    set wrapper [file dirname $record]/lpm_wrapper_$corner_name.v
    set writer [open $wrapper w]
    puts $writer "module lpm_wrapper ([join $names {, }]);"
    puts $writer [join $declarations "\n"]
    puts $writer "  $design u_$design ("
    puts $writer [join $connections ",\n"]
    puts $writer "  );"
    puts $writer "endmodule"
    close $writer
    read_verilog $wrapper
    link_design lpm_wrapper
}

# Time the ports
set ::clock_tree_built 1
read_sdc $constraints
set count [write_port_timing $record]
puts [format "view_check: %s %s, %s: %d ports timed, setup WNS %.1f ps, hold WNS %.1f ps" \
    $corner $side [file tail $constraints] $count [worst_slack -max] [worst_slack -min]]
report_runtime view_check $start
