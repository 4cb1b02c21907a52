# gaggenau_trk layout settings

export DESIGN_NAME = gaggenau_trk
export DESIGN_NICKNAME = gaggenau_trk
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow
export KIT_DIR ?= $(PROJECT_DIR)/build/kit
export FLOORPLAN_DIR ?= $(PROJECT_DIR)/build/layout/floorplan

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/gaggenau_trk.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc

# SRAM views
# The run-time copies carry antenna gate areas in the LEF and no 0.04 ns
# pin slew limit in the Liberty.
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/$(name)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# Run
export NUM_CORES ?= 8
export OR_SEED = 1
export SKIP_REPORT_METRICS ?= 1

# Floorplan
# The die, core, keep-out, macro places, pin edges and trunk sites come from
# floorplan.py, which reads the netlist's macros.
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_hook.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)/clock_trunk.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hook.tcl
export PLACE_DENSITY ?= 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/detail_place_hook.tcl

# Clock tree
# The tree's own repair is skipped, because the constraints must be read
# again first, with the tree built, for the port budgets.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_hook.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_MAX_SKEW = 0.15

# Clock gates whose loads lie farther than this from the trunk's end, in
# microns, stand among their loads, and gates closer together than the group
# distance share a driver
export CLOCK_GATE_FAR = 500
export CLOCK_GATE_GROUP = 300

# Repair margins
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 0.15

# Routing
# The flow's own antenna repair after global routing runs without a ratio
# margin, so it is skipped and the hook repairs instead.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_hook.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antenna_hook.tcl
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Clock grade
# A grade's settings file (flow/grade_*.mk) comes last and overrides the
# settings above.
ifneq ($(GRADE_CONFIG),)
include $(GRADE_CONFIG)
endif
