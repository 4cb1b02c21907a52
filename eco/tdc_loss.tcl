# Release 1.3 metal-only change: STATUS.tdc_loss and block ID 0x74726B03
#
# Every cell of release 1.2, fill included, keeps its master, place and
# orientation. The change is made by rewiring release 1.2's spare cells and
# the pins of existing cells; only the nets whose pins change are routed
# again. The mapping of each gate onto a named spare is the plan's
# (doc/eco.rst, "Release 1.3 metal-only change").

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LIB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Places before the change, fill included
set start_insts [$block getInsts]
set places {}
foreach inst $start_insts {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [llength $start_insts] instances in release 1.2, fill included"

# Timing of release 1.2
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
define_process_corner -ext_model_index 0 X
extract_routed tdc_loss_before
report_slack "timing of release 1.2"

# Pins over a slew or capacitance limit, as the timer reports them
proc electrical_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match "*VIOLATED*" $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}
set violators_before [electrical_violators]
puts "eco: [llength $violators_before] pins over a slew or capacitance limit in release 1.2, as this session times it"

# Signals that the change reads
proc register_q { name } {
  return [pin_net [find_inst $name] Q]
}

set drop {}
for { set bit 0 } { $bit < 4 } { incr bit } {
  lappend drop [register_q "u_input.in_drop\[$bit\]\$_DFF_PP0_"]
}
set address_3 [register_q {u_regs.araddr_q[3]$_DFFE_PP_}]
set register_word [pin_net [find_inst eco_register_word] X]
set address_page [pin_net [find_inst eco_address_page] X]
set id_word [pin_net [find_inst eco_id_word] X]

# The STATUS write strobe (low) is the input that the gates in front of every
# overrun_clear bit share, as release 1.1's clear request found it
set shared {}
for { set bit 0 } { $bit < 3 } { incr bit } {
  set driver [[pin_net [find_inst "u_regs.overrun_clear\[$bit\]\$_DFF_PP0_"] D] getFirstOutput]
  set inputs {}
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  set shared [expr { $bit == 0 ? $inputs : [lmap name $shared { expr { [lsearch -exact $inputs $name] >= 0 ? $name : [continue] } }] }]
}
if { [llength $shared] != 1 } {
  error "eco: the overrun_clear gates share [llength $shared] inputs, not one"
}
set status_write_n [$block findNet [lindex $shared 0]]
if { [$block findInst eco_miss_clear_next] == "NULL"
     || [[pin_net [find_inst eco_miss_clear_next] A] getName] != [$status_write_n getName] } {
  error "eco: release 1.1's clear request does not read the STATUS write strobe [$status_write_n getName]"
}

# Write data bit 6 is the gate that selects between the held word and the
# bus, as for the other data bits. For bit 6 it is an AND-OR-invert, so its
# output is the selected bit inverted, which the clear request takes as it is.
set readers {}
foreach iterm [[register_q {u_regs.wdata_q[6]$_DFFE_PP_}] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && ![regexp {__s?e?dfx?} [[$inst getMaster] getName]] } {
    lappend readers $inst
  }
}
if { [llength $readers] != 1 || ![regexp {__a22oi_} [[[lindex $readers 0] getMaster] getName]] } {
  error "eco: write data bit 6 has no single AND-OR-invert select"
}
set data_6_low [[[lindex $readers 0] getFirstOutput] getNet]
puts "eco: STATUS write strobe (low) [$status_write_n getName], write data bit 6 (low) [$data_6_low getName] from [[lindex $readers 0] getName]"

# Read data bits 0 and 6, and what drives their D pins now
set rdata_0 [find_inst {u_regs.rdata_q[0]$_SDFFE_PP0P_}]
set rdata_6 [find_inst {u_regs.rdata_q[6]$_SDFFE_PP0P_}]
set old_0 [pin_net $rdata_0 D]
set old_6 [pin_net $rdata_6 D]
# Bit 6's old next state is an OR-AND-invert of three nets, whose drive is
# too weak for a wire to the cluster; the new gate takes its three inputs
# instead, and the old gate is left with its output open
set old_6_gate [[$old_6 getFirstOutput] getInst]
if { ![regexp {__o21ai_} [[$old_6_gate getMaster] getName]] || [llength [$old_6 getITerms]] != 2 } {
  error "eco: rdata_q\[6\]/D is not driven by an OR-AND-invert gate alone"
}
set old_6_a1 [pin_net $old_6_gate A1]
set old_6_a2 [pin_net $old_6_gate A2]
set old_6_b1 [pin_net $old_6_gate B1]
if { [$old_0 getName] != [[pin_net [find_inst eco_rdata_0] X] getName] } {
  error "eco: rdata_q\[0\] is not driven by release 1.1's eco_rdata_0"
}
puts "eco: read data bit 0 from [$old_0 getName] of eco_rdata_0 (B [[pin_net [find_inst eco_rdata_0] B] getName]), bit 6 from [$old_6 getName] of [$old_6_gate getName]\
 (A1 [$old_6_a1 getName], A2 [$old_6_a2 getName], B1 [$old_6_b1 getName])"

