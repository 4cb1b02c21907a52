# Pin placement of a drop-in

# Give every signal pin its released shape and fix it, so that pin placement
# leaves it where the chip expects it
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set file [open $::env(PIN_SHAPES)]
set fixed {}
while { [gets $file line] >= 0 } {
  if { [string match "#*" $line] || [string match "pin,*" $line] } {
    continue
  }
  lassign [split $line ,] name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if { $bterm == "NULL" || $layer == "NULL" } {
    error "pins: no port $name or no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  lappend fixed $name
}
close $file

# Check that no signal port is left to the placer
set loose {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $fixed [$bterm getName]] < 0 } {
    lappend loose [$bterm getName]
  }
}
if { $loose != {} } {
  error "pins: [llength $loose] ports have no shape in $::env(PIN_SHAPES): [lrange $loose 0 4]"
}
puts "pins: [llength $fixed] signal pins fixed at their shapes in $::env(PIN_SHAPES)"
