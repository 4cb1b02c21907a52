# Detailed placement hook

# Keep a free site on each side of the tie cells, which break npc.2 beside
# some cells (o21ai_0, and3_1)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Move each macro's clock gate onto its macro's clock pin, for the
# legalizer to place beside it. The placer leaves such a gate between its
# enable logic and the pin, and a gate 700 um from its pin gave 1.14 ns of
# clock slew at the pin.
set block [ord::get_db_block]
set moved_gates 0
foreach inst [$block getInsts] {
  if { ![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] } {
    continue
  }
  set pins {}
  set other_loads 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm getInst] == $inst } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getType] == "BLOCK" } {
      lappend pins $iterm
    } else {
      incr other_loads
    }
  }
  if { [llength $pins] != 1 || $other_loads > 0 } {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found x y
  if { !$found } {
    error "no shape for the clock pin that gate [$inst getName] drives"
  }
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] $y
  incr moved_gates
}
puts "Macro clock gates moved to their pins: $moved_gates"