# The spares of the plan
# Each must be a spare as release 1.2 left it: every input on its cluster's
# tie net and every output open.
set spares {
  loss       spare_input_sdfrtp_1_0
  seen       spare_input_sdfrtp_1_1
  drop_01    spare_input_nor2_1_3
  drop_23    spare_input_nor2_1_4
  drop_any   spare_input_nand2_1_5
  drop_none  spare_input_inv_2_2
  clear_n    spare_input_inv_2_0
  keep_n     spare_input_o21ai_1_1
  loss_next  spare_input_nand2_1_0
  loss_buf   spare_input_buf_8_0
  clear      spare_regs_axi_sdfrtp_1_0
  clear_next spare_regs_axi_nor2_1_1
  clear_buf  spare_regs_axi_buf_8_0
  word_page  spare_regs_axi_nand2_1_0
  status_set spare_regs_axi_nand2_1_1
  keep_6_n   spare_regs_axi_o21ai_1_1
  keep_6     spare_regs_axi_inv_2_0
  next_6     spare_regs_axi_o21ai_1_0
  low_54     spare_regs_axi_nor2_1_4
  low_21     spare_regs_axi_nor2_1_9
  low_n      spare_regs_axi_nand2_1_5
  low        spare_regs_axi_inv_2_9
}
set used {}
set tie_nets {}
dict for {role name} $spares {
  set inst [find_inst $name]
  regexp {^spare_(.*)_[a-z0-9]+_[0-9]+_[0-9]+$} $name -> cluster
  set tie [$block findNet spare_${cluster}_lo]
  if { $tie == "NULL" } {
    error "eco: no tie net for $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && [$net getName] != [$tie getName] } {
      error "eco: $name/[[$iterm getMTerm] getName] is not on its tie net"
    }
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      error "eco: $name/[[$iterm getMTerm] getName] is not open"
    }
  }
  set $role $inst
  lappend used $inst
  if { [lsearch -exact $tie_nets $tie] < 0 } {
    lappend tie_nets $tie
  }
}
puts "eco: [llength $used] spares of [llength $tie_nets] clusters used"

global_route -start_incremental

# Clear don't-touch on the used spares and on their clusters' tie nets
foreach inst $used {
  $inst setDoNotTouch false
}
foreach net $tie_nets {
  $net setDoNotTouch false
}

# A gate on spares: inputs from a list of pin and net pairs, output on a new
# net of the given name
proc spare_gate { inst output net_name inputs } {
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set net [make_net $net_name]
  hook $inst $output $net
  return $net
}

# Registers, with the names that their nets take in the netlist
set loss_q [make_net u_input.tdc_loss]
set seen_q [make_net u_input.tdc_loss_clear_seen]
set clear_q [make_net u_regs.tdc_loss_clear]
hook $loss Q $loss_q
hook $seen Q $seen_q
hook $clear Q $clear_q

# Clear request (clk_cfg): the STATUS write with data bit 6
hook $clear D [spare_gate $clear_next Y eco13_clear_next [list A $status_write_n B $data_6_low]]

# The long wire to the clk_core registers starts at a buffer beside the
# request
set clear_far [spare_gate $clear_buf X eco13_clear_far [list A $clear_q]]

# Sticky bit (clk_core): set where a drop is counted, kept unless a clear
# request starts, and a set at that edge wins
#   keep_n = !(loss & (!clear | seen)), next = any drop | keep
set none_01 [spare_gate $drop_01 Y eco13_drop_01_n [list A [lindex $drop 0] B [lindex $drop 1]]]
set none_23 [spare_gate $drop_23 Y eco13_drop_23_n [list A [lindex $drop 2] B [lindex $drop 3]]]
set any [spare_gate $drop_any Y eco13_drop_any [list A $none_01 B $none_23]]
set none [spare_gate $drop_none Y eco13_drop_none [list A $any]]
hook $seen D $clear_far
set clear_low [spare_gate $clear_n Y eco13_clear_n [list A $clear_far]]
set keep_low [spare_gate $keep_n Y eco13_keep_n [list A1 $clear_low A2 $seen_q B1 $loss_q]]
hook $loss D [spare_gate $loss_next Y eco13_loss_next [list A $none B $keep_low]]

