# Picture of a partition layout from its DEF
source [file dirname [file normalize [info script]]]/settings.tcl
source [file dirname [file normalize [info script]]]/views.tcl
read_def $::env(PART_DEF)

# Only one display option is taken per image: the rails go, so that the cells
# show between the straps.
save_image -resolution 0.8 -display_option {Layers/Metal1 false} $::env(PART_PICTURE)
