# Layout picture

source [file join [file dirname [info script]] libraries.tcl]
read_layout_abstracts
read_def $::env(LAYOUT_DEF)

# Show the placement density, straps, keep-out and pins; cells are too small to draw at this width
file delete $::env(LAYOUT_IMAGE)
save_image -width 640 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Instances/Blockages} true} \
    -display_option {{Misc/Scale bar} true} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(LAYOUT_IMAGE)
if {![file exists $::env(LAYOUT_IMAGE)]} {
    error "no picture written to $::env(LAYOUT_IMAGE)"
}
puts "wrote $::env(LAYOUT_IMAGE)"
