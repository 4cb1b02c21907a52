# Clock tree hook

# Put each macro's clock gate back in front of its macro pin, on the net
# that feeds the pin's leaf buffer, so that the gate's delay takes the place
# of the leaf's. Hung from the leaf itself, the macro pins came 0.30 to
# 0.36 ns after the registers, up to 3.24 ns derated at ss on the flow's
# estimate. The gate's output net kept its name, and the pin is found by the
# gate's name: u_gate_portN drives clkN of u_macro beside it.
set block [ord::get_db_block]
set set_aside {}
foreach inst [$block getInsts] {
  if { [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] == "NULL" } {
    lappend set_aside $inst
  }
}
set macro_gates 0
foreach inst $set_aside {
  set clock [$inst findITerm CLK]
  if { ![regexp {^(.*)\.u_gate_port([01])\.u_cell$} [$inst getName] -> wrapper port] } {
    error "clock gate [$inst getName] has no clock and is no SRAM port gate"
  }
  set macro [$block findInst $wrapper.u_macro]
  if { $macro == "NULL" } {
    error "no macro $wrapper.u_macro for clock gate [$inst getName]"
  }
  set pin [$macro findITerm clk$port]
  set leaf [$pin getNet]
  if { [$leaf getName] == "clk_distribution" } {
    error "the tree left [$macro getName] clk$port on clk_distribution"
  }
  set leaf_driver {}
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf_driver [$iterm getInst]
    }
  }
  if { $leaf_driver == {} || ![string match sky130_fd_sc_hd__*buf_* [[$leaf_driver getMaster] getName]] } {
    error "the leaf of [$macro getName] clk$port is not driven by a buffer"
  }
  set feed [[$leaf_driver findITerm A] getNet]
  $pin disconnect
  $pin connect [[$inst findITerm GCLK] getNet]
  $clock connect $feed

  # Remove the leaf buffer if the macro pin was its only load
  if { [llength [$leaf getITerms]] == 1 } {
    odb::dbInst_destroy $leaf_driver
    odb::dbNet_destroy $leaf
  }
  incr macro_gates
}
puts "Clock tree: $macro_gates macro clock gates put back on the nets that feed their leaves"

# Read the constraints again, so that the port budgets count from the mean
# clock arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
estimate_parasitics -placement

# Delay the TDC inputs for hold
# The TDC's earliest data comes 0.8 ns after the clk_core pin edge, and the
# input registers see that edge only after the trunk and tree. Delay cells
# at each register's input make up the difference, one at a time until hold
# meets with the flow's margin at both corners.
set margin $::env(HOLD_SLACK_MARGIN)
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set inputs {}
foreach pin [get_fanout -from [get_ports {tdc_ts[*] tdc_valid tdc_drop[*]}] -endpoints_only] {
  if { [string first / [get_full_name $pin]] >= 0 } {
    lappend inputs $pin
  }
}
set added 0
foreach pin $inputs {
  for { set count 0 } { $count < 8 } { incr count } {
    set slack {}
    foreach path [find_timing_paths -to $pin -path_delay min] {
      set path_slack [get_property $path slack]
      if { $slack == {} || $path_slack < $slack } {
        set slack $path_slack
      }
    }
    if { $slack == {} || $slack >= $margin } {
      break
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name tdc_hold -net_name tdc_hold
    estimate_parasitics -placement
    incr added
  }
}
puts "TDC hold: $added delay cells before [llength $inputs] input registers"

# Repair the rest and legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
