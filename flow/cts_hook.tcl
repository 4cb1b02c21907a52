# Clock tree hook

# Stop if a macro's clock gate was left on the trunk's net. Such a gate sees
# the clock a whole tree early, and the macro's selects lose that time.
set block [ord::get_db_block]
set macro_gates 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    continue
  }
  set macro_loads 0
  set other_loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      incr macro_loads
    } else {
      incr other_loads
    }
  }
  if { $macro_loads == 0 || $other_loads > 0 } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { [$clock_net getName] == "clk_distribution" } {
    error "clock gate [$inst getName] of a macro is still on clk_distribution after the tree"
  }
  incr macro_gates
}
puts "Clock tree: $macro_gates macro clock gates hang from the tree"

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
