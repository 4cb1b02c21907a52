First clock tree
================

The clock tree stage was prepared and run on the placement at three
hypotheses, to see the insertion delays and skews before routing. The tree
builder works below the trunk's distribution point with ``-max_skew 0.4`` and
a list of roots (the distribution net and the output of each clock gate), so
that it leaves the placed trunk alone. Its own repair is skipped. The hook
after it reads the flow constraints again with ``clock_tree_built`` set, so
that the port budgets count from the tree's mean arrival, then adds the TDC
delay cells, repairs setup and hold with the flow's margins (0 and 0.15 ns)
and legalizes. Latencies below are at the slow corner on placement parasitics,
from the clk_core pin to the registers' rising clock pins, without derates
unless said otherwise.

Divided clocks a whole tree late
--------------------------------

In the first run the five clock gates stood where placement had put them, in
the south band near their ports, and hung from leaves of the clk_core tree.
Each divided clock then passed the whole clk_core tree, a gate and a tree of
its own, and came 1.5 to 2 ns after clk_core. The root mux also drove the
first 536 um of trunk wire itself, which took 0.61 ns.

The gates now stand beside the trunk's last buffer and are driven from the
trunk's last net by a clkbuf_8 of their own, so their trees start where the
clk_core tree starts. A clkbuf_16 now sits beside the root mux, and three
more follow 536 um apart. An intermediate run that fed the gates from the
distribution net put them at a leaf again (the tree builder takes such a
buffer for a sink), so the branch leaves the trunk one buffer earlier.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner, with 5% derates)
     - First run
     - Now
     - Limit
   * - clk_core latency (ns)
     - 3.41 to 4.07
     - 2.77 to 3.27
     - 3.0
   * - clk_cfg latency (ns)
     - 5.06 to 5.60
     - 2.89 to 3.22
     - 3.5
   * - clk_sym latency (ns)
     - 4.91 to 6.03
     - 2.92 to 3.59
     - 3.5
   * - Hold buffers from repair
     - 1,191
     - 275
     -
   * - Cells after the stage
     - 42,637
     - 40,708
     -

Without derates the latencies are now 2.91 to 3.11 ns (clk_core), 3.04 to
3.06 ns (clk_cfg) and 3.07 to 3.42 ns (clk_sym). The skew within a domain is
0.20, 0.03 and 0.35 ns against the specification's limit of 0.6 ns. Across
the worst crossing paths of each pair (up to 400), the capture clock arrives
between 0.36 ns earlier and 0.34 ns later than the launch clock, against
0.5 ns. From ``report_clock_latency`` without derates::

  Clock clk_core   rise -> rise   2.914   3.114 latency   0.200 skew
  Clock clk_cfg    rise -> rise   3.037   3.063 latency   0.026 skew
  Clock clk_sym    rise -> rise   3.071   3.418 latency   0.347 skew

With the late derate the trunk takes 1.67 ns of clk_core's latency (mux
0.28 ns, four buffers 0.30 to 0.41 ns each) and the six levels of the tree
below it about 1.5 ns. Larger
or smaller sink clusters and a looser slew aim were each tried once and made
the tree slower (1.65 to 2.25 ns), so the builder's defaults stay.

TDC hold
--------

74 sky130_fd_sc_hd__dlygate4sd3_1 cells, two on average, were placed in
front of the 37 TDC input registers, one at a time until hold met with the
0.15 ns margin at both corners. The TDC inputs then have at least +0.15 ns of
hold slack at the fast corner and +0.26 ns at the slow one.

Timing after the stage
----------------------

Setup WNS is +1.399 ns on clk_core and +0.710 ns over all (recovery into
clk_sym), TNS 0. Hold WNS is +0.150 ns at both corners, TNS 0. Detailed
placement reports no violation.

What failed or went unchecked
-----------------------------

- clk_core's latency is 0.11 ns over the specification's limit of 3.0 ns
  without derates (3.27 ns with the late derate). The trunk is the place to
  win it back.
- Crossing skew was read on the worst paths by slack, not on every crossing
  register pair. Sign-off's own clock check was not run.
- The falling-edge latency of clk_core reaches 3.62 ns. It times the SRAM
  read data and the lockup latch, which have room.
- All figures rest on placement parasitics. Routing was not started.
