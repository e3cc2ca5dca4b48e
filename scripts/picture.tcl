# Layout picture

source flow/settings.tcl
set def_file [setting_from_env PICTURE_DEF $pnr_dir/7_repair.def]
set png_file [setting_from_env PICTURE_PNG $pnr_dir/lpm.png]
set width_pixels [setting_from_env PICTURE_WIDTH 1200]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Show the cells and macros without wires
set options {}
foreach {control visible} {Layers/* false Nets/* false {Misc/Detailed view} true} {
    lappend options -display_option [list $control $visible]
}

# Save the picture
save_image -width $width_pixels {*}$options $png_file
puts "picture: wrote $png_file"
