# Shift-mode hold repair

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the shift mode alone on the routed wires, for the hold misses that
# repair before routing left
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# Extract the routed wires and give them to the timer
proc extract_routed { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
define_process_corner -ext_model_index 0 X
extract_routed 5_2_eco_before
puts "Shift hold before the repair:"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair hold and route the changed nets
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Report the result on new parasitics
extract_routed 5_2_eco_after
puts "Shift hold after the repair:"
report_worst_slack -min -digits 3
report_tns -min -digits 3
if { [sta::worst_slack_cmd min] < 0 } {
  error "shift-mode hold still fails after the repair"
}
write_db $::env(ECO_ODB)
puts "Shift hold met, database written"
