# PHYSICAL VIEW
# Every layer in use is blocked over the die, and only the pins stay open to the chip.
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
