# 100 MHz grade settings
# Read after flow/config.mk when the layout is built with LAYOUT_GRADE set to
# this file. The constraints take the period from CLK_CORE_PERIOD_NS.

export CLK_CORE_PERIOD_NS = 10.0

# Repair margin
# Repair aims 0.3 ns past zero on the flow's own estimate, so that the grade
# keeps about 3% of the period at ss on sign-off's extraction.
export SETUP_SLACK_MARGIN = 0.3

# Drop-in pins
# Every signal pin keeps release 1.3's shape and place, so the chip's
# abstract and wiring to the block stay as they are.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_fixed.tcl
export PIN_SHAPES = $(FLOW_SCRIPTS)/pins_release_1_3.csv
