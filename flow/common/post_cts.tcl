# ============================================================================
# post_cts.tcl : SRAM clock buffer and timing repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock
# ----------------------------------------------------------------------------
# The pins go back on the clock net that they left, behind two levels of
# their own: one trunk buffer after the port, and one buffer beside each
# SRAM, which keeps the slew at the pins low. The SRAM's hold time grows
# with the slew of its clock, from 0.34 ns to 0.64 ns at the fast corner.
set sram_pins {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name term_name net_name
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $term_name]
  $iterm connect [$block findNet $net_name]
  dict lappend sram_pins $inst_name "$inst_name/$term_name"
}

set trunk [insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -load_pins [concat {*}[dict values $sram_pins]] \
  -buffer_name macro_clock_trunk -net_name macro_clock_trunk]
set macro_cells [list [get_name $trunk]]

dict for {inst_name pins} $sram_pins {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[[$block findInst $inst_name] findITerm [lindex [split $pin /] end]] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $pins]
  set location [list [expr {$sum_x / $count / double($dbu) + 10.0}] [expr {$sum_y / $count / double($dbu)}]]
  set leaf [insert_buffer -buffer_cell $::env(MACRO_CLOCK_LEAF) -load_pins $pins -location $location \
    -buffer_name macro_clock_leaf -net_name macro_clock_leaf]
  lappend macro_cells [get_name $leaf]
}

# The trunk buffer goes midway between the port and the leaves.
set sum_x 0
set sum_y 0
foreach name [lrange $macro_cells 1 end] {
  set box [[$block findInst $name] getBBox]
  incr sum_x [$box xMin]
  incr sum_y [$box yMin]
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set leaves [expr {[llength $macro_cells] - 1}]
set trunk_x [expr {([$port_box xMin] + $sum_x / $leaves) / 2}]
set trunk_y [expr {([$port_box yMin] + $sum_y / $leaves) / 2}]
[$block findInst [get_name $trunk]] setLocation $trunk_x $trunk_y

foreach name $macro_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets -of_objects [get_pins $name/X]]
}
detailed_placement
puts "SRAM clock: [llength $macro_cells] buffers, trunk at [expr {$trunk_x / double($dbu)}] [expr {$trunk_y / double($dbu)}]"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Scan ports are stitched after the flow buffered the ports, so an input can
# reach a flop directly. Each input that meets anything but one buffer gets
# one of its own.
set port_buffers 0
set kept_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
      lappend kept_buffers [[[lindex $loads 0] getInst] getName]
      continue
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] -buffer_name port_buffer -net_name port_net]
  lappend kept_buffers [get_name $buffer]
  incr port_buffers
}

# An output gets a buffer of its own unless a buffer drives the port alone.
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set master [[$driver getInst] getMaster]
    if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
      lappend kept_buffers [[$driver getInst] getName]
      continue
    }
  }
  # The port keeps its net, whose name the netlist and the parasitics
  # share; the driver and the inner loads move to a new net.
  set name   "port_buffer_out_$port_buffers"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set inner  [odb::dbNet_create $block "port_net_out_$port_buffers"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend kept_buffers $name
  incr port_buffers
}
global_connect
detailed_placement

# Later repairs keep these buffers where they are, and none is weaker than
# the port buffer.
set port_master [[ord::get_db] findMaster $::env(PORT_BUFFER)]
foreach name $kept_buffers {
  set inst [$block findInst $name]
  set strength [regexp -inline {\d+$} [[$inst getMaster] getName]]
  if {$strength ne "" && $strength < [regexp -inline {\d+$} $::env(PORT_BUFFER)]} {
    $inst swapMaster $port_master
  }
  set_dont_touch [get_cells $name]
}
puts "Port buffers added: $port_buffers, kept: [llength $kept_buffers]"

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which is known only
# now. The flow clears SDC_FILE before this hook, so the file comes under a
# name of its own.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "\nSRAM clock arrival against the registers"
report_clock_latency
report_checks -path_delay max -through [get_pins *u_macro/*DOUT*] -format end -group_path_count 3
report_checks -path_delay min -to [get_pins *u_macro/*DIN*] -format end -group_path_count 3

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired with buffers of drive 2 and more, never delay cells, so
# that the fast corner does not pay for slow-corner padding.
# Design repair leaves out the nets of ports under case analysis
# (test_mode), so their loads see slow edges. Those nets are repaired with
# the case lifted, before timing repair.
set held [get_ports $::env(HELD_PORTS)]
unset_case_analysis $held
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 $held

set_dont_use $::env(HOLD_BARRED)
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
