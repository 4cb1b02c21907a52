Clock insertion, scan clock and shift hold
==========================================

The routed block met every timing check, but its latest clk_core register
was clocked 3.06 ns after the pin at ss with the constraints' 5% late derate
(2.92 ns without it), against the specification's 3.0 ns. ``scan_clk`` drove
the 1.9 mm wire from its south pin to the root mux with no buffer, and only a
hold repair on the routed database saw the shift-mode port budgets. This
record covers the runs that changed the trunk, the clock gates, the
``scan_clk`` route and the layout constraints.

Each attempt was built from the synthesized netlist to the clock tree in a
folder of its own and judged with the project's clock check on placement
parasitics. The chosen structure was then routed, and the check was run again
with sign-off's own extraction (``signoff run --only timing``). All figures
are at ss unless marked ff. "Derated" is the latest arrival with the late
derate; the check now prints both readings in both modes.

Where the time went
-------------------

On placement parasitics the clock path to the latest register read, with the
late derate::

  0.438  0.455 ^ u_clocks.u_root_mux.u_cell/X (sky130_fd_sc_hd__mux2_4)
  0.256  0.711 v clk_trunk_buffer_0/Y (sky130_fd_sc_hd__clkinv_16)
  0.235  0.946 ^ clk_trunk_buffer_1/Y (sky130_fd_sc_hd__clkinv_16)
  0.311  1.257 v clk_trunk_buffer_2/Y (sky130_fd_sc_hd__clkinv_16)
  0.325  1.582 ^ clk_trunk_buffer_3/Y (sky130_fd_sc_hd__clkinv_16)
  ...    five tree levels of 0.28 to 0.33 ns each
  0.333  3.165 ^ clkbuf_leaf_122_clk_distribution/X (sky130_fd_sc_hd__buf_12)

The mux's two stages cost 0.44 ns and each trunk stage about 0.28 ns, while a
536 um span of double-width met3 and met4 adds only a few picoseconds of
Elmore delay. Every branch of the tree below the distribution point has the
same five levels, and the tree is balanced to 0.09 ns, so the near registers
are padded to the far ones and the latest register sits beside the
distribution point.

Attempts
--------

A. Fewer and stronger trunk stages. The mux became the inverting mux2i_4
   (0.21 ns in place of 0.44) and the trunk three clkinv_16 on 804 um spans.
   clk_core's latest register moved from 3.18 to 2.87 ns derated. The clock
   gates, which tap the trunk's last net, did not gain, so clk_cfg came
   0.35 ns after clk_core and the crossing skew to clk_sym reached 0.56 ns,
   over the 0.5 ns limit. In shift mode the registers spread by 0.64 ns.

B. Far gates among their registers. The decoder output stage's gate drives
   102 registers at the southeast corner, 1.7 mm from the distribution
   point, through a five-level tree. The gates whose loads lie far away were
   moved to the middle of their loads and given a clkinv_16 driver at the
   trunk's end. The first run was slower (clk_core 3.50 ns): the tree builder
   copied the driver beside each far gate, which stretched the trunk's last
   net to the corner (0.80 pF, 0.64 ns on the last trunk stage). With the
   drivers marked don't-touch, clk_core's latest register was 2.81 ns, clk_sym
   3.06 ns and the crossing skew within 0.42 ns.

C. A 500 um bound in place of 800, so that the AXI register file's gate
   moves too, and drivers sized for their wire. clk_cfg came to 2.91 ns, in
   step with clk_core, and the crossing skew to 0.38 ns. clk_core read
   3.02 ns on placement parasitics in this run.

D. Tree options, each once on the same placement: leaf cells of clkinv_8,
   leaf clusters of 40 with clkinv_16, and a looser slew aim of 0.6 ns. Each
   made clk_core's latest register later (3.18, 3.19 and 3.28 ns) and was
   dropped.

The distribution point was not moved: the middle of the registers that
bound the tree (the mappers' west end, the packer at the southeast corner and
the AXI registers below the south row) lies within 200 um of the plan's point.

