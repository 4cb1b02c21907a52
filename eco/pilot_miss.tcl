# Release 1.1 logic ECO: pilot_miss and block ID 0x74726B02

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set library sky130_fd_sc_hd__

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

proc register_q { name } {
  return [pin_net [find_inst $name] Q]
}

# Cells and nets of the ECO
set new_cells {}
set touched_nets {}

proc make_cell { name master } {
  global new_cells library
  set cell [[ord::get_db] findMaster $library$master]
  if { $cell == "NULL" } {
    error "eco: no cell $library$master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  lappend new_cells $inst
  return $inst
}

proc make_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc hook { inst pin net } {
  global touched_nets
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    lappend touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets $net
}

# Make a gate from a list of pin and net pairs, driving a new net. The net
# takes another name than the cell, as the netlist needs.
proc gate { name master output inputs } {
  set inst [make_cell $name $master]
  foreach {pin net} $inputs {
    hook $inst $pin $net
  }
  set net [make_net ${name}_out]
  hook $inst $output $net
  return $net
}

# Timing of the released layout
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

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

define_process_corner -ext_model_index 0 X
extract_routed eco_before
report_slack "timing before the ECO"

# Clear the filler cells for incremental placement and routing
remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]
foreach inst $start_insts {
  set released([$inst getName]) 1
}
puts "eco: [llength $start_insts] instances in the released layout without fill"

# Find the signals that the new logic reads
set early {}
set late {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend early [register_q "u_pilot.early_running\[$bit\]\$_DFFE_PP0P_"]
  lappend late [register_q "u_pilot.late_running\[$bit\]\$_DFFE_PP0P_"]
}
set pilot_len {}
for { set bit 0 } { $bit < 7 } { incr bit } {
  lappend pilot_len [register_q "u_input.act_pilot_len\[$bit\]\$_DFFE_PP0P_"]
}
set close_mark [register_q {u_pilot.close_mark$_DFF_PP0_}]
set tracking [register_q {u_input.tracking$_DFF_PP0_}]

set address {}
for { set bit 0 } { $bit < 14 } { incr bit } {
  lappend address [register_q "u_regs.araddr_q\[$bit\]\$_DFFE_PP_"]
}
set read_register [register_q {u_regs.read_register$_SDFF_PP0_}]
set read_error [register_q {u_regs.read_error$_SDFFE_PP0P_}]
set domain_running [register_q {u_regs.domain_running$_DFF_PP0_}]
set memory_owner [register_q {u_regs.read_memory_owner$_SDFF_PP0_}]
set memory_request [register_q {u_regs.mem_request$_DFFE_PP0P_}]
set memory_done [register_q {u_pilot.mem_done$_DFF_PP0_}]
set count_owner [register_q {u_regs.read_count_owner$_SDFF_PP0_}]
set count_request [register_q {u_regs.count_request$_DFFE_PP0P_}]
set count_done [register_q {u_packer.count_done$_DFF_PP0_}]

# The AXI reset after its input buffer
set reset_port [$block findNet s_axi_aresetn]
set reset_buffers {}
foreach iterm [$reset_port getITerms] {
  if { [$iterm isInputSignal] } {
    lappend reset_buffers [$iterm getInst]
  }
}
if { [llength $reset_buffers] != 1 || ![regexp {__buf_} [[[lindex $reset_buffers 0] getMaster] getName]] } {
  error "eco: s_axi_aresetn does not feed exactly one input buffer"
}
set axi_reset_n [pin_net [lindex $reset_buffers 0] X]

# The write data bit 5 is the gate that selects between the held word and
# the bus, as the other data bits are
set write_data_5 NULL
foreach iterm [[register_q {u_regs.wdata_q[5]$_DFFE_PP_}] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && ![regexp {__s?e?dfx?} [[$inst getMaster] getName]] } {
    set inputs [lmap pin [$inst getITerms] { expr { [$pin isInputSignal] && [$pin getNet] != "NULL" ? [[$pin getNet] getName] : "" } }]
    if { [lsearch -exact $inputs u_regs.w_held] >= 0 } {
      if { $write_data_5 != "NULL" } {
        error "eco: two write data selects for bit 5"
      }
      set write_data_5 [pin_net $inst X]
    }
  }
}
if { $write_data_5 == "NULL" } {
  error "eco: no write data select for bit 5"
}

# The STATUS write strobe is the input that the gates in front of every
# overrun_clear bit share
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
puts "eco: STATUS write strobe (low) [lindex $shared 0], write data bit 5 [$write_data_5 getName]"

