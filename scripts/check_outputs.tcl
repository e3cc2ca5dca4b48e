# Output driver check

source flow/settings.tcl
set check_db [setting_from_env OUTPUTS_DB $pnr_dir/final.odb]
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_outputs: $check_db, each output driven by a buffer within $output_buffer_reach um of its pin"

# Judge each output's driver
set failures 0
set masters [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        puts "check_outputs: $name has [llength $drivers] drivers: FAIL"
        incr failures
        continue
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set cell_box [$inst getBBox]
    set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$cell_box xMin] + [$cell_box xMax]) / 2.0)
        + abs(([$pin_box yMin] + [$pin_box yMax]) / 2.0 - ([$cell_box yMin] + [$cell_box yMax]) / 2.0)) / $dbu}]
    set problems {}
    if {![regexp $output_buffer_pattern $master]} {
        lappend problems "driven by $master, not a buffer"
    }
    if {$distance > $output_buffer_reach} {
        lappend problems [format "driver %.1f um from the pin" $distance]
    }
    if {[llength $problems]} {
        puts [format "check_outputs: %s: %s (%s): FAIL" $name [join $problems ", "] [$inst getName]]
        incr failures
    }
    dict lappend masters $master $name
}

# Print the driver strengths
dict for {master names} $masters {
    puts [format "check_outputs: %-22s drives %d outputs" $master [llength $names]]
}
if {$failures} {
    puts "check_outputs: FAIL, $failures outputs"
    exit 1
}
puts "check_outputs: PASS"
