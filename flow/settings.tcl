# Layout settings

# Take a setting from the environment, or its default
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Load the layout hooks
# The place-and-route tool's own commands and options sit behind the
# procedures of the file that LAYOUT_HOOKS names (flow/flow.mk sets it).
set layout_hooks [setting_from_env LAYOUT_HOOKS ""]
if {$layout_hooks ne ""} {
    source $layout_hooks
}

# Design and inputs
set design [setting_from_env DESIGN lpm]
set prefixes [setting_from_env PREFIXES 30]
set threads [setting_from_env THREADS 4]
set netlist [setting_from_env NETLIST build/synth/$design.v]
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
    # Use the macros' typical view at every corner, since they have no other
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
# Skip the lines for M8, M9 and Pad, which the kit's track and RC scripts
# name but the reduced technology does not have.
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

# Timing scenes
# From the clock tree on, both modes are timed at the slow and the fast
# corner in one session, each mode by its own constraints.
set scene_corners {SS FF}
set shift_sdc_file [setting_from_env SHIFT_SDC constraints/lpm_shift.sdc]

proc read_mode_constraints {} {
    read_sdc -mode func $::sdc_file
    read_sdc -mode shift $::shift_sdc_file
}

proc scene_names {} {
    set names {}
    foreach mode {func shift} {
        foreach corner $::scene_corners {
            lappend names ${mode}_[string tolower $corner]
        }
    }
    return $names
}

