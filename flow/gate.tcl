# Placement gate

source flow/settings.tcl
set start [clock seconds]
open_stage 5_stitch $place_corner
set failures {}

# Read each mode's constraints and keep what they say
# Count every warning as a finding, because a constraint that names no object
# only warns.
foreach {mode sdc} [list func $sdc_file shift $shift_sdc_file] {
    with_output_to_variable messages {read_sdc -mode $mode $sdc}
    foreach line [split $messages "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            lappend failures "$sdc: $line"
        }
    }
    define_scene ${mode}_ss -mode $mode -liberty [liberty_files $place_corner]
}
source_for_stack $platform_dir/setRC.tcl

# Check both modes for loose ends
with_output_to_variable messages {
    check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
}
foreach line [split $messages "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "constraints: $line"
    }
}
puts "gate: constraints read, [llength $failures] findings"

# Check the macro placement
# Every macro must be fixed, inside the core, on the manufacturing grid and
# clear of the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set two [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax]
                && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "gate: [llength $macros] macros checked"

# Check the supply pins and the grid
# Check the grid with -floorplanning, because the cells are not on their rows
# until detailed placement.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} result]} {
        lappend failures "grid $net: $result"
    }
}

# Stop on any finding
foreach failure [lrange $failures 0 19] {
    puts "gate: FAIL $failure"
}
report_runtime gate $start
if {[llength $failures] > 0} {
    error "[llength $failures] findings at the placement gate"
}
puts "gate: PASS"
