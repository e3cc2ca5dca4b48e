# Synthesis of the lpm levels

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# Read the SS cell libraries, then the macros
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}

# Read the wires of the reduced stack and the cell sizes
read_lef -tech $::env(TECH_LEF)
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Bar the cells that the platform bars (scan flops and clock gates among
# them), latches and every flop but DFFHQNx1, whose scan twin is SDFHx1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASR* DHL* DLL*}

# Keep every register of the RTL under its own name and polarity, for the
# checks that pair registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $::env(SYNTH_TOP) -parameter PREFIXES=$::env(PREFIXES) {*}$::env(SYNTH_RTL)
link_design

# Keep the clock mux and every clock gate as instantiated
# The filter draws SDC-002, because before mapping a register's ref_name is
# 'register'. It still finds every instantiated gate, as OUT-012 in the log
# shows.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical *u_clock_mux*u_mux]

# Constrain for the functional mode
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build, keeping the stages that guide the equivalence check
synthesize -stages $out/stages

# Report and write
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
