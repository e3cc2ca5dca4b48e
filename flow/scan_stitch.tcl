# Scan chain stitching

source flow/settings.tcl
set start [clock seconds]
open_stage 4_gplace $place_corner
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops at their placed centers
set flops {}
foreach inst [$block getInsts] {
    if {[string match ${scan_master_prefix}* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "only $flop_count scan flops"
}

# Order one stripe of flops as a serpentine
# Cut the stripe into an even number of bands, and run east in one band and
# west in the next, so that the chain starts and ends at the west edge.
proc serpentine {stripe} {
    set stripe [lsort -integer -index 2 $stripe]
    set low [lindex $stripe 0 2]
    set high [lindex $stripe end 2]
    set band_count [expr {2 * max(1, round(($high - $low) / ($::scan_band_height * $::dbu * 2)))}]
    set per_band [expr {double([llength $stripe]) / $band_count}]
    set ordered {}
    for {set band 0} {$band < $band_count} {incr band} {
        set first [expr {round($band * $per_band)}]
        set last [expr {round(($band + 1) * $per_band) - 1}]
        set order [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -integer -index 1 $order [lrange $stripe $first $last]]
    }
    return $ordered
}

# Get the net on a flop output, making one where the output is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove the constant that drives a scan output in the RTL
# The driver goes, and a tie cell behind it goes too once it drives nothing.
proc free_output {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            error "scan output $port has a load [[$iterm getInst] getName]"
        }
        set driver [$iterm getInst]
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input_net $inputs {
            if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
                set tie [[lindex [$input_net getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $input_net
                }
            }
        }
    }
    return $net
}

# Find the scan mode net
set scan_mode_net [[$block findBTerm scan_mode] getNet]

# Cut the die into equal stripes of flops, south to north, one per chain
set flops [lsort -integer -index 2 $flops]
set gate_master [$db findMaster $scan_out_gate]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chain_count}]
    set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
    set order [serpentine [lrange $flops $first $last]]

    # Link scan_in, each flop's SI to the previous QN, and the last QN out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set wire 0
    set last_place {}
    foreach entry $order {
        lassign $entry inst x y
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        if {$last_place ne ""} {
            set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
        }
        set last_place [list $x $y]
    }

    # Gate the last QN onto scan_out with scan_mode
    # Outside scan mode the last flop of a chain is a data register that may
    # hold no reset value, so the output is held at 0, as in the RTL.
    set out_net [free_output "scan_out\[$chain\]"]
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[lrange [lindex $order end] 1 2]
    $gate setPlacementStatus PLACED
    lappend lengths [llength $order]
    puts [format "stitch: chain %d has %d flops, %.0f um between them" $chain [llength $order] [expr {$wire / double($dbu)}]]
}

# Check the chain lengths
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {double($longest - $shortest) / $longest}]
puts [format "stitch: %d chains of %d to %d flops, spread %.2f%%" $scan_chain_count $shortest $longest [expr {100 * $spread}]]
if {$spread > $scan_length_tolerance} {
    error "chain lengths differ by more than [expr {100 * $scan_length_tolerance}]%"
}

# Connect the output gates' supplies
global_connect

save_stage 5_stitch
report_runtime stitch $start