# The long wire to the read data starts at a buffer beside the register
set loss_far [spare_gate $loss_buf X eco13_loss_far [list A $loss_q]]

# STATUS bit 6 reads tdc_loss:
#   old_6  = !((a1 | a2) & b1)                        (the old gate's function)
#   set_6  = register word & page & address bit 3 & tdc_loss
#   next_6 = old_6 | set_6 = !((a1 | a2) & (b1 & !set_6))
set word_page_n [spare_gate $word_page Y eco13_word_page_n [list A $register_word B $address_page]]
set status_set_n [spare_gate $status_set Y eco13_status_set_n [list A $address_3 B $loss_far]]
set keep_6_low [spare_gate $keep_6_n Y eco13_keep_6_n [list A1 $word_page_n A2 $status_set_n B1 $old_6_b1]]
set keep_6_high [spare_gate $keep_6 Y eco13_keep_6 [list A $keep_6_low]]
hook $rdata_6 D [spare_gate $next_6 Y eco13_next_6 [list A1 $old_6_a1 A2 $old_6_a2 B1 $keep_6_high]]

# The old gate's output is left open and its net removed
[$old_6_gate findITerm Y] disconnect
if { [llength [$old_6 getITerms]] != 0 || [llength [$old_6 getBTerms]] != 0 } {
  error "eco: [$old_6 getName] still has pins"
}
set touched_nets [lmap net $touched_nets { expr { $net == $old_6 ? [continue] : $net } }]
if { [$old_6 getWire] != "NULL" } {
  odb::dbWire_destroy [$old_6 getWire]
}
puts "eco: [$old_6_gate getName]/Y left open, net [$old_6 getName] removed"
odb::dbNet_destroy $old_6