proc open_scenes {stage} {
    set_thread_count $::threads
    read_db [stage_path $stage].odb
    set read {}
    foreach corner $::scene_corners {
        foreach file [liberty_files $corner] {
            if {$file ni $read} {
                read_liberty $file
                lappend read $file
            }
        }
    }
    read_mode_constraints
    foreach scene [scene_names] {
        lassign [split $scene _] mode corner
        define_scene $scene -mode $mode -liberty [liberty_files [string toupper $corner]]
    }
    source_for_stack $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

# Print setup and hold of every scene on one line each
proc report_scenes {label} {
    foreach scene [scene_names] {
        puts [format "%s: %-8s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps, TNS %8.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Print the worst setup paths into and out of the level-two counts
proc report_count_paths {label {scene ""}} {
    set counts [get_cells -hierarchical $::count_pattern]
    set scene_args [expr {$scene eq "" ? {} : [list -scene $scene]}]
    foreach side {to from} {
        set path [find_timing_paths -path_delay max -$side $counts {*}$scene_args]
        puts [format "%s: level-two counts, path %s them: setup slack %.1f ps from %s to %s" $label $side \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# Write a stage's database and DEF
proc save_stage {stage} {
    write_db [stage_path $stage].odb
    write_def [stage_path $stage].def
    puts "[lindex [split $stage _] end]: saved $stage"
}

# Print a stage's run time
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

# Reserve for the top every M7 track whose index from the west die edge is a
# multiple of this period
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

# M6 straps by the feed edges, on lpm36 only, since lpm keeps its released grid
set m6_edge_straps [expr {$design eq "lpm36"}]
set m6_edge_inset 0.2
set m6_edge_top_inset 1.0
set grid_share_limit 0.25

# Placement
set place_density 0.60

# Level-two count registers of lpm36
# They start the adder into the level-three address, whose pins face the
# band from the north row. Held beside those pins, the wire across the band
# falls into the level-two read cycle instead. lpm keeps the placement that
# it was released with.
set count_region [expr {$design eq "lpm36"}]
set count_pattern *u_trie.l2_q_count*
set count_region_depth 10.0
set scan_chain_count 8
set scan_length_tolerance 0.05
set scan_band_height 5.0
set scan_master_prefix SDFH
set scan_out_gate AND2x2_ASAP7_75t_R

# Timing repair
set setup_margin 0.0
set max_utilization 0.62
set report_slack 100.0

# Static IR at placement
# The analysis runs in the open solver that sign-off uses, and it takes each
# macro's added power from the locked limits. Without a sign-off activity
# file every net toggles at the default rate, which overstates the cells
# (23.6 mW at placement in run I4, against 7.4 mW at sign-off in run I3).
set ir_corner TT
set ir_source_length 0.25
set supply_volts 0.7
set ir_limit_pct 3.0
set ir_aim_pct 2.8
set ir_limits_file [setting_from_env LIMITS signoff/$design.limits.toml]
set ir_activity_file [setting_from_env IR_ACTIVITY ""]
set ir_default_activity 0.05
set ir_clock_sinks 200

# Port buffers
set port_buffer_cell BUFx4_ASAP7_75t_R

# Outputs end in their port buffer, placed at the pin, with any hold delay
# ahead of it. lpm, released before this rule, has hold delay cells last.
set output_buffer_last [expr {$design eq "lpm36"}]
set output_buffer_pattern {^BUFx[0-9]+f?_ASAP7_75t_[RLS]+$}
set output_buffer_reach 10.0

# Clock tree
# Estimate the clock wires as M5, the layer they mostly take, because the
# kit's clock estimate takes 51.4 ohm/um against M5's 19.3. The slew aim
# at SS leaves room under the 60 ps sign-off limit, which is judged at TT.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_slew 45.0
set clock_max_skew 25.0

# Macro clocks, in ps and um
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set bucket_clock_lead 60.0
set macro_clock_tolerance 8.0
set macro_clock_tries 8
set macro_clock_wire_delay 0.1
set macro_clock_reach 150.0
set macro_clock_far_reach 300.0

# Clock measures
# Return the late rising arrival of clk at a pin
proc clock_arrival {pin {scene func_ss}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "clk does not reach [get_full_name $pin]"
    }
    return $late
}

# Average the arrival over a list of clock pins
proc mean_arrival {clock_pins {scene func_ss}} {
    set sum 0.0
    foreach pin $clock_pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $clock_pins]}]
}

# Collect the nets of a clock tree, root first, through its buffers and
# inverters. Nets behind clock gates are left out.
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# Find the net that the clock mux drives
# The walk from the clk port passes any buffer that repair put on the port.
proc clock_root_net {} {
    set net [[[ord::get_db_block] findBTerm clk] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set inst [$iterm getInst]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
                break
            }
        }
        if {$next eq ""} {
            error "clk drives no cell"
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $next
        }
        set net $next
    }
}

# Find the registers that a macro talks to
# They are the registers that its outputs reach and those that feed its
# inputs, given as their clock pins. For a bucket macro the inputs are the
# write data alone, which the lane registers drive.
proc is_register {cell} {
    if {$cell eq "NULL" || [get_full_name $cell] eq ""} {
        return 0
    }
    return [expr {![[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]}]
}

proc macro_registers {inst inputs} {
    set name [$inst getName]
    set found {}
    set ends [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] -endpoints_only]
    foreach pin $ends {
        if {[is_register [$pin instance]]} {
            lappend found {*}[get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"]
        }
    }
    foreach pin [get_fanin -to [get_pins $name/$inputs] -startpoints_only] {
        if {[is_register [$pin instance]] && [get_property $pin is_register_clock]} {
            lappend found $pin
        }
    }
    return [lsort -unique $found]
}

# Find a macro's clock pin
proc macro_clock_pin {inst} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    error "[$inst getName] has no clock pin"
}

# Measure how far each macro's clock runs ahead of its registers
# A bucket macro aims to be clocked ahead of its lanes and capture
# registers by the lead, the other macros with their registers.
proc macro_clock_leads {{scene func_ss}} {
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bucket [expr {[[$inst getMaster] getName] eq $::bucket_master}]
        set aim [expr {$bucket ? $::bucket_clock_lead : 0.0}]
        set registers [macro_registers $inst [expr {$bucket ? "wd_in*" : "*"}]]
        set clock_pin [macro_clock_pin $inst]
        set lead [expr {[mean_arrival $registers $scene] - [clock_arrival $clock_pin $scene]}]
        lappend leads [list $inst $clock_pin $aim $lead]
    }
    return $leads
}

