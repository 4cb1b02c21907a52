# Hand-off netlist at one corner

# Read the LEFs with the netlist
# The helper leaves the SRAMs' clock pins out of the mean arrival only when
# the database knows the SRAMs as blocks, as it does in sign-off.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design gaggenau_trk

# Read the parasitics ahead of the constraints
# The budgets are resolved while the SDC is read, so the tree must already
# be timed with its wires.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
