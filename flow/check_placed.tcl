# Placed design gates

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr { round(0.005 * $dbu) }]
set failures {}

# Constraints reach every endpoint
# check_setup also lists output ports that carry a forwarded clock, and pins
# that only a set_max_delay bounds. Those are kept out, as sign-off does.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
tee -variable report -quiet { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $report "\n"] {
  if { ![regexp {^  (\S+)$} $line -> endpoint] || [lsearch -exact $clock_ports $endpoint] >= 0 } {
    continue
  }
  set pins [expr { [string first / $endpoint] >= 0 ? [get_pins -quiet $endpoint] : [get_ports -quiet $endpoint] }]
  if { $pins == {} || [llength [find_timing_paths -to $pins]] == 0 } {
    lappend unconstrained $endpoint
  }
}
if { $unconstrained != {} } {
  puts "unconstrained endpoints: [lrange $unconstrained 0 9]"
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# Macros are fixed, inside the die, on the grid and apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "check_placed: [llength $macros] macros looked at"

# Every supply pin is on a supply net, and each net is in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $open < 10 } {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open
    }
  }
}
if { $open } {
  lappend failures "$open supply pins are open"
}
# Before detailed placement the cells do not sit on the rails yet, so only
# the grid itself is checked then
set grid_args [expr { [env_var_equals CHECK_LEGAL 1] ? {} : {-floorplanning} }]
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net {*}$grid_args } message] } {
    puts $message
    lappend failures "supply net $net is not in one piece"
  }
}

# Report timing on estimated wires
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

foreach failure $failures {
  puts "check_placed: FAIL $failure"
}
if { $failures == {} } {
  puts "check_placed: PASS"
}
