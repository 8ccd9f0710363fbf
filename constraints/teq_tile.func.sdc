# CLOCK
# The speed grade gives the period in ps as a literal figure, 888.8 at
# 1.125 GHz and 833.3 at 1.2 GHz, since the specification's period is the
# longest allowed and 1e3 / 1.125 would exceed it. Every other figure of
# these constraints is derived from it.
set clock_period $::env(CLOCK_PERIOD_PS)
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: scan_en low keeps every scan multiplexer on D and leaves
# the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Chain hop, clk
# A hop runs from a register at the previous tile's north pins to a register
# at our south pins, over about 20 um. Each side of a port gets 60% of the
# period, rounded to the ps, as its outside share (533 ps at 1.125 GHz, 500 ps
# at 1.2 GHz). The rest, less the 27 ps of uncertainty, stays inside for the
# port buffer, the reset gate and setup, which holds the registers at the pins.
set hop_share [expr {round(0.6 * $clock_period)}]
set hop_inside [expr {$clock_period - $hop_share - 27}]
set chain_inputs [get_ports {in_rst in_sample in_sample_valid in_sum in_tap_valid in_tap_addr in_tap_data in_swap scan_in}]
set_input_delay {*}$outside -max $hop_share $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs

set chain_outputs [get_ports {out_rst out_sum out_sum_valid out_tap_valid out_tap_addr out_tap_data out_swap scan_out}]
set_output_delay {*}$outside -max $hop_share $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Sample window, clk
# out_sample leaves the window registers at the south pins without a register,
# so it crosses the tile height inside the cycle. Its outside share is the next
# tile's inside share and 26 ps of channel, rounded to the ps (355 ps at
# 1.125 GHz, 332 ps at 1.2 GHz).
set window_share [expr {round($hop_inside + 26)}]
set window_outputs [get_ports {out_sample out_sample_valid}]
set_output_delay {*}$outside -max $window_share $window_outputs
set_output_delay {*}$outside -min 0 $window_outputs

# Tile position, clk
# The top ties tile_index to constants, so it never switches. It gets 100 ps
# for the tie cell and its wire, and the tap address decode behind it keeps
# most of the cycle.
set_input_delay {*}$outside -max 100 [get_ports tile_index]
set_input_delay {*}$outside -min 0 [get_ports tile_index]
