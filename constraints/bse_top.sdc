# ============================================================================
# bse_top.sdc : strain engine top timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Without SIGNOFF_MODE (the layout flow) scan_en and test_mode stay free, so
# that shift paths get hold repair together with the functional paths.
if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}

if {$top_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 6.4
}
set ring_period 40.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.19 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
# Functional sign-off holds the scan controls inactive.
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift sign-off holds the scan controls active, and both resets released,
# as the tester keeps them while it shifts.
if {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports ring_rst_n]
}

# ----------------------------------------------------------------------------
# Boundary environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports {res_data[*] res_valid}]

# Long wires are buffered to edges of 0.75 ns at most, far inside the
# library's 2.5 ns, because a slow edge on a long wire is what coupling to
# its neighbours delays most.
set_max_transition 0.75 [current_design]

# Budgets count from the mean clock arrival at the registers. In shift every
# port but the ring's has the tester's 10 ns, and the ring ports keep their
# 20 ns in both modes. The scan data ports carry nothing at the core
# rate, so in func they get 0.1 ns outside the block, which leaves the
# engines' chain ends time to reach the west edge. The reset and
# the scan controls are asynchronous or constant in func, and get no time
# outside it, so that their trees have the budget of the synchronized reset
# that they bypass.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

if {$top_mode eq "shift"} {
  set pixel_budget   10.0
  set result_budget  10.0
  set scan_budget    10.0
  set control_budget 10.0
} else {
  set pixel_budget   2.6
  set result_budget  2.9
  set scan_budget    0.1
  set control_budget 0.0
}
set ring_budget 20.0

# ----------------------------------------------------------------------------
# Pixel input, south edge
# ----------------------------------------------------------------------------
set pixel_in [get_ports {pix_data[*] pix_valid pix_sof pix_eol}]
set_input_delay  {*}$core_outside -max $pixel_budget $pixel_in
set_input_delay  {*}$core_outside -min 0.0           $pixel_in
set_output_delay {*}$core_outside -max $pixel_budget [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0           [get_ports pix_ready]

# ----------------------------------------------------------------------------
# Result, east edge
# ----------------------------------------------------------------------------
set result_out [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_outside -max $result_budget $result_out
set_output_delay {*}$core_outside -min 0.0            $result_out
set_input_delay  {*}$core_outside -max $result_budget [get_ports res_ready]
set_input_delay  {*}$core_outside -min 0.0            [get_ports res_ready]

# ----------------------------------------------------------------------------
# Configuration ring, east edge
# ----------------------------------------------------------------------------
set ring_in_ports [get_ports {ring_rst_n ring_en ring_upd ring_in}]
set_input_delay  {*}$ring_outside -max $ring_budget $ring_in_ports
set_input_delay  {*}$ring_outside -min 0.0          $ring_in_ports
set_output_delay {*}$ring_outside -max $ring_budget [get_ports ring_out]
set_output_delay {*}$ring_outside -min 0.0          [get_ports ring_out]

# ----------------------------------------------------------------------------
# Reset, north edge, and scan, west edge
# ----------------------------------------------------------------------------
set control_in [get_ports {rst_n scan_en test_mode}]
set_input_delay  {*}$core_outside -max $control_budget $control_in
set_input_delay  {*}$core_outside -min 0.0             $control_in
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
  scan_in[18] scan_in[19]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]
  scan_out[18] scan_out[19]}]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0.0          $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0.0          $core_scan_out

