# Clock tree roots

# Pad the tie cells for the legalizations of this stage
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set distribution [$block findNet clk_distribution]
if { $distribution == "NULL" } {
  error "net clk_distribution of the clock trunk not found"
}

# Drive the clock gates from the trunk's last net, beside its last inverter.
# Hung from the leaves of the registers' tree, the divided clocks would
# trail clk_core by a whole tree. That net carries the inverted clock, so the
# gates' drivers are inverters too.
set gates {u_gate_cfg_regs u_gate_cfg_port u_gate_sym_loop u_gate_sym_pack u_gate_sym_port}
foreach iterm [$distribution getITerms] {
  if { [$iterm isOutputSignal] } {
    set trunk_end [$iterm getInst]
  }
}
set box [$trunk_end getBBox]
set tap_net [[$trunk_end findITerm A] getNet]
set trunk_x [expr { [$box xCenter] / 1000.0 }]
set trunk_y [expr { [$box yCenter] / 1000.0 }]

# Find the middle of the cells and ports that a gate drives, in microns
proc load_centre { cell } {
  set net [[$cell findITerm GCLK] getNet]
  set points {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      set load [[$iterm getInst] getBBox]
      lappend points [list [$load xCenter] [$load yCenter]]
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    lappend points [list [$pin xCenter] [$pin yCenter]]
  }
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set count [llength $points]
  return [list [expr { $x / $count / 1000.0 }] [expr { $y / $count / 1000.0 }]]
}

# Sort the gates by the distance to their loads
# A gate whose loads lie far from the trunk's end stands among them, fed by
# an inverter strong enough for the long wire. Its own tree is then small,
# which is faster than building the distance into its tree.
set near_gates {}
set far_gates {}
foreach gate $gates {
  set cell [$block findInst $gate.u_cell]
  if { $cell == "NULL" } {
    error "clock gate $gate.u_cell not found"
  }
  lassign [load_centre $cell] x y
  set distance [expr { abs($x - $trunk_x) + abs($y - $trunk_y) }]
  if { $distance > $::env(CLOCK_GATE_FAR) } {
    lappend far_gates [list $cell $x $y]
  } else {
    lappend near_gates $cell
  }
  puts [format "Clock gate %s: loads centred %.0f um from the trunk's end" $gate $distance]
}

# Drive the near gates beside the trunk's end
set dbu [$block getDbUnitsPerMicron]
set row_y [expr { [$box yMin] - 2 * [$box dy] }]
set gate_net [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
set gate_driver [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_4] clk_gate_driver]
[$gate_driver findITerm A] connect $tap_net
[$gate_driver findITerm Y] connect $gate_net
$gate_driver setLocation [$box xMin] $row_y
$gate_driver setPlacementStatus PLACED

# Delay the near gates by one buffer stage where a settings file asks for it
# (CLOCK_GATE_NEAR_DELAY, a buffer master). Their trees are shallower than
# clk_core's, so they can run ahead of the far gates of their own domain.
set delay_stage {}
if { [env_var_or_empty CLOCK_GATE_NEAR_DELAY] != "" } {
  set delayed_net [odb::dbNet_create $block clk_gates_delayed]
  $delayed_net setSigType CLOCK
  set delay_stage [odb::dbInst_create $block [$db findMaster $::env(CLOCK_GATE_NEAR_DELAY)] clk_gate_delay]
  [$delay_stage findITerm A] connect $tap_net
  [$delay_stage findITerm X] connect $delayed_net
  [$gate_driver findITerm A] disconnect
  [$gate_driver findITerm A] connect $delayed_net
  $delay_stage setLocation [$box xMin] [expr { [$box yMax] + 2 * [$box dy] }]
  $delay_stage setPlacementStatus PLACED
  puts "Near clock gates delayed by $::env(CLOCK_GATE_NEAR_DELAY)"
}
set x [$box xMax]
foreach cell $near_gates {
  set clock [$cell findITerm CLK]
  $clock disconnect
  $clock connect $gate_net
  $cell setLocation $x $row_y
  set x [expr { $x + [[$cell getMaster] getWidth] }]
}

