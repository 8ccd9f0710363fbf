# The top at 1.2 GHz: clk period 833.3 ps (CLOCK_PERIOD_PS).
[[mode]]
name = "func"
sdc = ["constraints/teq_top.func.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/teq_top.shift.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }
