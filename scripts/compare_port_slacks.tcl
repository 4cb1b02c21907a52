# Worst slack at every port

source [file join [file dirname [info script]] handoff_sdc_design.tcl]

set tag $::env(HANDOFF_TAG)
set output $::env(HANDOFF_SLACKS)

foreach file $::env(HANDOFF_SDC) {
  read_sdc $file
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# Read the parasitics again
# A load that the SDC sets after the first read is timed only once the SPEF
# is read again.
read_spef $::env(HANDOFF_SPEF)

# Write the constraints as the timer holds them
write_sdc -no_timestamp [file rootname $output]_as_read.sdc

# Write one row a port
set rows {}
foreach port [get_ports *] {
  lappend rows [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
set channel [open $output.part w]
puts $channel "port,direction,setup_ns,hold_ns"
foreach row [lsort -index 0 $rows] {
  puts $channel [join $row ,]
}
close $channel
file rename -force $output.part $output
puts "compare_port_slacks: $tag: [llength $rows] ports written to $output"
