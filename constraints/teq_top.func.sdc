# CLOCKS
# axi_clk comes from the same divider as clk and rises with every other clk
# edge, so it is declared in phase with clk and every path between the two is
# timed at one clk period, with no clock groups. The speed grade gives the
# clk period in ps as a literal figure, 888.8 at 1.125 GHz and 833.3 at
# 1.2 GHz, since the specification's period is the longest allowed and
# 1e3 / 1.125 would exceed it. Every other figure is derived from it.
set clock_period $::env(CLOCK_PERIOD_PS)
set axi_period [expr {2 * $clock_period}]
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $clock_period] [get_ports axi_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# The tiles' Liberty views already carry the tiles' own derates, early and
# late, so the tile instances take none here.
set_timing_derate -early -cell_delay 1.0 [get_cells -filter "ref_name == teq_tile" *]
set_timing_derate -late -cell_delay 1.0 [get_cells -filter "ref_name == teq_tile" *]

# MODE
# Functional mode: scan_en low keeps every scan multiplexer on D and leaves
# the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Samples in, clk
set sample_inputs [get_ports {adc_valid adc_data}]
set_input_delay {*}$clk_outside -max 355 $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs

# Samples out, clk
set sample_outputs [get_ports {eq_valid eq_data}]
set_output_delay {*}$clk_outside -max 400 $sample_outputs
set_output_delay {*}$clk_outside -min 0 $sample_outputs

# AXI4-Lite slave, axi_clk
set axi_inputs [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
  s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max 975 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid}]
set_output_delay {*}$axi_outside -max 975 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Interrupt, axi_clk
set_output_delay {*}$axi_outside -max 975 [get_ports irq]
set_output_delay {*}$axi_outside -min 0 [get_ports irq]

# Scan ports, clk and axi_clk
# scan_in and scan_out carry no data while scan_en is low, but their paths
# through the tiles and the top's chains stay in place. They take the budgets
# of the sample pins beside them, and chain 5, on axi_clk, those of the AXI
# pins, so that every endpoint is timed.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$clk_outside -max 355 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs

set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$clk_outside -max 400 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

set_input_delay {*}$axi_outside -max 975 [get_ports {scan_in[5]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$axi_outside -max 975 [get_ports {scan_out[5]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[5]}]

# Resets
# rst_n and axi_rst_n are asynchronous at the pins and each feeds the first
# stage of a two-flop synchronizer in its own domain. The path from the pin is
# bounded to one period of that domain's clock and has no hold check, because
# the pin may change at any time. The input delay of 0 only clocks the pin,
# so that the bound counts as a constraint.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The AXI reset likewise, bounded to one axi_clk period.
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
