# CLOCKS
create_clock -name clk -period 7.518 [get_ports clk]
create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver the two clock edges at our ports up to 150 ps apart either way,
# so every path between the clocks carries that skew on top of its setup and hold uncertainty.
set_clock_uncertainty -setup 0.375 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.375 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks axil_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN OFF
# Functional operation holds scan shift and test mode low, so the flip-flops take their
# functional data and every macro's memory enable follows the logic.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# CLK PORTS
set outside [at_mean_arrival clk]

# camera stream
set inputs [get_ports s_cam_* -filter "direction == input"]
set outputs [get_ports s_cam_* -filter "direction == output"]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# rendered stream
set inputs [get_ports s_ren_* -filter "direction == input"]
set outputs [get_ports s_ren_* -filter "direction == output"]
set_input_delay {*}$outside -max 4.1 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.1 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# result stream
set inputs [get_ports m_res_* -filter "direction == input"]
set outputs [get_ports m_res_* -filter "direction == output"]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset and scan chains 0 to 6
set inputs [get_ports {rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 3.759 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.759 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# AXIL_CLK PORTS
set outside [at_mean_arrival axil_clk]

# AXI4-Lite slave
set inputs [get_ports s_axil_* -filter "direction == input"]
set outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$outside -max 7.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 7.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset and scan chain 7
set inputs [get_ports {axil_rst_n scan_in[7]}]
set outputs [get_ports {scan_out[7]}]
set_input_delay {*}$outside -max 7.518 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 7.518 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
