# PICTURE
# The placed design as DEF, drawn by the open tool without a display.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $::env(PLATFORM_DIR)/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.25 \
    -display_option {Layers/* false} \
    -display_option {Tracks/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_PNG)
