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
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows_per_cluster 6
set spares {}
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

  # Start the cells in rows round the target, for legalization nearby
  set width 0
  foreach inst $members {
    incr width [expr { [[$inst getMaster] getWidth] + $site_width }]
  }
  set row_width [expr { $width / $rows_per_cluster }]
  set left [expr { $x - $row_width / 2 }]
  set row 0
  set cursor $left
  foreach inst $members {
    set cell_width [expr { [[$inst getMaster] getWidth] + $site_width }]
    if { $cursor + $cell_width > $left + $row_width && $row < $rows_per_cluster - 1 } {
      incr row
      set cursor $left
    }
    set row_y [expr { $y + ($row - $rows_per_cluster / 2) * $row_height }]
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
    dict set spares [$inst getName] [list $name $x $y]
  }
  puts "eco: cluster $name ([llength $members] cells, $mix) at ([expr { $x / $dbu }], [expr { $y / $dbu }]) um"
}
puts "eco: [llength $new_cells] spare cells added"

# Legalize the spares
# The tie cells keep a free site on each side, as in the flow (npc.2).
set_placement_padding -masters ${library}conb_1 -left 1 -right 1
place_new
check_placement -verbose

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
check_placement -verbose

# Chains and timing as they stand
trace_chains
extract_routed spares_after
report_slack "timing after the spares"

puts "eco: [llength $new_cells] cells added, [llength [$block getInsts]] instances with fill"
write_db $::env(ECO_OUT)
puts "eco: database written"
