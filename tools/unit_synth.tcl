# Synthesis of one unit

set out $::env(UNIT_OUT)

set_thread_count $::env(THREADS)

# Read the SS cell libraries, then the macros
foreach library $::env(UNIT_LIBS) {
    read_liberty $library
}

# Bar the same cells as the synthesis of the block
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*}

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the unit with the parameters that the top gives it
set options {}
foreach parameter $::env(UNIT_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach module $::env(UNIT_BLACKBOXES) {
    lappend options -blackbox $module
}
if {[llength $::env(UNIT_BLACKBOXES)] > 0} {
    lappend options -boxes_by_parameters
}
read_rtl -top $::env(UNIT_TOP) {*}$options {*}$::env(UNIT_RTL)
link_design

# Keep the instantiated clock gates and the clock mux cell
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical -quiet *u_mux]

# Build for area, keeping the stages that guide the equivalence check
synthesize -stages $out/stages

# Report and write
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/net.v
