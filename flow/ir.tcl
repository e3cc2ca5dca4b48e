# Static IR drop

source flow/settings.tcl
set start [clock seconds]
set ir_stage [setting_from_env IR_STAGE 7_repair]
set ir_dir [setting_from_env IR_DIR $pnr_dir/ir]

# Read the stage from its DEF
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [stage_path $ir_stage].def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Give the layers the kit's resistance
# Convert the kit's figures to ohms. They are kilohms per micron of a
# minimum-width wire and kilohms per cut, so a metal's sheet resistance is
# the figure times its width.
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

# Give each instance its power
set handle [open $ir_dir/power.tsv r]
set given 0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name watts
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] $watts
    incr given
}
close $handle
puts "ir: power of $given instances from $ir_dir/power.tsv"

# Feed each net at its M7 strap ends on the north and south edges
# Turn the pins into plain strap wire, and give the net one pin whose shapes
# cover the last ir_source_length of each strap. The solver feeds a net over
# every shape of its pins, and it found no strap node inside the pins at the
# north edge, which are only one wire width long, so that edge went unfed.
set die_box [$block getDieArea]
set source_reach [expr {round($ir_source_length * $dbu)}]
foreach net_name [setting_from_env IR_NETS {VDD VSS}] {
    set volts [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set ends {}
    set port [$block findBTerm $net_name]
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            if {[$box yMin] == [$die_box yMin]} {
                lappend ends [list $layer [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $source_reach}]]
            } else {
                lappend ends [list $layer [$box xMin] [expr {[$box yMax] - $source_reach}] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set source_pin [odb::dbBPin_create $port]
    foreach end $ends {
        odb::dbBox_create $source_pin {*}$end
    }
    $source_pin setPlacementStatus FIRM
    set sources [llength $ends]

    # Solve the grid and find its worst pin
    analyze_power_grid -net $net_name -voltage_file $ir_dir/$net_name.voltage.csv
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
