# Threshold flavor share

source flow/settings.tcl
set start [clock seconds]
set vt_database [setting_from_env VT_DATABASE $pnr_dir/final.odb]
set slvt_limit_percent [setting_from_env SLVT_LIMIT_PERCENT 25]
puts "vt_share: reading $vt_database"
read_db $vt_database
set block [ord::get_db_block]

# Cells without logic
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set physical_cells [concat $tap_master $fill_cells]

# Count the logic cells by flavor
set counts [dict create R 0 L 0 SL 0]
set logic 0
set macros 0
set physical 0
set unknown {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] in $physical_types || $name in $physical_cells} {
        incr physical
        continue
    }
    incr logic
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr counts $flavor
    } else {
        lappend unknown $name
    }
}
puts "vt_share: $logic logic cells, with $macros macros and $physical fill, decap and tap cells left out"

# Report each flavor's share
foreach {flavor label} {R RVT L LVT SL SLVT} {
    set count [dict get $counts $flavor]
    puts [format "vt_share: %-4s %6d cells, %5.1f%%" $label $count [expr {100.0 * $count / max(1, $logic)}]]
}

# Check the SLVT share against the limit
set failed 0
if {[llength $unknown]} {
    puts "vt_share: [llength $unknown] cells of no known flavor, such as [lindex [lsort -unique $unknown] 0]"
    set failed 1
}
if {$logic == 0} {
    puts "vt_share: no logic cells in $vt_database"
    set failed 1
}
set slvt_percent [expr {100.0 * [dict get $counts SL] / max(1, $logic)}]
set verdict [expr {$slvt_percent <= $slvt_limit_percent ? "pass" : "FAIL"}]
puts [format "vt_share: SLVT %.1f%% of the logic cells, limit %s%%: %s" $slvt_percent $slvt_limit_percent $verdict]
if {$slvt_percent > $slvt_limit_percent} {
    set failed 1
}
report_runtime vt_share $start

if {$failed} {
    puts "vt_share: FAIL"
    exit 1
}
puts "vt_share: PASS"
