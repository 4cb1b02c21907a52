# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_en has no net"
}

# Collect the flops first, as the list changes while they are swapped.
# The clock and reset sequencer stays out of the chains: it drives every
# domain's asynchronous reset and the gate enables, so it must run on in
# shift mode.
set unscanned {u_clocks.*}
set flops {}
set kept 0
foreach inst [$block getInsts] {
  if { ![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> base] } {
    continue
  }
  set scanned 1
  foreach pattern $unscanned {
    if { [string match $pattern [$inst getName]] } {
      set scanned 0
    }
  }
  if { $scanned } {
    lappend flops $inst $base
  } else {
    incr kept
  }
}

# Rebuild each flop as its scan twin, under the same name and nets
set swapped 0
foreach {inst base} $flops {
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if { $scan_master == "NULL" } {
    error "no scan flop for sky130_fd_sc_hd__$base ([$inst getName])"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "Scan replacement: $swapped flops swapped for scan flops, $kept kept out of the chains"
