# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The chip may deliver the two clock edges at our ports up to 150 ps apart either way in shift
# as in functional operation, so every path between the clocks carries that skew as well.
set_clock_uncertainty -setup 0.375 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -setup 0.375 -from [get_clocks axil_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks clk] -to [get_clocks axil_clk]
set_clock_uncertainty -hold 0.2 -from [get_clocks axil_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN SHIFT
# Shift holds scan enable high, so every flip-flop takes its scan input and every clock gate
# passes the clock, and holds test mode high, so no macro is enabled while the chains move.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# CLK PORTS
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n s_cam_* s_ren_* m_res_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} -filter "direction == input"]
set outputs [get_ports {s_cam_* s_ren_* m_res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# AXIL_CLK PORTS
set outside [at_mean_arrival axil_clk]
set inputs [get_ports {axil_rst_n s_axil_* scan_in[7]} -filter "direction == input"]
set outputs [get_ports {s_axil_* scan_out[7]} -filter "direction == output"]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
