Clock tree of inverters
=======================

The first clock tree left clk_core's insertion at 2.91 to 3.11 ns at ss
without derates, 3.27 ns at the worst register with the late derate, against
the specification's limit of 3.0 ns. This run rebuilt the trunk and the tree
from single-stage cells and bounded the tree's skew. Figures are at ss with
the 5% derates, on placement parasitics unless said otherwise. "Mean" is the
mean over the registers of the midpoint between early and late arrival, as
sign-off counts a clock's arrival.

Cause
-----

The wire of the trunk costs almost nothing: a 536 um span on met3 and met4 at
double width is about 45 ohm and 0.12 pF, an Elmore delay of a few
picoseconds. The time is in the
cells. A clkbuf_16 has two stages and took 0.30 to 0.41 ns a span, where a
clkinv_16 takes 0.20 to 0.29 ns on the same wire. The tree builder also mixed
buf_16 and clkbuf_16 into its inner levels, at 0.33 to 0.39 ns each::

  0.684 ^ clk_trunk_buffer_0/X (sky130_fd_sc_hd__clkbuf_16)   0.334
  1.795 ^ clk_trunk_buffer_3/X (sky130_fd_sc_hd__clkbuf_16)   0.384
  2.463 ^ clkbuf_3_7_0_clk_distribution/X (sky130_fd_sc_hd__buf_16)   0.345
  3.255 ^ g_hyp[0].u_hist.capture_data[17]$_DFFE_PP_/CLK

Fix
---

- The four trunk repeaters are clkinv_16 at the same sites. The floorplan
  generator keeps their count even, so clk_distribution has the pin's
  polarity. The mux now drives 0.041 pF and takes 0.44 ns in place of 0.31,
  but the trunk as a whole is 0.33 ns faster.
- The gates' driver is a clkinv_8, because it taps the trunk's last net,
  which carries the inverted clock.
- The tree is built with ``-tree_buf sky130_fd_sc_hd__clkinv_16`` and leaf
  clusters of up to 30 registers, which saves a level on the far branches.
- ``CTS_MAX_SKEW`` is 0.15 ns in place of 0.4. At 0.4 the builder spread
  clk_core's registers by 0.40 ns to help data paths, the worst register came
  at 3.24 ns and the crossing skew reached -0.58 ns.
- The port buffers of cfg_clk_out and sym_clk_out are clkbuf_4. Repair leaves
  clock nets alone, and the buf_1 on sym_clk_out reached 1.003 ns of slew at
  ss after extraction, against the 1.0 ns limit.

Trials, each judged on the worst register's late arrival after the tree:
an inverter-only cell list (3.60 ns at the worst register), no
inverters (3.94), clusters of 40 (3.07), ``-load_ratio 0.8`` (3.40),
``-distance_between_buffers 400`` (3.59) and a soft blockage at the
distribution point (3.14 at global route) were all slower and were dropped.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - First tree
     - Now, placement
     - Now, sign-off
   * - clk_core mean (ns)
     - 3.09
     - 2.71
     - 2.82
   * - clk_core worst register, midpoint (ns)
     - 3.11
     - 2.72
     - 2.96
   * - clk_core worst register, late (ns)
     - 3.26
     - 2.86
     - 3.10
   * - clk_cfg mean, worst late (ns)
     - 3.05, 3.20
     - 2.52, 2.64
     - 2.65, 2.80
   * - clk_sym mean, worst late (ns)
     - 3.12, 3.58
     - 2.61, 3.03
     - 2.70, 3.06
   * - Skew within clk_core, clk_sym (ns)
     - 0.20, 0.35
     - 0.02, 0.34
     - 0.21, 0.27
   * - Crossing skew at ss (ns)
     - -0.36 to +0.34
     - -0.38 to +0.21
     - -0.26 to +0.27
   * - Crossing skew at ff (ns)
     -
     - -0.16 to +0.16
     - -0.16 to +0.16
   * - Hold buffers of the tree stage
     - 275
     - 310
     -

The sign-off column comes from sign-off's own extraction at ss (max RC) and
ff (min RC). Crossing skew is the capture register's midpoint arrival less
the launch register's, over every register pair of the worst 3,000 paths of
each clock pair and each direction.

The mean that sign-off reports for clk_core is 2.82 ns, 0.18 ns inside the
limit, and 2.96 ns with the late derate. The worst single register is over
the limit by 0.10 ns with the late derate. After routing, the registers
within 500 um of the distribution point come 0.10 to 0.15 ns later than the
far ones (2.87 to 2.91 ns against 2.76 ns by midpoint), because the builder
padded their branches on placement estimates and their wires in the crowded
central band then routed longer.

What failed or went unchecked
-----------------------------

- The worst clk_core register is 3.10 ns with the late derate. Balancing the
  tree on routed parasitics would take the near branches back to the far
  ones' 2.9 ns. No OpenROAD command does that on a routed tree.
- The plan's floorplan section still describes a trunk of clkbuf_16.
- scan_clk reaches its registers at 3.82 ns at ss, because its port drives
  the 1.9 mm wire to the root mux without a buffer. Shift timing has room
  and no limit applies.
