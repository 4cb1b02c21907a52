Routed layout at three hypotheses
=================================

The placed design with the inverter clock tree (see the record of that tree)
was routed on met1 to met4, repaired for antennas and hold, filled with
filler cells and streamed to GDS. ``make flow`` now builds it from the
synthesized netlist in under two minutes on 8 threads. The rows ``routed``
of ``runs/layout.csv`` hold the stage figures, and
``runs/layout_routed.png`` shows the routed design. Timing below is setup at
ss and hold at ff.

Global route
------------

The first route kept 45% of met1 and 35% of met2 back for the detailed
router. It ended with 311 gcell edges over that reduced capacity, all in the
central band and each with free tracks left::

  [INFO GRT-9010] 311 gcell edges exceed the adjusted capacity by 315 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (1324.8, 897.0) (1352.4, 924.6) um: 108% of what detailed routing can fill

The detailed router still finished that route without a violation in 8 s,
so the reserve was far more than it needed. The route now keeps 10% of met1
and met2 and none of met3 and met4. The channel mouths between the SRAMs
were not crowded, and their soft blockages stay as they are. Repair after
the first route leaves a few edges over capacity through its incremental
updates, so the antenna hook routes every net again once the repairs are
done::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Total          2341205        326695           13.95%             0 /  0 /  0

The busiest place is the dense logic just west of the clock distribution
point, at 116% of what the detailed router can fill in a 28 um window.
Lowering the placement density to 0.50 and padding cells in global placement
eased it, and a soft blockage at the distribution point did not. All three
moved clk_core's insertion up by 0.1 to 0.7 ns, so none was kept.

Antennas and detailed route
---------------------------

Antennas are repaired after global routing with a 30% margin on the ratios
(65 diodes) and again after detailed routing (77 diodes). The SRAM inputs
are checked against the run-time LEF, which gives them a gate area::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

Hold in shift mode
------------------

Sign-off found six AXI read-data outputs missing hold in shift mode at ff,
the worst by 0.050 ns (``u_regs.rdata_q[21]`` to ``s_axi_rdata[21]``). The
flow's constraints give the functional ports no budget on scan_clk, so no
repair saw these paths. They leave registers behind the clk_cfg gate, which
arrive about 0.1 ns before the mean of the chains' clock, and the tester
wants the data held 0.5 ns after it. A hold repair on the routed database,
with the shift constraints and the flow's own extraction, now ends the route
stage. It put in 15 hold buffers and routed them::

  Shift hold before the repair:  worst slack min -0.302
  Shift hold after the repair:   worst slack min 0.111

The stage stops if hold still fails after the repair. It was shown to stop
on the unrepaired route with a margin of -1 ns, where the repair left
-0.092 ns.

Sign-off, timing and layout
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, func at ss (ns)
     - +1.367
     - 0
   * - Setup slack, all modes and corners (ns)
     - +1.157
     - 0
   * - Hold slack, all modes and corners (ns)
     - +0.139
     - 0
   * - clk_core, clk_cfg, clk_sym mean arrival at ss (ns)
     - 2.82, 2.65, 2.70
     - 3.0, 3.5, 3.5
   * - Clock slew at the registers, typical (ps)
     - 108
     - 150
   * - Register skew at ports (ns)
     - 0.22
     - 0.5
   * - Static IR drop (%, mV)
     - 0.23, 4.1
     - 3
   * - Power on the workload (mW)
     - 83.5
     -
   * - Router violations, antenna violations
     - 0, 0
     - 0
   * - Cells, cell area (um2), utilization
     - 40,999, 451,682, 44.2% of the core
     -

Every check of the timing and layout groups passed on its own items, and so
did DRC and LVS on the GDS (40 and 23 minutes). What
failed were the open items for a layout that did not exist yet, which now
have nothing under them. The IR drop is computed with the feed points that
``[power]`` gives: a chip ring meeting each met5 strap at both ends, and at
the west end alone for the straps that stop at the PLL keep-out.

What failed or went unchecked
-----------------------------

- Metal fill is not drawn. Sign-off's DRC does not judge density by default,
  and filler cells fill every row.
- The slack figures on the SRAM paths rest on the typical Liberty with a 10%
  derate.
- The hold repair in shift mode works on the flow's extraction, which read
  0.25 ns worse than sign-off's. Its 0.1 ns margin held at sign-off.
