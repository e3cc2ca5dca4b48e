# Hand-off views

source flow/settings.tcl
set start [clock seconds]
set view_corner [string toupper [setting_from_env VIEW_CORNER $place_corner]]
set view_dir [setting_from_env VIEW_DIR build/views]
set corner_name [string tolower $view_corner]
file mkdir $view_dir

# Read the final layout with this corner's libraries alone
# With several corners in one session every view would get the slow
# corner's clock-to-output, so each corner is written by a session of its own.
set_thread_count $threads
read_db [stage_path final].odb
read_libraries $view_corner
read_spef [stage_path final].spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Copy the functional constraints without the port drivers
# The timing model would count an input's driving cell into every arc, and
# the top gives its own drivers.
set view_sdc $view_dir/lpm_func_$corner_name.sdc
set reader [open $sdc_file r]
set writer [open $view_sdc w]
foreach line [split [read $reader] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $writer $line
    }
}
close $reader
close $writer
set ::clock_tree_built 1
read_sdc $view_sdc
puts [format "views: %s setup WNS %.1f ps, hold WNS %.1f ps with the final parasitics and ideal port drivers" \
    $view_corner [worst_slack -max] [worst_slack -min]]

# Write the timing model
set library $view_dir/lpm_$corner_name.lib
write_timing_model -library_name lpm_$corner_name -cell_name $design $library
puts "views: wrote $library"

if {$view_corner ne $place_corner} {
    report_runtime views $start
    exit
}

# Write the constraints, netlist and parasitics once, with the slow corner
write_sdc $view_dir/lpm.sdc
file copy -force [stage_path final].v $view_dir/lpm.v
file copy -force [stage_path final].spef $view_dir/lpm.spef
puts "views: wrote lpm.sdc, lpm.v and lpm.spef"

# Collect the rectangles of one layer's obstructions in a LEF abstract
proc obstruction_rects {file layer} {
    set rects {}
    set handle [open $file r]
    set in_obstructions 0
    set current ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstructions 1
        } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> current]} {
        } elseif {$in_obstructions && $current eq $layer && [regexp {^\s*RECT\s+(.*);} $line -> coordinates]} {
            lappend rects [string trim $coordinates]
        }
    }
    close $handle
    return $rects
}

# Write the abstract with the reserved tracks as M7 obstructions
# The abstract writer merges the block's M7 metal into one rectangle over
# the whole die, which hides the reserved tracks. The top layer's
# obstructions are therefore the block's own M7 shapes, taken from an exact
# abstract, and one rectangle a wire wide over each reserved track.
set top_layer $max_routing_layer
write_abstract_lef $view_dir/lpm.merged.lef
write_abstract_lef -bloat_factor 0 $view_dir/lpm.exact.lef
set top_rects [obstruction_rects $view_dir/lpm.exact.lef $top_layer]
set reserved 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $top_layer} {
        lappend top_rects [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
            {expr {$value / double($dbu)}}]]
        incr reserved
    }
}
set reader [open $view_dir/lpm.merged.lef r]
set lines [split [read $reader] "\n"]
close $reader
set writer [open $view_dir/lpm.lef w]
set in_obstructions 0
set skipping 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skipping [expr {$layer eq $top_layer}]
        if {$skipping} {
            puts $writer $line
            foreach rect $top_rects {
                puts $writer "     RECT  $rect ;"
            }
            continue
        }
    }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        set skipping 0
    }
    if {!$skipping} {
        puts $writer $line
    }
}
close $writer
file delete $view_dir/lpm.merged.lef $view_dir/lpm.exact.lef
puts "views: wrote lpm.lef with [llength $top_rects] $top_layer obstructions, $reserved of them on reserved tracks"

report_runtime views $start
