# The tile at 1.125 GHz: clk period 888.8 ps (CLOCK_PERIOD_PS).
[[mode]]
name = "func"
sdc = ["constraints/teq_tile.func.sdc"]
vars = { CLOCK_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_tile.shift.sdc"]
vars = { CLOCK_PERIOD_PS = "888.8" }

# PARTITION BUDGETS
# A chain hop gives each side 60% of the period, rounded to the ps, and the
# sample window the next tile's inside share and 26 ps of channel
# (constraints/teq_tile.func.sdc).
[[timing.port]]
name = "out_sample*"
modes = ["func"]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.533]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
