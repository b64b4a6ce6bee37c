# ----------------------------------------------------------------------------
# digenite_dop_func.sdc  Functional mode constraints
# ----------------------------------------------------------------------------

# The ECO revision runs the same file at 7.5 ns through CLK_PERIOD.
set main_period 7.8
if {[info exists ::CLK_PERIOD]} {
    set main_period $::CLK_PERIOD
} elseif {[info exists ::env(CLK_PERIOD)]} {
    set main_period $::env(CLK_PERIOD)
}
set control_period 20.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk   -period $main_period    [get_ports clk]
create_clock -name c_clk -period $control_period [get_ports c_clk]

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

# Scan enable held low: scan flops capture D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Scan mode held low: resets come from the reset synchronizers and scan_out is forced low
set_case_analysis 0 [get_ports scan_mode]
# Scan inputs held low: with scan_en low no flop reads them, and they carry no functional budget
set_case_analysis 0 [get_ports {scan_in[*]}]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main_edge    [at_mean_arrival clk]
set control_edge [at_mean_arrival c_clk]

# ============================================================================
# clk: samples (west edge)
# ============================================================================

set sample_inputs  [get_ports {s_valid s_data[*] s_bin[*] s_chirp[*]}]
set sample_outputs [get_ports s_ready]
set sample_delay   [expr {0.45 * $main_period}]

set_input_delay  {*}$main_edge -max $sample_delay $sample_inputs
set_input_delay  {*}$main_edge -min 0.0           $sample_inputs
set_output_delay {*}$main_edge -max $sample_delay $sample_outputs
set_output_delay {*}$main_edge -min 0.0           $sample_outputs

# ============================================================================
# clk: detections (east edge)
# ============================================================================

set detect_inputs  [get_ports d_ready]
set detect_outputs [get_ports {d_valid d_data[*]}]
set detect_delay   [expr {0.40 * $main_period}]

set_input_delay  {*}$main_edge -max $detect_delay $detect_inputs
set_input_delay  {*}$main_edge -min 0.0           $detect_inputs
set_output_delay {*}$main_edge -max $detect_delay $detect_outputs
set_output_delay {*}$main_edge -min 0.0           $detect_outputs

# ============================================================================
# c_clk: control port (south edge)
# ============================================================================

set control_inputs  [get_ports {c_req c_we c_addr[*] c_wdata[*]}]
set control_outputs [get_ports {c_ack c_rdata[*]}]
set control_delay   8.0

set_input_delay  {*}$control_edge -max $control_delay $control_inputs
set_input_delay  {*}$control_edge -min 0.0            $control_inputs
set_output_delay {*}$control_edge -max $control_delay $control_outputs
set_output_delay {*}$control_edge -min 0.0            $control_outputs

# ============================================================================
# Resets
# ============================================================================

set_input_delay {*}$main_edge    0.0 [get_ports rst_n]
set_input_delay {*}$control_edge 0.0 [get_ports c_rst_n]

# rst_n asserts asynchronously and is released through its own synchronizer,
# so only the wire to the clear pins is bounded and removal is not timed.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $main_period
# Removal from rst_n is covered by the reset synchronizer
set_false_path -hold -from [get_ports rst_n]

# c_rst_n asserts asynchronously and is released through its own synchronizer,
# so only the wire to the clear pins is bounded and removal is not timed.
set_max_delay -ignore_clock_latency -from [get_ports c_rst_n] $control_period
# Removal from c_rst_n is covered by the reset synchronizer
set_false_path -hold -from [get_ports c_rst_n]

# ============================================================================
# Crossings between clk and c_clk
# ============================================================================

# Request level and held request words: req_level passes a two-flop synchronizer
# and the words are stable before it rises, so the wire is bounded to one main period.
set_max_delay -ignore_clock_latency -from [get_clocks c_clk] -to [get_clocks clk] $main_period
# Hold across c_clk to clk is covered by the synchronizer and the held words
set_false_path -hold -from [get_clocks c_clk] -to [get_clocks clk]

# Acknowledge level and held read word: ack_level passes a two-flop synchronizer
# and the word is stable before it rises, so the wire is bounded to one main period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks c_clk] $main_period
# Hold across clk to c_clk is covered by the synchronizer and the held word
set_false_path -hold -from [get_clocks clk] -to [get_clocks c_clk]
