# PICTURE
# The placed design as DEF, drawn by the open tool without a display.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $::env(PLATFORM_DIR)/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.1 $::env(IMAGE_PNG)
