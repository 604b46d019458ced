source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period @{scan_clk} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The fast clocks and pclk still run in shift, and clock only the controllers' own flops and the pclk mux.
create_clock -name clk_obs -period @{clk_obs} [get_ports clk_obs]
set_clock_uncertainty -setup 30 [get_clocks clk_obs]
set_clock_uncertainty -hold 8 [get_clocks clk_obs]

create_clock -name clk_kal -period @{clk_kal} [get_ports clk_kal]
set_clock_uncertainty -setup 30 [get_clocks clk_kal]
set_clock_uncertainty -hold 8 [get_clocks clk_kal]

create_clock -name pclk -period @{pclk} [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds test_mode high, which also keeps the reset synchronizers out of reset.
set_case_analysis 1 [get_ports test_mode]

# scan_en high selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# With test_mode and scan_en seen high, each controller holds its fast gate closed, so only scan_clk
# reaches the output OR of the clk_obs controller.
set_case_analysis 0 [get_pins -hierarchical *u_occ_obs*u_clock_or/A]

# The clk_kal controller holds its fast gate closed in shift, as the clk_obs controller does.
set_case_analysis 0 [get_pins -hierarchical *u_occ_kal*u_clock_or/A]

# The pclk mux closes its functional gate once it sees test_mode high, so only scan_clk reaches the APB flops.
set_case_analysis 0 [get_pins -hierarchical *u_pclk_mux*u_clock_or/A]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the on-chip variation.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64 */fakeram_256x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports eq_*]

# EVERY PORT ON SCAN_CLK
set scan_arrival [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_arrival -max 4000 $data_inputs
set_input_delay {*}$scan_arrival -min 0 $data_inputs
set_output_delay {*}$scan_arrival -max 4000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]

# CROSSINGS
# test_occ_sel is static for a whole pattern and each controller synchronizes it into its fast clock, so
# beyond the pin's 4.0 ns budget it is bounded to one clk_obs period and has no hold relation.
set_max_delay @{4000 + clk_obs} -ignore_clock_latency -from [get_ports test_occ_sel]
# Hold has no meaning between the tester and a synchronizer on a fast clock.
set_false_path -hold -from [get_ports test_occ_sel]

# scan_allowed opens the scan gate of a controller from its fast clock. It rises a full fast cycle after the
# last fast pulse and then stays, so the path to the gate latch is bounded to one clk_obs period.
set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_obs] -to [get_pins -hierarchical *u_occ_obs*u_scan_gate*/ENA]
# The scan gate enable changes only while scan_clk is idle at the gate, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_obs] -to [get_pins -hierarchical *u_occ_obs*u_scan_gate*/ENA]

# The clk_kal controller's scan_allowed is bounded to one clk_kal period, as in the clk_obs controller.
set_max_delay @{clk_kal} -ignore_clock_latency -from [get_clocks clk_kal] -to [get_pins -hierarchical *u_occ_kal*u_scan_gate*/ENA]
# The scan gate enable changes only while scan_clk is idle at the gate, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_kal] -to [get_pins -hierarchical *u_occ_kal*u_scan_gate*/ENA]

# test_allowed of the pclk mux opens its test gate from pclk a cycle after the functional gate has closed, and
# then stays, so the path to the gate latch is bounded to one period.
set_max_delay @{pclk} -ignore_clock_latency -from [get_clocks pclk] -to [get_pins -hierarchical *u_pclk_mux*u_test_gate*/ENA]
# The test gate enable changes only while scan_clk is idle at the gate, so it has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_pins -hierarchical *u_pclk_mux*u_test_gate*/ENA]
