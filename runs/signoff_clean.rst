Sign-off from a clean build
===========================

``make signoff`` removed every build product and rebuilt the block from the
committed files: synthesis, equivalence, the layout flow to GDS, the hand-off
views, then the whole sign-off with ``--record`` on 8 threads and the five
own checks. It took 47 minutes, 40 of them in sign-off and most of those in
the DRC deck.

Sign-off
--------

Every check passed its own items. The one failure was the open item of the
record, which had nothing left under it once the run wrote the figures::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row gaggenau_trk:record: remove the row
          note: 17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL gaggenau_trk (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The row was removed and ``runs/signoff.csv`` committed. The same sign-off,
run again on that build with ``signoff run signoff/gaggenau_trk.toml -j 8``
(42 minutes), held the figures to the record and ended::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Setup and hold slack, both modes, three corners
     - +1.157 ns, +0.139 ns
   * - Power on the workload (tt, estimate: typical SRAM views)
     - 83.5 mW
   * - Cell area, wire length
     - 451,682 um2, 2,265,510 um
   * - Die and core area
     - 4,473,600 um2 and 4,385,030 um2
   * - Synthesized cells (sign-off's count)
     - 34,299
   * - Bench throughput, loop latency, lost and dropped photons
     - 90.001 M photons/s, 18 cycles, 0, 0

Own checks
----------

::

  check_chains: PASS, every chain shifted its pattern through at its stitched length
  reset_x: PASS, 1720 samples with every control output known
  check_clocks: PASS at ss ff
  check_floorplan: PASS
  pin_order: PASS, 272 signal pins written to build/checks/pin_order.csv
  own checks: 5 passed, 0 failed

The clock check, on sign-off's parasitics and without derates, read clk_core
at 2.72 to 2.92 ns at ss, clk_cfg 2.64 to 2.67 ns and clk_sym 2.65 to
2.92 ns, skews of 0.20, 0.02 and 0.27 ns within the domains, and crossings
between -0.27 and +0.27 ns. At ff the insertion is 1.06 to 1.14 ns and the
crossings lie within 0.16 ns. The floorplan check read 45.05% of the core
less the keep-out.

What was not checked: metal density (no fill is drawn), the inside of the
SRAMs (black boxes in DRC and LVS), and SRAM timing and power beyond their
typical views.