# Release 1.1's zero detect of address bits 5, 4, 2 and 1 is a nor4_1 whose
# output runs through the cluster; beside the new wires there its slew
# passed the limit at ss (1.028 ns against 1.0 in the first sign-off run of
# the stage). Spares of the cluster take over its function with a stronger
# output, and the nor4_1 is left with its output open:
#   low = !(a | b | c | d) = !(!(a | b) nand !(c | d))
set address_low_gate [find_inst eco_address_low]
set address_low [pin_net $address_low_gate Y]
if { [llength [$address_low getITerms]] != 2 } {
  error "eco: [$address_low getName] does not drive one pin alone"
}
set address_page_pin [lindex [lmap iterm [$address_low getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0]
set low_ab [spare_gate $low_54 Y eco13_address_ab_n [list A [pin_net $address_low_gate A] B [pin_net $address_low_gate B]]]
set low_cd [spare_gate $low_21 Y eco13_address_cd_n [list A [pin_net $address_low_gate C] B [pin_net $address_low_gate D]]]
set low_any [spare_gate $low_n Y eco13_address_any [list A $low_ab B $low_cd]]
hook [$address_page_pin getInst] [[$address_page_pin getMTerm] getName] [spare_gate $low Y eco13_address_low [list A $low_any]]
[$address_low_gate findITerm Y] disconnect
set touched_nets [lmap net $touched_nets { expr { $net == $address_low ? [continue] : $net } }]
if { [$address_low getWire] != "NULL" } {
  odb::dbWire_destroy [$address_low getWire]
}
puts "eco: [$address_low_gate getName]/Y left open, net [$address_low getName] removed"
odb::dbNet_destroy $address_low

# ID reads 0x74726B03: bit 0 is also set for the ID word
# Release 1.1's eco_rdata_0 clears bit 0 of release 1.0's next state for
# the ID word. Release 1.0's ID had bit 0 set, so its next state, the B
# input of eco_rdata_0, is already the next state of release 1.3, and
# rdata_q[0]/D moves back onto it; eco_rdata_0 is left with its output open.
set rdata_0_gate [find_inst eco_rdata_0]
set release_0 [pin_net $rdata_0_gate B]
hook $rdata_0 D $release_0
[$rdata_0_gate findITerm X] disconnect
if { [llength [$old_0 getITerms]] != 0 || [llength [$old_0 getBTerms]] != 0 } {
  error "eco: [$old_0 getName] still has pins"
}
set touched_nets [lmap net $touched_nets { expr { $net == $old_0 ? [continue] : $net } }]
if { [$old_0 getWire] != "NULL" } {
  odb::dbWire_destroy [$old_0 getWire]
}
puts "eco: rdata_q\[0\]/D back on [$release_0 getName], eco_rdata_0/X left open, net [$old_0 getName] removed"
odb::dbNet_destroy $old_0

# Scan: each register joins the chain after the nearest register of its unit
# and clock domain that has a direct scan successor, with that register's
# clock leaf and scan enable. The reset is that of the nearest register of
# the unit and domain with an asynchronous reset.
proc scan_successors { inst } {
  set found {}
  foreach iterm [[pin_net $inst Q] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
      lappend found $iterm
    }
  }
  return $found
}

set stitched {}
proc stitch { flops module clock_pattern } {
  global block used stitched touched_nets dbu
  lassign [center [lindex $flops 0]] x y
  set best {}
  set reset {}
  foreach inst $::start_insts {
    set name [$inst getName]
    if { [string first $module $name] != 0 || ![regexp {__sd?e?df} [[$inst getMaster] getName]] } {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" || ![string match $clock_pattern [[$clock_pin getNet] getName]] } {
      continue
    }
    lassign [center $inst] ix iy
    set distance [expr { abs($ix - $x) + abs($iy - $y) }]
    set reset_pin [$inst findITerm RESET_B]
    if { $reset_pin != "NULL" && [$reset_pin getNet] != "NULL" && ($reset == {} || $distance < [lindex $reset 1]) } {
      set reset [list [$reset_pin getNet] $distance $inst]
    }
    if { [$inst findITerm SCD] == "NULL" } {
      continue
    }
    set successors [scan_successors $inst]
    if { [llength $successors] != 1 } {
      continue
    }
    if { $best == {} || $distance < [lindex $best 1] } {
      set best [list $inst $distance [lindex $successors 0]]
    }
  }
  if { $best == {} || $reset == {} } {
    error "eco: no scan neighbour or reset in $module"
  }
  lassign $best neighbour distance successor
  set previous [pin_net $neighbour Q]
  lappend touched_nets $previous
  foreach flop $flops {
    hook $flop CLK [pin_net $neighbour CLK]
    hook $flop SCE [pin_net $neighbour SCE]
    hook $flop RESET_B [lindex $reset 0]
    hook $flop SCD $previous
    set previous [pin_net $flop Q]
  }
  set after [$successor getInst]
  $successor disconnect
  $successor connect $previous
  lappend touched_nets $previous
  puts [format "eco: scan %s between %s and %s, %.1f um away, clock leaf %s, scan enable %s" \
    [join [lmap flop $flops { $flop getName }] ", "] [$neighbour getName] [$after getName] \
    [expr { double($distance) / $dbu }] [[pin_net $neighbour CLK] getName] [[pin_net $neighbour SCE] getName]]
  puts [format "eco: reset %s from %s, %.1f um away" [[lindex $reset 0] getName] [[lindex $reset 2] getName] \
    [expr { double([lindex $reset 1]) / $dbu }]]
  lappend stitched [list $neighbour $after $flops]
}
stitch [list $loss $seen] u_input. {clknet_leaf_*_clk_distribution}
stitch [list $clear] u_regs. {clknet_leaf_*__00337_}

# Every used spare must now have all its inputs off the tie nets
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact $tie_nets [$iterm getNet]] >= 0 } {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

# Route the changed nets only, repairing antennas by metal alone
# Diodes are base-layer cells, so antenna repair may only bridge layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
proc route_metal { round } {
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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco13_congestion_$round.rpt
  detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco13_drc_$round.rpt
  for { set pass 0 } { $pass < 3 && [check_antennas -report_file $::env(REPORTS_DIR)/eco13_antennas_$round.log] } { incr pass } {
    repair_antennas -jumper_only
    detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/eco13_drc_$round.rpt
  }
  if { [check_antennas -report_file $::env(REPORTS_DIR)/eco13_antennas_$round.log] } {
    error "eco: antenna violations remain after round $round"
  }
}
route_metal 1

# Hold of the new endpoints in both modes, on the routed wires
# A short margin takes a delay cell of the endpoint's cluster, put in front
# of the endpoint by rewiring, and the changed nets are routed again.
set new_endpoints {}
foreach inst [list $loss $seen $clear] {
  lappend new_endpoints [$inst getName]/D [$inst getName]/SCD
}
lappend new_endpoints [$rdata_0 getName]/D [$rdata_6 getName]/D
foreach link $stitched {
  lappend new_endpoints "[[lindex $link 1] getName]/SCD"
}
set delay_cells {
  input {spare_input_dlygate4sd3_1_0 spare_input_dlygate4sd3_1_1}
  regs_file {spare_regs_file_dlygate4sd3_1_0 spare_regs_file_dlygate4sd3_1_1}
  regs_axi {spare_regs_axi_dlygate4sd3_1_0 spare_regs_axi_dlygate4sd3_1_1}
}

proc endpoint_slack { name kind } {
  set slack [get_property [get_pins $name] [expr { $kind == "hold" ? "slack_min" : "slack_max" }]]
  if { ![string is double -strict $slack] } {
    error "eco: no $kind slack at $name"
  }
  return $slack
}

proc time_endpoints { mode } {
  global new_endpoints
  set short {}
  foreach name $new_endpoints {
    set hold [endpoint_slack $name hold]
    puts [format "eco: %s %s setup %.3f ns, hold %.3f ns" $mode $name [endpoint_slack $name setup] $hold]
    if { $hold < $::env(ECO_HOLD_MARGIN) } {
      lappend short $name
    }
  }
  return $short
}

proc pad_with_spare { name } {
  global delay_cells block tie_nets used
  lassign [split $name /] inst_name pin
  set inst [find_inst $inst_name]
  lassign [center $inst] x y
  set best {}
  dict for {cluster cells} $delay_cells {
    foreach cell_name $cells {
      set cell [find_inst $cell_name]
      if { [lsearch -exact $used $cell] >= 0 } {
        continue
      }
      lassign [center $cell] cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best == {} || $distance < [lindex $best 1] } {
        set best [list $cell $distance $cluster]
      }
    }
  }
  if { $best == {} } {
    error "eco: no delay cell left for $name"
  }
  lassign $best cell distance cluster
  set tie [$block findNet spare_${cluster}_lo]
  if { [lsearch -exact $tie_nets $tie] < 0 } {
    $tie setDoNotTouch false
    lappend tie_nets $tie
  }
  $cell setDoNotTouch false
  lappend used $cell
  set net [pin_net $inst $pin]
  hook $cell A $net
  hook $inst $pin [make_net eco13_hold_[regsub -all {[^A-Za-z0-9]} $inst_name _]_$pin]
  hook $cell X [pin_net $inst $pin]
  puts [format "eco: hold at %s padded with %s, %.1f um away" $name [$cell getName] [expr { double($distance) / $::dbu }]]
}

