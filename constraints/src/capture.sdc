source /opt/signoff/sdc.tcl

# CLOCKS
# Each controller gives two pulses of its fast clock per pattern, timed here as the free-running clock.
create_clock -name clk_obs -period @{clk_obs} [get_ports clk_obs]
set_clock_uncertainty -setup 30 [get_clocks clk_obs]
set_clock_uncertainty -hold 8 [get_clocks clk_obs]

create_clock -name clk_kal -period @{clk_kal} [get_ports clk_kal]
set_clock_uncertainty -setup 30 [get_clocks clk_kal]
set_clock_uncertainty -hold 8 [get_clocks clk_kal]

create_clock -name scan_clk -period @{scan_clk} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# pclk still runs in capture and clocks only the flops of the pclk mux.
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
# Capture mode holds test_mode high, which also keeps the reset synchronizers out of reset.
set_case_analysis 1 [get_ports test_mode]

# scan_en low selects the functional input of every scan flop and closes the scan gate of both controllers.
set_case_analysis 0 [get_ports scan_en]

# The pclk mux closes its functional gate once it sees test_mode high, so the APB flops capture on scan_clk.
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

# WEST, OBSERVED AND REFERENCE SAMPLES
set obs_arrival [at_mean_arrival clk_obs]
set west_inputs [get_ports {obs_* ref_*}]
set_input_delay {*}$obs_arrival -max 375 $west_inputs
set_input_delay {*}$obs_arrival -min 0 $west_inputs

# EAST, EQUALIZED SAMPLES
set_output_delay {*}$obs_arrival -max 470 [get_ports eq_*]
set_output_delay {*}$obs_arrival -min 0 [get_ports eq_*]

# SOUTH, APB ON SCAN_CLK
set scan_arrival [at_mean_arrival scan_clk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$scan_arrival -max 4000 $apb_inputs
set_input_delay {*}$scan_arrival -min 0 $apb_inputs
set_output_delay {*}$scan_arrival -max 4500 $apb_outputs
set_output_delay {*}$scan_arrival -min 0 $apb_outputs

# SOUTH, TEST
set test_inputs [get_ports {scan_en test_mode test_occ_sel scan_in*}]
set_input_delay {*}$scan_arrival -max 4000 $test_inputs
set_input_delay {*}$scan_arrival -min 0 $test_inputs
set_output_delay {*}$scan_arrival -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]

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

# Synchronizers from clk_kal into clk_obs and the APB flops on scan_clk, bounded as those from clk_obs.
set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks clk_kal] -to $sync_inputs
# Hold has no meaning between unrelated clocks at a synchronizer.
set_false_path -hold -from [get_clocks clk_kal] -to $sync_inputs

# Synchronizers from the APB flops on scan_clk into both fast domains, bounded as those from clk_obs.
set_max_delay @{clk_obs} -ignore_clock_latency -from [get_clocks scan_clk] -to $sync_inputs
# Hold has no meaning between unrelated clocks at a synchronizer.
set_false_path -hold -from [get_clocks scan_clk] -to $sync_inputs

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
# The bound ends at the APB registers: a response flop that closes a scan chain also reaches scan_out, which
# keeps its own budget below.
set apb_registers [get_cells -hierarchical *u_apb_regs*prdata*]
set_max_delay @{clk_obs} -ignore_clock_latency -from $response_words -to $apb_registers
# A held handshake word has no hold relation to the receiving clock.
set_false_path -hold -from $response_words -to $apb_registers

# test_occ_sel is static for a whole pattern and each controller synchronizes it into its fast clock, so
# beyond the pin's 4.0 ns budget it is bounded to one clk_obs period.
set_max_delay @{4000 + clk_obs} -ignore_clock_latency -from [get_ports test_occ_sel]
# Hold has no meaning between the tester and a synchronizer on a fast clock.
set_false_path -hold -from [get_ports test_occ_sel]

# test_allowed of the pclk mux opens its test gate from pclk a cycle after the functional gate has closed, and
# then stays, so the path to the gate latch is bounded to one period.
set_max_delay @{pclk} -ignore_clock_latency -from [get_clocks pclk] -to [get_pins -hierarchical *u_pclk_mux*u_test_gate*/ENA]
# The test gate enable changes only while scan_clk is idle at the gate, so it has no hold relation.
set_false_path -hold -from [get_clocks pclk] -to [get_pins -hierarchical *u_pclk_mux*u_test_gate*/ENA]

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

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops]} {
    # No flop reads its scan input while scan_en is low, so a chain whose first or last flop is on a fast clock
    # crosses to the tester's scan_clk there. Those pins are bounded to their 4.0 ns budget and one clk_obs period.
    set_max_delay @{4000 + clk_obs} -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {clk_obs clk_kal}]
    # The scan input is not read in capture, so it has no hold relation to the fast clocks.
    set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {clk_obs clk_kal}]

    # The tester strobes scan_out a full scan_clk period after the burst, bounded as scan_in is.
    set_max_delay @{4000 + clk_obs} -ignore_clock_latency -from [get_clocks {clk_obs clk_kal}] -to [get_ports scan_out*]
    # The last flop of a chain changes only on a capture pulse, long before the strobe, so no hold relation.
    set_false_path -hold -from [get_clocks {clk_obs clk_kal}] -to [get_ports scan_out*]
}
