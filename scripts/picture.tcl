# Layout picture

source flow/settings.tcl
set def_file [setting_from_env PICTURE_DEF $pnr_dir/7_repair.def]
set png_file [setting_from_env PICTURE_PNG $pnr_dir/$design.png]
set width_pixels [setting_from_env PICTURE_WIDTH 1200]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [setting_from_env PICTURE_LEFS ""]] {
    read_lef $lef
}
read_def $def_file

# Show the cells and macros, and the wires of the layers asked for
set wire_layers [setting_from_env PICTURE_LAYERS ""]
set options {}
set controls [list Layers/* false Nets/* [expr {[llength $wire_layers] > 0}] {Misc/Detailed view} true]
foreach layer $wire_layers {
    lappend controls Layers/$layer true
}
foreach {control visible} $controls {
    lappend options -display_option [list $control $visible]
}

# Save the picture, of the whole die or of an area given in um
set area [setting_from_env PICTURE_AREA ""]
if {[llength $area] == 4} {
    lappend options -area $area
} elseif {[llength $area] != 0} {
    error "PICTURE_AREA needs four numbers in um, not '$area'"
}
save_image -width $width_pixels {*}$options $png_file
puts "picture: wrote $png_file"
