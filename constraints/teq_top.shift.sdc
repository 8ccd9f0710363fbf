# CLOCKS
# The tester drives clk and axi_clk in phase at the same rate.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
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
# Shift mode: scan_en high puts every flop on its scan input and opens the
# clock gates through their test enable.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Scan chains, clk
# Chains 0 to 3 pass the tiles and chain 4 holds the top's clk flops.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$clk_outside -max 3000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs

set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$clk_outside -max 3000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# Scan chain, axi_clk
set_input_delay {*}$axi_outside -max 3000 [get_ports {scan_in[5]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$axi_outside -max 3000 [get_ports {scan_out[5]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[5]}]

# Functional ports, clk
# The tester drives and strobes every port alike, so the functional ports keep
# the scan ports' 3 ns each way.
set sample_inputs [get_ports {adc_valid adc_data}]
set_input_delay {*}$clk_outside -max 3000 $sample_inputs
set_input_delay {*}$clk_outside -min 0 $sample_inputs

set sample_outputs [get_ports {eq_valid eq_data}]
set_output_delay {*}$clk_outside -max 3000 $sample_outputs
set_output_delay {*}$clk_outside -min 0 $sample_outputs

# Functional ports, axi_clk
set axi_inputs [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
  s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set_input_delay {*}$axi_outside -max 3000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready
  s_axi_rdata s_axi_rresp s_axi_rvalid irq}]
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Resets
# As in functional mode, each asynchronous reset pin is clocked only so that
# its bound counts, bounded to one period of its synchronizer's clock and
# left without a hold check.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
