# ============================================================================
# bse_engine.sdc : band engine timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Without SIGNOFF_MODE (the layout flow) scan_en and test_mode stay free, so
# that shift paths get hold repair together with the functional paths.
if {[info exists ::SIGNOFF_MODE]} {
  set engine_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set engine_mode $::env(SIGNOFF_MODE)
} else {
  set engine_mode flow
}

if {$engine_mode eq "shift"} {
  set engine_period 40.0
} else {
  set engine_period 6.4
}

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $engine_period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Functional sign-off holds the scan controls inactive.
if {$engine_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift sign-off holds the scan controls active.
if {$engine_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Boundary environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Long wires are buffered to edges of 0.75 ns at most, far inside the
# library's 2.5 ns, because a slow edge on a long wire is what coupling to
# its neighbours delays most.
set_max_transition 0.75 [current_design]

# Every port is registered on both sides of the boundary, and the top keeps at
# least 60% of the period on its side. Each port therefore sees 0.6 x 6.4 =
# 3.84 ns outside, counted from the mean clock arrival at the registers, and
# the engine keeps 6.4 - 3.84 - 0.19 = 2.37 ns for its own wire and buffers.
source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival clk]
set boundary [expr {0.6 * $engine_period}]

# ----------------------------------------------------------------------------
# Pixel input, south edge
# ----------------------------------------------------------------------------
set pixel_in [get_ports {pix_data[*] pix_valid pix_sof pix_eol}]
set_input_delay  {*}$outside -max $boundary $pixel_in
set_input_delay  {*}$outside -min 0.0       $pixel_in
set_output_delay {*}$outside -max $boundary [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0       [get_ports pix_ready]

# ----------------------------------------------------------------------------
# Candidate link, north edge
# ----------------------------------------------------------------------------
set link_out [get_ports {cand_data[*] cand_valid cand_last}]
set_output_delay {*}$outside -max $boundary $link_out
set_output_delay {*}$outside -min 0.0       $link_out
set_input_delay  {*}$outside -max $boundary [get_ports cand_ready]
set_input_delay  {*}$outside -min 0.0       [get_ports cand_ready]

# ----------------------------------------------------------------------------
# Reset, configuration and status, north edge
# ----------------------------------------------------------------------------
set control_in [get_ports {rst_n band_reverse band_edge cfg_threshold[*]}]
set_input_delay  {*}$outside -max $boundary $control_in
set_input_delay  {*}$outside -min 0.0       $control_in
set_output_delay {*}$outside -max $boundary [get_ports {stat_discards[*]}]
set_output_delay {*}$outside -min 0.0       [get_ports {stat_discards[*]}]

# ----------------------------------------------------------------------------
# Scan, north edge
# ----------------------------------------------------------------------------
set scan_in_ports [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max $boundary $scan_in_ports
set_input_delay  {*}$outside -min 0.0       $scan_in_ports
set_output_delay {*}$outside -max $boundary [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0       [get_ports {scan_out[*]}]

# The layout flow times every path at the functional period. scan_en is held
# at 0 by case analysis in the functional mode and moves only at the 40 ns
# shift clock, so the flow gives it six periods (38.4 ns) for setup and keeps
# its hold check. Sign-off never sees this exception,
# because it sets SIGNOFF_MODE.
if {$engine_mode eq "flow"} {
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold  5 -from [get_ports scan_en]
}

# test_mode only selects the reset bypass, so the flow holds it at 0 as func
# does, and rst_n is not timed through the bypass as if it were the
# synchronized reset.
if {$engine_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}
