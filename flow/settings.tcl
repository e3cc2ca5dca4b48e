# Layout settings

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and inputs
set design lpm
set prefixes [setting_from_env PREFIXES 30]
set threads [setting_from_env THREADS 4]
set netlist [setting_from_env NETLIST build/synth/lpm.v]
set sdc_file [setting_from_env SDC constraints/lpm_func.sdc]
set pnr_dir [setting_from_env PNR_DIR build/pnr]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Technology and cells
set tech_lef build/stack/asap7_tech_m7.lef
set vt_flavors {R L SL}
set cell_lefs {}
foreach flavor $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set bucket_master fakeram7_256x256
set trie_master fakeram_256x128
set free_list_master fakeram7_256x32
set macro_masters [list $trie_master $bucket_master $free_list_master]
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# Liberty by corner
# The kit names each library group by the date of its release.
set library_groups {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set place_corner SS

proc liberty_files {corner} {
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach {group date} $::library_groups {
            lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
        }
        lappend files $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The macros have a typical view only, which serves every corner
    foreach master $::macro_masters {
        lappend files $::platform_dir/lib/NLDM/$master.lib
    }
    return $files
}

proc read_libraries {corner} {
    foreach file [liberty_files $corner] {
        read_liberty $file
    }
}

# Apply a platform script to the layers of the reduced stack
# The kit's track and RC scripts also name M8, M9 and Pad, which the reduced
# technology does not have, so their lines for those layers are skipped.
proc source_for_stack {file} {
    set tech [ord::get_db_tech]
    set handle [open $file r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {[regexp {(?:make_tracks|-layer|-via)\s+(\S+)} $line -> layer]
                && [$tech findLayer $layer] eq "NULL"} {
            continue
        }
        eval $line
    }
    close $handle
}

# Stage databases
proc stage_path {stage} {
    return $::pnr_dir/$stage
}

proc open_stage {stage corner} {
    set_thread_count $::threads
    read_db [stage_path $stage].odb
    read_libraries $corner
}

proc setup_timing {} {
    read_sdc $::sdc_file
    source_for_stack $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

proc save_stage {stage} {
    write_db [stage_path $stage].odb
    write_def [stage_path $stage].def
    puts "[lindex [split $stage _] end]: saved $stage"
}

proc report_runtime {stage start} {
    set seconds [expr {[clock seconds] - $start}]
    puts [format "%s: done in %d s" $stage $seconds]
}

# Floorplan
set core_utilization 0.48
set aspect_ratio 1.6
set aspect_tolerance 0.1
set core_margin 2.16
set macro_halo 2.0
set channel_width 25.0
set back_to_back_gap [expr {2 * $macro_halo}]
set free_list_clearance 10.0
set tap_distance 25

# Ports
set pin_layer M4
set pin_pitch_tracks 4
set pin_group_gap 2.0

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Top-level M7 tracks: every one whose index from the die's west edge is a multiple of this
set reserved_m7_period 3

# Power grid
set rail_width 0.018
set m3_strap_width 0.234
set m5_strap_width 0.984
set m5_strap_pitch 9.216
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_tracks 12
set m6_m7_cut_pitch 0.078
set grid_share_limit 0.25

# Placement
set place_density 0.60
set scan_chain_count 8
set scan_length_tolerance 0.05
set scan_band_height 5.0
set scan_master_prefix SDFH
set scan_out_buffer BUFx2_ASAP7_75t_R

# Timing repair
set setup_margin 0.0
set max_utilization 0.62
set report_slack 100.0

# Static IR at placement
set ir_corner TT
set ir_source_size 1.0
set supply_volts 0.7
set ir_limit_pct 3.0
set macro_power_mw [dict create $bucket_master 6.0 $trie_master 3.0 $free_list_master 1.0]
