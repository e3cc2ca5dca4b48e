# Layout hooks: the place-and-route tool's own commands and options
#
# The layout scripts (flow/*.tcl) keep to OpenROAD's commands and call these
# procedures where laypnr has a command or an option of its own. The flow
# sources this file through LAYOUT_HOOKS (flow/flow.mk). With another tool,
# give each procedure that tool's nearest command, or let it return no
# options or write no report.

# Options of detailed_route that end a route after a time, in seconds
proc route_time_options {seconds} {
    return [list -droute_time_limit $seconds]
}

# Options of repair_design: repair the nets of ports that the constraints
# hold by case analysis too
proc design_repair_options {} {
    return [list -case_ports]
}

# Options of extract_parasitics: extract for timing alone
proc extraction_options {} {
    return [list -for_timing]
}

# Write the late paths with less slack than slack_max (ps), the worst
# count of them, as a table
proc report_missing_paths {file slack_max count} {
    report_failing_paths -format tsv -slack_max $slack_max -max_count $count -file $file
}

# Write the places where the placed design will not route clean, from a
# global route of a copy, as a DRC-style report
proc report_routing_room {file} {
    check_routability -report_file $file
}
