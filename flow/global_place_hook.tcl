# Global placement hook

# Buffer scan_en
source $::env(FLOW_SCRIPTS)/scan_enable.tcl

# Move cells that repair dropped into the keep-out to its nearer edge
set block [ord::get_db_block]
set moved 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$inst isFixed] || [$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax]
         || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax] } {
      continue
    }
    set west [expr { [$box xMax] - [$area xMin] }]
    set south [expr { [$box yMax] - [$area yMin] }]
    if { $west < $south } {
      $inst setLocation [expr { [$area xMin] - [$box dx] }] [$box yMin]
    } else {
      $inst setLocation [$box xMin] [expr { [$area yMin] - [$box dy] }]
    }
    incr moved
  }
}
puts "Keep-out: $moved cells moved out"
