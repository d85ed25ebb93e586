# Quadrant picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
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
