# Routed layout picture

source [file join [file dirname [info script]] libraries.tcl]
read_layout_abstracts
read_def $::env(LAYOUT_DEF)

# Show the upper routing layers and the straps, with the keep-out's blockage
file delete $::env(LAYOUT_IMAGE)
save_image -width 560 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    -display_option {{Misc/Instances/Names} false} \
    -display_option {{Misc/Instances/Blockages} true} \
    -display_option {{Misc/Scale bar} true} \
    $::env(LAYOUT_IMAGE)
if {![file exists $::env(LAYOUT_IMAGE)]} {
    error "no picture written to $::env(LAYOUT_IMAGE)"
}
puts "wrote $::env(LAYOUT_IMAGE)"
