# Clock insertion delay and skew at one corner

set corner $::env(CLOCKS_CORNER)
set mode $::env(CLOCKS_MODE)
set skew_limit 0.6
set crossing_limit 0.5

# Limits of each mode
# Shift mode has one clock, whose insertion delay has no limit.
if { $mode == "func" } {
  set insertion_limits [dict create clk_core 3.0 clk_cfg 3.5 clk_sym 3.5]
  set crossings {{clk_core clk_cfg} {clk_cfg clk_core} {clk_core clk_sym} {clk_sym clk_core}}
} elseif { $mode == "shift" } {
  set insertion_limits [dict create scan_clk {}]
  set crossings {}
} else {
  puts "check_clocks: $tag: FAIL, unknown mode $mode"
  exit 1
}
set tag "$corner $mode"

# Load the layout with this corner's Liberty alone
foreach lef $::env(CLOCKS_LEFS) {
  read_lef $lef
}
foreach liberty $::env(CLOCKS_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CLOCKS_DEF)
read_sdc $::env(CLOCKS_SDC)

foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# Parasitics
if { $::env(CLOCKS_SPEF) != "" } {
  read_spef $::env(CLOCKS_SPEF)
  puts "check_clocks: $tag: parasitics from $::env(CLOCKS_SPEF)"
} else {
  source $::env(CLOCKS_RC)
  estimate_parasitics -placement
  puts "check_clocks: $tag: parasitics estimated from placement"
}
sta::find_timing

# Arrival of each clock's rising edge at a pin, in ns from that edge at its
# source, and the transition that it makes at the pin
proc rising_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if { $path == "NULL" } {
      continue
    }
    # Read the clock and its source edge from the path's tag, which OpenSTA
    # prints as index, scene, transition and min or max, clock and edge
    if { ![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> clock edge] } {
      error "cannot read the clock of [get_full_name $pin] from '[$path tag]'"
    }
    if { $edge == "^" } {
      set rise_time [lindex [[get_clocks $clock] waveform] 0]
      return [list $clock [expr { ([$path arrival] - $rise_time) * 1e9 }] $transition]
    }
  }
  return {}
}

# Instance part of a pin name
proc instance_of { pin_name } {
  return [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
}

# Collect the sinks by domain
proc collect_sinks {} {
  set sinks [dict create]
  set clock_pins [dict create]
  set unclocked {}
  set inverted {}
  foreach pin [all_registers -clock_pins] {
    set arrival [rising_arrival $pin]
    if { $arrival == {} } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lassign $arrival clock latency transition
    set name [get_full_name $pin]
    if { $transition == "fall" } {
      lappend inverted $name
    }
    dict set sinks $clock $name $latency
    set instance [instance_of $name]
    set pins [expr { [dict exists $clock_pins $clock $instance] ? [dict get $clock_pins $clock $instance] : {} }]
    dict set clock_pins $clock $instance [linsert $pins end $name]
  }
  return [list $sinks $clock_pins $unclocked $inverted]
}

# Insertion delay and skew within each domain
proc report_domains { sinks reading } {
  global insertion_limits skew_limit corner tag
  set misses 0
  puts "check_clocks: $tag: insertion delay $reading"
  puts [format "%-9s %6s %8s %8s %8s %8s  %s" domain sinks min mean max skew result]
  dict for {domain limit} $insertion_limits {
    if { ![dict exists $sinks $domain] } {
      puts "check_clocks: $tag: MISS: no register is clocked by $domain"
      incr misses
      continue
    }
    set latencies [dict get $sinks $domain]
    set earliest {}
    set latest {}
    set total 0.0
    dict for {pin latency} $latencies {
      if { $earliest == {} || $latency < [lindex $earliest 1] } {
        set earliest [list $pin $latency]
      }
      if { $latest == {} || $latency > [lindex $latest 1] } {
        set latest [list $pin $latency]
      }
      set total [expr { $total + $latency }]
    }
    set skew [expr { [lindex $latest 1] - [lindex $earliest 1] }]
    set result pass
    if { $limit != {} && [lindex $latest 1] > $limit } {
      set result "MISS insertion > $limit"
      incr misses
    }
    if { $skew > $skew_limit } {
      set result [expr { $result == "pass" ? "MISS" : $result }]
      append result " skew > $skew_limit"
      incr misses
    }
    if { $limit == {} } {
      append result ", insertion has no limit"
    }
    puts [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f  %s" $domain [dict size $latencies] [lindex $earliest 1] \
            [expr { $total / [dict size $latencies] }] [lindex $latest 1] $skew $result]
    puts "          latest [lindex $latest 0], earliest [lindex $earliest 0]"
  }
  return $misses
}

set misses 0

# Slew along the shift clock's route, against the design's limit
if { $mode == "shift" } {
  set slew_limit 1.0
  set worst {}
  foreach net [get_nets -quiet scan_clk*] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if { $worst == {} || $slew > [lindex $worst 0] } {
        set worst [list $slew [get_full_name $pin]]
      }
    }
  }
  if { $worst == {} } {
    puts "check_clocks: $tag: MISS: no pin on the scan_clk route"
    incr misses
  } else {
    set result [expr { [lindex $worst 0] > $slew_limit ? "MISS slew > $slew_limit" : "pass" }]
    if { $result != "pass" } {
      incr misses
    }
    puts [format "check_clocks: %s: scan_clk route slew %.3f ns at %s, %s" $tag {*}$worst $result]
  }
}

