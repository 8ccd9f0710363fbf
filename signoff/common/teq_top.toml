# The top's checks at either speed grade. Each grade's modes are in
# signoff/common/teq_top_GRADE.toml, and each configuration names its own
# grade's tile run under [[macro]].

# POWER AND DROP
# The workload run of the top bench gives the activity. The sources model the
# SoC's bumps, 50 um apart for each rail, each fed at the M9 straps of its
# rail under its 16 um pad; scripts/bump_sources.py wrote them for the die of
# 202.284 x 478.440 um (python3 scripts/bump_sources.py 202.284 478.44).
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 18.27, 18.0], ["M9", 18.27, 25.0], ["M9", 18.27, 32.0], ["M9", 29.07, 18.0], ["M9", 29.07, 25.0], ["M9", 29.07, 32.0], ["M9", 72.27, 18.0], ["M9", 72.27, 25.0], ["M9", 72.27, 32.0], ["M9", 126.27, 18.0], ["M9", 126.27, 25.0], ["M9", 126.27, 32.0], ["M9", 169.47, 18.0], ["M9", 169.47, 25.0], ["M9", 169.47, 32.0], ["M9", 180.27, 18.0], ["M9", 180.27, 25.0], ["M9", 180.27, 32.0],
  ["M9", 18.27, 68.0], ["M9", 18.27, 75.0], ["M9", 18.27, 82.0], ["M9", 29.07, 68.0], ["M9", 29.07, 75.0], ["M9", 29.07, 82.0], ["M9", 72.27, 68.0], ["M9", 72.27, 75.0], ["M9", 72.27, 82.0], ["M9", 126.27, 68.0], ["M9", 126.27, 75.0], ["M9", 126.27, 82.0], ["M9", 169.47, 68.0], ["M9", 169.47, 75.0], ["M9", 169.47, 82.0], ["M9", 180.27, 68.0], ["M9", 180.27, 75.0], ["M9", 180.27, 82.0],
  ["M9", 18.27, 118.0], ["M9", 18.27, 125.0], ["M9", 18.27, 132.0], ["M9", 29.07, 118.0], ["M9", 29.07, 125.0], ["M9", 29.07, 132.0], ["M9", 72.27, 118.0], ["M9", 72.27, 125.0], ["M9", 72.27, 132.0], ["M9", 126.27, 118.0], ["M9", 126.27, 125.0], ["M9", 126.27, 132.0], ["M9", 169.47, 118.0], ["M9", 169.47, 125.0], ["M9", 169.47, 132.0], ["M9", 180.27, 118.0], ["M9", 180.27, 125.0], ["M9", 180.27, 132.0],
  ["M9", 18.27, 168.0], ["M9", 18.27, 175.0], ["M9", 18.27, 182.0], ["M9", 29.07, 168.0], ["M9", 29.07, 175.0], ["M9", 29.07, 182.0], ["M9", 72.27, 168.0], ["M9", 72.27, 175.0], ["M9", 72.27, 182.0], ["M9", 126.27, 168.0], ["M9", 126.27, 175.0], ["M9", 126.27, 182.0], ["M9", 169.47, 168.0], ["M9", 169.47, 175.0], ["M9", 169.47, 182.0], ["M9", 180.27, 168.0], ["M9", 180.27, 175.0], ["M9", 180.27, 182.0],
  ["M9", 18.27, 218.0], ["M9", 18.27, 225.0], ["M9", 18.27, 232.0], ["M9", 29.07, 218.0], ["M9", 29.07, 225.0], ["M9", 29.07, 232.0], ["M9", 72.27, 218.0], ["M9", 72.27, 225.0], ["M9", 72.27, 232.0], ["M9", 126.27, 218.0], ["M9", 126.27, 225.0], ["M9", 126.27, 232.0], ["M9", 169.47, 218.0], ["M9", 169.47, 225.0], ["M9", 169.47, 232.0], ["M9", 180.27, 218.0], ["M9", 180.27, 225.0], ["M9", 180.27, 232.0],
  ["M9", 18.27, 268.0], ["M9", 18.27, 275.0], ["M9", 18.27, 282.0], ["M9", 29.07, 268.0], ["M9", 29.07, 275.0], ["M9", 29.07, 282.0], ["M9", 72.27, 268.0], ["M9", 72.27, 275.0], ["M9", 72.27, 282.0], ["M9", 126.27, 268.0], ["M9", 126.27, 275.0], ["M9", 126.27, 282.0], ["M9", 169.47, 268.0], ["M9", 169.47, 275.0], ["M9", 169.47, 282.0], ["M9", 180.27, 268.0], ["M9", 180.27, 275.0], ["M9", 180.27, 282.0],
  ["M9", 18.27, 318.0], ["M9", 18.27, 325.0], ["M9", 18.27, 332.0], ["M9", 29.07, 318.0], ["M9", 29.07, 325.0], ["M9", 29.07, 332.0], ["M9", 72.27, 318.0], ["M9", 72.27, 325.0], ["M9", 72.27, 332.0], ["M9", 126.27, 318.0], ["M9", 126.27, 325.0], ["M9", 126.27, 332.0], ["M9", 169.47, 318.0], ["M9", 169.47, 325.0], ["M9", 169.47, 332.0], ["M9", 180.27, 318.0], ["M9", 180.27, 325.0], ["M9", 180.27, 332.0],
  ["M9", 18.27, 368.0], ["M9", 18.27, 375.0], ["M9", 18.27, 382.0], ["M9", 29.07, 368.0], ["M9", 29.07, 375.0], ["M9", 29.07, 382.0], ["M9", 72.27, 368.0], ["M9", 72.27, 375.0], ["M9", 72.27, 382.0], ["M9", 126.27, 368.0], ["M9", 126.27, 375.0], ["M9", 126.27, 382.0], ["M9", 169.47, 368.0], ["M9", 169.47, 375.0], ["M9", 169.47, 382.0], ["M9", 180.27, 368.0], ["M9", 180.27, 375.0], ["M9", 180.27, 382.0],
  ["M9", 18.27, 418.0], ["M9", 18.27, 425.0], ["M9", 18.27, 432.0], ["M9", 29.07, 418.0], ["M9", 29.07, 425.0], ["M9", 29.07, 432.0], ["M9", 72.27, 418.0], ["M9", 72.27, 425.0], ["M9", 72.27, 432.0], ["M9", 126.27, 418.0], ["M9", 126.27, 425.0], ["M9", 126.27, 432.0], ["M9", 169.47, 418.0], ["M9", 169.47, 425.0], ["M9", 169.47, 432.0], ["M9", 180.27, 418.0], ["M9", 180.27, 425.0], ["M9", 180.27, 432.0],
  ["M9", 18.27, 468.0], ["M9", 18.27, 475.0], ["M9", 29.07, 468.0], ["M9", 29.07, 475.0], ["M9", 72.27, 468.0], ["M9", 72.27, 475.0], ["M9", 126.27, 468.0], ["M9", 126.27, 475.0], ["M9", 169.47, 468.0], ["M9", 169.47, 475.0], ["M9", 180.27, 468.0], ["M9", 180.27, 475.0]
]
sources.VSS = [
  ["M9", 47.47, 43.0], ["M9", 47.47, 50.0], ["M9", 47.47, 57.0], ["M9", 101.47, 43.0], ["M9", 101.47, 50.0], ["M9", 101.47, 57.0], ["M9", 144.67, 43.0], ["M9", 144.67, 50.0], ["M9", 144.67, 57.0], ["M9", 155.47, 43.0], ["M9", 155.47, 50.0], ["M9", 155.47, 57.0], ["M9", 198.67, 43.0], ["M9", 198.67, 50.0], ["M9", 198.67, 57.0],
  ["M9", 47.47, 93.0], ["M9", 47.47, 100.0], ["M9", 47.47, 107.0], ["M9", 101.47, 93.0], ["M9", 101.47, 100.0], ["M9", 101.47, 107.0], ["M9", 144.67, 93.0], ["M9", 144.67, 100.0], ["M9", 144.67, 107.0], ["M9", 155.47, 93.0], ["M9", 155.47, 100.0], ["M9", 155.47, 107.0], ["M9", 198.67, 93.0], ["M9", 198.67, 100.0], ["M9", 198.67, 107.0],
  ["M9", 47.47, 143.0], ["M9", 47.47, 150.0], ["M9", 47.47, 157.0], ["M9", 101.47, 143.0], ["M9", 101.47, 150.0], ["M9", 101.47, 157.0], ["M9", 144.67, 143.0], ["M9", 144.67, 150.0], ["M9", 144.67, 157.0], ["M9", 155.47, 143.0], ["M9", 155.47, 150.0], ["M9", 155.47, 157.0], ["M9", 198.67, 143.0], ["M9", 198.67, 150.0], ["M9", 198.67, 157.0],
  ["M9", 47.47, 193.0], ["M9", 47.47, 200.0], ["M9", 47.47, 207.0], ["M9", 101.47, 193.0], ["M9", 101.47, 200.0], ["M9", 101.47, 207.0], ["M9", 144.67, 193.0], ["M9", 144.67, 200.0], ["M9", 144.67, 207.0], ["M9", 155.47, 193.0], ["M9", 155.47, 200.0], ["M9", 155.47, 207.0], ["M9", 198.67, 193.0], ["M9", 198.67, 200.0], ["M9", 198.67, 207.0],
  ["M9", 47.47, 243.0], ["M9", 47.47, 250.0], ["M9", 47.47, 257.0], ["M9", 101.47, 243.0], ["M9", 101.47, 250.0], ["M9", 101.47, 257.0], ["M9", 144.67, 243.0], ["M9", 144.67, 250.0], ["M9", 144.67, 257.0], ["M9", 155.47, 243.0], ["M9", 155.47, 250.0], ["M9", 155.47, 257.0], ["M9", 198.67, 243.0], ["M9", 198.67, 250.0], ["M9", 198.67, 257.0],
  ["M9", 47.47, 293.0], ["M9", 47.47, 300.0], ["M9", 47.47, 307.0], ["M9", 101.47, 293.0], ["M9", 101.47, 300.0], ["M9", 101.47, 307.0], ["M9", 144.67, 293.0], ["M9", 144.67, 300.0], ["M9", 144.67, 307.0], ["M9", 155.47, 293.0], ["M9", 155.47, 300.0], ["M9", 155.47, 307.0], ["M9", 198.67, 293.0], ["M9", 198.67, 300.0], ["M9", 198.67, 307.0],
  ["M9", 47.47, 343.0], ["M9", 47.47, 350.0], ["M9", 47.47, 357.0], ["M9", 101.47, 343.0], ["M9", 101.47, 350.0], ["M9", 101.47, 357.0], ["M9", 144.67, 343.0], ["M9", 144.67, 350.0], ["M9", 144.67, 357.0], ["M9", 155.47, 343.0], ["M9", 155.47, 350.0], ["M9", 155.47, 357.0], ["M9", 198.67, 343.0], ["M9", 198.67, 350.0], ["M9", 198.67, 357.0],
  ["M9", 47.47, 393.0], ["M9", 47.47, 400.0], ["M9", 47.47, 407.0], ["M9", 101.47, 393.0], ["M9", 101.47, 400.0], ["M9", 101.47, 407.0], ["M9", 144.67, 393.0], ["M9", 144.67, 400.0], ["M9", 144.67, 407.0], ["M9", 155.47, 393.0], ["M9", 155.47, 400.0], ["M9", 155.47, 407.0], ["M9", 198.67, 393.0], ["M9", 198.67, 400.0], ["M9", 198.67, 407.0],
  ["M9", 47.47, 443.0], ["M9", 47.47, 450.0], ["M9", 47.47, 457.0], ["M9", 101.47, 443.0], ["M9", 101.47, 450.0], ["M9", 101.47, 457.0], ["M9", 144.67, 443.0], ["M9", 144.67, 450.0], ["M9", 144.67, 457.0], ["M9", 155.47, 443.0], ["M9", 155.47, 450.0], ["M9", 155.47, 457.0], ["M9", 198.67, 443.0], ["M9", 198.67, 450.0], ["M9", 198.67, 457.0]
]

