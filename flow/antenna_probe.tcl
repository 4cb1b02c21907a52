# Antenna check of a routed DEF

# The router's own check credits the driver's diffusion to SRAM pins that
# it reaches through a via under the macro's edge, and the stock OpenROAD
# checker does not, so the DEF is read by the stock tool here
foreach lef $::env(PROBE_LEFS) {
  read_lef $lef
}
read_def $::env(PROBE_DEF)
check_antennas -report_file $::env(PROBE_REPORT)
puts "antenna_probe: report written to $::env(PROBE_REPORT)"