# Arrival at the forwarded clock ports, at the output of each port's buffer
proc report_forwarded { reading } {
  global tag
  foreach port {cfg_clk_out sym_clk_out} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == output"]
    if { [llength $drivers] != 1 } {
      puts "check_clocks: $tag: MISS: no single driver of port $port"
      return 1
    }
    set arrival [rising_arrival [lindex $drivers 0]]
    if { $arrival == {} } {
      puts "check_clocks: $tag: MISS: no clock reaches port $port"
      return 1
    }
    lassign $arrival clock latency
    puts [format "check_clocks: %s: forwarded clock %s leaves at %.3f ns %s (%s at %s)" $tag $port $latency $reading \
      $clock [get_full_name [lindex $drivers 0]]]
  }
  return 0
}

# Read the tree with the constraints' late derate first
# That is the arrival that derated path timing sees at the latest register.
lassign [collect_sinks] derated_sinks
incr misses [report_domains $derated_sinks "with the late derate"]
if { $mode == "func" } {
  incr misses [report_forwarded "with the late derate"]
}

# Take the derates off for the tree itself at this corner
unset_timing_derate
sta::find_timing
lassign [collect_sinks] sinks clock_pins unclocked inverted

# Spare registers have their clock pin on their cluster's tie net by design
set idle_spares {}
set clocked_elsewhere {}
foreach name $unclocked {
  set net [get_full_name [get_nets -of_objects [get_pins $name]]]
  if { [string match spare_* $name] && [regexp {^spare_.+_lo$} $net] } {
    lappend idle_spares $name
  } else {
    lappend clocked_elsewhere $name
  }
}
set unclocked $clocked_elsewhere
if { [llength $idle_spares] > 0 } {
  puts "check_clocks: $tag: [llength $idle_spares] spare registers have their clock pin on a spare tie net"
}
incr misses [report_domains $sinks "without derates"]
if { $mode == "func" } {
  incr misses [report_forwarded "without derates"]
}

# Write every sink's insertion delay
set table [open $::env(CLOCKS_TABLE) w]
puts $table "domain pin insertion_ns"
dict for {domain latencies} $sinks {
  dict for {pin latency} $latencies {
    puts $table [format "%s %s %.4f" $domain $pin $latency]
  }
}
close $table
puts "check_clocks: $tag: insertion delay of each sink in $::env(CLOCKS_TABLE)"

