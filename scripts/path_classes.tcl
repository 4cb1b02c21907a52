# Endpoints near their limit, for the grade's plan

foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLASS_ODB)
read_spef $::env(CLASS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# Write each endpoint under the bound with its clocks and start
set bound $::env(CLASS_BOUND)
set out [open $::env(CLASS_OUT) w]
puts $out "slack\tlaunch\tcapture\tstart\tend\tcheck"
set delay [expr { [info exists ::env(CLASS_DELAY)] ? $::env(CLASS_DELAY) : "max" }]
set paths [find_timing_paths -path_delay $delay -group_path_count 200000 -endpoint_path_count 1 -slack_max $bound]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [$path pin]]
  set launch [get_property $path startpoint_clock]
  set capture [$path target_clk]
  set launch_name [expr { $launch in {NULL {}} ? "-" : [get_name $launch] }]
  set capture_name [expr { $capture in {NULL {}} ? "-" : [get_name $capture] }]
  set role [$path check_role]
  puts $out [format "%.4f\t%s\t%s\t%s\t%s\t%s" [sta::time_sta_ui [$path slack]] $launch_name $capture_name $start $end $role]
}
close $out
puts "path_classes: [llength $paths] endpoints under $bound ns written"
