# 100 MHz grade settings
# Read after flow/config.mk when the layout is built with LAYOUT_GRADE set to
# this file. The constraints take the period from CLK_CORE_PERIOD_NS.

export CLK_CORE_PERIOD_NS = 10.0

# Repair margin
# Repair aims 0.2 ns past zero on the flow's own estimate. Sign-off's
# extraction reads about 0.7 ns better than that estimate on this block, and at
# 0.3 ns the sizing step before detailed routing grew the routed design past
# the 45.5% utilization window.
export SETUP_SLACK_MARGIN = 0.2

# Clock tree
# With 0.15 ns the tree builder spends its skew reserve on balancing and
# clk_core's latency reached 1.7 ns (3.03 ns derated at sign-off, over the
# 3.0 ns insertion limit). A 0.3 ns bound takes it to about 1.45 ns.
export CTS_MAX_SKEW = 0.3

# Drop-in pins
# Every signal pin keeps release 1.3's shape and place, so the chip's
# abstract and wiring to the block stay as they are.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_fixed.tcl
export PIN_SHAPES = $(FLOW_SCRIPTS)/pins_release_1_3.csv
