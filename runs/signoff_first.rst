First whole sign-off
====================

The routed layout at three hypotheses (``make flow``, 40,999 cells, six
SRAMs, die 2,330 x 1,920 um) went through every check of the sign-off once,
with ``signoff run signoff/gaggenau_trk.toml --out build/signoff -j 8``. The
run took 42 minutes on 8 threads, 40 of them in the DRC deck.

Verdict
-------

::

  SIGNOFF FAIL gaggenau_trk (not signed off): 10 passed; failed: gatesim, equiv, rtl,
  structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
  corners, parasitics, slack, clocks, electrical; open: record

Every one of the 19 failed checks failed on a single item, its open item:
each of them passed all its own items, and the open item that was written
before the layout existed now has nothing under it, which sign-off counts as
a failure until the row is removed. The record is open because there is no
``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Item
     - Figure
     - Cause
   * - ``<check>:pending/*``, 19 checks
     - 19 rows
     - The open items for gatesim, equiv, rtl, structure, crossings,
       placement, macros, grid, routing, antenna, power, ir, drc, lvs,
       corners, parasitics, slack, clocks and electrical cover nothing now.
   * - ``record:run``
     - 0 of 1
     - No ``runs/signoff.csv``. The next whole run with ``--record`` writes
       it.

With those rows gone the verdict would be OPEN, on the record alone.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Group
     - Result
     - Figures
   * - function
     - pass
     - bench 14 of 14, coverage, mutants; gatesim on the final netlist 22 of 22
   * - logic
     - pass
     - equiv and rtl (152 of 17,981 compare points rest on 20,000 random
       cycles), structure with the scan lockup latch listed, crossings
   * - timing
     - pass
     - setup +1.157 ns, hold +0.139 ns over both modes and three corners;
       clk_core mean arrival 2.82 ns at ss; clock slew 108 ps at tt;
       register skew at ports 0.22 ns
   * - layout
     - pass
     - 0 router violations, 0 antenna violations, IR drop 0.23% (4.1 mV),
       83.5 mW on the workload, utilization 44.2%
   * - decks
     - pass
     - DRC and LVS clean, SRAMs as black boxes, density not checked
   * - project
     - pass
     - goals 4 of 4 (90.0 Mphotons/s, loop latency 18 cycles); record open

Notes
-----

- SRAM paths, power and IR drop rest on the typical SRAM Liberty with a 10%
  derate and the specification's macro power.
- The IR drop takes the chip's feed at both ends of each met5 strap (see
  ``[power]``). The largest current density was not checked.
- clock_latency_ns (3.84 ns) is scan_clk in shift mode, whose port drives the
  long wire to the root mux unbuffered. No limit applies to it.
- clk_core's worst register arrives at 2.96 ns at ss by midpoint, 3.10 ns
  with the late derate (see the record of the inverter clock tree).