# Timing repair after the tree
# The hold margin covers the gap to sign-off, which read hold at the fast
# corner 4.5 ps below this flow's figure in run R10, and the 5 ps that the
# block keeps for flat timing at the top.
set hold_margin 12.0

# Hold below which the ECO counts a scene as a miss
set eco_hold_margin 10.0

# Delay cells for hold repair
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing
# Run the router on eight threads whatever THREADS says, so that its runs
# can be compared.
set route_threads 8
set global_route_adjustment 0.25
set route_start_slack 20.0
set route_end_iterations 64
set route_time_limit 3600
set route_repair_rounds 3
# Rounds that route again the nets with wire outside a handed-off abstract
set contain_rounds 6
set route_repair_reach {0.3 0.1}
set route_repair_shift 3
# How far, in um, a cell under a marker may move to open tracks inside a
# footprint
set route_open_reach 6.0

# Count the entries of a router's report
proc count_violations {report} {
    set count 0
    if {[file exists $report]} {
        set handle [open $report r]
        foreach line [split [read $handle] "\n"] {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $handle
    }
    return $count
}

# Route in detail and mend what is left
# A run that does not converge ends at the limits with its violations left.
# Its markers sit where dense cells crowd the M2 pin access. Shift the cells
# under them by a few sites, more in each round, and route their nets again,
# which clears them where ripping up more wire did not. The count of
# violations left is returned.
proc route_and_mend {drc_report label} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $::min_routing_layer \
        -top_routing_layer $::max_routing_layer -droute_end_iter $::route_end_iterations \
        {*}[route_time_options $::route_time_limit] -verbose 1
    set violations [count_violations $drc_report]
    puts "$label: $violations router violations after the first route"

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $::route_repair_reach reach_x reach_y
    set reach_x [expr {round($reach_x * $dbu)}]
    set reach_y [expr {round($reach_y * $dbu)}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    for {set round 1} {$round <= $::route_repair_rounds && $violations} {incr round} {
        set open_boxes [footprint_closed_boxes]
        set handle [open $drc_report r]
        set text [read $handle]
        close $handle
        set nets [dict create]
        set moved [dict create]
        foreach {match sources x1 y1 x2 y2} [regexp -all -inline \
                {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            foreach source $sources {
                if {[regsub {^net:} $source {} name]} {
                    dict set nets $name 1
                }
            }
            set x [expr {round(($x1 + $x2) / 2 * $dbu)}]
            set y [expr {round(($y1 + $y2) / 2 * $dbu)}]
            set near [cells_under_box $block [expr {$x - $reach_x}] [expr {$y - $reach_y}] \
                [expr {$x + $reach_x}] [expr {$y + $reach_y}] $moved]

            # Where no cell stands under the violation, move the drivers of
            # its nets, which route those nets anew from elsewhere
            if {![llength $near]} {
                foreach source $sources {
                    if {![regsub {^net:} $source {} name] || [set net [$block findNet $name]] eq "NULL"} {
                        continue
                    }
                    foreach iterm [$net getITerms] {
                        set inst [$iterm getInst]
                        if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && ![$inst isFixed]
                                && ![dict exists $moved [$inst getName]]} {
                            lappend near $inst
                        }
                    }
                }
            }
            # Inside a footprint, also take the cells under the whole marker
            if {$open_boxes ne ""} {
                foreach inst [cells_under_box $block [expr {round($x1 * $dbu) - $reach_x}] \
                        [expr {round($y1 * $dbu) - $reach_y}] [expr {round($x2 * $dbu) + $reach_x}] \
                        [expr {round($y2 * $dbu) + $reach_y}] $moved] {
                    if {$inst ni $near} {
                        lappend near $inst
                    }
                }
            }
            foreach inst $near {
                dict set moved [$inst getName] 1
                if {$open_boxes ne "" && [set place [footprint_open_place $inst $open_boxes $site_width]] ne ""} {
                    $inst setLocation {*}$place
                    continue
                }
                set shift [expr {([dict size $moved] % 2 ? 1 : -1) * $round * $::route_repair_shift * $site_width}]
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation [expr {$inst_x + $shift}] $inst_y
            }
        }
        global_route -start_incremental
        detailed_placement
        check_placement
        foreach name [dict keys $moved] {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] 1
                }
            }
        }
        foreach name [dict keys $nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $drc_report -bottom_routing_layer $::min_routing_layer \
            -top_routing_layer $::max_routing_layer -droute_end_iter $::route_end_iterations \
            {*}[route_time_options $::route_time_limit] -verbose 1
        set violations [count_violations $drc_report]
        puts "$label: round $round moved [dict size $moved] cells, routed [dict size $nets] nets again, $violations violations left"
    }
    return $violations
}