# Read data bits that change
set read_data {}
foreach bit {0 1 5} {
  set flop [find_inst "u_regs.rdata_q\[$bit\]\$_SDFFE_PP0P_"]
  dict set read_data $bit [list $flop [pin_net $flop D]]
}

# Set condition of pilot_miss
# tracking excludes tracking_start, which needs tracking low, so the close
# mark that reaches stage 10 with tracking high is taken at this edge
set zero_terms {}
foreach {name bits} [list early $early late $late] {
  for { set nibble 0 } { $nibble < 4 } { incr nibble } {
    set pins {}
    foreach pin {A B C D} net [lrange $bits [expr { 4 * $nibble }] [expr { 4 * $nibble + 3 }]] {
      lappend pins $pin $net
    }
    lappend zero_terms [gate eco_${name}_zero_$nibble nor4_1 Y $pins]
  }
}
set early_any [gate eco_early_any nand4_1 Y [list A [lindex $zero_terms 0] B [lindex $zero_terms 1] C [lindex $zero_terms 2] D [lindex $zero_terms 3]]]
set late_any [gate eco_late_any nand4_1 Y [list A [lindex $zero_terms 4] B [lindex $zero_terms 5] C [lindex $zero_terms 6] D [lindex $zero_terms 7]]]
set sums_zero [gate eco_sums_zero nor2_1 Y [list A $early_any B $late_any]]
set length_low [gate eco_pilot_len_low nor4_1 Y [list A [lindex $pilot_len 0] B [lindex $pilot_len 1] C [lindex $pilot_len 2] D [lindex $pilot_len 3]]]
set length_high [gate eco_pilot_len_high nor3_1 Y [list A [lindex $pilot_len 4] B [lindex $pilot_len 5] C [lindex $pilot_len 6]]]
set length_set [gate eco_pilot_len_set nand2_1 Y [list A $length_low B $length_high]]
set miss_now [gate eco_miss_now and4_1 X [list A $close_mark B $tracking C $length_set D $sums_zero]]

# Registers of pilot_miss, with the reset of the pilot's registers
set reset_core_n [pin_net [find_inst {u_pilot.close_mark$_DFF_PP0_}] RESET_B]
set reset_cfg_n [pin_net [find_inst {u_regs.overrun_clear[0]$_DFF_PP0_}] RESET_B]
set miss_flop [make_cell {u_pilot.pilot_miss$_DFFE_PP0P_} sdfrtp_1]
set seen_flop [make_cell {u_pilot.pilot_miss_clear_seen$_DFF_PP0_} sdfrtp_1]
set clear_flop [make_cell {u_regs.pilot_miss_clear$_DFF_PP0_} sdfrtp_1]
set pilot_miss [make_net u_pilot.pilot_miss]
set clear_seen [make_net u_pilot.pilot_miss_clear_seen]
set miss_clear [make_net u_regs.pilot_miss_clear]
hook $miss_flop Q $pilot_miss
hook $seen_flop Q $clear_seen
hook $clear_flop Q $miss_clear
hook $miss_flop RESET_B $reset_core_n
hook $seen_flop RESET_B $reset_core_n
hook $clear_flop RESET_B $reset_cfg_n

# Clear request: the STATUS write with data bit 5
set clear_next [gate eco_miss_clear_next nor2b_1 Y [list A $status_write_n B_N $write_data_5]]
hook $clear_flop D $clear_next

# Keep the flag unless a clear request starts; a set at that edge wins
hook $seen_flop D $miss_clear
set keep [gate eco_miss_keep nand2b_1 Y [list A_N $clear_seen B $miss_clear]]
set miss_next [gate eco_miss_next a21o_1 X [list A1 $pilot_miss A2 $keep B1 $miss_now]]
hook $miss_flop D $miss_next

# Register read select
# The read data takes the register word when the read is answered from the
# register file and no memory or count answer arrives at the same edge. A
# grant needs an idle port, so it never meets that answer.
set address_high [gate eco_address_high nor4_1 Y [list A [lindex $address 13] B [lindex $address 12] C [lindex $address 11] D [lindex $address 10]]]
set address_middle [gate eco_address_middle nor4_1 Y [list A [lindex $address 9] B [lindex $address 8] C [lindex $address 7] D [lindex $address 6]]]
set address_low [gate eco_address_low nor4_1 Y [list A [lindex $address 5] B [lindex $address 4] C [lindex $address 2] D [lindex $address 1]]]
set address_page [gate eco_address_page and4b_1 X [list A_N [lindex $address 0] B $address_high C $address_middle D $address_low]]
set memory_answer_n [gate eco_memory_answer nand3_1 Y [list A $memory_owner B $memory_request C $memory_done]]
set count_answer_n [gate eco_count_answer nand3_1 Y [list A $count_owner B $count_request C $count_done]]
set register_answer [gate eco_register_answer and4_1 X [list A $read_register B $domain_running C $memory_answer_n D $count_answer_n]]
set register_word [gate eco_register_word and3b_1 X [list A_N $read_error B $axi_reset_n C $register_answer]]

