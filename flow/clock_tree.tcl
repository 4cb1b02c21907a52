# Clock tree roots

# Pad the tie cells for the legalizations of this stage
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db [ord::get_db]
set distribution [$block findNet clk_distribution]
if { $distribution == "NULL" } {
  error "net clk_distribution of the clock trunk not found"
}

# Move the clock gates beside the trunk's end, and drive them there from the
# trunk's last net, beside its last inverter. At their registers they would
# hang from the leaves of the registers' tree, and the divided clocks would
# then trail clk_core by a whole tree. That net carries the inverted clock,
# so the gates' driver is an inverter too.
set gates {u_gate_cfg_regs u_gate_cfg_port u_gate_sym_loop u_gate_sym_pack u_gate_sym_port}
foreach iterm [$distribution getITerms] {
  if { [$iterm isOutputSignal] } {
    set trunk_end [$iterm getInst]
  }
}
set box [$trunk_end getBBox]
set gate_net [odb::dbNet_create $block clk_gates]
$gate_net setSigType CLOCK
set gate_driver [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_8] clk_gate_driver]
[$gate_driver findITerm A] connect [[$trunk_end findITerm A] getNet]
[$gate_driver findITerm Y] connect $gate_net
$gate_driver setLocation [$box xMin] [expr { [$box yMin] - 2 * [$box dy] }]
$gate_driver setPlacementStatus PLACED
set x [$box xMax]
foreach gate $gates {
  set cell [$block findInst $gate.u_cell]
  if { $cell == "NULL" } {
    error "clock gate $gate.u_cell not found"
  }
  set clock [$cell findITerm CLK]
  $clock disconnect
  $clock connect $gate_net
  $cell setLocation $x [expr { [$box yMin] - 2 * [$box dy] }]
  set x [expr { $x + [[$cell getMaster] getWidth] }]
}
global_connect

# Size the forwarded clocks' port buffers for the port load. Repair leaves
# clock nets alone, and a buf_1 there reached 1.003 ns of slew at ss.
foreach port {cfg_clk_out sym_clk_out} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] swapMaster [$db findMaster sky130_fd_sc_hd__clkbuf_4]
      puts "Port buffer of $port: [[$iterm getInst] getName] is now clkbuf_4"
    }
  }
}

# Build one tree below the distribution point and one behind each gate.
# Listing the roots keeps the tree builder off the trunk, which is placed
# and fixed already, and off the gates' short branch.
set roots [list clk_distribution]
foreach gate $gates {
  lappend roots [[[[$block findInst $gate.u_cell] findITerm GCLK] getNet] getName]
}

# Bound the skew, or the tree builder spends it on data paths and on
# insertion delay. Build the inner levels of clkinv_16, whose single stage
# is faster at ss than the two of a buffer, and give each leaf up to 30
# registers, which saves a level on the far branches.
set ::env(CTS_ARGS) [list -clk_nets $roots -max_skew $::env(CTS_MAX_SKEW) -tree_buf sky130_fd_sc_hd__clkinv_16 \
  -sink_clustering_size 30 {*}[env_var_or_empty CTS_TREE_ARGS]]
puts "Clock tree roots: $roots"
