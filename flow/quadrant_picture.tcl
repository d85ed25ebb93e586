# Quadrant picture

source [file join [file dirname [info script]] libraries.tcl]
read_layout_abstracts $::env(TILE_LEF)
read_def $::env(DEF)

# Show cells, tiles and keep-outs, and the signal wires where PICTURE_WIRES is set, without the grid or names
set hidden {M8 M9}
if {![info exists ::env(PICTURE_WIRES)]} {
    lappend hidden M1 M2 M3 M4 M5 M6 M7
}
set options {}
foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}

# Draw the whole die, or the area in PICTURE_AREA (x1 y1 x2 y2 in um)
set width 2400
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
    set width 800
}
save_image -width $width {*}$options $::env(PNG)
puts "picture: wrote $::env(PNG)"
