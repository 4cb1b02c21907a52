# Release 2.1 settings
# Read after flow/config.mk in place of the 100 MHz grade's settings, which
# it takes whole.

include $(dir $(lastword $(MAKEFILE_LIST)))grade_100mhz.mk

# Clock tree
# Each SRAM clock pin sits behind a clock gate. Balanced against the time
# behind those gates, the tree reached every register 0.35 to 0.45 ns later
# than in release 2.0 (3.125 ns derated at ss, over the 3.0 ns limit), and
# clk_sym's crossings reached 0.517 ns. The tree is balanced on its own
# sinks, and each macro pin comes a gate delay after its leaf.
export CTS_TREE_ARGS = -no_insertion_delay