# TILE DERATES
# The tiles' Liberty views carry the tiles' own 5% derates, early and late,
# so the SDC gives the tile instances none of their own.
[timing]
depth_derates = "the teq_tile views are written with the tile's own 5% early and late derates on every arc, so the tile instances take a derate of 1.0"

# PORT BUDGETS
# Ports that the specification leaves free: the scan ports in functional
# mode, where they keep their neighbours' budgets, every functional port in
# shift mode, and the drivers of the clocks, resets and scan_en. The resets
# are bounded by set_max_delay, and their input delay of 0 only clocks them.
[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.0, 0.975]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 0.975]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# RESETS
# Shift mode is not searched for crossings, so the resets need no entry of
# their own there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer in its own clock domain"


# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains 4 and 5 are swapped in and stitched after synthesis, and chains 0 to 3 are linked through the tiles"

# AXI PORT
# Tilt equalizer interface, Register map: reads always answer OKAY and a
# write answers OKAY or SLVERR, address bits [1:0] are ignored, and no
# register holds a field in bits [30:14].
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp"]
reason = "BRESP is OKAY or SLVERR and RRESP is always OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
  "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]"]
reason = "address bits [1:0] are ignored and bits [30:14] of every register are reserved"

# MERGED REGISTERS
# The rtl check pairs registers by name. These 59 register bits have no
# flop of their name in the final netlist, so what they feed is judged by
# the check's random runs. Synthesis keeps equal registers apart
# (flow/top/synth.tcl, equal registers), so the list holds what it removes
# or recodes, and the names that the check of run r13 did not pair.
[[retimed]]
registers = [
  # Low sum bits of the carry-save multipliers. Their carry bits are constant,
  # and the gate-level opt passes remove the sums as unused.
  "u_meter.u_mixer_in_phase.sum_q[0]", "u_meter.u_mixer_in_phase.sum_q[1]",
  "u_meter.u_mixer_in_phase.sum_q[2]", "u_meter.u_mixer_quadrature.sum_q[0]",
  "u_meter.u_mixer_quadrature.sum_q[1]", "u_meter.u_mixer_quadrature.sum_q[2]",
  "u_update.u_shape.u_dip.sum_q[0]", "u_update.u_shape.u_dip.sum_q[1]",
  "u_update.u_shape.u_dip.sum_q[2]", "u_update.u_shape.u_dip.sum_q[3]",
  "u_update.u_shape.u_dip.sum_q[4]", "u_update.u_shape.u_dip.sum_q[5]",
  "u_update.u_shape.u_dip.sum_q[6]",
  "u_update.u_shape.u_tilt_product.sum_q[1]",
  "u_update.u_shape.u_tilt_product.sum_q[2]",
  "u_update.u_shape.u_tilt_product.sum_q[3]",
  "u_update.u_shape.u_tilt_product.sum_q[4]",
  "u_update.u_shape.u_tilt_product.sum_q[5]",
  "u_update.u_synth.u_level.sum_q[0]", "u_update.u_synth.u_level.sum_q[1]",
  "u_update.u_synth.u_level.sum_q[2]", "u_update.u_synth.u_level.sum_q[3]",
  "u_update.u_synth.u_level.sum_q[4]", "u_update.u_synth.u_level.sum_q[5]",
  "u_update.u_synth.u_level.sum_q[6]", "u_update.u_synth.u_level.sum_q[7]",
  "u_update.u_synth.u_level.sum_q[8]",
  # Exponent table index. The memory pass moves it into the table's read port
  # and rebuilds it on the data side as fraction_value.
  "u_update.u_synth.level[0]", "u_update.u_synth.level[1]",
  "u_update.u_synth.level[2]", "u_update.u_synth.level[3]",
  "u_update.u_synth.level[4]", "u_update.u_synth.level[5]",
  # Chain start outputs, named after the top's nets
  "chain_sample_valid[0]", "chain_sample_valid[1]", "chain_sample_valid[2]",
  "chain_sample_valid[3]", "chain_swap[0]", "meter_adc_sample[11]",
  "meter_adc_sample[13]", "meter_adc_sample[25]", "meter_adc_sample[27]",
  "meter_adc_sample[39]", "meter_adc_sample[41]", "meter_adc_sample[53]",
  "meter_adc_sample[55]", "u_chain_start.fill_valid_next[0]",
  # Fit engine edge search, recoded in run r13's netlist
  "u_update.u_fit.left_q[*]", "u_update.u_fit.centre_work_q[*]"
]
reason = "Yosys removed or recoded them, or the rtl check found no flop of their name"
