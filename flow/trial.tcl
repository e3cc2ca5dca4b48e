# Top routing trial

source flow/settings.tcl
set abstract [setting_from_env TRIAL_LEF views/$design.lef]
set trial_dir [setting_from_env TRIAL_DIR build/trial]
set crossings [setting_from_env TRIAL_CROSSINGS 300]
set end_iteration [setting_from_env TRIAL_END_ITERATION 12]
set start [clock seconds]
set_thread_count $threads
file mkdir $trial_dir

# Read the stack and the abstract alone
read_lef $tech_lef
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    error "$abstract has no macro $design"
}
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Make the top
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trial_top]

# Size the die around the block
# The margin is a multiple of every track pitch (135 M7 pitches, 180 M4
# pitches, 32 M2 periods), so the kit's tracks, laid from the die corner,
# continue the block's own.
set margin [expr {round(8.64 * $dbu)}]
set block_left $margin
set block_bottom $margin
set block_right [expr {$margin + [$master getWidth]}]
set block_top [expr {$margin + [$master getHeight]}]
set die_width [expr {$block_right + $margin}]
set die_height [expr {$block_top + $margin}]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
puts "trial: $design from $abstract, block [microns [$master getWidth]] x [microns [$master getHeight]] um\
    at ([microns $block_left], [microns $block_bottom]), die [microns $die_width] x [microns $die_height] um"

# Place the block
set block_inst [odb::dbInst_create $block $master u_block]
$block_inst setOrigin $block_left $block_bottom
$block_inst setPlacementStatus FIRM

# Make the tracks
source_for_stack $platform_dir/openRoad/make_tracks.tcl
set m7 [$tech findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_grid [$block findTrackGrid $m7]
set m7_offset [lindex [$m7_grid getGridX] 0]
set first_block_track [expr {($block_left + $m7_pitch / 2 - $m7_offset) / $m7_pitch}]
puts "trial: block track 0 is top M7 track $first_block_track at x = [microns [expr {$m7_offset + $first_block_track * $m7_pitch}]] um"

# Continue the block's supply straps to the die edges
# Each strap runs on M7 on the track of a supply pin square, from the
# block's edge to the die's.
set strap_count 0
foreach {net_name signal_type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $signal_type
    set iterm [$block_inst findITerm $net_name]
    $iterm connect $net
    $iterm setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set x0 [expr {$block_left + [$box xMin]}]
            set x1 [expr {$block_left + [$box xMax]}]
            set strap_tracks([expr {(($x0 + $x1) / 2 - $m7_offset) / $m7_pitch}]) $net_name
            if {[$box yMin] == 0} {
                odb::dbSBox_create $swire $m7 $x0 0 $x1 $block_bottom STRIPE
            } else {
                odb::dbSBox_create $swire $m7 $x0 $block_top $x1 $die_height STRIPE
            }
            incr strap_count
        }
    }
}
puts "trial: $strap_count supply straps on [array size strap_tracks] tracks from the block's edges to the die's"

# Add a pin with one box
proc add_pin {name direction net layer x0 y0 x1 y1} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $direction
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

# Add the nets across the block
# The pins are spread evenly over the block's width on whatever track lies
# nearest, off the straps, so the router has to find the reserved tracks
# itself. The north pin sits two tracks east of the south one. The outer
# pins stay 2 um inside the block's edges, because the global router took a
# net whose pins lay within half a micron of lpm36's east edge around the
# block through the margin.
set pin_length [expr {round(0.096 * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
set inset [expr {round(2.0 * $dbu)}]
set step [expr {([$master getWidth] - 2 * $inset) / max($crossings - 1.0, 1.0)}]
set reserved_pins 0
for {set index 0} {$index < $crossings} {incr index} {
    set x [expr {$block_left + $inset + $index * $step}]
    set south_track [expr {round(($x - $m7_offset) / double($m7_pitch))}]
    while {[info exists strap_tracks($south_track)]} {
        incr south_track
    }
    set north_track [expr {$south_track + 2}]
    while {[info exists strap_tracks($north_track)]} {
        incr north_track
    }
    set net [odb::dbNet_create $block "cross\[$index\]"]
    foreach {pin_name direction track y0 y1} [list \
        "cross_in\[$index\]" INPUT $south_track 0 $pin_length \
        "cross_out\[$index\]" OUTPUT $north_track [expr {$die_height - $pin_length}] $die_height] {
        set center [expr {$m7_offset + $track * $m7_pitch}]
        add_pin $pin_name $direction $net M7 [expr {$center - $half_width}] $y0 [expr {$center + $half_width}] $y1
        if {($track - $first_block_track) % $reserved_m7_period == 0} {
            incr reserved_pins
        }
    }
}
puts "trial: $crossings nets across the block, $reserved_pins of [expr {2 * $crossings}] pins on reserved tracks"

# Add the nets to a sample of the block's west pins
# Both channels are sampled (every fourth request bit, every third response
# bit, and the handshakes), with scan_out[5], which has a block wire beside
# its pin. Each top pin is level with its block pin on the die's west edge.
set sampled {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[regexp {^(req|rsp)_data\[(\d+)\]$} $name -> channel bit]} {
        if {$bit % ($channel eq "req" ? 4 : 3) == 0} {
            lappend sampled $name
        }
    } elseif {$name in {req_valid req_ready rsp_valid scan_out[5]}} {
        lappend sampled $name
    }
}
foreach name [lsort -dictionary $sampled] {
    set mterm [$master findMTerm $name]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set net [odb::dbNet_create $block $name]
    set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
    add_pin $name $direction $net [[$box getTechLayer] getName] \
        0 [expr {$block_bottom + [$box yMin]}] $pin_length [expr {$block_bottom + [$box yMax]}]
    [$block_inst findITerm $name] connect $net
}
puts "trial: [llength $sampled] nets to the block's west pins"

# Route globally
# Congestion is let through, so that an abstract that leaves no way across
# fails in the checks of the routed top and not here.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion

# Route in detail
set drc_report $trial_dir/droute.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter $end_iteration -verbose 1
puts "trial: [detailed_route_num_drvs] router violations after at most $end_iteration iterations"

# Save the routed top
write_db $trial_dir/trial.odb
write_def $trial_dir/trial.def
puts "trial: routed in [expr {[clock seconds] - $start}] s, saved $trial_dir/trial.odb"
