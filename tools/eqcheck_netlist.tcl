#!/usr/bin/env tclsh
# Netlist copy without scan outputs

# Read the top, the netlist, the copy and the outputs to turn into wires
lassign $argv top in_file out_file
set ports [lrange $argv 3 end]

set channel [open $in_file r]
set text [read $channel]
close $channel

# Find the top module
if {![regexp -indices "(^|\n)\\s*module\\s+\\\\?$top\\s*\\(" $text start]} {
    error "module $top not found in $in_file"
}
set head_start [lindex $start 1]
set head_end [string first ";" $text $head_start]
set body_end [string first "endmodule" $text $head_end]
set head [string range $text $head_start $head_end]
set body [string range $text [expr {$head_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
    # Drop the port from the header
    set header_count [regsub -all "\\s*\\m$port\\M\\s*,|,\\s*\\m$port\\M(?=\\s*\\))" $head "" head]
    if {$header_count != 1} {
        error "port $port is not in the header of $top"
    }

    # Turn its declaration into a wire, or drop it where a wire exists
    if {[regexp "\n\\s*wire\\s+(\\\[\[^\]\]+\\\]\\s*)?$port\\s*;" $body]} {
        set declared [regsub "\n\\s*output\\s+(\\\[\[^\]\]+\\\]\\s*)?$port\\s*;" $body "" body]
    } else {
        set declared [regsub "(\n\\s*)output(\\s+(\\\[\[^\]\]+\\\]\\s*)?$port\\s*;)" $body "\\1wire\\2" body]
    }
    if {$declared != 1} {
        error "output $port is not declared in $top"
    }
    puts "eqcheck_netlist: $port is now an inner wire of $top"
}

# Write the copy
set channel [open $out_file w]
puts -nonewline $channel [string range $text 0 [expr {$head_start - 1}]]
puts -nonewline $channel $head
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
puts "eqcheck_netlist: wrote $out_file"
