# Netlist or DEF of a layout database

read_db $::env(EXPORT_ODB)

if { [info exists ::env(EXPORT_NETLIST)] } {
  write_verilog $::env(EXPORT_NETLIST)
}
if { [info exists ::env(EXPORT_DEF)] } {
  write_def $::env(EXPORT_DEF)
}
