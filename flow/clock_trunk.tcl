# Clock trunk

source $::env(FLOORPLAN_DIR)/trunk.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Fix a cell on the free site nearest a point, in a row that holds it
proc place_fixed { inst x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  set reach [expr { 200 * $dbu }]
  set taken {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if { [$other isPlaced] && $other != $inst
         && [$box xMax] > $x - $reach && [$box xMin] < $x + $reach
         && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach } {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set row_y [$box yMin]
    if { abs($row_y - $y) > 20 * $dbu } {
      continue
    }
    for { set step 0 } { $step < 400 } { incr step } {
      foreach sign {1 -1} {
        set cell_x [expr { [$box xMin] + (($x - [$box xMin]) / $site + $sign * $step) * $site }]
        if { $cell_x < [$box xMin] || $cell_x + $width > [$box xMax] } {
          continue
        }
        set free 1
        foreach other $taken {
          lassign $other x0 y0 x1 y1
          if { $x0 < $cell_x + $width && $x1 > $cell_x && $y0 < [$box yMax] && $y1 > $row_y } {
            set free 0
            break
          }
        }
        if { $free } {
          set cost [expr { abs($cell_x - $x) + abs($row_y - $y) }]
          if { $best == {} || $cost < [lindex $best 0] } {
            set best [list $cost $cell_x $row_y [$row getOrient]]
          }
          break
        }
      }
      if { $best != {} && [lindex $best 0] < $step * $site } {
        break
      }
    }
  }
  if { $best == {} } {
    error "no free site for [$inst getName] near [expr { $x / $dbu }] [expr { $y / $dbu }]"
  }
  lassign $best cost cell_x row_y orient
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus LOCKED
}

# Find the mux's output
proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Swap the root mux for the floorplan's cell
# The inverting mux has other pin names, so it takes the old cell's place
# and nets.
set mux_name u_clocks.u_root_mux.u_cell
set mux [$block findInst $mux_name]
if { $mux == "NULL" } {
  error "root clock mux $mux_name not found"
}
$mux setDoNotTouch 0
if { [[$mux getMaster] getName] != $clock_mux_cell } {
  set inputs {}
  foreach pin {A0 A1 S} {
    dict set inputs $pin [[$mux findITerm $pin] getNet]
  }
  set output_net [[output_of $mux] getNet]
  odb::dbInst_destroy $mux
  set mux [odb::dbInst_create $block [$db findMaster $clock_mux_cell] $mux_name]
  dict for {pin net} $inputs {
    [$mux findITerm $pin] connect $net
  }
  [output_of $mux] connect $output_net
  puts "Clock trunk: root mux is now $clock_mux_cell"
}

# Put the root mux at the clock pin
place_fixed $mux {*}$clock_mux_site

# Chain the trunk inverters from the mux to the distribution net
set output [output_of $mux]
set distribution [$output getNet]
$output disconnect
set buffer_master [$db findMaster $clock_trunk_buffer]
set trunk_nets {}
set trunk_cells [list $mux]
set index 0
foreach site $clock_trunk_sites {
  set net [odb::dbNet_create $block clk_trunk_$index]
  $net setSigType CLOCK
  $output connect $net
  lappend trunk_nets clk_trunk_$index
  set buffer [odb::dbInst_create $block $buffer_master clk_trunk_buffer_$index]
  [$buffer findITerm A] connect $net
  place_fixed $buffer {*}$site
  lappend trunk_cells $buffer
  set output [$buffer findITerm Y]
  incr index
}
$output connect $distribution
$distribution rename clk_distribution
puts "Clock trunk: [llength $clock_trunk_sites] inverters from [$mux getName] to net clk_distribution"

# Buffer scan_clk from its pin to the mux along the floorplan's route
set scan_input [$mux findITerm A1]
set scan_net [$scan_input getNet]
if { [$scan_net getName] != "scan_clk" } {
  error "the root mux's A1 is on [$scan_net getName], not scan_clk"
}
$scan_input disconnect
set scan_master [$db findMaster $scan_clock_buffer]
set index 0
foreach site $scan_clock_sites {
  set buffer [odb::dbInst_create $block $scan_master scan_clk_buffer_$index]
  [$buffer findITerm A] connect $scan_net
  place_fixed $buffer {*}$site
  lappend trunk_cells $buffer
  set scan_net [odb::dbNet_create $block scan_clk_$index]
  $scan_net setSigType CLOCK
  [$buffer findITerm X] connect $scan_net
  lappend trunk_nets scan_clk_$index
  incr index
}
$scan_input connect $scan_net
puts "Scan clock: [llength $scan_clock_sites] buffers from the scan_clk pin to [$mux getName]"

# Keep repair off the trunk cells
foreach cell $trunk_cells {
  $cell setDoNotTouch 1
}

# Route the trunks at double width and spacing
create_ndr -name clock_trunk -width {li1:met2 *1 met3:met4 *2 met5 *1} -spacing {li1:met2 *1 met3:met4 *2 met5 *1}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
