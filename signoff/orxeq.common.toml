# Releases 1.0, 1.1 and 1.2 take the specification's limits, the modes, the SRAM macros, the scan
# ports that the layout adds, the chip's power feeds, the crossings and the structure allowed, and
# are timed with the mode constraints in constraints/.
include = ["signoff/orxeq.limits.toml", "signoff/orxeq.implementation.toml"]

[vars]
constraints = "constraints"
