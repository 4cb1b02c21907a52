# Four-hypothesis derivative settings
# Read after flow/config.mk when the derivative is laid out with LAYOUT_GRADE
# set to this file. The clocks stay at the constraints' own periods.

# Clock tree
# With the 0.15 ns bound the tree builder spends latency on balancing, and
# release 2.0 moved clk_core from 3.03 to 2.61 ns derated with 0.3 ns. The
# derivative's tree spans a larger die, so it takes the 0.3 ns bound from the
# start.
export CTS_MAX_SKEW = 0.3

# Floorplan
# The floorplan's estimate read 0.31 to 0.39 points under the final
# utilization of releases 1.3, 2.0 and 2.1 (clock tree and hold buffers),
# and the 666 spares add 0.11 points, so the outline is sized with 0.46 points
# held back and the final layout lands near the middle of its window.
export FLOORPLAN_ALLOWANCE = 0.0046

# Divided clocks
# At four hypotheses the loop filter's registers lie beside the trunk's end,
# so the clk_sym loop gate stands there with the AXI register file's, while
# the decoder output stage's gate stands 1.8 mm away at the southeast. One
# buffer stage in front of the near gates keeps the loop filter's clk_sym
# registers level with the output stage's and with clk_core (the first
# clock tree read a clk_sym skew of 0.699 ns, limit 0.6).
export CLOCK_GATE_NEAR_DELAY = sky130_fd_sc_hd__clkbuf_4
