# Hand-off views of the final layout

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Abstract
if { [info exists ::env(VIEWS_LEF)] } {
  # Find the keep-out, the hard placement blockage in the northeast corner
  set die [$block getDieArea]
  set keep_out {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { ![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
      set keep_out $box
    }
  }
  if { $keep_out eq {} } {
    puts "handoff_views: no keep-out blockage in the northeast corner"
    exit 1
  }

  # Block the keep-out on every routing layer
  # The obstructions exist only in this session. They keep the keep-out in
  # the abstract on a layer that the block itself leaves empty.
  set blocked {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      odb::dbObstruction_create $block $layer [$keep_out xMin] [$keep_out yMin] [$keep_out xMax] [$keep_out yMax]
      lappend blocked [$layer getName]
    }
  }
  puts "handoff_views: keep-out ([expr {[$keep_out xMin] / 1000.0}] [expr {[$keep_out yMin] / 1000.0}])\
    ([expr {[$keep_out xMax] / 1000.0}] [expr {[$keep_out yMax] / 1000.0}]) blocked on $blocked"

  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  puts "handoff_views: wrote $::env(VIEWS_LEF)"
}

# Timing model of one corner
if { [info exists ::env(VIEWS_LIBERTY_IN)] } {
  foreach file $::env(VIEWS_LIBERTY_IN) {
    read_liberty $file
  }

  # Read sign-off's parasitics of this corner
  puts "handoff_views: parasitics from $::env(VIEWS_SPEF)"
  read_spef $::env(VIEWS_SPEF)

  # Read the constraints with the tree built
  # The SPEF is read again after the SDC, because loads set after the
  # parasitics are not timed until the parasitics are read once more.
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  read_spef $::env(VIEWS_SPEF)

  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3

  write_timing_model -library_name $::env(VIEWS_LIBRARY_NAME) -cell_name gaggenau_trk $::env(VIEWS_LIBERTY)
  puts "handoff_views: wrote $::env(VIEWS_LIBERTY)"
}