# Chain 20 holds the ring domain's flops
set_input_delay  {*}$ring_outside -max $scan_budget [get_ports {scan_in[20]}]
set_input_delay  {*}$ring_outside -min 0.0          [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0.0          [get_ports {scan_out[20]}]

# test_mode only selects the reset bypass of both domains and is held
# constant in every sign-off mode. The flow holds it at 0 as func does, so
# that the reset ports are not timed through the bypass muxes as if they
# were the synchronized resets.
if {$top_mode eq "flow"} {
  set_case_analysis 0 [get_ports test_mode]
}

# scan_en is held at 0 by case analysis in the functional mode and moves only
# at the 40 ns shift clock, so the flow gives it six periods (38.4 ns) for
# setup, as the engine's own constraints do, and keeps its hold check. Its
# input delay counts from clk, so into ring_clk flops the nearest edges
# would leave 1.6 ns; the flow drops that setup check and keeps hold.
if {$top_mode eq "flow"} {
  set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold  5 -from [get_ports scan_en] -to [get_clocks clk]
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# Each reset port clears both flops of its synchronizer
# asynchronously, and their release is retimed there, so the port path has
# no hold check and is only kept within one period of its clock.
set core_reset_sync [get_pins {u_clk_rst.u_core_reset.u_release.*/RESET_B}]
# Core reset into its synchronizer, within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
# Asynchronous core reset, no hold relation
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

set ring_reset_sync [get_pins {u_clk_rst.u_ring_reset.u_release.*/RESET_B}]
# Ring reset into its synchronizer, within one ring period
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
# Asynchronous ring reset, no hold relation
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# Every engine resynchronizes its reset at its own input, so the release
# from the core synchronizer is retimed there. The path is kept within one
# core period, without a hold relation. Proof that dropping hold is safe:
# inside the engine, rst_n drives only the asynchronous clears of its
# two-flop reset synchronizer (bse_reset_sync, whose D input is a constant
# 1), and test_mode is 0 in func. A release that arrives in the same cycle
# as the launching edge can only make the first stage leave reset one cycle
# early or late, which the second stage retimes; assertion has no timing
# requirement at all. The engine bench's reset runs release at every phase
# of the clock.
set engine_reset [get_pins {g_band*.u_engine/rst_n}]
# Core reset release into the engines, within one core period
set_max_delay $core_period -ignore_clock_latency -from [get_pins {u_clk_rst.u_core_reset.u_release.q*/CLK}] -to $engine_reset
# Retimed inside each engine, no hold relation
set_false_path -hold -from [get_pins {u_clk_rst.u_core_reset.u_release.q*/CLK}] -to $engine_reset

# ----------------------------------------------------------------------------
# Ring and core crossings
# ----------------------------------------------------------------------------
# The update request and its acknowledge each enter a two-flop synchronizer.
# Their wires are held within one core period so that the first stage keeps
# most of a cycle to settle. The clocks are asynchronous, so there is no hold
# relation.
set request     [get_pins {u_cfg_ring.request*/CLK}]
set request_in  [get_pins {u_cfg_ring.u_request_sync.first_stage*/D}]
# Request into the core side, within one core period
set_max_delay $core_period -ignore_clock_latency -from $request -to $request_in
# Asynchronous clocks, no hold relation for the request
set_false_path -hold -from $request -to $request_in

set acknowledge    [get_pins {u_cfg_ring.acknowledge*/CLK}]
set acknowledge_in [get_pins {u_cfg_ring.u_acknowledge_sync.first_stage*/D}]
# Acknowledge into the ring side, within one core period
set_max_delay $core_period -ignore_clock_latency -from $acknowledge -to $acknowledge_in
# Asynchronous clocks, no hold relation for the acknowledge
set_false_path -hold -from $acknowledge -to $acknowledge_in

# The shadow stops shifting when the request rises and is copied into the
# pending set at least two core edges after the request, so its bits are held
# within one core period of settling and have no hold relation.
set shadow  [get_pins {u_cfg_ring.ring*/CLK}]
set pending [get_pins {u_cfg_ring.pending_set*/D}]
# Shadow into the pending set, within one core period
set_max_delay $core_period -ignore_clock_latency -from $shadow -to $pending
# Shadow held by the handshake, no hold relation
set_false_path -hold -from $shadow -to $pending

# The snapshot is written with the acknowledge and loaded into the ring two
# ring edges after the ring side sees it, so it is bounded the same way.
set snapshot [get_pins {u_cfg_ring.snapshot*/CLK}]
set status   [get_pins {u_cfg_ring.ring*/D}]
# Snapshot into the ring, within one core period
set_max_delay $core_period -ignore_clock_latency -from $snapshot -to $status
# Snapshot held by the handshake, no hold relation
set_false_path -hold -from $snapshot -to $status
