# Netlist of a stage

read_db $::env(STAGE_DB)

# Drop taps and fill, which have no signal pin and no Liberty
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {
    set signal_pins 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$signal_pins == 0} {
        odb::dbInst_destroy $inst
        incr dropped
    }
}
puts "write_netlist: left out $dropped cells without signal pins"

# Write the netlist
write_verilog $::env(STAGE_NETLIST)
puts "write_netlist: wrote $::env(STAGE_NETLIST)"
