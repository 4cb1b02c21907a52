Release 1.2 spare cells
=======================

Release 1.2 adds 666 spare cells in 15 clusters to release 1.1's routed
database as a base-layer ECO (``make eco12-layout``, script
``eco/spares.tcl`` with ``eco/eco_lib.tcl`` and the cluster table
``eco/spares.csv``). The plan, its review and its bounds are in the document
*Release 1.2 spare cells* and in the design review's section *Release 1.2
spare-cell plan*. The figures below come from the stage's second run on
commit 76947dd and from ``signoff run signoff/gaggenau_trk_eco2.toml -j 8
--only`` every logic, layout, decks and timing check and the goals, on that
layout (``build/eco12/so_try1``, 23 checks passed, 19 minutes; the goals
that need the bench's figures failed there, because the bench was not part
of the run). The release sign-off is recorded in
``runs/signoff_release_1_2.rst``.

::

  PASS  frozen       9 of 9 items passed, 213 s
          note: clock_tree: frozen.except allows 84 changes
          note: netlist: frozen.except allows 666 changes
          note: logic: frozen.except allows 84 changes
  PASS  equiv        6 of 6 items passed, 946 s
  PASS  rtl          7 of 7 items passed, 593 s
  PASS  constrained  19 of 19 items passed, 172 s
  PASS  clocks       16 of 16 items passed, 172 s
  PASS  drc          3 of 3 items passed, 1136 s
  figures: ... setup_slack_ns=1.2104 hold_slack_ns=0.15447 ...

What changed
------------

Each cluster got a tie cell, its ``LO`` net and its mix of spares, every
input on that net. The stage put each spare on the free sites nearest its
cluster's target, widest cells first, with no one-site gap and a free site
either side of the tie cell. The legalizer, with every start cell locked,
then moved one spare by 0.5 um, and every spare ended within 39.7 um of its
target (``regs_file``, the cluster with the least free space). The 15 tie
nets were routed incrementally, with five antenna jumpers and no diode, and
the fill was placed again. Sign-off counts 342 nets rerouted; a comparison
of the two DEFs' net sections finds the 15 new tie nets and 331 released
nets whose wires changed, the neighbours that the router moved round the new
pins.

::

  eco: 666 spare cells added
  eco: the legalizer moved 1 spares
  eco: every spare within 39.7 um of its cluster's target
  [INFO GRT-0302] Inserted 5 jumpers for 5 nets.
  Scan stitching: 8 chains, 5891 flops, 1 lockup latches
  eco: 666 cells added, 386370 instances with fill

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.1
     - Release 1.2
     - Bound of the plan
   * - Cells without fill and taps
     - 41,421
     - 42,087
     -
   * - ``cells_added``, ``removed``, ``resized``, ``moved``
     -
     - 666, 0, 0, 0
     - 676, 0, 0, 0
   * - ``nets_rerouted``
     -
     - 342
     - 1,500
   * - Utilization of the core less the keep-out (floorplan check)
     - 45.14%
     - 45.28%
     - 45.5%
   * - Cell area (sign-off, standard cells and SRAMs)
     - 455,877 um2
     - 461,723 um2
     -
   * - Setup slack, worst, ss (sign-off)
     - +1.2266 ns
     - +1.2104 ns
     -
   * - Hold slack, worst (sign-off)
     - +0.15425 ns
     - +0.15447 ns
     -
   * - Total power (sign-off workload)
     - 83.47 mW
     - 82.99 mW
     -
   * - Scan chains (the stage's trace)
     - 8 chains, 5,891 flops
     - the same
     -

The worst setup path is release 1.1's, from ``u_pilot.close_seq[1]`` to
``u_nco.inv_cur[26]``. It lost 16 ps, spread as 3 to 6 ps over five of its
stages (``_33777_``, ``rebuffer3447``, ``rebuffer3445``, ``rebuffer6163``,
``_33846_``) whose slews rose slightly, where the router moved neighbouring
wires. The spares do not switch, since every input is tied. Why the power figure
moved by 0.48 mW was not examined in this run.

Spares by type and cluster
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 15

   * - Cell
     - Count
     - Area, um2
   * - ``nor2_1``
     - 122
     - 457.9
   * - ``inv_2``
     - 114
     - 427.9
   * - ``nand2_1``
     - 106
     - 397.9
   * - ``sdfrtp_1``
     - 76
     - 2,377.3
   * - ``mux2_1``
     - 60
     - 675.6
   * - ``a21oi_1``, ``o21ai_1``
     - 30 each
     - 150.1 each
   * - ``buf_2``
     - 30
     - 150.1
   * - ``dlygate4sd3_1``
     - 30
     - 300.3
   * - ``a22oi_1``, ``o22ai_1``
     - 15 each
     - 112.6 and 93.8
   * - ``buf_8``
     - 15
     - 225.2
   * - ``conb_1``
     - 15
     - 56.3
   * - ``sdfstp_1``
     - 8
     - 270.3
   * - total
     - 666
     - 5,845.6

.. list-table::
   :header-rows: 1
   :widths: 20 10 12 30

   * - Cluster
     - Cells
     - Area, um2
     - Extent of the cells' origins, um
   * - ``regs_axi``
     - 62
     - 580.6
     - x 1113 to 1147, y 114 to 147
   * - ``regs_file``
     - 62
     - 580.6
     - x 1144 to 1209, y 745 to 808
   * - ``pilot_west``
     - 62
     - 580.6
     - x 827 to 863, y 753 to 792
   * - ``pilot_east``
     - 62
     - 580.6
     - x 1717 to 1749, y 688 to 729
   * - ``loop``
     - 38
     - 320.3
     - x 1458 to 1484, y 781 to 808
   * - ``nco``
     - 38
     - 320.3
     - x 1319 to 1346, y 911 to 936
   * - ``packer_west``
     - 38
     - 320.3
     - x 1297 to 1329, y 141 to 185
   * - ``packer_east``
     - 38
     - 320.3
     - x 2234 to 2261, y 122 to 147
   * - ``hist0``
     - 38
     - 320.3
     - x 764 to 798, y 1047 to 1069
   * - ``hist1``
     - 38
     - 320.3
     - x 1049 to 1076, y 982 to 1006
   * - ``hist2``
     - 38
     - 320.3
     - x 1479 to 1506, y 1034 to 1058
   * - ``map0``
     - 38
     - 320.3
     - x 471 to 503, y 802 to 832
   * - ``map1``
     - 38
     - 320.3
     - x 551 to 582, y 955 to 979
   * - ``map2``
     - 38
     - 320.3
     - x 585 to 619, y 661 to 688
   * - ``input``
     - 38
     - 320.3
     - x 995 to 1021, y 762 to 789

.. image:: layout_eco_1_2.png
   :alt: Release 1.2 layout with the 15 spare clusters marked as boxes

The picture shows the cells and macros without wires or fill, north up; each
box marks the extent of one cluster.

Clocks, scan and the other own checks
-------------------------------------

The own clock check on the layout with that run's parasitics gives the
figures of release 1.1 within 1 ps: clk_core 2.881 ns at the latest
register with the late derate (skew 0.234 ns), clk_cfg 2.858 ns, clk_sym
2.709 ns, crossings within -0.372 to +0.102 ns at ss. The 84 spare registers
count apart, as registers whose clock pin is on a spare tie net. The scan
shift check shifted every chain at release 1.1's lengths, the reset check
saw every control output known after reset in the RTL and the netlist, and
the floorplan check's spare items passed (every spare in a planned cluster,
within 40 um of its target, clear of the keep-out, the macro halos and the
placement blockages, every input on its cluster's tie net and every output
open).

