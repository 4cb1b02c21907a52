Release 2.1 power
=================

Release 2.1 is release 2.0 with a clock gate in front of each SRAM clock
pin. The two gates of a macro open in every clk_core cycle in which either
port is enabled, so the macros no longer draw clock power in the cycles
without an access. Release 2.1 draws 69.29 mW at tt on the workload,
against 90.09 mW in release 2.0 and the 81.0 mW target.

.. image:: layout_release_2_1.png
   :width: 600

Runs
----

- *Before*: ``make g21-power-before`` on release 2.0's sign-off run in a
  build of commit f2e6d3c (its tables equal those taken from the sign-off
  run of release 2.0's own release build, c3cd2c6).
- *After*: ``make g21-power-after`` on release 2.1's sign-off run of its
  fifth layout, built from the inputs of commit c4e79ac (commit 086c53c only
  adds records). The same layout passed ``signoff run
  signoff/gaggenau_trk_100mhz_low_power.toml --record``: SIGNOFF PASS, 30
  checks.

Both split each instance's power on sign-off's own extraction and activity
at tt (``scripts/power_split.tcl``), and count register load shares and SRAM
accesses in a simulator run of the workload (``scripts/register_activity.py``,
``scripts/enable_share.py``). Every register's load share in release 2.0 is
in ``power_registers_2_0.csv``.

Power by group
--------------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Group (mW)
     - 2.0
     - 2.1
     - Change
   * - Clock network (trunk, tree, gates, root mux)
     - 13.35
     - 13.43
     - +0.08
   * - Register clock pins
     - 22.67
     - 22.66
     - -0.01
   * - Register data and outputs
     - 1.94
     - 1.96
     - +0.02
   * - Combinational logic and signal buffers
     - 5.99
     - 5.37
     - -0.62
   * - Histogram SRAMs, clk0 and clk1, each of three
     - 2.78, 2.77
     - 0.82 to 0.83, 0.81 to 0.82
     - -5.90 for the three
   * - Count bank 0, clk0 and clk1
     - 1.93, 1.94
     - 0.71, 0.72
     - -2.44
   * - Count bank 1, clk0 and clk1
     - 1.93, 1.93
     - 0.64, 0.64
     - -2.58
   * - Pilot SRAM, clk0 and clk1
     - 1.89, 1.88
     - 0.11, 0.10
     - -3.56
   * - SRAM power fixed by the specification
     - 18.00
     - 18.00
     -
   * - Total
     - 90.09
     - 69.29
     - -20.80

The SRAMs take 7.86 mW against 28.15 mW, 20.29 mW less, where the plan
estimated 20.39 mW. The twelve gates take 0.085 mW in the clock network.
The combinational power differs with the layout, since release 2.1 was
synthesized and placed afresh.

Power by unit
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit (mW)
     - 2.0
     - 2.1
     - SRAM part, 2.1
   * - ``g_hyp[0]``, ``g_hyp[1]``, ``g_hyp[2]``, each
     - 9.67 to 9.71
     - 5.79 to 5.81
     - 1.64 to 1.65
   * - ``u_packer``
     - 11.89
     - 6.87
     - 2.71
   * - ``u_pilot``
     - 6.04
     - 2.47
     - 0.22
   * - ``u_nco``
     - 2.15
     - 2.15
     -
   * - ``u_input``
     - 1.87
     - 1.87
     -
   * - ``u_regs``
     - 1.02
     - 1.02
     -
   * - ``u_loop``
     - 0.65
     - 0.65
     -
   * - ``u_clocks``
     - 0.06
     - 0.07
     -
   * - Clock network
     - 13.35
     - 13.43
     -
   * - Flat logic
     - 5.99
     - 5.37
     -

SRAM clock edges
----------------

``make g21-check-sram-clocks`` compares each macro clock pin's toggles in
sign-off's activity with the workload's edges with an access:

.. code-block:: text

   check_sram_clocks: g_hyp[0].u_hist.u_ram.u_macro.clk0: 5.847e+07 toggles/s, 5.85e+07 expected from 29.25% of edges with an access, pass
   check_sram_clocks: u_packer.g_bank[0].u_ram.u_macro.clk1: 7.289e+07 toggles/s, 7.29e+07 expected from 36.45% of edges with an access, pass
   check_sram_clocks: u_pilot.u_ram.u_macro.clk1: 1.097e+07 toggles/s, 1.1e+07 expected from 5.50% of edges with an access, pass
   check_sram_clocks: PASS, 0 misses

On release 2.0's activity the same check fails at all 12 pins
(``make g21-check-sram-clocks-fails``), since those clocks toggle at
2e+08 a second.

Trials that decided the design
------------------------------

- One gate per port, each with its own port's select: 9 of the 12 bench
  runs failed in the simulator (histogram counts and pilot reads, such as
  ``read of 0084 returned 00030025, expected 00040026`` in ``bin_hits``). The
  bench's SRAM model takes a port's operation at the rising edge and acts on
  it at the falling edge, so a port without edges keeps its last write, and
  reads of that address on the other port come out unknown. Both gates of a
  macro therefore share one enable.
- Register clock gating by synthesis: two trials on release 2.0's RTL, with
  gating asked for and then with power weighted and the workload's dump
  read, built no gate. Both report enables on 307 register bits only, in
  sets too small to gate.
- Release 2.0's bench with the read data unknown between accesses
  (``make g21-sram-poison``): 12 of 12 runs pass on release 2.1's RTL. A
  pilot unit that takes read data in the cycles after its read passes the
  plain bench on release 2.1, and fails 5 runs with the check, as release
  2.0's bench fails it on release 2.0 (``make g21-sram-poison-fails``). A
  histogram gate held open, which sign-off's mutant draw on release 2.1
  leaves alive (survivor 110), fails 12 of 12 runs with the check (``make
  g21-sram-gates-fails``).

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Result
   * - 1
     - First layout: the placer places the gates, and the tree is built
       with them on ``clk_distribution``.
     - Sign-off: electrical FAIL, 1.143 ns of slew at count bank 0's clk1
       (limit 1.0 ns), where the placer had left the gate between its
       enable logic and the pin. Power 70.49 mW.
   * - 2
     - Each gate is moved onto its pin before detailed placement
       (985f715).
     - Sign-off: 30 passed, record failed (no row yet). Power 69.78 mW,
       setup +1.030 ns, hold +0.140 ns, DRC clean. Own clock check FAIL:
       every register 0.35 to 0.45 ns later than in release 2.0, clk_core
       3.125 ns derated at ss, clk_sym crossings -0.516 and +0.517 ns, and
       the 12 macro pins without a clock in shift mode.
   * - 3
     - Gate enable without ``test_mode`` (dd96cd3), and the tree balanced
       on its own sinks (``-no_insertion_delay``).
     - Stopped at routing. Flow estimate: clk_core up to 3.563 ns derated
       at ss. The builder still made 297 buffers in up to 7 levels (447 in
       5 levels in release 2.0), latency 1.62 to 2.00 ns.
   * - 4
     - Gates set aside while the tree is built, then hung from the macro
       pins' leaves.
     - Stopped at routing. Flow estimate: registers back at 2.80 to
       2.99 ns derated, macro pins 0.30 to 0.36 ns after them, up to
       3.241 ns.
   * - 5
     - Gates put on the net that feeds the macro pin's leaf, and the leaf
       removed where it fed the pin alone (9e2b4ac). The third run's
       settings file is dropped.
     - The layout of release 2.1, below.

The tree stage of the fifth run prints ``Clock tree: 12 macro clock gates
put back on the nets that feed their leaves``. Its tree below
``clk_distribution`` has 283 buffers in 5 levels with 1.391 to 1.473 ns of
latency on the flow's estimate, against 447 buffers, 5 levels and 1.341 to
1.441 ns in release 2.0.

Sign-off of the fifth layout
----------------------------

``signoff run signoff/gaggenau_trk_100mhz_low_power.toml --record`` (build
inputs of c4e79ac):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       4 of 4 items passed
   PASS  power        3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS gaggenau_trk_100mhz_low_power: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - 2.0
     - 2.1
   * - Power at tt on the workload
     - 81.0 mW
     - 90.09 mW
     - 69.29 mW
   * - Setup at ss, both modes
     - +0.30 ns
     - +0.923 ns
     - +1.146 ns
   * - Hold at ff, both modes
     - +0.10 ns
     - +0.158 ns
     - +0.154 ns
   * - Throughput, loop latency
     - 100 M/s
     - 100 M/s, 12
     - 100 M/s, 12
   * - Synthesized and placed cells
     -
     - 34,790, 42,552
     - 34,814, 42,405
   * - Static IR drop
     - 3%
     - 0.252%
     - 0.225%

The paths that the gates change, timed in the functional mode on the same
layout with sign-off's extraction and the constraints' derates: the worst
gate enable sets up with +1.35 ns at ss (pilot port 0) and holds with
+0.64 ns at ff, the worst read data path keeps +1.38 ns at ss (count bank
1 to ``count_raw``), and the macro inputs keep +1.44 ns of setup at ss
(count bank 0's csb0) and +0.37 ns of hold at ff.

Own checks of the fifth layout
------------------------------

``make g21-signoff-checks`` on the fifth layout with its sign-off run's
extraction, after ``make g21-power-after``: 9 passed, 0 failed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - Clocks, ss and ff, both modes
     - clk_core 2.558 to 2.800 ns derated at ss (limit 3.0 ns), macro pins
       included, skew 0.242 ns; clk_cfg up to 2.768 ns and clk_sym up to
       3.040 ns (limit 3.5 ns); crossings -0.391 to +0.393 ns at ss and
       -0.115 to +0.114 ns at ff (limit 0.5 ns); forwarded clocks at
       1.883 ns (``cfg_clk_out``) and 2.045 ns (``sym_clk_out``) at ss
       without derates
   * - Scan shift
     - 8 chains of 742, 706, 742, 742, 742, 742, 742 and 736 flops, each
       shifted through at its stitched length
   * - Reset from X
     - every control output and all 17 gate enables known, in the RTL and
       the netlist
   * - Floorplan
     - utilization with spares 45.31% (window 44.5% to 45.5%)
   * - Pin order, feed points, metal density
     - pass
   * - SRAM clocks, SRAM gates and read data
     - pass (above)

Not run or not checked
----------------------

- A scan check that sees the macro clocks toggle in a shift. The gates'
  test enable is ``scan_en`` and the timer clocks the macro pins in shift
  mode, but no simulation shows the edges.
- SRAM timing rests on the typical Liberty, as in release 2.0.
- The first layout's sign-off run was stopped after its electrical
  failure, so it gave no verdict; its figures come from its folder.
