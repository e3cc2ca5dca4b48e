# Floorplan

source flow/settings.tcl
set start [clock seconds]
set_thread_count $threads

# Read the design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries $place_corner
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set block [ord::get_db_block]

# Collect the macros by master
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}
set buckets [macros_of $bucket_master]
set tries [macros_of $trie_master]
set free_lists [macros_of $free_list_master]
set bucket_count [expr {$prefixes / 3}]
if {[llength $buckets] != $bucket_count || [llength $tries] != 4 || [llength $free_lists] != 1} {
    error "expected $bucket_count $bucket_master, 4 $trie_master and 1 $free_list_master,\
        found [llength $buckets], [llength $tries] and [llength $free_lists]"
}

# Sum the synthesized areas
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Measure the macros
proc master_size {master} {
    set master [[ord::get_db] findMaster $master]
    return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}
lassign [master_size $bucket_master] bucket_width bucket_height
lassign [master_size $trie_master] trie_width trie_height
lassign [master_size $free_list_master] free_list_width free_list_height

# Find the narrowest core that holds the macro rows
# A bucket row has its facing pairs and, for an odd count, one macro with its
# own channel. The west region must hold a trie pair and the free-list macro,
# which may move up to half an M5 strap pitch to sit under the straps.
set north_count [expr {($bucket_count + 1) / 2}]
set pairs [expr {$north_count / 2}]
set row_length [expr {$pairs * (2 * $bucket_width + $channel_width) + ($pairs - 1) * $back_to_back_gap}]
if {$north_count % 2} {
    set row_length [expr {$row_length + $back_to_back_gap + $channel_width + $bucket_width}]
}
set west_minimum [expr {2 * $trie_width + $channel_width + $back_to_back_gap + $m5_strap_pitch / 2
    + $free_list_width + $free_list_clearance}]
set minimum_width [expr {$row_length + $west_minimum}]

# Size the core
# Count the taps at their density along the rows, because they are placed
# later.
set tap [[ord::get_db] findMaster $tap_master]
set row_height [expr {[$tap getHeight] / double($dbu)}]
set site_width [expr {[[$tap getSite] getWidth] / double($dbu)}]
set tap_share [expr {[$tap getWidth] / double($dbu) / $tap_distance}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_area [expr {$core_area + $tap_share * ($core_area - $macro_area)}]
set core_width [expr {max(sqrt($core_area * $aspect_ratio), $minimum_width)}]
set core_height [expr {$core_area / $core_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um (%.2f to 1), die %.3f x %.3f um" \
    $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height]

# Make the outline, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site
source_for_stack $platform_dir/openRoad/make_tracks.tcl
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# Choose the macro orientations
# The kit puts all macro pins on the left edge, with the read data at the
# bottom and the address, enables and clock at the top. These orientations
# turn the pins of the left and right macro of a pair toward their channel,
# and the bucket read data and the trie addresses toward the middle band.
set bucket_orient [dict create north {MY R0} south {R180 MX}]
set trie_orient [dict create north {R180 MX} south {MY R0}]

# Keep the north row inside the core
# Ask for the north rows one M4 track lower, because place_macro moves each
# macro up onto the M4 track grid of its pins.
set macro_snap [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]

# Place a bucket row from the east edge westward
# An unpaired macro gets its own channel at the east end of the row.
proc place_bucket_row {macros edge y} {
    lassign [dict get $::bucket_orient $edge] pins_east pins_west
    set count [llength $macros]
    set x $::core_right
    set index [expr {$count - 1}]
    if {$count % 2} {
        set x [expr {$x - $::bucket_width}]
        place_macro -macro_name [[lindex $macros $index] getName] -location [list $x $y] -orientation $pins_west
        set x [expr {$x - $::channel_width - $::back_to_back_gap}]
        incr index -1
    }
    while {$index > 0} {
        set x [expr {$x - $::bucket_width}]
        place_macro -macro_name [[lindex $macros $index] getName] -location [list $x $y] -orientation $pins_west
        set x [expr {$x - $::channel_width - $::bucket_width}]
        place_macro -macro_name [[lindex $macros [expr {$index - 1}]] getName] -location [list $x $y] -orientation $pins_east
        set x [expr {$x - $::back_to_back_gap}]
        incr index -2
    }
    return [expr {$x + $::back_to_back_gap}]
}
set north_buckets [lrange $buckets 0 [expr {$north_count - 1}]]
set south_buckets [lrange $buckets $north_count end]
set north_start [place_bucket_row $north_buckets north [expr {$core_top - $bucket_height - $macro_snap}]]
set south_start [place_bucket_row $south_buckets south $core_bottom]
set west_region [expr {min($north_start, $south_start) - $core_left}]

# Pick the two level-three trie macros
# They are the pair whose address pins share nets, because both read the same
# row address. The root and level-two macros go to the south edge.
proc address_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match addr_in* [[$iterm getMTerm] getName]]} {
            lappend nets [$iterm getNet]
        }
    }
    return [lsort $nets]
}
set north_tries {}
foreach first $tries {
    foreach second $tries {
        if {$first ne $second && [address_nets $first] eq [address_nets $second] && $north_tries eq ""} {
            set north_tries [list $first $second]
        }
    }
}
if {$north_tries eq ""} {
    error "no two $trie_master macros share their address nets"
}
set south_tries {}
foreach macro $tries {
    if {$macro ni $north_tries} {
        lappend south_tries $macro
    }
}

