# ECO procedures on a routed database

set library sky130_fd_sc_hd__
set new_cells {}
set touched_nets {}

# Instances and nets by name
proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# New cells and connections
proc make_cell { name master } {
  global new_cells library
  set cell [[ord::get_db] findMaster $library$master]
  if { $cell == "NULL" } {
    error "eco: no cell $library$master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if { $inst == "NULL" } {
    error "eco: instance $name exists already"
  }
  lappend new_cells $inst
  return $inst
}

proc make_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "eco: net $name exists already"
  }
  return $net
}

proc hook { inst pin net } {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  if { [$iterm getNet] != "NULL" } {
    lappend touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets $net
}

# Signal inputs of a cell, clock pins included
proc input_pins { inst } {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getIoType] == "INPUT" && [lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] >= 0 } {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Timing on the routed wires
proc extract_routed { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc report_slack { title } {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Legalize the new cells alone
# Every start cell is locked, so only new cells move; the start cells get
# their status back afterwards.
proc place_new { } {
  global start_insts
  set held {}
  foreach inst $start_insts {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Route the nets whose pins changed
# Only those nets lose their wires. Antenna repair and detailed routing are
# repeated while violations remain.
proc route_changes { round } {
  global touched_nets
  set destroyed 0
  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set touched_nets {}
  puts "eco: round $round, wires of $destroyed changed nets removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
  detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt
  for { set pass 0 } { $pass < 3 && [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log] } { incr pass } {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_drc_$round.rpt
  }
  if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log] } {
    error "eco: antenna violations remain after round $round"
  }
}

# Scan chains as they stand, from each scan_in to its scan_out
# A chain link may pass through buffers and inverter pairs that also feed
# logic, so each step searches the tree behind a net for the one scan input
# that it reaches. The lines printed are those that the own scan check reads.
proc chain_step { net chain } {
  set found {}
  set nets [list $net]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] == "scan_out\[$chain\]" } {
          lappend found end
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if { $pin == "SCD" || ([regexp {__dlxtn} $master] && $pin == "D") } {
          lappend found $inst
        } elseif { [regexp {__(clk)?(buf|inv|bufbuf|bufinv|invlp)_|__dlygate|__dlymetal|__clkdlybuf} $master] } {
          set output [$inst getFirstOutput]
          if { $output != "NULL" && [$output getNet] != "NULL" } {
            lappend further [$output getNet]
          }
        }
      }
    }
    set nets $further
  }
  if { [llength $found] != 1 } {
    error "eco: chain $chain reaches [llength $found] scan inputs from net [$net getName]"
  }
  return [lindex $found 0]
}

proc trace_chains { } {
  set block [ord::get_db_block]
  set total 0
  set latches 0
  set chains 0
  for { set chain 0 } { [$block findBTerm "scan_in\[$chain\]"] != "NULL" } { incr chain } {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set domains 1
    set ended 0
    for { set step 0 } { $step < 100000 } { incr step } {
      set inst [chain_step $net $chain]
      if { $inst == "end" } {
        set ended 1
        break
      }
      if { [regexp {__dlxtn} [[$inst getMaster] getName]] } {
        incr domains
        incr latches
      } else {
        incr flops
      }
      set net [pin_net $inst Q]
    }
    if { !$ended } {
      error "eco: chain $chain does not reach scan_out"
    }
    puts "Scan chain $chain: $flops flops, $domains domain(s)"
    incr total $flops
    incr chains
  }
  if { $chains == 0 } {
    error "eco: no scan chains found"
  }
  puts "Scan stitching: $chains chains, $total flops, $latches lockup latches"
}