# STATUS bit 5 reads pilot_miss
lassign [dict get $read_data 5] flop old_next
set next [gate eco_rdata_5 a41o_1 X [list A1 $register_word A2 $address_page A3 [lindex $address 3] A4 $pilot_miss B1 $old_next]]
hook $flop D $next

# ID reads 0x74726B02: bit 0 clears and bit 1 sets
set id_word [gate eco_id_word and3b_1 X [list A_N [lindex $address 3] B $register_word C $address_page]]
lassign [dict get $read_data 1] flop old_next
hook $flop D [gate eco_rdata_1 or2_1 X [list A $old_next B $id_word]]
lassign [dict get $read_data 0] flop old_next
hook $flop D [gate eco_rdata_0 and2b_1 X [list A_N $id_word B $old_next]]

puts "eco: [llength $new_cells] cells added"

# Scan
# Each new register joins the chain of its nearest neighbour of the same
# clock, between that neighbour and its direct successor, and takes the
# neighbour's clock and scan enable
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_successor { flop } {
  set found {}
  foreach iterm [[pin_net $flop Q] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
      lappend found $iterm
    }
  }
  return $found
}

# Placement targets: the middle of the released cells that each new cell
# connects to, or of its new neighbours
proc anchors { inst skip } {
  global new_cells
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch -exact $skip [[$iterm getMTerm] getName]] >= 0 } {
      continue
    }
    if { [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if { $cell != $inst && [lsearch -exact $new_cells $cell] < 0 } {
        lappend points [center $cell]
      }
    }
  }
  return $points
}

proc mean_point { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

set targets [dict create]
foreach inst $new_cells {
  set points [anchors $inst {CLK RESET_B SCE SCD}]
  if { [llength $points] > 0 } {
    dict set targets [$inst getName] [mean_point $points]
  }
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  foreach inst $new_cells {
    if { [dict exists $targets [$inst getName]] } {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if { $name != [$inst getName] && [dict exists $targets $name] } {
          lappend points [dict get $targets $name]
        }
      }
    }
    if { [llength $points] > 0 } {
      dict set targets [$inst getName] [mean_point $points]
    }
  }
}

# Stitch the three registers
set stitched {}
proc stitch { flops module } {
  global block targets stitched touched_nets
  set target [dict get $targets [[lindex $flops 0] getName]]
  set best {}
  foreach inst [$block getInsts] {
    if { [string first $module [$inst getName]] != 0 || ![regexp {__sd?e?df} [[$inst getMaster] getName]] } {
      continue
    }
    if { [lsearch -exact $flops $inst] >= 0 || [$inst findITerm SCD] == "NULL" } {
      continue
    }
    set successors [scan_successor $inst]
    if { [llength $successors] != 1 } {
      continue
    }
    lassign [center $inst] x y
    set distance [expr { abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) }]
    if { $best == {} || $distance < [lindex $best 1] } {
      set best [list $inst $distance [lindex $successors 0]]
    }
  }
  if { $best == {} } {
    error "eco: no scan neighbour in $module"
  }
  lassign $best neighbour distance successor
  set previous [pin_net $neighbour Q]
  foreach flop $flops {
    hook $flop CLK [pin_net $neighbour CLK]
    hook $flop SCE [pin_net $neighbour SCE]
    hook $flop SCD $previous
    set previous [pin_net $flop Q]
  }
  set after [$successor getInst]
  $successor disconnect
  $successor connect $previous
  lappend touched_nets $previous [pin_net $neighbour Q]
  puts "eco: scan [join [lmap flop $flops { $flop getName }] ", "] between [$neighbour getName] and [$after getName]"
  lappend stitched [list $neighbour $after $flops]
}

# The flag's registers and keep logic join the set condition, from which
# only the flag's one net runs to the register file
foreach inst [list $miss_flop $seen_flop [$block findInst eco_miss_keep] [$block findInst eco_miss_next]] {
  dict set targets [$inst getName] [dict get $targets eco_miss_now]
}