# Drive the far gates from the trunk's end, each placed among its loads.
# Gates within a short way of each other share a driver.
set drivers [concat [list $gate_driver] $delay_stage]
set groups {}
foreach far $far_gates {
  lassign $far cell x y
  set joined 0
  for { set index 0 } { $index < [llength $groups] } { incr index } {
    lassign [lindex [lindex $groups $index] 0] first first_x first_y
    if { abs($x - $first_x) + abs($y - $first_y) < $::env(CLOCK_GATE_GROUP) } {
      lset groups $index [linsert [lindex $groups $index] end $far]
      set joined 1
      break
    }
  }
  if { !$joined } {
    lappend groups [list $far]
  }
}
# Size each far driver for its wire, and keep the load on the trunk's last
# net small, since clk_core's registers wait behind it
set index 0
foreach group $groups {
  lassign [lindex $group 0] first first_x first_y
  set distance [expr { abs($first_x - $trunk_x) + abs($first_y - $trunk_y) }]
  set driver_cell [expr { $distance > 800 ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkinv_8" }]
  set far_net [odb::dbNet_create $block clk_gates_far_$index]
  $far_net setSigType CLOCK
  set far_driver [odb::dbInst_create $block [$db findMaster $driver_cell] clk_gate_driver_far_$index]
  [$far_driver findITerm A] connect $tap_net
  [$far_driver findITerm Y] connect $far_net
  $far_driver setLocation [$box xMin] [expr { $row_y - 2 * ($index + 1) * [$box dy] }]
  $far_driver setPlacementStatus PLACED
  lappend drivers $far_driver
  foreach far $group {
    lassign $far cell x y
    set clock [$cell findITerm CLK]
    $clock disconnect
    $clock connect $far_net
    $cell setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $cell setPlacementStatus PLACED
  }
  assign_ndr -ndr clock_trunk -net clk_gates_far_$index
  incr index
}

# Keep one copy of each driver
# The tree builder copies a clock inverter beside each of its loads, which
# would stretch the trunk's last net out to the far gates.
foreach driver $drivers {
  $driver setDoNotTouch 1
}
global_connect

# Size the forwarded clocks' port buffers for the port load. Repair leaves
# clock nets alone, and a buf_1 there reached 1.003 ns of slew at ss.
foreach port {cfg_clk_out sym_clk_out} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_4]
      puts "Port buffer of $port: [[$iterm getInst] getName] is now clkbuf_4"
    }
  }
}

# Build one tree below the distribution point and one behind each gate.
# Listing the roots keeps the tree builder off the trunk, which is placed
# and fixed already, and off the gates' short branch.
set roots [list clk_distribution]
foreach gate $gates {
  lappend roots [[[[$block findInst $gate.u_cell] findITerm GCLK] getNet] getName]
}

# Bound the skew, or the tree builder spends it on data paths and on
# insertion delay. Build the inner levels of clkinv_16, whose single stage
# is faster at ss than the two of a buffer, and give each leaf up to 30
# registers, which saves a level on the far branches.
set ::env(CTS_ARGS) [list -clk_nets $roots -max_skew $::env(CTS_MAX_SKEW) -tree_buf sky130_fd_sc_hd__clkinv_16 \
  -sink_clustering_size 30 {*}[env_var_or_empty CTS_TREE_ARGS]]
puts "Clock tree roots: $roots"

# Build the tree to the macros' clock pins, with their clock gates set aside
# The tree builder restructures a tree that reaches clock gates: with the 12
# SRAM gates on clk_distribution it built 297 buffers in up to 7 levels, and
# every register came 0.35 to 0.45 ns later than without them. Each macro
# pin is therefore a sink of the tree as in release 2.0, and the gate goes
# back between the pin and its leaf once the tree is built (clock tree hook).
set set_aside 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set pins {}
  set other_loads 0
  foreach iterm [$gated getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      lappend pins $iterm
    } else {
      incr other_loads
    }
  }
  if { [llength $pins] != 1 || $other_loads > 0 } {
    continue
  }
  set clock [$inst findITerm CLK]
  set pin [lindex $pins 0]
  $pin disconnect
  $pin connect [$clock getNet]
  $clock disconnect
  incr set_aside
}
puts "Macro clock gates set aside for the tree: $set_aside"
