# The top at 1.125 GHz: clk period 888.8 ps (CLOCK_PERIOD_PS).
[[mode]]
name = "func"
sdc = ["constraints/teq_top.func.sdc"]
vars = { CLOCK_PERIOD_PS = "888.8" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_top.shift.sdc"]
vars = { CLOCK_PERIOD_PS = "888.8" }