if { [llength $unclocked] > 0 } {
  puts "check_clocks: $tag: MISS: [llength $unclocked] register clock pins have no clock, such as [lrange $unclocked 0 2]"
  incr misses
}
if { [llength $inverted] > 0 } {
  puts "check_clocks: $tag: MISS: [llength $inverted] register clock pins see their clock inverted, such as [lrange $inverted 0 2]"
  incr misses
}

foreach domain [dict keys $sinks] {
  if { ![dict exists $insertion_limits $domain] } {
    puts "check_clocks: $tag: note: [dict size [dict get $sinks $domain]] sinks of $domain, which has no limit"
  }
}

# Skew between the launch and capture registers of each path between domains
puts [format "%-21s %6s %8s %8s  %s" crossing pairs min max result]
foreach crossing $crossings {
  lassign $crossing launch capture
  set pairs 0
  set low {}
  set high {}
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
               -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set instance [instance_of [get_full_name $endpoint]]
    if { ![dict exists $clock_pins $capture $instance] } {
      continue
    }
    set starts [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled]
    foreach capture_name [dict get $clock_pins $capture $instance] {
      set capture_latency [dict get $sinks $capture $capture_name]
      foreach start $starts {
        set start_name [get_full_name $start]
        if { ![dict exists $sinks $launch $start_name] } {
          continue
        }
        set skew [expr { $capture_latency - [dict get $sinks $launch $start_name] }]
        incr pairs
        if { $low == {} || $skew < [lindex $low 0] } {
          set low [list $skew $start_name $capture_name]
        }
        if { $high == {} || $skew > [lindex $high 0] } {
          set high [list $skew $start_name $capture_name]
        }
      }
    }
  }
  if { $pairs == 0 } {
    puts [format "%-21s %6d %8s %8s  %s" "$launch > $capture" 0 - - "MISS no register pairs found"]
    incr misses
    continue
  }
  set result pass
  if { abs([lindex $low 0]) > $crossing_limit || abs([lindex $high 0]) > $crossing_limit } {
    set result "MISS skew beyond $crossing_limit"
    incr misses
  }
  puts [format "%-21s %6d %8.3f %8.3f  %s" "$launch > $capture" $pairs [lindex $low 0] [lindex $high 0] $result]
  set worst $high
  if { abs([lindex $low 0]) > abs([lindex $high 0]) } {
    set worst $low
  }
  puts "          worst [lindex $worst 1] to [lindex $worst 2]"
}

# Setup and hold slack of named endpoints at this corner and mode, for a
# change's record (CLOCKS_ENDPOINTS_FILE: one pin pattern a line, brackets
# escaped); a figure, not a pass item. A name that matches no pin, or a pin
# without a slack, is a miss.
if { [info exists ::env(CLOCKS_ENDPOINTS_FILE)] && $::env(CLOCKS_ENDPOINTS_FILE) != "" } {
  set file [open $::env(CLOCKS_ENDPOINTS_FILE)]
  set names {}
  foreach line [split [read $file] "\n"] {
    if { [string trim $line] != "" && ![string match "#*" $line] } {
      lappend names [string trim $line]
    }
  }
  close $file
  if { [llength $names] == 0 } {
    puts "check_clocks: $tag: MISS no endpoint in $::env(CLOCKS_ENDPOINTS_FILE)"
    incr misses
  }
  foreach name $names {
    set pins [get_pins -quiet $name]
    if { [llength $pins] != 1 } {
      puts "check_clocks: $tag: MISS endpoint $name matches [llength $pins] pins"
      incr misses
      continue
    }
    set setup [get_property $pins slack_max]
    set hold [get_property $pins slack_min]
    if { ![string is double -strict $setup] || ![string is double -strict $hold] } {
      puts "check_clocks: $tag: MISS endpoint $name has no slack (setup $setup, hold $hold)"
      incr misses
      continue
    }
    puts [format "check_clocks: %s: endpoint %s setup %.3f ns, hold %.3f ns" $tag $name $setup $hold]
  }
}

if { $misses > 0 } {
  puts "check_clocks: $tag: FAIL, $misses misses"
  exit 1
}
puts "check_clocks: $tag: PASS"
exit 0
