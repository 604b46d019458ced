source /opt/signoff/sdc.tcl

# CLOCKS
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

# CAPTURE BANKS
# Each bank's SRAMs are clocked through a switch from both fast clocks. A clock of each master at the switch
# output tells which side launches or captures at the SRAMs. They are made once the tree is built, because the
# tree builder stops at two generated clocks on one pin.
set bank_clock_pins [get_pins -hierarchical *u_capture*u_switch*u_clock_or/Y]
set bank_clocks_made [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$bank_clocks_made} {
    # The clk_obs side of both bank switches.
    create_generated_clock -name clk_obs_bank -source [get_ports clk_obs] -master_clock clk_obs -combinational -add $bank_clock_pins
    # The clk_kal side of both bank switches.
    create_generated_clock -name clk_kal_bank -source [get_ports clk_kal] -master_clock clk_kal -combinational -add $bank_clock_pins
    set_clock_uncertainty -setup 30 [get_clocks {clk_obs_bank clk_kal_bank}]
    set_clock_uncertainty -hold 8 [get_clocks {clk_obs_bank clk_kal_bank}]
    set_propagated_clock [get_clocks {clk_obs_bank clk_kal_bank}]
}

# MODE
# Functional mode holds test_mode low, which closes the scan gate of both controllers and the test gate of the pclk mux.
set_case_analysis 0 [get_ports test_mode]

# scan_en low selects the functional input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# The tester is absent in functional mode and the chip holds scan_clk low, so no controller sees a test clock.
set_case_analysis 0 [get_ports scan_clk]

# The chip holds test_occ_sel low outside test, so the capture selects in both controllers are constant.
set_case_analysis 0 [get_ports test_occ_sel]

# The chip holds scan_in low outside test, so the first flop of each chain sees a constant on its scan input.
set_case_analysis 0 [get_ports scan_in*]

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

# WEST, OBSERVED AND REFERENCE SAMPLES
set obs_arrival [at_mean_arrival clk_obs]
set west_inputs [get_ports {obs_* ref_*}]
set_input_delay {*}$obs_arrival -max 375 $west_inputs
set_input_delay {*}$obs_arrival -min 0 $west_inputs

# EAST, EQUALIZED SAMPLES
set_output_delay {*}$obs_arrival -max 470 [get_ports eq_*]
set_output_delay {*}$obs_arrival -min 0 [get_ports eq_*]

# SOUTH, APB
set apb_arrival [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4500 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# RESETS
set_input_delay 0 -clock clk_obs [get_ports rst_obs_n]
set_input_delay 0 -clock clk_kal [get_ports rst_kal_n]
set_input_delay 0 -clock pclk [get_ports rst_apb_n]

# Each reset asserts asynchronously and is released by the synchronizer of its domain, so it is bounded to one period of that domain.
set_max_delay @{clk_obs} -ignore_clock_latency -from [get_ports rst_obs_n]
# The release synchronizer absorbs any removal violation of its first stage.
set_false_path -hold -from [get_ports rst_obs_n]

# rst_kal_n is bounded to one clk_kal period, as rst_obs_n is to clk_obs.
set_max_delay @{clk_kal} -ignore_clock_latency -from [get_ports rst_kal_n]
# The release synchronizer absorbs any removal violation of its first stage.
set_false_path -hold -from [get_ports rst_kal_n]

# rst_apb_n is bounded to one pclk period, as rst_obs_n is to clk_obs.
set_max_delay @{pclk} -ignore_clock_latency -from [get_ports rst_apb_n]
# The release synchronizer absorbs any removal violation of its first stage.
set_false_path -hold -from [get_ports rst_apb_n]

# CROSSINGS
set sync_inputs [get_pins -hierarchical *sync_stage1*/D]
set tap_words [get_cells -hierarchical *held_data*]
set request_words [get_cells -hierarchical *held_request*]
set response_words [get_cells -hierarchical *held_response*]

# A two-flop synchronizer takes a level that stays until the other side answers, so its first stage only needs
# the level within one period of the faster clock. Every synchronizer is bounded to one clk_obs period, the
# fastest of the three.
set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_obs] -to $sync_inputs
# Hold has no meaning between unrelated clocks at a synchronizer.
set_false_path -hold -from [get_clocks clk_obs] -to $sync_inputs

# Synchronizers from clk_kal into clk_obs and pclk, bounded as those from clk_obs.
set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_kal] -to $sync_inputs
# Hold has no meaning between unrelated clocks at a synchronizer.
set_false_path -hold -from [get_clocks clk_kal] -to $sync_inputs

# Synchronizers from pclk into both fast domains, bounded as those from clk_obs.
set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks pclk] -to $sync_inputs
# Hold has no meaning between unrelated clocks at a synchronizer.
set_false_path -hold -from [get_clocks pclk] -to $sync_inputs

