# Release 1.2 spare cells

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ECO_LIB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster mixes
set mixes {
  control {inv_2 12 nand2_1 10 nor2_1 14 a21oi_1 2 o21ai_1 2 a22oi_1 1 o22ai_1 1
           mux2_1 4 buf_2 2 buf_8 1 dlygate4sd3_1 2 sdfrtp_1 8 sdfstp_1 2}
  datapath {inv_2 6 nand2_1 6 nor2_1 6 a21oi_1 2 o21ai_1 2 a22oi_1 1 o22ai_1 1
            mux2_1 4 buf_2 2 buf_8 1 dlygate4sd3_1 2 sdfrtp_1 4}
}
set reach_um 40.0

# Clusters from the plan's table
set clusters {}
set file [open $::env(ECO_SPARES)]
gets $file header
if { $header != "cluster,mix,x_um,y_um,clock,serves" } {
  error "eco: unexpected header in $::env(ECO_SPARES): $header"
}
while { [gets $file line] >= 0 } {
  lassign [split $line ,] name mix x y
  if { ![dict exists $mixes $mix] || ![string is double -strict $x] || ![string is double -strict $y] } {
    error "eco: bad cluster line: $line"
  }
  lappend clusters [list $name $mix [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
}
close $file
puts "eco: [llength $clusters] clusters"

# Timing of release 1.1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
define_process_corner -ext_model_index 0 X
extract_routed spares_before
report_slack "timing before the spares"

# Clear the fill and open incremental routing
remove_fillers
global_route -start_incremental
set start_insts [$block getInsts]
puts "eco: [llength $start_insts] instances in release 1.1 without fill"

# Spares, their tie cells and tie nets
# Every input of a spare sits on the cluster's LO net, so a register is held
# in reset and each output has a known level. Outputs stay open.
set spares {}
set members_of {}
set tie_nets {}
foreach cluster $clusters {
  lassign $cluster name mix x y
  set tie [make_cell spare_${name}_tie conb_1]
  set low [make_net spare_${name}_lo]
  hook $tie LO $low
  lappend tie_nets $low
  set members [list $tie]
  dict for {master count} [dict get $mixes $mix] {
    for { set index 0 } { $index < $count } { incr index } {
      set inst [make_cell spare_${name}_${master}_$index $master]
      foreach pin [input_pins $inst] {
        hook $inst $pin $low
      }
      lappend members $inst
    }
  }

  dict set members_of $name $members
  puts "eco: cluster $name ([llength $members] cells, $mix) at ([expr { $x / $dbu }], [expr { $y / $dbu }]) um"
}
puts "eco: [llength $new_cells] spare cells added"

# Free sites round the targets
# Each row near a target keeps the spans taken by placed cells, macros and
# taps included. The window reaches a little beyond the cluster's reach.
set window [expr { round(($reach_um + 15.0) * $dbu) }]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_offset [expr { [[$first_row getBBox] yMin] % $row_height }]
proc row_of { y } {
  global row_height row_offset
  return [expr { $y - ($y - $row_offset) % $row_height }]
}
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach cluster $clusters {
    lassign $cluster name mix x y
    if { abs([$box yMin] - $y) <= $window && [$box xMax] > $x - $window && [$box xMin] < $x + $window } {
      dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
      break
    }
  }
}
set taken {}
foreach inst $start_insts {
  set box [$inst getBBox]
  foreach cluster $clusters {
    lassign $cluster name mix x y
    if { [$box yMax] > $y - $window && [$box yMin] < $y + $window && [$box xMax] > $x - $window && [$box xMin] < $x + $window } {
      for { set row_y [row_of [$box yMin]] } { $row_y < [$box yMax] } { incr row_y $row_height } {
        dict lappend taken $row_y [list [$box xMin] [$box xMax]]
      }
      break
    }
  }
}

# Free gaps of a row between two x limits
proc row_gaps { row_y low high } {
  global row_spans taken
  set gaps {}
  if { ![dict exists $row_spans $row_y] } {
    return $gaps
  }
  set used [lsort -integer -index 0 [expr { [dict exists $taken $row_y] ? [dict get $taken $row_y] : {} }]]
  foreach span [dict get $row_spans $row_y] {
    lassign $span row_low row_high
    set cursor [expr { max($row_low, $low) }]
    set limit [expr { min($row_high, $high) }]
    foreach piece $used {
      lassign $piece piece_low piece_high
      if { $piece_high <= $cursor || $piece_low >= $limit } {
        continue
      }
      if { $piece_low > $cursor } {
        lappend gaps [list $cursor $piece_low $row_low [lindex $span 2]]
      }
      set cursor [expr { max($cursor, $piece_high) }]
    }
    if { $cursor < $limit } {
      lappend gaps [list $cursor $limit $row_low [lindex $span 2]]
    }
  }
  return $gaps
}

# Place each spare on the free sites nearest its target
# The widest cells go first. A cell sits flush with a neighbour or leaves two
# sites or more, because the legalizer refuses a one-site gap; the tie cell
# keeps one free site on each side (npc.2).
proc place_spare { inst x y } {
  global row_height site_width window taken library
  set width [[$inst getMaster] getWidth]
  set pad [expr { [[$inst getMaster] getName] == "${library}conb_1" ? $site_width : 0 }]
  set best {}
  for { set row_y [row_of [expr { $y - $window }]] } { $row_y <= $y + $window } { incr row_y $row_height } {
    foreach gap [row_gaps $row_y [expr { $x - $window }] [expr { $x + $window }]] {
      lassign $gap low high origin orient
      set low [expr { $origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width + $pad }]
      set high [expr { $origin + (($high - $origin) / $site_width) * $site_width - $pad }]
      if { $high - $low < $width } {
        continue
      }
      set want [expr { $origin + (($x - $width / 2 - $origin) / $site_width) * $site_width }]
      set left [expr { min(max($want, $low), $high - $width) }]
      if { $left - $low == $site_width } {
        set left $low
      }
      if { $high - $left - $width == $site_width } {
        set left [expr { $high - $width }]
        if { $left - $low == $site_width } {
          continue
        }
      }
      set distance [expr { hypot($left + $width / 2 - $x, $row_y + $row_height / 2 - $y) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $left $row_y $orient]
      }
    }
  }
  if { $best == {} } {
    error "eco: no free sites for [$inst getName]"
  }
  lassign $best distance left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  dict lappend taken $row_y [list [expr { $left - $pad }] [expr { $left + $width + $pad }]]
}

foreach cluster $clusters {
  lassign $cluster name mix x y
  set members [lsort -decreasing -command { apply { { a b } {
    expr { [[$a getMaster] getWidth] - [[$b getMaster] getWidth] } } } } [dict get $members_of $name]]
  foreach inst $members {
    place_spare $inst $x $y
    dict set spares [$inst getName] [list $name $x $y]
  }
}

# Legalize, with every start cell locked
# The spares already stand on free sites, so the legalizer should move none.
set_placement_padding -masters ${library}conb_1 -left 1 -right 1
set placed {}
foreach inst $new_cells {
  dict set placed [$inst getName] [$inst getLocation]
}
place_new

# Check the sites without the tie cells' padding. The router's antenna
# diodes can abut a tie cell of the routed layout, which this stage must not
# move, and the spares were legalized with the padding above.
set_placement_padding -masters ${library}conb_1 -left 0 -right 0
check_placement -verbose
set_placement_padding -masters ${library}conb_1 -left 1 -right 1
set moved 0
foreach inst $new_cells {
  if { [$inst getLocation] != [dict get $placed [$inst getName]] } {
    incr moved
  }
}
puts "eco: the legalizer moved $moved spares"

set farthest 0.0
foreach inst $new_cells {
  lassign [dict get $spares [$inst getName]] name x y
  lassign [center $inst] cx cy
  set distance [expr { hypot($cx - $x, $cy - $y) / $dbu }]
  set farthest [expr { max($farthest, $distance) }]
  if { $distance > $reach_um } {
    error [format "eco: %s lies %.1f um from the target of cluster %s" [$inst getName] $distance $name]
  }
}
puts [format "eco: every spare within %.1f um of its cluster's target" $farthest]

# Hold the spares and their tie nets against later repair
foreach inst $new_cells {
  $inst setDoNotTouch true
}
foreach net $tie_nets {
  $net setDoNotTouch true
}

# Route the tie nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_changes spares

# Fill and power
filler_placement $::env(FILL_CELLS)
global_connect
set_placement_padding -masters ${library}conb_1 -left 0 -right 0
check_placement -verbose

# Chains and timing as they stand
trace_chains
extract_routed spares_after
report_slack "timing after the spares"

puts "eco: [llength $new_cells] cells added, [llength [$block getInsts]] instances with fill"
write_db $::env(ECO_OUT)
puts "eco: database written"