# Place the trie pairs against the west end of each edge
proc place_trie_pair {macros edge y} {
    lassign [dict get $::trie_orient $edge] pins_east pins_west
    set x $::core_left
    place_macro -macro_name [[lindex $macros 0] getName] -location [list $x $y] -orientation $pins_east
    set x [expr {$x + $::trie_width + $::channel_width}]
    place_macro -macro_name [[lindex $macros 1] getName] -location [list $x $y] -orientation $pins_west
    return [expr {$x + $::trie_width}]
}
set trie_end [place_trie_pair $south_tries south $core_bottom]
place_trie_pair $north_tries north [expr {$core_top - $trie_height - $macro_snap}]

# Place the free-list macro east of the south trie pair, pins east
# Choose its x so that one strap of each supply lies over its supply stripes,
# which stop short of its sides. The macro is narrower than the M5 strap pitch.
set stripe_inset 0.048
set strap_step [expr {$m5_strap_pitch / 2}]
set strap_origin [expr {$core_left + $m5_strap_pitch / 4}]
set reach [expr {$stripe_inset + $m5_strap_width / 2}]
set free_list_x [expr {$trie_end + $back_to_back_gap}]
set first_strap [expr {$strap_origin + ceil(($free_list_x + $reach - $strap_origin) / $strap_step) * $strap_step}]
if {$first_strap + $strap_step + $reach > $free_list_x + $free_list_width} {
    set free_list_x [expr {$first_strap + $strap_step + $reach - $free_list_width}]
}
set west_needed [expr {$free_list_x + $free_list_width + $free_list_clearance - $core_left}]
if {$west_region < $west_needed} {
    error [format "west region %.1f um is narrower than the %.1f um that the trie and free-list macros need" \
        $west_region $west_needed]
}
place_macro -macro_name [[lindex $free_lists 0] getName] -location [list $free_list_x $core_bottom] -orientation MY
puts [format "floorplan: west region %.1f um, middle band %.1f um" $west_region [expr {$core_height - 2 * $bucket_height}]]

# Fix the macros and give them halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $buckets $tries $free_lists] {
    $inst setPlacementStatus FIRM
    $inst setHalo $halo $halo $halo $halo 0
}

# Order the ports along the west edge, south to north
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return [lsort -dictionary $names]
}
set request_ports [concat [port_names req_data*] req_valid req_ready]
set control_ports {rst_n clk scan_clk scan_mode scan_en}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend control_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set response_ports [concat rsp_valid [port_names rsp_data*]]
set groups [list $request_ports $control_ports $response_ports]
set placed_count 0
foreach group $groups {
    incr placed_count [llength $group]
}
if {$placed_count != [llength [get_ports *]]} {
    error "the pin order holds $placed_count of [llength [get_ports *]] ports"
}

# Place the ports in the middle band of the west edge
set pin_track_pitch [expr {[[[ord::get_db_tech] findLayer $pin_layer] getPitch] / double($dbu)}]
set pin_pitch [expr {$pin_pitch_tracks * $pin_track_pitch}]
set band_bottom [expr {$core_bottom + $trie_height + $macro_halo}]
set band_top [expr {$core_top - $trie_height - $macro_halo}]
set stack_height [expr {($placed_count - 1) * $pin_pitch + ([llength $groups] - 1) * $pin_group_gap}]
if {$stack_height > $band_top - $band_bottom} {
    error [format "%d pins need %.1f um of the %.1f um band" $placed_count $stack_height [expr {$band_top - $band_bottom}]]
}
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
set pin_offset [expr {[lindex [$pin_grid getGridY] 0] / double($dbu)}]
set y [expr {($band_bottom + $band_top - $stack_height) / 2}]
set y [expr {$pin_offset + ceil(($y - $pin_offset) / $pin_track_pitch) * $pin_track_pitch}]
foreach group $groups {
    foreach port $group {
        place_pin -pin_name $port -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $pin_pitch}]
    }
    set y [expr {$y - $pin_pitch + $pin_group_gap}]
    set y [expr {$pin_offset + ceil(($y - $pin_offset) / $pin_track_pitch) * $pin_track_pitch}]
}

# Insert taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the starting utilization
set placed_area $macro_area
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "floorplan: utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100 * $placed_area / ($core_width * $core_height)}]]

save_stage 1_floorplan
report_runtime floorplan $start
