#!/usr/bin/env tclsh
# Reduced metal stack

# Take the kit's LEF and the output from the arguments, or use the defaults
set kit_lef [lindex $argv 0]
if {$kit_lef eq ""} {
    set kit_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
}
set out_lef [lindex $argv 1]
if {$out_lef eq ""} {
    set out_lef build/stack/asap7_tech_m7.lef
}

# Remove M8 and M9 with their vias and the pad layer
# Every VIA and VIARULE that names one of them goes too, and all other lines
# stay as they are.
set removed {M8 V8 M9 V9 Pad}

# Read the kit's file
set in [open $kit_lef r]
set lines [split [read $in] "\n"]
close $in

# Find LAYER, VIA and VIARULE blocks and their END lines
set kept {}
set dropped {}
set block {}
set block_name ""
foreach line $lines {
    if {$block_name eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+([^\s;]+)[^;]*$} $line -> kind name]} {
            set block_name $name
            set block_kind $kind
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }
    lappend block $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        continue
    }

    # Drop the block if it is a removed layer or names one
    set drop [expr {$block_kind eq "LAYER" && $block_name in $removed}]
    foreach inner [lrange $block 1 end] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed} {
            set drop 1
        }
    }
    if {$drop} {
        lappend dropped "$block_kind $block_name"
    } else {
        lappend kept {*}$block
    }
    set block_name ""
}
if {$block_name ne ""} {
    error "unterminated $block_kind $block_name in $kit_lef"
}

# Check that every removed layer was found
foreach layer $removed {
    if {"LAYER $layer" ni $dropped} {
        error "layer $layer not found in $kit_lef"
    }
}

# Write the reduced file
file mkdir [file dirname $out_lef]
set out [open $out_lef w]
puts -nonewline $out [join $kept "\n"]
close $out
puts "reduced_stack: removed [join $dropped {, }]"
puts "reduced_stack: wrote $out_lef"
