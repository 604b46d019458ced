# MODES
# The including file sets constraints, the folder of its release's mode constraints. An unset
# variable stays in the path as written, and the run then finds no file.
[[mode]]
name = "func"
sdc = ["$constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["$constraints/capture.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in the layout database after synthesis"

# POWER
# The feeds are where the chip's M8 straps cross the M7 supply pins: straps 1.6 um wide, each net every 21.6 um,
# VDD at y = 8.64 + 21.6 k and VSS 10.8 um above, one row of points per strap.
[power]
sources.VDD = [
    ["M7", 4.832, 8.64], ["M7", 10.232, 8.64], ["M7", 15.632, 8.64], ["M7", 21.032, 8.64], ["M7", 26.432, 8.64], ["M7", 31.832, 8.64],
    ["M7", 37.232, 8.64], ["M7", 42.632, 8.64], ["M7", 48.032, 8.64], ["M7", 53.432, 8.64], ["M7", 58.832, 8.64], ["M7", 64.232, 8.64],
    ["M7", 69.632, 8.64], ["M7", 75.032, 8.64], ["M7", 80.432, 8.64], ["M7", 85.832, 8.64], ["M7", 91.232, 8.64], ["M7", 96.632, 8.64],
    ["M7", 102.032, 8.64], ["M7", 107.432, 8.64], ["M7", 112.832, 8.64], ["M7", 118.232, 8.64], ["M7", 123.632, 8.64], ["M7", 129.032, 8.64],
    ["M7", 134.432, 8.64], ["M7", 139.832, 8.64], ["M7", 145.232, 8.64], ["M7", 150.632, 8.64], ["M7", 156.032, 8.64], ["M7", 161.432, 8.64],
    ["M7", 166.832, 8.64], ["M7", 172.232, 8.64], ["M7", 177.632, 8.64], ["M7", 183.032, 8.64],
    ["M7", 4.832, 30.24], ["M7", 10.232, 30.24], ["M7", 15.632, 30.24], ["M7", 21.032, 30.24], ["M7", 26.432, 30.24], ["M7", 31.832, 30.24],
    ["M7", 37.232, 30.24], ["M7", 42.632, 30.24], ["M7", 48.032, 30.24], ["M7", 53.432, 30.24], ["M7", 58.832, 30.24], ["M7", 64.232, 30.24],
    ["M7", 69.632, 30.24], ["M7", 75.032, 30.24], ["M7", 80.432, 30.24], ["M7", 85.832, 30.24], ["M7", 91.232, 30.24], ["M7", 96.632, 30.24],
    ["M7", 102.032, 30.24], ["M7", 107.432, 30.24], ["M7", 112.832, 30.24], ["M7", 118.232, 30.24], ["M7", 123.632, 30.24], ["M7", 129.032, 30.24],
    ["M7", 134.432, 30.24], ["M7", 139.832, 30.24], ["M7", 145.232, 30.24], ["M7", 150.632, 30.24], ["M7", 156.032, 30.24], ["M7", 161.432, 30.24],
    ["M7", 166.832, 30.24], ["M7", 172.232, 30.24], ["M7", 177.632, 30.24], ["M7", 183.032, 30.24],
    ["M7", 4.832, 51.84], ["M7", 10.232, 51.84], ["M7", 15.632, 51.84], ["M7", 21.032, 51.84], ["M7", 26.432, 51.84], ["M7", 31.832, 51.84],
    ["M7", 37.232, 51.84], ["M7", 42.632, 51.84], ["M7", 48.032, 51.84], ["M7", 53.432, 51.84], ["M7", 58.832, 51.84], ["M7", 64.232, 51.84],
    ["M7", 69.632, 51.84], ["M7", 75.032, 51.84], ["M7", 80.432, 51.84], ["M7", 85.832, 51.84], ["M7", 91.232, 51.84], ["M7", 96.632, 51.84],
    ["M7", 102.032, 51.84], ["M7", 107.432, 51.84], ["M7", 112.832, 51.84], ["M7", 118.232, 51.84], ["M7", 123.632, 51.84], ["M7", 129.032, 51.84],
    ["M7", 134.432, 51.84], ["M7", 139.832, 51.84], ["M7", 145.232, 51.84], ["M7", 150.632, 51.84], ["M7", 156.032, 51.84], ["M7", 161.432, 51.84],
    ["M7", 166.832, 51.84], ["M7", 172.232, 51.84], ["M7", 177.632, 51.84], ["M7", 183.032, 51.84],
    ["M7", 4.832, 73.44], ["M7", 10.232, 73.44], ["M7", 15.632, 73.44], ["M7", 21.032, 73.44], ["M7", 26.432, 73.44], ["M7", 31.832, 73.44],
    ["M7", 37.232, 73.44], ["M7", 42.632, 73.44], ["M7", 48.032, 73.44], ["M7", 53.432, 73.44], ["M7", 58.832, 73.44], ["M7", 64.232, 73.44],
    ["M7", 69.632, 73.44], ["M7", 75.032, 73.44], ["M7", 80.432, 73.44], ["M7", 85.832, 73.44], ["M7", 91.232, 73.44], ["M7", 96.632, 73.44],
    ["M7", 102.032, 73.44], ["M7", 107.432, 73.44], ["M7", 112.832, 73.44], ["M7", 118.232, 73.44], ["M7", 123.632, 73.44], ["M7", 129.032, 73.44],
    ["M7", 134.432, 73.44], ["M7", 139.832, 73.44], ["M7", 145.232, 73.44], ["M7", 150.632, 73.44], ["M7", 156.032, 73.44], ["M7", 161.432, 73.44],
    ["M7", 166.832, 73.44], ["M7", 172.232, 73.44], ["M7", 177.632, 73.44], ["M7", 183.032, 73.44],
    ["M7", 4.832, 95.04], ["M7", 10.232, 95.04], ["M7", 15.632, 95.04], ["M7", 21.032, 95.04], ["M7", 26.432, 95.04], ["M7", 31.832, 95.04],
    ["M7", 37.232, 95.04], ["M7", 42.632, 95.04], ["M7", 48.032, 95.04], ["M7", 53.432, 95.04], ["M7", 58.832, 95.04], ["M7", 64.232, 95.04],
    ["M7", 69.632, 95.04], ["M7", 75.032, 95.04], ["M7", 80.432, 95.04], ["M7", 85.832, 95.04], ["M7", 91.232, 95.04], ["M7", 96.632, 95.04],
    ["M7", 102.032, 95.04], ["M7", 107.432, 95.04], ["M7", 112.832, 95.04], ["M7", 118.232, 95.04], ["M7", 123.632, 95.04], ["M7", 129.032, 95.04],
    ["M7", 134.432, 95.04], ["M7", 139.832, 95.04], ["M7", 145.232, 95.04], ["M7", 150.632, 95.04], ["M7", 156.032, 95.04], ["M7", 161.432, 95.04],
    ["M7", 166.832, 95.04], ["M7", 172.232, 95.04], ["M7", 177.632, 95.04], ["M7", 183.032, 95.04],
    ["M7", 4.832, 116.64], ["M7", 10.232, 116.64], ["M7", 15.632, 116.64], ["M7", 21.032, 116.64], ["M7", 26.432, 116.64], ["M7", 31.832, 116.64],
    ["M7", 37.232, 116.64], ["M7", 42.632, 116.64], ["M7", 48.032, 116.64], ["M7", 53.432, 116.64], ["M7", 58.832, 116.64], ["M7", 64.232, 116.64],
    ["M7", 69.632, 116.64], ["M7", 75.032, 116.64], ["M7", 80.432, 116.64], ["M7", 85.832, 116.64], ["M7", 91.232, 116.64], ["M7", 96.632, 116.64],
    ["M7", 102.032, 116.64], ["M7", 107.432, 116.64], ["M7", 112.832, 116.64], ["M7", 118.232, 116.64], ["M7", 123.632, 116.64], ["M7", 129.032, 116.64],
    ["M7", 134.432, 116.64], ["M7", 139.832, 116.64], ["M7", 145.232, 116.64], ["M7", 150.632, 116.64], ["M7", 156.032, 116.64], ["M7", 161.432, 116.64],
    ["M7", 166.832, 116.64], ["M7", 172.232, 116.64], ["M7", 177.632, 116.64], ["M7", 183.032, 116.64],
]
sources.VSS = [
    ["M7", 4.16, 19.44], ["M7", 9.56, 19.44], ["M7", 14.96, 19.44], ["M7", 20.36, 19.44], ["M7", 25.76, 19.44], ["M7", 31.16, 19.44],
    ["M7", 36.56, 19.44], ["M7", 41.96, 19.44], ["M7", 47.36, 19.44], ["M7", 52.76, 19.44], ["M7", 58.16, 19.44], ["M7", 63.56, 19.44],
    ["M7", 68.96, 19.44], ["M7", 74.36, 19.44], ["M7", 79.76, 19.44], ["M7", 85.16, 19.44], ["M7", 90.56, 19.44], ["M7", 95.96, 19.44],
    ["M7", 101.36, 19.44], ["M7", 106.76, 19.44], ["M7", 112.16, 19.44], ["M7", 117.56, 19.44], ["M7", 122.96, 19.44], ["M7", 128.36, 19.44],
    ["M7", 133.76, 19.44], ["M7", 139.16, 19.44], ["M7", 144.56, 19.44], ["M7", 149.96, 19.44], ["M7", 155.36, 19.44], ["M7", 160.76, 19.44],
    ["M7", 166.16, 19.44], ["M7", 171.56, 19.44], ["M7", 176.96, 19.44], ["M7", 182.36, 19.44], ["M7", 187.76, 19.44],
    ["M7", 4.16, 41.04], ["M7", 9.56, 41.04], ["M7", 14.96, 41.04], ["M7", 20.36, 41.04], ["M7", 25.76, 41.04], ["M7", 31.16, 41.04],
    ["M7", 36.56, 41.04], ["M7", 41.96, 41.04], ["M7", 47.36, 41.04], ["M7", 52.76, 41.04], ["M7", 58.16, 41.04], ["M7", 63.56, 41.04],
    ["M7", 68.96, 41.04], ["M7", 74.36, 41.04], ["M7", 79.76, 41.04], ["M7", 85.16, 41.04], ["M7", 90.56, 41.04], ["M7", 95.96, 41.04],
    ["M7", 101.36, 41.04], ["M7", 106.76, 41.04], ["M7", 112.16, 41.04], ["M7", 117.56, 41.04], ["M7", 122.96, 41.04], ["M7", 128.36, 41.04],
    ["M7", 133.76, 41.04], ["M7", 139.16, 41.04], ["M7", 144.56, 41.04], ["M7", 149.96, 41.04], ["M7", 155.36, 41.04], ["M7", 160.76, 41.04],
    ["M7", 166.16, 41.04], ["M7", 171.56, 41.04], ["M7", 176.96, 41.04], ["M7", 182.36, 41.04], ["M7", 187.76, 41.04],
    ["M7", 4.16, 62.64], ["M7", 9.56, 62.64], ["M7", 14.96, 62.64], ["M7", 20.36, 62.64], ["M7", 25.76, 62.64], ["M7", 31.16, 62.64],
    ["M7", 36.56, 62.64], ["M7", 41.96, 62.64], ["M7", 47.36, 62.64], ["M7", 52.76, 62.64], ["M7", 58.16, 62.64], ["M7", 63.56, 62.64],
    ["M7", 68.96, 62.64], ["M7", 74.36, 62.64], ["M7", 79.76, 62.64], ["M7", 85.16, 62.64], ["M7", 90.56, 62.64], ["M7", 95.96, 62.64],
    ["M7", 101.36, 62.64], ["M7", 106.76, 62.64], ["M7", 112.16, 62.64], ["M7", 117.56, 62.64], ["M7", 122.96, 62.64], ["M7", 128.36, 62.64],
    ["M7", 133.76, 62.64], ["M7", 139.16, 62.64], ["M7", 144.56, 62.64], ["M7", 149.96, 62.64], ["M7", 155.36, 62.64], ["M7", 160.76, 62.64],
    ["M7", 166.16, 62.64], ["M7", 171.56, 62.64], ["M7", 176.96, 62.64], ["M7", 182.36, 62.64], ["M7", 187.76, 62.64],
    ["M7", 4.16, 84.24], ["M7", 9.56, 84.24], ["M7", 14.96, 84.24], ["M7", 20.36, 84.24], ["M7", 25.76, 84.24], ["M7", 31.16, 84.24],
    ["M7", 36.56, 84.24], ["M7", 41.96, 84.24], ["M7", 47.36, 84.24], ["M7", 52.76, 84.24], ["M7", 58.16, 84.24], ["M7", 63.56, 84.24],
    ["M7", 68.96, 84.24], ["M7", 74.36, 84.24], ["M7", 79.76, 84.24], ["M7", 85.16, 84.24], ["M7", 90.56, 84.24], ["M7", 95.96, 84.24],
    ["M7", 101.36, 84.24], ["M7", 106.76, 84.24], ["M7", 112.16, 84.24], ["M7", 117.56, 84.24], ["M7", 122.96, 84.24], ["M7", 128.36, 84.24],
    ["M7", 133.76, 84.24], ["M7", 139.16, 84.24], ["M7", 144.56, 84.24], ["M7", 149.96, 84.24], ["M7", 155.36, 84.24], ["M7", 160.76, 84.24],
    ["M7", 166.16, 84.24], ["M7", 171.56, 84.24], ["M7", 176.96, 84.24], ["M7", 182.36, 84.24], ["M7", 187.76, 84.24],
    ["M7", 4.16, 105.84], ["M7", 9.56, 105.84], ["M7", 14.96, 105.84], ["M7", 20.36, 105.84], ["M7", 25.76, 105.84], ["M7", 31.16, 105.84],
    ["M7", 36.56, 105.84], ["M7", 41.96, 105.84], ["M7", 47.36, 105.84], ["M7", 52.76, 105.84], ["M7", 58.16, 105.84], ["M7", 63.56, 105.84],
    ["M7", 68.96, 105.84], ["M7", 74.36, 105.84], ["M7", 79.76, 105.84], ["M7", 85.16, 105.84], ["M7", 90.56, 105.84], ["M7", 95.96, 105.84],
    ["M7", 101.36, 105.84], ["M7", 106.76, 105.84], ["M7", 112.16, 105.84], ["M7", 117.56, 105.84], ["M7", 122.96, 105.84], ["M7", 128.36, 105.84],
    ["M7", 133.76, 105.84], ["M7", 139.16, 105.84], ["M7", 144.56, 105.84], ["M7", 149.96, 105.84], ["M7", 155.36, 105.84], ["M7", 160.76, 105.84],
    ["M7", 166.16, 105.84], ["M7", 171.56, 105.84], ["M7", 176.96, 105.84], ["M7", 182.36, 105.84], ["M7", 187.76, 105.84],
    ["M7", 4.16, 127.44], ["M7", 9.56, 127.44], ["M7", 14.96, 127.44], ["M7", 20.36, 127.44], ["M7", 25.76, 127.44], ["M7", 31.16, 127.44],
    ["M7", 36.56, 127.44], ["M7", 41.96, 127.44], ["M7", 47.36, 127.44], ["M7", 52.76, 127.44], ["M7", 58.16, 127.44], ["M7", 63.56, 127.44],
    ["M7", 68.96, 127.44], ["M7", 74.36, 127.44], ["M7", 79.76, 127.44], ["M7", 85.16, 127.44], ["M7", 90.56, 127.44], ["M7", 95.96, 127.44],
    ["M7", 101.36, 127.44], ["M7", 106.76, 127.44], ["M7", 112.16, 127.44], ["M7", 117.56, 127.44], ["M7", 122.96, 127.44], ["M7", 128.36, 127.44],
    ["M7", 133.76, 127.44], ["M7", 139.16, 127.44], ["M7", 144.56, 127.44], ["M7", 149.96, 127.44], ["M7", 155.36, 127.44], ["M7", 160.76, 127.44],
    ["M7", 166.16, 127.44], ["M7", 171.56, 127.44], ["M7", 176.96, 127.44], ["M7", 182.36, 127.44], ["M7", 187.76, 127.44],
]

# GOALS
# The block's share of the 2% drop per rail; the chip grid takes the other 1.2%.
[[goal]]
figure = "ir_drop_pct"
max = 0.8

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_obs_n", "rst_kal_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.u_obs_reset.retime_stage2", "u_clock_ctrl.u_kal_reset.retime_stage2"]
reason = "a fast domain's reset reaches pclk through a two-flop synchronizer for DOMAIN_STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_link.request", "u_tap_link.acknowledge", "u_apb_regs.u_obs_link.request_flag", "u_apb_regs.u_obs_link.acknowledge", "u_apb_regs.u_kal_link.request_flag", "u_apb_regs.u_kal_link.acknowledge", "u_apb_regs.u_*_event.toggle", "u_capture.g_bank[*].u_switch.open_a", "u_capture.u_write.grant"]
reason = "four-phase request and acknowledge levels, event toggles and bank gate states, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap_link.held_data", "u_apb_regs.u_*_link.held_request", "u_apb_regs.u_*_link.held_response", "u_capture.u_write.tag0", "u_capture.u_write.tag1"]
reason = "words load only while request and acknowledge are low and are held until the acknowledge returns; tags are held while the bank is granted"

[[crossing]]
scheme = "other"
from = ["u_capture.u_write.select_kal", "u_capture.u_write.write_addr", "u_capture.u_write.write_data", "u_capture.u_write.write_bank", "u_capture.u_write.write_half", "u_capture.u_write.write_valid", "u_capture.u_read.hold", "u_capture.u_read.hold_bank", "u_capture.g_bank[*].u_switch.open_b", "u_kalman.u_sequencer.cap_rd_addr", "u_kalman.u_sequencer.cap_rd_en", "u_capture.g_bank[*].g_half[*].u_sram.u_macro"]
reason = "a capture bank's pin muxes change only while both switch clocks are stopped, and its read data is taken only after the switch has moved to clk_kal"

[[crossing]]
scheme = "synchroniser"
from = ["test_occ_sel"]
modes = ["shift", "capture"]
reason = "static for a pattern and synchronized into each controller's fast clock"

[[crossing]]
scheme = "other"
from = ["u_clock_ctrl.u_pclk_mux.test_allowed"]
modes = ["shift", "capture"]
reason = "the test gate enable rises a pclk cycle after the functional gate closes and then holds while scan_clk is idle"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "a chain's last flop changes only on a capture pulse, and the tester strobes scan_out a scan_clk period later"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"