A metal-only trial
------------------

``make eco12-spare-trial`` follows the plan's steps for using a spare on a
copy of the release 1.2 database (``eco/spare_trial.tcl``). It builds a
sticky copy of ``u_pilot.close_mark`` from ``pilot_west``'s first register,
a NOR2 and an inverter: don't-touch cleared, the register's clock and scan
enable taken from the nearest ``u_pilot`` register with a scan successor
(``u_pilot.symbols_classified[1]``, 12.3 um away), its reset from the
nearest register with one (``u_input.act_offset[52]``, 100.6 um away), the
register put into chain 2 after that neighbour, D from the NOR2 and the
inverter, and only the changed nets routed again, with the fill kept. Then
sign-off's frozen check, with the base layers kept, and its routing and
antenna checks ran on the result::

  trial: 0 of 386370 cells changed place, master or orientation, 0 cells added
  trial: spare_pilot_west_sdfrtp_1_0/D setup 8.477 ns, hold 0.300 ns
  trial: spare_pilot_west_sdfrtp_1_0/SCD setup 9.286 ns, hold 0.288 ns
  Scan chain 2: 742 flops, 1 domain(s)
  PASS  frozen       6 of 6 items passed, 72 s
  PASS  routing      6 of 6 items passed, 175 s
  PASS  antenna      1 of 1 items passed

The trial is not a release and runs in neither ``make signoff`` nor CI. It
did not run equivalence, the bench or the other timing checks on the
changed design, and its timing figures come from the flow's own extraction
in the trial's session.

What failed on the way
----------------------

- The first run left the legalizer to spread each cluster from rows round
  its target. It moved four cells over 12 rows, and ``spare_map2_sdfrtp_1_2``
  ended 40.8 um from its target, so the stage stopped at its own bound. The
  stage now searches the free sites itself, and the legalizer only confirms
  them.
- The layout picture could not mark the spares by selection, which needs
  the graphical interface, and placement blockages made for the purpose
  were not drawn. The boxes are now obstructions on met5, made only in the
  picture's session.
- The own clock check first failed on every corner and mode, because it
  counted the 84 spare registers, whose clock pin is on a tie net, as
  registers without a clock. The check now counts them apart, and
  ``make eco12-check-clocks-fails`` shows it fails on a spare whose clock
  pin left its tie net.
- Sign-off's constrained and clocks checks passed with the spare registers
  unclocked, which answers review finding S1 without putting the spares on
  the tree.
