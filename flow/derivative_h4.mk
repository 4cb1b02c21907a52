# Four-hypothesis derivative settings
# Read after flow/config.mk when the derivative is laid out with LAYOUT_GRADE
# set to this file. The clocks stay at the constraints' own periods.

# Clock tree
# With the 0.15 ns bound the tree builder spends latency on balancing, and
# release 2.0 moved clk_core from 3.03 to 2.61 ns derated with 0.3 ns. The
# derivative's tree spans a larger die, so it takes the 0.3 ns bound from the
# start.
export CTS_MAX_SKEW = 0.3
