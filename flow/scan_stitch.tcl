# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set band_height [expr { 27.2 * $dbu }]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

# Follow a pin back through buffers and inverters to the cell that drives it
proc source_cell { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]] } {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}

# Name a flop's domain by its root mux, or by the register that enables its
# clock gate, so that gates which share an enable make one domain
proc clock_domain { iterm } {
  set cell [source_cell $iterm]
  if { $cell == "NULL" } {
    return unclocked
  }
  set master [[$cell getMaster] getName]
  if { [regexp {dlclkp} $master] } {
    set enable [source_cell [$cell findITerm GATE]]
    return "gate [expr { $enable == "NULL" ? [$cell getName] : [$enable getName] }]"
  }
  if { [regexp {__mux2} $master] } {
    return root
  }
  return "cell [$cell getName]"
}

# Output net of a cell pin, made if the pin is open
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a tie or buffer chain that drives nothing any more
proc remove_dangling { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
        return
      }
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# Order cells by bands of rows, up the west half and down the east half,
# so that a chain starts and ends near the south edge
proc serpentine { cells band_height } {
  if { [llength $cells] < 2 } {
    return $cells
  }
  set by_x [lsort -integer -index 1 $cells]
  set half [expr { [llength $by_x] / 2 }]
  set order {}
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] direction {up down} {
    set keyed {}
    foreach cell $part {
      lassign $cell inst x y
      set band [expr { int($y / $band_height) }]
      set along [expr { $band % 2 ? -$x : $x }]
      lappend keyed [list $band $along $cell]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 [expr { $direction == "up" ? "-increasing" : "-decreasing" }] $keyed]
    foreach item $keyed {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Sort the scan flops by domain
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if { ![regexp {__s(e)?df} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set clock [expr { [$inst findITerm CLK] != "NULL" ? "CLK" : "CLK_N" }]
  dict lappend domains [clock_domain [$inst findITerm $clock]] [list $inst $x $y]
  if { [regexp {sync[^.]*\.stage1\M} [$inst getName]] } {
    lappend first_stages $inst
  }
}
set total 0
dict for {domain cells} $domains {
  puts "Scan domain $domain: [llength $cells] flops"
  incr total [llength $cells]
}
if { $total == 0 } {
  error "no scan flops to stitch"
}

# Chains per domain, in turn to the domain with the longest chains
proc allocate { loads chain_count } {
  set chains [dict map {domain load} $loads { expr 1 }]
  for { set given [dict size $chains] } { $given < $chain_count } { incr given } {
    set busiest {}
    dict for {domain count} $chains {
      set length [expr { double([dict get $loads $domain]) / $count }]
      if { $busiest == {} || $length > [lindex $busiest 1] } {
        set busiest [list $domain $length]
      }
    }
    dict incr chains [lindex $busiest 0]
  }
  return $chains
}

# Keep each domain on chains of its own where that leaves the chains within a
# quarter of their mean length. Otherwise the fewest small domains go to the
# end of a chain of the largest one, behind a lockup latch.
set tolerance 0.25
set mean [expr { double($total) / $chain_count }]
set largest {}
dict for {domain cells} $domains {
  if { $largest == {} || [llength $cells] > [llength [dict get $domains $largest]] } {
    set largest $domain
  }
}
set others [lsearch -all -inline -not -exact [dict keys $domains] $largest]
set best {}
for { set mask 0 } { $mask < (1 << [llength $others]) } { incr mask } {
  set loads [dict create $largest [llength [dict get $domains $largest]]]
  set guests {}
  foreach domain $others bit [lsearch -all $others *] {
    if { $mask & (1 << $bit) } {
      lappend guests $domain
      dict incr loads $largest [llength [dict get $domains $domain]]
    } else {
      dict set loads $domain [llength [dict get $domains $domain]]
    }
  }
  if { [dict size $loads] > $chain_count } {
    continue
  }
  set chains [allocate $loads $chain_count]
  set spread 0.0
  dict for {domain count} $chains {
    set spread [expr { max($spread, abs([dict get $loads $domain] / double($count) - $mean) / $mean) }]
  }
  # Rank by fit, then by fewest guests, then by spread
  set score [list [expr { $spread > $tolerance }] [llength $guests] $spread]
  if { [lindex $score 0] } {
    set score [list 1 0 $spread]
  }
  set better [expr { $best == {} }]
  if { !$better } {
    foreach mine $score theirs [lindex $best 0] {
      if { $mine != $theirs } {
        set better [expr { $mine < $theirs }]
        break
      }
    }
  }
  if { $better } {
    set best [list $score $guests $loads $chains]
  }
}
lassign $best score guests loads chains_of
set hosts {}
dict for {domain load} $loads {
  lappend hosts [list $domain $load]
}
set hosts [lsort -integer -decreasing -index 1 $hosts]
puts "Scan chains per domain: $chains_of; guests: [expr { $guests == {} ? "none" : $guests }];\
 longest or shortest [format %.0f [expr { 100 * [lindex $score 2] }]]% from the mean"

# Cut each domain into strips of equal length and order each strip
set chains {}
foreach host $hosts {
  set domain [lindex $host 0]
  set count [dict get $chains_of $domain]
  set cells [lsort -integer -index 1 [dict get $domains $domain]]
  set tail {}
  if { $domain == $largest } {
    foreach guest $guests {
      lappend tail [serpentine [dict get $domains $guest] $band_height]
    }
  }
  set length [expr { int(ceil(double([dict get $loads $domain]) / $count)) }]
  set start 0
  for { set k 0 } { $k < $count } { incr k } {
    set size [expr { $k == $count - 1 ? [llength $cells] - $start : $length }]
    set strip [serpentine [lrange $cells $start [expr { $start + $size - 1 }]] $band_height]
    set start [expr { $start + $size }]
    set segments [list $strip]
    if { $k == $count - 1 } {
      set segments [concat $segments $tail]
    }
    set mean_x 0
    foreach cell $strip {
      incr mean_x [lindex $cell 1]
    }
    lappend chains [list [expr { $mean_x / max(1, [llength $strip]) }] $segments]
  }
}
set chains [lsort -integer -index 0 $chains]

# Stitch each chain from scan_in to scan_out, west to east
set latches 0
for { set k 0 } { $k < [llength $chains] } { incr k } {
  set segments [lindex $chains $k 1]

  # End no chain on a synchronizer's first stage
  set last [lindex $segments end]
  if { [llength $last] > 1 && [lsearch -exact $first_stages [lindex $last end 0]] >= 0 } {
    set last [lreplace $last end-1 end [lindex $last end] [lindex $last end-1]]
    set segments [lreplace $segments end end $last]
  }

  # Feed the first flop from its scan_in port
  set port [$block findBTerm "scan_in\[$k\]"]
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $port connect $net
  }
  set length 0
  set previous {}
  foreach segment $segments {
    foreach cell $segment {
      set inst [lindex $cell 0]
      if { $previous != {} && $cell == [lindex $segment 0] } {
        # Hold the data half a cycle across the domain change
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$latches"]
        [$latch findITerm D] connect $net
        set clock [$previous findITerm CLK]
        if { $clock == "NULL" } {
          error "no lockup latch for the falling-edge flop [$previous getName]"
        }
        [$latch findITerm GATE_N] connect [$clock getNet]
        $latch setLocation [lindex $cell 1] [lindex $cell 2]
        $latch setPlacementStatus PLACED
        set net [pin_net $latch Q]
        incr latches
      }
      [$inst findITerm SCD] connect $net
      set net [pin_net $inst Q]
      set previous $inst
      incr length
    }
  }

  # Drive scan_out from the last flop in place of the tie
  set port [$block findBTerm "scan_out\[$k\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  if { $old != "NULL" } {
    remove_dangling $old
  }
  puts "Scan chain $k: $length flops, [llength $segments] domain(s)"
}
puts "Scan stitching: [llength $chains] chains, $total flops, $latches lockup latches"
global_connect