# Cells under a box, other than macros, fixed cells and those already moved
proc cells_under_box {block x0 y0 x1 y1 moved} {
    set cells {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $moved [$inst getName]]
                || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# The footprint's blockages on M2 and M3, as boxes, or "" without a footprint
# Inside the footprint, a marker that a shift of a few sites does not clear
# sits where the released layout had no wire, and so no open track, above
# the cells: in run E13 one short on M2 outlasted every round under two
# cells where M3 was closed over all but 0.29 um of x = 124.79 to
# 128.38 um. Those cells move to the nearest place with M2 and M3 open
# above them (footprint_open_place).
proc footprint_closed_boxes {} {
    if {![info exists ::footprint] || ![llength $::footprint]} {
        return ""
    }
    set boxes {}
    foreach obstruction $::footprint {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] in {M2 M3}} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# The nearest place, in the cell's row or two rows up or down, with no
# closed box over the cell, within route_open_reach; "" where the cell's
# own place is open or none is found
proc footprint_open_place {inst boxes site_width} {
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    lassign [$inst getLocation] inst_x inst_y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($::route_open_reach * $dbu)}]
    set near {}
    foreach item $boxes {
        lassign $item x0 y0 x1 y1
        if {$x1 > $inst_x - $reach && $x0 < $inst_x + $width + $reach
                && $y1 > $inst_y - 2 * $height && $y0 < $inst_y + 3 * $height} {
            lappend near $item
        }
    }
    set open_at {{x y w h near} {
        foreach item $near {
            lassign $item x0 y0 x1 y1
            if {$x1 > $x && $x0 < $x + $w && $y1 > $y && $y0 < $y + $h} {
                return 0
            }
        }
        return 1
    }}
    if {[apply $open_at $inst_x $inst_y $width $height $near]} {
        return ""
    }
    set steps [expr {$reach / $site_width}]
    for {set step 1} {$step <= $steps} {incr step} {
        foreach rows {0 2 -2} {
            foreach side {-1 1} {
                set x [expr {$inst_x + $side * $step * $site_width}]
                set y [expr {$inst_y + $rows * $height}]
                if {[apply $open_at $x $y $width $height $near]} {
                    return [list $x $y]
                }
            }
        }
    }
    return ""
}

# Block the routing outside the handed-off abstract's obstructions
# The top was built against release 1.0's abstract, whose obstructions show
# where the block has metal. Blocking the rest of each layer keeps every new
# wire under those obstructions, so the abstract stays valid unchanged.
proc add_footprint_blockages {file label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $file r]
    set count 0
    set added {}
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 0} {
            continue
        }
        lassign $line layer_name x0 y0 x1 y1
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set obstruction [odb::dbObstruction_create $block $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
        # Give it the layer's minimum width for spacing, or its own width
        # would call for the wide-metal spacing of 0.072 um on M4 to M7
        $obstruction setEffectiveWidth [$layer getWidth]
        lappend added $obstruction
        incr count
    }
    close $handle
    puts "$label: $count routing blockages outside the abstract's obstructions, from $file"
    return $added
}

