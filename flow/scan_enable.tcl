# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set fanout 24
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]

# Split loads in halves across their longer side until each part fits a buffer
proc split_loads { loads fanout } {
  if { [llength $loads] <= $fanout } {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 2 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_loads [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
            [split_loads [lrange $sorted $half end] $fanout]]
}

# Loads of a net with their places
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $loads
}

# Walk the buffers and inverters that placement may already have put on
# scan_en, and split every net of that tree that drives too many loads
set pending [list [[$block findBTerm scan_en] getNet]]
set nets 0
set added 0
set largest 0
while { $pending != {} } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  incr nets
  while { [llength [set loads [net_loads $net]]] > $fanout } {
    foreach group [split_loads $loads $fanout] {
      set leaf [odb::dbNet_create $block "scan_en_tree_$added"]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$added"]
      set x 0
      set y 0
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $leaf
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  set largest [expr { max($largest, [llength $loads]) }]
  foreach load $loads {
    set inst [[lindex $load 0] getInst]
    if { [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
}
puts "Scan enable tree: $nets nets, $added buffers added, at most $largest loads a net"
global_connect
