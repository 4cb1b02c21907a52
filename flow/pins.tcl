# Pin placement

# Hold each port group to its edge, and clk_core and rst_n beside the keep-out
source $::env(FLOORPLAN_DIR)/pins.tcl
