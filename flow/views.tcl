# DESIGN
# One mode at one corner in a session of its own, so that the view holds that corner's delays
# alone. The constraints come without their driving cells, whose delay would count into every arc.
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
write_timing_model -library_name orxeq_$::env(VIEW_MODE)_$::env(VIEW_CORNER) -cell_name orxeq $::env(VIEW_LIB)