dict for {name target} $targets {
  lassign $target x y
  set inst [$block findInst $name]
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  puts [format "eco: %s %s target (%.1f, %.1f) um" $name [[$inst getMaster] getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
foreach inst $new_cells {
  if { ![dict exists $targets [$inst getName]] } {
    error "eco: no placement target for [$inst getName]"
  }
}
stitch [list $miss_flop $seen_flop] u_pilot.
stitch [list $clear_flop] u_regs.

# Legalize the new cells alone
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

place_new
check_placement -verbose
foreach inst $new_cells {
  lassign [center $inst] x y
  lassign [dict get $targets [$inst getName]] tx ty
  puts [format "eco: placed %s at (%.1f, %.1f) um, %.1f um from its target" [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { double(abs($x - $tx) + abs($y - $ty)) / $dbu }]]
}

# Route
# Only nets whose pins changed lose their wires. The routing layers are
# set again, since the database does not keep them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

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

route_changes first

# Repair setup, hold and slew of the new logic on its routed wires
# The released cells are held, so repair can only add buffers on the new
# and changed nets. A start cell that repair wants to size shows as an
# unrepaired path here, never as a change.
foreach inst $start_insts {
  $inst setDoNotTouch true
}

# Endpoints that the ECO made or changed
set new_endpoints {}
foreach inst $new_cells {
  if { [regexp {__sdf} [[$inst getMaster] getName]] } {
    lappend new_endpoints "[$inst getName]/D" "[$inst getName]/SCD"
  }
}
foreach bit {0 1 5} {
  lappend new_endpoints "u_regs.rdata_q\[$bit\]\$_SDFFE_PP0P_/D"
}
foreach link $stitched {
  lappend new_endpoints "[[lindex $link 1] getName]/SCD"
}

proc endpoint_hold { name } {
  set slack [get_property [get_pins $name] slack_min]
  if { ![string is double -strict $slack] } {
    return 1e9
  }
  return $slack
}

# Pad the hold of the new endpoints with a delay cell where the margin is
# short. The timer's own hold repair would also pad released endpoints
# that pass narrowly, which the ECO must not touch.
proc pad_hold { round } {
  global new_endpoints library
  set padded 0
  foreach name $new_endpoints {
    set slack [endpoint_hold $name]
    if { $slack < $::env(ECO_HOLD_MARGIN) } {
      puts [format "eco: hold at %s is %.3f ns, padded" $name $slack]
      incr padded
      insert_buffer -load_pins [get_pins $name] -buffer_cell ${library}dlygate4sd3_1 \
        -buffer_name eco_hold_${round}_$padded -net_name eco_hold_${round}_${padded}_out
    }
  }
  return $padded
}

# Take in the cells that repair added
proc adopt_new_cells { } {
  global block released new_cells touched_nets
  set known {}
  foreach inst $new_cells {
    dict set known [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists released($name)] && ![dict exists $known $name] } {
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
          lappend touched_nets [$iterm getNet]
        }
      }
    }
  }
}

# Repair, legalize and route until a round adds nothing
proc repair_rounds { mode first } {
  global block new_endpoints
  set round $first
  while { 1 } {
    extract_routed eco_${mode}_$round
    report_slack "$mode timing after round $round"
    foreach name $new_endpoints {
      puts [format "eco: %s hold at %s %.3f ns" $mode $name [endpoint_hold $name]]
    }
    set before [llength [$block getInsts]]
    global_route -start_incremental
    if { $mode == "func" } {
      repair_design -verbose
      if { [sta::worst_slack_cmd max] < 0 } {
        repair_timing -setup -verbose
      }
    }
    pad_hold ${mode}_$round
    set added [expr { [llength [$block getInsts]] - $before }]
    puts "eco: $mode round $round added $added cells"
    if { $added == 0 } {
      global_route -end_incremental
      break
    }
    incr round
    if { $round > $first + 2 } {
      error "eco: $mode repair still adds cells after three rounds"
    }
    adopt_new_cells
    place_new
    route_changes ${mode}_$round
  }
  if { [sta::worst_slack_cmd min] < 0 || [sta::worst_slack_cmd max] < 0 } {
    error "eco: the layout fails setup or hold in $mode mode after repair"
  }
}

repair_rounds func 1

# Shift-mode hold on the routed wires, as the released layout was checked
# The first mode that is named takes the place of the functional
# constraints, so the shift mode is timed alone.
set_mode shift
read_sdc $::env(ECO_SHIFT_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
repair_rounds shift 1

foreach inst $start_insts {
  $inst setDoNotTouch false
}

# Fill and power
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Chains as they stand now, from each scan_in to its scan_out
# A chain link may pass through buffers and inverter pairs that also feed
# logic, so each step searches the tree behind a net for the one scan input
# that it reaches.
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
      set net [pin_net $inst Q]
    } else {
      incr flops
      set net [pin_net $inst Q]
    }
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

report_slack "timing after the ECO"
puts "eco: [llength $new_cells] cells added, [llength [$block getInsts]] instances with fill"
write_db $::env(ECO_OUT)
puts "eco: database written"
