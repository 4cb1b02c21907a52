# Layout picture with the spare clusters marked, cells and macros without wires

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Clusters from the plan's table
set file [open $::env(ECO_SPARES)]
gets $file
set clusters {}
while { [gets $file line] >= 0 } {
  lappend clusters [lindex [split $line ,] 0]
}
close $file

# Mark each cluster by a box round its spares
# The picture draws obstructions, so each box is one on met5, made in this
# session only and never written back.
set block [ord::get_db_block]
set margin [expr { 4 * [$block getDbUnitsPerMicron] }]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  foreach cluster $clusters {
    if { [string match "spare_${cluster}_*" $name] } {
      set box [$inst getBBox]
      if { [dict exists $boxes $cluster] } {
        lassign [dict get $boxes $cluster] x0 y0 x1 y1
        dict set boxes $cluster [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
          [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
      } else {
        dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if { [dict size $boxes] != [llength $clusters] } {
  error "spare_image: [dict size $boxes] of [llength $clusters] clusters have spares"
}
dict for {cluster box} $boxes {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer met5] [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]
}
puts "spare_image: [dict size $boxes] clusters marked"

# Spares that a metal-only change used, if a list is given, each marked by a
# box on met2, which the picture draws in another colour
if { [info exists ::env(ECO_USED_SPARES)] } {
  set file [open $::env(ECO_USED_SPARES)]
  set names [split [string trim [read $file]] "\n"]
  close $file
  set mark [expr { 12 * [$block getDbUnitsPerMicron] }]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst == "NULL" || ![string match spare_* $name] } {
      error "spare_image: $name is no spare of the layout"
    }
    set box [$inst getBBox]
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer met2] [expr { [$box xMin] - $mark }] \
      [expr { [$box yMin] - $mark }] [expr { [$box xMax] + $mark }] [expr { [$box yMax] + $mark }]
  }
  puts "spare_image: [llength $names] used spares marked"
}

set hidden {}
foreach kind {Nets/Signal Nets/Power Nets/Ground Nets/Clock Nets/Reset Nets/Scan Nets/Analog {Instances/Physical/Fill cell}} {
  lappend hidden -display_option [list $kind false]
}
save_image -resolution 2 {*}$hidden $::env(IMAGE_FILE)
