# Floorplan hook

# Block the PLL keep-out and the macro channels
source $::env(FLOORPLAN_DIR)/blockages.tcl

# Take the rows out of the keep-out, so that no tap lands in it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout { expr { round($value * $dbu) } }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0 } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set spacing [$row getSpacing]
  set orient [$row getOrient]
  lassign [$row getOrigin] x y
  set sites [expr { ($keepout_x0 - $x) / $spacing }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
  incr trimmed
}
puts "Keep-out: $trimmed rows trimmed"

# Swap flops for scan flops
source $::env(FLOW_SCRIPTS)/scan_replace.tcl
