# Metal-only trial on release 1.2's spares

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LIB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A sticky copy of u_pilot.close_mark, built from pilot_west's spares: a
# register, a NOR2 and an inverter. The trial follows the steps of the plan
# and is written back to a scratch database only.
set cluster pilot_west
set flop [find_inst spare_${cluster}_sdfrtp_1_0]
set nor [find_inst spare_${cluster}_nor2_1_0]
set inverter [find_inst spare_${cluster}_inv_2_0]
set tie [$block findNet spare_${cluster}_lo]
set source [pin_net [find_inst {u_pilot.close_mark$_DFF_PP0_}] Q]

# Places before the change, fill included
# A metal-only change keeps the fill, so nothing is removed or placed.
set start_insts [$block getInsts]
set places {}
foreach inst $start_insts {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Clear don't-touch on the spares used and on the tie net
foreach inst [list $flop $nor $inverter] {
  $inst setDoNotTouch false
}
$tie setDoNotTouch false

# Find the nearest clk_core register of u_pilot with a direct scan successor
proc scan_successor { inst } {
  foreach iterm [[pin_net $inst Q] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
      return $iterm
    }
  }
  return NULL
}
lassign [center $flop] x y
set best {}
set nearest_reset {}
foreach inst $start_insts {
  set name [$inst getName]
  if { ![regexp {__sdf} [[$inst getMaster] getName]] || [string match spare_* $name] } {
    continue
  }
  lassign [center $inst] ix iy
  set distance [expr { abs($ix - $x) + abs($iy - $y) }]
  if { [$inst findITerm RESET_B] != "NULL" && [[$inst findITerm RESET_B] getNet] != "NULL" } {
    if { $nearest_reset == {} || $distance < [lindex $nearest_reset 1] } {
      set nearest_reset [list $inst $distance]
    }
  }
  if { [string match u_pilot.* $name] && [scan_successor $inst] != "NULL" } {
    if { $best == {} || $distance < [lindex $best 1] } {
      set best [list $inst $distance]
    }
  }
}
set neighbour [lindex $best 0]
set successor [scan_successor $neighbour]
set after [$successor getInst]
puts [format "trial: neighbour %s, %.1f um away, scan successor %s" [$neighbour getName] \
  [expr { double([lindex $best 1]) / $dbu }] [$after getName]]
puts [format "trial: reset from %s, %.1f um away" [[lindex $nearest_reset 0] getName] \
  [expr { double([lindex $nearest_reset 1]) / $dbu }]]

# Clock, scan enable and reset
hook $flop CLK [pin_net $neighbour CLK]
hook $flop SCE [pin_net $neighbour SCE]
hook $flop RESET_B [pin_net [lindex $nearest_reset 0] RESET_B]

# Join the chain after the neighbour
hook $flop SCD [pin_net $neighbour Q]
set link [make_net spare_trial_scan]
hook $flop Q $link
$successor disconnect
$successor connect $link
lappend touched_nets [pin_net $neighbour Q]

# Sticky bit: D = close_mark or Q
set nor_out [make_net spare_trial_any_n]
set next [make_net spare_trial_next]
hook $nor A $source
hook $nor B $link
hook $nor Y $nor_out
hook $inverter A $nor_out
hook $inverter Y $next
hook $flop D $next

# Route the changed nets only
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_changes trial

# Set don't-touch again
$tie setDoNotTouch true
foreach inst [list $flop $nor $inverter] {
  $inst setDoNotTouch true
}

# Count the start cells that changed place, master or orientation
set changed 0
foreach inst $start_insts {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { $now != [dict get $places [$inst getName]] } {
    incr changed
    puts "trial: [$inst getName] changed"
  }
}
set added [expr { [llength [$block getInsts]] - [llength $start_insts] }]
puts "trial: $changed of [llength $start_insts] cells changed place, master or orientation, $added cells added"

# Timing of both modes on the routed wires
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
define_process_corner -ext_model_index 0 X
extract_routed trial
report_slack "trial timing"
foreach pin [list [$flop getName]/D [$flop getName]/SCD [$after getName]/SCD] {
  puts [format "trial: %s setup %.3f ns, hold %.3f ns" $pin \
    [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
}
trace_chains
write_db $::env(ECO_OUT)
puts "trial: database written"
