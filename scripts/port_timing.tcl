# Port timing

# Give a path's figure, or a dash where the port has no such path
proc port_path_figure {direction port side figure} {
    if {$direction eq "input"} {
        set path [find_timing_paths -from $port -path_delay $side]
    } else {
        set path [find_timing_paths -to $port -path_delay $side]
    }
    if {$path eq ""} {
        return -
    }
    return [format %.2f [get_property $path $figure]]
}

# Write the worst setup and hold slack at every port, and the late and early
# arrival at each output, which is its clock-to-output time
proc write_port_timing {file} {
    set handle [open $file w]
    puts $handle "port\tdirection\tsetup\thold\tlate\tearly"
    set count 0
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        set row [list [get_full_name $port] $direction \
            [port_path_figure $direction $port max slack] [port_path_figure $direction $port min slack]]
        if {$direction eq "output"} {
            lappend row [port_path_figure $direction $port max arrival] [port_path_figure $direction $port min arrival]
        } else {
            lappend row - -
        }
        puts $handle [join $row "\t"]
        incr count
    }
    close $handle
    return $count
}