# Functional mode first, at both corners; then shift mode, which is timed
# alone once named (the first named mode takes the place of the functional
# constraints). A pad on a scan input changes no functional path, since
# scan_en is held at 0 there.
proc hold_rounds { mode } {
  for { set round 1 } { 1 } { incr round } {
    extract_routed tdc_loss_${mode}_$round
    report_slack "$mode timing, round $round"
    set short [time_endpoints $mode]
    if { [llength $short] == 0 } {
      break
    }
    if { $round > 2 } {
      error "eco: $mode hold is still short at [join $short {, }] after two rounds"
    }
    global_route -start_incremental
    foreach name $short {
      pad_with_spare $name
    }
    route_metal ${mode}_$round
  }
}
hold_rounds func

# No pin may go over a slew or capacitance limit that release 1.2 met here
# (sign-off judges the limits on its own extraction; this catches a weak
# driver that a new wire overloads, or a neighbour that new wires slow)
set violators_new {}
foreach pin [electrical_violators] {
  if { [lsearch -exact $violators_before $pin] < 0 } {
    lappend violators_new $pin
  }
}
if { [llength $violators_new] > 0 } {
  error "eco: new pins over a slew or capacitance limit: [join $violators_new {, }]"
}
puts "eco: no new pin over a slew or capacitance limit"
set_mode shift
read_sdc $::env(ECO_SHIFT_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
hold_rounds shift

# Don't-touch again on every spare and tie net
foreach inst $used {
  $inst setDoNotTouch true
}
foreach net $tie_nets {
  $net setDoNotTouch true
}

# No cell of release 1.2 may have changed place, master or orientation, and
# none may have been added or removed
set changed 0
foreach inst $start_insts {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { $now != [dict get $places [$inst getName]] } {
    incr changed
    puts "eco: [$inst getName] changed"
  }
}
set count [llength [$block getInsts]]
puts "eco: $changed of [llength $start_insts] cells changed place, master or orientation; $count cells now"
if { $changed != 0 || $count != [llength $start_insts] } {
  error "eco: the change is not metal-only"
}
puts "eco: spares used: [join [lsort [lmap inst $used { $inst getName }]] {, }]"

global_connect
trace_chains
write_db $::env(ECO_OUT)
puts "eco: database written"