# A handshake word loads only while request and acknowledge are both low and is then held until the
# acknowledge returns, so the receiver never samples it while it moves. The tap word from the Kalman engine
# is bounded to one clk_obs period.
set_max_delay @{clk_obs} -ignore_clock_latency -from $tap_words -to [get_clocks clk_obs]
# A held handshake word has no hold relation to the receiving clock.
set_false_path -hold -from $tap_words -to [get_clocks clk_obs]

# APB request words are held as the tap word is, and bounded to one period of the bank's clock.
set_max_delay @{clk_obs} -ignore_clock_latency -from $request_words -to [get_clocks clk_obs]
# A held handshake word has no hold relation to the receiving clock.
set_false_path -hold -from $request_words -to [get_clocks clk_obs]

# APB request words into the Kalman engine's bank, bounded to one clk_kal period.
set_max_delay @{clk_kal} -ignore_clock_latency -from $request_words -to [get_clocks clk_kal]
# A held handshake word has no hold relation to the receiving clock.
set_false_path -hold -from $request_words -to [get_clocks clk_kal]

# Read data from both banks is held from the acknowledge until the request falls, bounded to one clk_obs period.
set_max_delay @{clk_obs} -ignore_clock_latency -from $response_words -to [get_clocks pclk]
# A held handshake word has no hold relation to the receiving clock.
set_false_path -hold -from $response_words -to [get_clocks pclk]

# A bank's context tag is written when its capture starts and held until the bank comes back to the write side,
# so the engine never samples it while it moves. It is bounded to one clk_obs period.
set bank_tags [get_cells -hierarchical {*u_write*tag0* *u_write*tag1*}]
set_max_delay @{clk_obs} -ignore_clock_latency -from $bank_tags -to [get_clocks clk_kal]
# A held tag has no hold relation to clk_kal.
set_false_path -hold -from $bank_tags -to [get_clocks clk_kal]

# The address, data and enable muxes in front of a bank's SRAMs switch only while both of its clocks are stopped,
# so the side that does not own the bank never launches into it or captures from it. Those paths are bounded
# to one clk_obs period.
set bank_inputs [get_pins -of_objects [get_cells -hierarchical *u_capture*u_sram*u_macro] -filter "direction == input"]
set bank_outputs [get_pins -of_objects [get_cells -hierarchical *u_capture*u_sram*u_macro] -filter "direction == output"]
if {$bank_clocks_made} {
    # Read-side address and enables into a bank that is on clk_obs.
    set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_kal] -to [get_clocks clk_obs_bank]
    # The muxes hold while both clocks are stopped, so there is no hold relation.
    set_false_path -hold -from [get_clocks clk_kal] -to [get_clocks clk_obs_bank]

    # Write-side address, data, enables and the mux select into a bank that is on clk_kal.
    set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_obs] -to [get_clocks clk_kal_bank]
    # The muxes hold while both clocks are stopped, so there is no hold relation.
    set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_kal_bank]

    # Read data of a bank on clk_obs, which the read side takes only after the switch has moved to clk_kal.
    set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_obs_bank] -to [get_clocks clk_kal]
    # Read data is not taken while the bank is on clk_obs, so there is no hold relation.
    set_false_path -hold -from [get_clocks clk_obs_bank] -to [get_clocks clk_kal]
} else {
    # Before the tree the SRAMs see both masters. Read-side paths into a bank on clk_obs are bounded as above.
    set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_kal] -through $bank_inputs -to [get_clocks clk_obs]
    # The muxes hold while both clocks are stopped, so there is no hold relation.
    set_false_path -hold -from [get_clocks clk_kal] -through $bank_inputs -to [get_clocks clk_obs]

    # Write-side paths into a bank on clk_kal, bounded as above.
    set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_obs] -through $bank_inputs -to [get_clocks clk_kal]
    # The muxes hold while both clocks are stopped, so there is no hold relation.
    set_false_path -hold -from [get_clocks clk_obs] -through $bank_inputs -to [get_clocks clk_kal]

    # Read data of a bank on clk_obs, bounded as above.
    set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_obs] -through $bank_outputs -to [get_clocks clk_kal]
    # Read data is not taken while the bank is on clk_obs, so there is no hold relation.
    set_false_path -hold -from [get_clocks clk_obs] -through $bank_outputs -to [get_clocks clk_kal]
}

# SCAN CHAINS
set lockups [get_cells -hierarchical -filter "ref_name =~ DLLx*" *]
if {[llength $lockups]} {
    # A chain changes domain only through a lockup latch, and no flop reads its scan input while scan_en is low,
    # so the path from the latch into the next domain is bounded to one clk_obs period.
    set_max_delay @{clk_obs} -ignore_clock_latency -from $lockups
    # A scan input that is never read while scan_en is low has no hold relation across the domains.
    set_false_path -hold -from $lockups
}
