# Release 3.0 closure on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LIB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit $::env(ECO_SLEW_LIMIT)
set slew_margin $::env(ECO_SLEW_MARGIN)

# Timing on the routed wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
define_process_corner -ext_model_index 0 X
extract_routed closure_before
report_slack "timing before the closure"

# List the pins whose slew comes within the margin of the limit
proc slew_pins { limit } {
  set_max_transition $limit [current_design]
  tee -variable report -quiet { report_check_types -max_slew -violators -digits 3 }
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew] } {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

set aim [expr { $slew_limit * (1.0 - $slew_margin) }]
set slow_pins [slew_pins $aim]
puts [format "eco: %d pins over %.3f ns of slew" [llength $slow_pins] $aim]
foreach entry $slow_pins {
  puts "eco:   [lindex $entry 0] [lindex $entry 1] ns"
}

# Clear the fill and open incremental routing
remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]
set resized {}

# Upsize the driver of each slow net to the next drive of its kind
set drives {1 2 4 6 8 12 16}
set drivers {}
foreach entry $slow_pins {
  lassign $entry name slew
  set pin [get_pins $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
}
foreach driver [lsort -unique $drivers] {
  set master [[$driver getMaster] getName]
  if { ![regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv)_(\d+)$} $master -> kind drive] } {
    error "eco: [$driver getName] ($master) drives a slow net and has no larger twin"
  }
  set bigger {}
  foreach next $drives {
    if { $next > $drive && [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_$next] != "NULL" } {
      set bigger sky130_fd_sc_hd__${kind}_$next
      break
    }
  }
  if { $bigger == "" } {
    error "eco: [$driver getName] ($master) drives a slow net and is the largest of its kind"
  }
  $driver swapMaster [[ord::get_db] findMaster $bigger]
  foreach iterm [$driver getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
      lappend touched_nets [$iterm getNet]
    }
  }
  lappend resized $driver
  puts "eco: [$driver getName] from $master to $bigger"
}

# Buffer each SRAM pin that breaks an antenna rule beside the pin, so that
# the long wire ends at a standard cell's input
set count 0
set file [open $::env(ECO_ANTENNA_PINS)]
while { [gets $file line] >= 0 } {
  lassign $line inst_name pin_name net_name
  set macro [find_inst $inst_name]
  set iterm [$macro findITerm $pin_name]
  if { $iterm == "NULL" || [[$iterm getNet] getName] != $net_name } {
    error "eco: $inst_name/$pin_name is not on net $net_name"
  }
  if { [[$macro getMaster] getType] != "BLOCK" } {
    error "eco: $inst_name is not a macro; only SRAM pins are buffered"
  }
  set buffer [make_cell closure_antenna_$count buf_2]
  set net [make_net closure_antenna_net_$count]
  hook $buffer A [$iterm getNet]
  hook $buffer X $net
  hook $macro $pin_name $net

  # Stand the buffer just outside the macro's edge at the pin
  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  if { [$pin_box yMax] >= [$macro_box yMax] - $dbu } {
    set y [expr { [$macro_box yMax] + 12 * $dbu }]
  } else {
    set y [expr { [$macro_box yMin] - 15 * $dbu }]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: [$buffer getName] buffers $inst_name/$pin_name on $net_name"
  incr count
}
close $file

# Legalize the new and resized cells alone
set held {}
foreach inst $start_insts {
  if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $resized $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_changes closure

# Fill and power
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Timing and slew as they stand
extract_routed closure_after
report_slack "timing after the closure"
set left [slew_pins $aim]
if { $left != {} } {
  error "eco: [llength $left] pins still over $aim ns of slew: [lrange $left 0 4]"
}
set_max_transition $slew_limit [current_design]
puts "eco: [llength $resized] drivers resized, $count SRAM pins buffered, no pin over $aim ns of slew"
write_db $::env(ECO_OUT)
puts "eco: database written"
