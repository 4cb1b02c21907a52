Release 2.0 layout runs (100 MHz grade)
=======================================

The grade is release 1.3's RTL with ``eco/rtl_2_0.patch`` (time base of 1,000
TDC units a cycle), synthesized at 10 ns and laid out with
``flow/grade_100mhz.mk``. Figures are at ss unless said.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Result
   * - probe (release 1.3's layout timed at 10 ns, ``make grade-probe``)
     - none
     - setup +0.099 ns (``close_seq`` to ``u_nco.inv_cur``), +0.119 ns
       (``t_end`` to the mappers), hold +0.154 ns, 297 endpoints under 1 ns
   * - g20 route 1
     - pins left to the pin placer, no RTL patch
     - sign-off's extraction +0.951 ns setup, +0.151 ns hold
   * - dev 1 (first full sign-off run)
     - as route 1
     - frozen failed: 238 pins moved, order changed on 196; pins then fixed
       at release 1.3's shapes (``flow/pins_fixed.tcl``)
   * - run 3
     - pins fixed, RTL patch, repair margin 0.3 ns, tree skew bound 0.15 ns
     - setup +1.036 ns, hold +0.151 ns, 90.54 mW, IR 0.254%, frozen passed;
       own clock check failed (clk_core insertion 3.031 ns derated, limit
       3.0; 390 tree buffers in 6 levels, latency 1,682 to 1,708 ps), own
       floorplan check failed (45.65% with spares, limit 45.5%, after the
       sizing step before detailed routing upsized 2,777 cells)
   * - tree trials on run 3's placement
     - skew bound 0.3 ns; cluster diameter 80, 120, 160 um
     - 0.3 ns: latency 1,331 to 1,505 ps, 383 buffers; diameter 120: 1,384
       to 1,487 ps, 308 buffers; 80 and 160 gave over 600 buffers
   * - v1
     - skew bound 0.3 ns, margin 0.3 ns, area recovery after global routing
       (margin 0.5 ns)
     - 45.34% before spares; flow slack +0.93 ns at global route
   * - v2 (chosen, committed settings)
     - skew bound 0.3 ns, margin 0.2 ns
     - 45.25% before spares, 45.39% with spares on the final layout (own
       floorplan check passes); latency 1,341 to 1,441 ps, skew 100 ps on
       the flow's estimate. The routed DEF came out identical in three runs
       (SHA-256 c92193341a6bf6d3...)

A first sign-off run on the chosen layout (bench on the grade's cases at
10 ns, from the working tree of 9a4bfdb) passed 29 groups but could not
judge the drop-in: release 1.3's layout was not built in that build folder,
and record had no row for the grade::

  SIGNOFF FAIL gaggenau_trk_100mhz (not signed off): 29 passed; failed: frozen, record
  ERROR frozen  frozen.start: there is no file build/eco13/layout/6_final.def

Sign-off of the chosen layout
-----------------------------

On 89f7487 the grade was built again in a new build folder with release
1.3's layout beside it (``make g20-layout eco13-layout``). The grade's routed
DEF came out equal to the one above (SHA-256 c92193341a6bf6d3...), and
``signoff run signoff/gaggenau_trk_100mhz.toml -j 8 --record`` passed::

  SIGNOFF PASS gaggenau_trk_100mhz: 30 passed; not applicable: rebuilt, levels, faults, record

record is not applicable in a run that writes the record; its rows in
``runs/signoff.csv`` come from this run (aecdf6d), and the release run
judges against them. frozen passed 4 of 4 items against release 1.3's final
DEF (ports, pins, pin order, outline). Figures of the run's report:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ss (func, shift)
     - ff (func, shift)
   * - Setup slack (ns)
     - +0.923, +4.342
     - +3.360, +4.799
   * - Hold slack (ns)
     - +0.374, +0.636
     - +0.158, +0.158
   * - Wire capacitance (pF)
     - 472.9
     - 383.3

Setup at tt is +2.803 ns and hold +0.298 ns. Power at tt on the workload is
90.09 mW (Liberty power 43.94 mW of cells, 46.15 mW of SRAMs with the fixed
18.0 mW); the static drop is 4.53 mV (0.252%). 42,552 placed cells of
466,396 um2, 34,790 synthesized cells, wire 2.417 m, DRC and router
violations 0, 27,851 timed endpoints, 100 M photons/s with loop latency 12
cycles.

Own checks on this layout (``make g20-signoff-checks`` with the run's
parasitics): 7 passed, 0 failed. Scan shift passes through all eight chains
(742, 742, 742, 705, 742, 742, 742 and 736 flops), reset from X passes, the
floorplan check reads 45.39% with spares (window 44.5% to 45.5%) with every
item passing, the pin order is release 1.3's, feed points and metal density
pass. The clock check, with sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Domain or crossing
     - ss, derated max (ns)
     - ss skew (ns)
     - ff, derated max (ns)
     - ff skew (ns)
   * - clk_core (limit 3.0 ns)
     - 2.611
     - 0.230
     - 1.020
     - 0.080
   * - clk_cfg (limit 3.5 ns)
     - 2.527
     - 0.030
     - 0.930
     - 0.014
   * - clk_sym (limit 3.5 ns)
     - 2.772
     - 0.221
     - 1.067
     - 0.116
   * - crossings (limit 0.5 ns)
     - 
     - -0.305 to +0.300
     - 
     - -0.096 to +0.095

Without derates clk_core reaches 2.487 ns at ss. scan_clk's route slew is
0.223 ns at ss and its skew 0.392 ns (insertion has no limit).
``make g20-handoff g20-spare-list`` wrote the 16 views and 666 spare rows
into ``build/g20/handoff`` and ended with ``handoff: PASS``; every
constraints file sets clk_core to 10.0 ns.

Worst paths
-----------

``make path-classes CLASSES_RUN=build/g20/signoff CLASSES_PERIOD=10.0`` on
the run's database and ss extraction (15,332 endpoints within 50 ns, in 734
classes; "under" counts endpoints under 2 ns of slack):

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Worst (ns)
     - Under
     - Ends
     - Class
   * - +0.923
     - 3
     - 4
     - clk_core: ``u_pilot`` to ``u_pilot.hit_in_window``
   * - +0.949
     - 44
     - 173
     - clk_core: ``u_nco`` to ``u_nco.accumulator``
   * - +0.960
     - 63
     - 98
     - clk_core: ``u_nco`` (``t_end``) to ``g_hyp[*].u_map.diff``
   * - +0.992
     - 246
     - 1,682
     - clk_core: ``g_hyp[*].u_map`` to ``g_hyp[*].u_map.rows4``
   * - +1.009
     - 28
     - 135
     - clk_core: ``g_hyp[*].u_map`` to ``g_hyp[*].u_map.fields``
   * - +1.094
     - 35
     - 65
     - clk_cfg to clk_core: ``u_regs`` to ``u_input.act_offset``
   * - +1.095
     - 17
     - 31
     - clk_sym to clk_core: ``u_loop`` to ``u_nco.epoch``
   * - +1.180
     - 7
     - 32
     - clk_core to clk_sym: ``u_nco`` to ``u_loop.delta_held``
   * - +1.486
     - 10
     - 19
     - clk_core: ``u_pilot`` to ``u_nco.inv_cur`` (the probe's worst class,
       +0.099 ns on release 1.3's layout)
   * - +1.906
     - 3
     - 32
     - v_tdc to clk_core: ``tdc_ts`` to ``u_input.in_ts``

By clock pair, the worst clk_cfg to clk_core setup is +1.094 ns, clk_sym to
clk_core +1.095 ns, clk_core to clk_sym +1.180 ns, clk_core to clk_cfg
+2.208 ns, the AXI inputs (``cfg_clk_out`` to clk_cfg) +3.687 ns, the
decoder outputs +15.882 ns, and recovery in clk_core +1.845 ns. No class is
under the plan's bar of +0.30 ns, so no RTL change for timing was made.

The picture ``runs/layout_grade_2_0.png`` is of this layout (spare clusters
marked).
