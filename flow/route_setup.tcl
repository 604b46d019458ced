# CLOCK WIRES
# Clock nets are routed at twice the width and spacing from M4 up, as the clock plan asks, so
# that their delay and coupling stay close to the tree's estimate.
create_ndr -name clock_double -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_double -all_clocks
