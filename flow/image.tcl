# PICTURE
# The design as DEF, drawn by the open tool without a display. Given IMAGE_LAYERS, a routed
# design is drawn with its clock wires on those layers alone, which the signal wires would hide.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $::env(PLATFORM_DIR)/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options [list -display_option {Layers/* false} -display_option {Tracks/* false} -display_option {Instances/Physical/* false}]
if {[info exists ::env(IMAGE_LAYERS)]} {
    foreach layer $::env(IMAGE_LAYERS) {
        lappend options -display_option [list Layers/$layer true]
    }
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
