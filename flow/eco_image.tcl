read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] [glob $::env(PLATFORM_DIR)/lef/fakeram*.lef]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CHANGED NETS
# A net that the earlier release does not have yet is skipped, so the same list draws both releases.
set drawn 0
foreach name $::env(IMAGE_NETS) {
    if {[$block findNet $name] eq "NULL"} {
        puts "IMAGE: no net $name"
        continue
    }
    gui::highlight_net $name 0
    incr drawn
}
puts "IMAGE: $drawn of [llength $::env(IMAGE_NETS)] nets highlighted"

# USED SPARE CELLS
foreach name $::env(IMAGE_CELLS) {
    gui::highlight_inst $name 1
    set cluster [regsub {^(spare_\d+)_.*} $name {\1}]
    set box [[$block findInst $name] getBBox]
    lappend right($cluster) [$box xMax]
    lappend top($cluster) [$box yMax]
}
foreach cluster [array names right] {
    set x [expr {[tcl::mathfunc::max {*}$right($cluster)] / double($micron) + 0.6}]
    set y [expr {[tcl::mathfunc::max {*}$top($cluster)] / double($micron) + 0.3}]
    add_label -position [list $x $y] -anchor "bottom left" -color yellow -size 14 $cluster
}

# TITLE
if {[info exists ::env(IMAGE_TITLE)]} {
    lassign $::env(IMAGE_AREA) x0 y0 x1 y1
    add_label -position [list [expr {$x0 + 1}] [expr {$y1 - 1}]] -anchor "top left" -color white -size 16 \
        "$::env(IMAGE_TITLE) ($drawn of [llength $::env(IMAGE_NETS)] nets in green, [llength $::env(IMAGE_CELLS)] spare cells in yellow)"
}

# DIMMED BACKGROUND
# The wires are far thinner than a pixel, so every other wire is drawn in dark grey and only the
# highlighted nets keep a colour. The threshold-voltage implants would fill each cell, so they are hidden.
foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
        ROUTING - CUT { gui::set_display_controls Layers/[$layer getName] color "#303030" }
        IMPLANT { gui::set_display_controls Layers/Implant/[$layer getName] visible false }
    }
}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names Misc/Regions} {
    gui::set_display_controls $control visible false
}

save_image -area $::env(IMAGE_AREA) -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
