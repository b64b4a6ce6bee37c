# ----------------------------------------------------------------------------
# digenite_dop_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

set shift_period 40.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk   -period $shift_period [get_ports clk]
create_clock -name c_clk -period $shift_period [get_ports c_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Scan enable held high: every scan flop captures its scan input and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# Scan mode held high: synchronized resets are bypassed and scan_out follows the chains
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main_edge    [at_mean_arrival clk]
set control_edge [at_mean_arrival c_clk]
set port_delay   [expr {0.40 * $shift_period}]

# ============================================================================
# clk: samples, detections and chains 0 to 6
# ============================================================================

set main_inputs  [get_ports {s_valid s_data[*] s_bin[*] s_chirp[*] d_ready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_outputs [get_ports {s_ready d_valid d_data[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$main_edge -max $port_delay $main_inputs
set_input_delay  {*}$main_edge -min 0.0         $main_inputs
set_output_delay {*}$main_edge -max $port_delay $main_outputs
set_output_delay {*}$main_edge -min 0.0         $main_outputs

# ============================================================================
# c_clk: control port and chain 7
# ============================================================================

set control_inputs  [get_ports {c_req c_we c_addr[*] c_wdata[*] scan_in[7]}]
set control_outputs [get_ports {c_ack c_rdata[*] scan_out[7]}]

set_input_delay  {*}$control_edge -max $port_delay $control_inputs
set_input_delay  {*}$control_edge -min 0.0         $control_inputs
set_output_delay {*}$control_edge -max $port_delay $control_outputs
set_output_delay {*}$control_edge -min 0.0         $control_outputs

# ============================================================================
# Resets
# ============================================================================

set_input_delay {*}$main_edge    0.0 [get_ports rst_n]
set_input_delay {*}$control_edge 0.0 [get_ports c_rst_n]

# With the synchronizers bypassed, rst_n clears every main-domain flop straight
# from the pin; the tester holds it steady while shifting, so only the wire is bounded.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $shift_period
# Removal from rst_n is not exercised while shifting
set_false_path -hold -from [get_ports rst_n]

# With the synchronizers bypassed, c_rst_n clears every control-domain flop straight
# from the pin; the tester holds it steady while shifting, so only the wire is bounded.
set_max_delay -ignore_clock_latency -from [get_ports c_rst_n] $shift_period
# Removal from c_rst_n is not exercised while shifting
set_false_path -hold -from [get_ports c_rst_n]

# ============================================================================
# Crossings between clk and c_clk
# ============================================================================

# No chain crosses a clock. The functional crossings that remain reach macro and
# clock-gate pins only, whose values the shift does not use, so the wire is bounded.
set_max_delay -ignore_clock_latency -from [get_clocks c_clk] -to [get_clocks clk] $shift_period
# Hold across c_clk to clk is not used while shifting
set_false_path -hold -from [get_clocks c_clk] -to [get_clocks clk]

# Same bound the other way, for the acknowledge side
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks c_clk] $shift_period
# Hold across clk to c_clk is not used while shifting
set_false_path -hold -from [get_clocks clk] -to [get_clocks c_clk]