# Write every signal net's routing shapes, one "net layer x0 y0 x1 y1" a line
proc write_signal_wires {path} {
    set block [ord::get_db_block]
    set handle [open $path w]
    set count 0
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
            continue
        }
        set name [$net getName]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                puts $handle "$name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                incr count
                continue
            }
            lassign [$shape getViaXY] via_x via_y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    puts $handle [format "%s %s %d %d %d %d" $name [$layer getName] [expr {[$box xMin] + $via_x}] \
                        [expr {[$box yMin] + $via_y}] [expr {[$box xMax] + $via_x}] [expr {[$box yMax] + $via_y}]]
                    incr count
                }
            }
        }
    }
    close $handle
    return $count
}

# Route again every net with wire outside the handed-off abstract
# The footprint's blockages keep a margin beside the obstructions, where the
# released wires need their spacing, so a new wire can still end a little
# outside them (run P8 left 82 such pieces). Each round finds the pieces,
# blocks the free room around them, away from other nets' wires, and routes
# their nets again. FOOTPRINT_ABSTRACT is the abstract, FOOTPRINT_ARGS the
# layers and margins, and the files go to FOOTPRINT_DIR. The blockages are
# added to ::footprint. The wire pieces left outside and the router's
# violations are returned.
proc contain_in_footprint {drc_report label} {
    set block [ord::get_db_block]
    set dir $::env(FOOTPRINT_DIR)
    file mkdir $dir
    set violations [count_violations $drc_report]
    for {set round 1} {1} {incr round} {
        set count [write_signal_wires $dir/wires_$round.txt]
        set output [exec $::env(PYTHON_EXE) scripts/abstract_footprint.py --macro $::design {*}$::env(FOOTPRINT_ARGS) \
            --wires $dir/wires_$round.txt --dbu [$block getDbUnitsPerMicron] --nets $dir/nets_$round.txt \
            $::env(FOOTPRINT_ABSTRACT) $dir/leaks_$round.txt]
        foreach line [split $output "\n"] {
            puts "$label: containment $round: $line"
        }
        set handle [open $dir/nets_$round.txt r]
        set nets {}
        set pieces 0
        foreach line [split [string trim [read $handle]] "\n"] {
            if {[llength $line] == 2} {
                lappend nets [lindex $line 0]
                incr pieces [lindex $line 1]
            }
        }
        close $handle
        if {![llength $nets] || $round > $::contain_rounds} {
            puts "$label: $pieces wire pieces of [llength $nets] nets outside the abstract after [expr {$round - 1}] containment rounds"
            return [list $pieces $violations]
        }
        global_route -start_incremental
        lappend ::footprint {*}[add_footprint_blockages $dir/leaks_$round.txt "$label: containment $round"]
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        set violations [route_and_mend $drc_report "$label: containment $round"]
    }
}

# Remove the blockages that add_footprint_blockages returned
proc remove_footprint_blockages {blockages label} {
    foreach obstruction $blockages {
        odb::dbObstruction_destroy $obstruction
    }
    puts "$label: removed [llength $blockages] footprint blockages, [llength [[ord::get_db_block] getObstructions]] obstructions stay"
}

# Record the instances and the pins of each signal net
proc signal_nets {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            dict set nets [$net getName] [lsort $pins]
        }
    }
    return $nets
}
proc placed_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Remove the wires of every net whose pins changed, or whose cells changed or moved
proc route_again {nets_before cells_before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name place} [placed_cells] {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
            lappend changed $name
        }
    }
    set touched [dict create]
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name pins} [signal_nets] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list [llength $changed] [dict size $touched]]
}

# Fill
# Give each threshold flavor its own fill, because each has its own implant.
set fill_cells {}
foreach flavor $vt_flavors {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Extraction rules
set rcx_rules $platform_dir/rcx_patterns.rules
