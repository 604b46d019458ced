# SETUP MARGIN AT PLACEMENT
# Routing and the tree take about 70 ps from a path's placed slack at 0.833 ns, so setup is repaired
# here to keep that much in hand before the stage's own repair.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100
