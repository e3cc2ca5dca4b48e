# Scan flop swap

source flow/settings.tcl
set start [clock seconds]
open_stage 2_pdn $place_corner
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for the scan flop of the same drive and flavor
# The kit's scan flop has only QN, like the flops that synthesis uses, so a
# flop keeps its function and the chains invert from stage to stage. A flop
# with Q, a reset or the falling edge has no such twin and stops the run, and
# so does a latch.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        error "flop [$inst getName] is a $master_name, which has no scan twin"
    }
    set scan_master [$db findMaster ${scan_master_prefix}x${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops"

# Connect the new cells' supplies
global_connect

save_stage 3_scan
report_runtime scan $start