.. list-table:: Clock tree stage, placement parasitics, ss
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure (ns)
     - Before
     - A
     - B
     - C
     - D, clkinv_8 leaves
     - Limit
   * - clk_core latest, derated
     - 3.18
     - 2.87
     - 2.81
     - 3.02
     - 3.18
     - 3.0
   * - clk_cfg latest, derated
     - 2.90
     - 3.15
     - 3.13
     - 2.97
     - 3.02
     - 3.5
   * - clk_sym latest, derated
     - 3.35
     - 3.35
     - 3.06
     - 2.94
     - 3.13
     - 3.5
   * - Crossing skew, largest
     - 0.29
     - 0.56
     - 0.42
     - 0.36
     - 0.56
     - 0.5
   * - Shift skew, no derate
     - 0.46
     - 0.64
     - 0.48
     - 0.37
     - 0.60
     - 0.6

Attempt C was routed and timed with sign-off's extraction, next to the
layout before the change, which was rebuilt from the same netlist here:

.. list-table:: Routed, sign-off extraction
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ns)
     - Before
     - After
     - Limit
   * - clk_core latest, derated / without derates
     - 3.062 / 2.916
     - 2.880 / 2.743
     - 3.0
   * - clk_cfg latest, derated / without derates
     - 2.798 / 2.665
     - 2.850 / 2.714
     - 3.5
   * - clk_sym latest, derated / without derates
     - 3.065 / 2.919
     - 2.709 / 2.580
     - 3.5
   * - Crossing skew at ss
     - -0.268 to +0.271
     - -0.371 to +0.367
     - 0.5
   * - Crossing skew at ff
     - -0.164 to +0.162
     - -0.198 to +0.197
     - 0.5
   * - Setup and hold slack (sign-off)
     - +1.157, +0.139
     - +1.229, +0.152
     - 0

Placement parasitics read the clock later than the extracted wires do, so
the routed figures are the ones that count.

scan_clk
--------

The floorplan script now fixes the ``scan_clk`` pin below the channel between
the two count banks (x 1,744.78 um) and plans its route north through that
channel, west along the central band to the trunk's channel and back along
the trunk to the root mux, 2,555 um in all. A first route with six clkbuf_8
on 511 um spans reached the registers at 5.5 ns mean; four clkbuf_16 on
852 um spans took that to 4.8 ns. Routed, with sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (shift mode)
     - Before (unbuffered)
     - After (four clkbuf_16)
   * - Largest slew on the route, ss / ff (ns)
     - 0.968 / 0.421
     - 0.238 / 0.104
   * - Insertion, mean and latest, ss (ns)
     - 3.84, 3.97
     - 4.43, 4.55
   * - Skew, ss / ff (ns)
     - 0.277 / 0.165
     - 0.376 / 0.203

The unbuffered wire stood 32 ps under the 1.0 ns slew limit. The buffered
route adds about 0.6 ns of insertion, which has no limit in shift mode.

Shift hold in the flow
----------------------

The layout constraints now carry the shift mode's port budgets on
``scan_clk``, beside the functional ones. That alone changed nothing: the
divided clocks' generated clocks stop ``scan_clk`` at the gates, so the
registers behind them (the AXI register file and the decoder output stage,
which launch the outputs that missed) saw no shift clock in the flow. Once
the tree is built, the constraints now give each gate a copy of
``scan_clk`` in the same clock group, as shift mode has it.

The routed hold repair also read the wrong figures: it extracted the wires
but never gave them to the timer, so its "before" slack was timed without
parasitics and the repair worked on placement estimates. It now writes and
reads a SPEF of the routed wires before and after.

.. list-table:: Hold buffers by stage
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Before
     - Budgets only
     - Budgets and gate copies
   * - Clock tree stage repair (both modes)
     - 310
     - 59
     - 314
   * - Routed shift-mode repair
     - 15
     - 43
     - 6
   * - Shift hold before the routed repair (ns)
     - -0.302 (no parasitics)
     - -0.263 (no parasitics)
     - +0.162 (extracted)

The six buffers of the last repair pad endpoints whose hold margin is under
the repair's own allowance for coupling; none had negative slack.

What failed or went unchecked
-----------------------------

- The tree builder's result moves by up to 0.2 ns between runs with the same
  settings on slightly different placements (attempts B and C), so the
  placement-stage figure is only a guide. Only the routed figures were
  judged against the limits.
- Attempt D's options were each tried once.
- The crossing skew is read over the register pairs of the worst paths of
  each clock pair, not over every pair of registers.
