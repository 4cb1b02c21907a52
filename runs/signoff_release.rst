Release sign-off
================

Release 1.0 was signed off on commit d47ee91, whose build inputs are those of
the closure sign-off (534a8ad) with documents added. ``make signoff JOBS=8``
ran from an empty build folder from 14:59 to 15:35 (35.6 minutes), and
``signoff run signoff/gaggenau_trk.toml --release -j 8 --out build/release``
then ran on the same build from 15:35 to 16:01 (25.2 minutes). The final DEF
of this build is identical to that of the closure sign-off, and every figure
below equals that run's.

make signoff
------------

::

  handoff-sdc-check: PASS, the timer holds the same constraints from both sets in 4 runs
  handoff: PASS, 16 views in build/handoff
  PASS  drc          3 of 3 items passed, 1578 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  check_floorplan: utilization: ok (45.14% of 4.301 mm2, target 44.5% to 45.5% at the final stage)
  own checks: 7 passed, 0 failed

Release run
-----------

The release bars found nothing open. ``report.json`` of the run holds
``"verdict": "PASS"`` and ``"release": true``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 481 s
          note: survivor 104 (control): rtl/trk_hist_engine.sv:142: g_hyp[1].u_hist.read_hit is never reset
  PASS  rtl          7 of 7 items passed, 654 s
          note: not a full proof: 150 of 17981 compare points rest on 20000 random cycles (g_hyp[0].u_hist.running_peak_bin[0], g_hyp[0].u_map.diff[26], g_hyp[0].u_map.inverse[17] and 147 more)
  PASS  drc          3 of 3 items passed, 1505 s
          note: density was not checked
  SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File in ``build/handoff``
     - Bytes
   * - ``gaggenau_trk.gds``
     - 121,618,684
   * - ``gaggenau_trk.lef``
     - 121,711
   * - ``gaggenau_trk.v``
     - 5,760,520
   * - ``gaggenau_trk_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 650,119, 732,373, 764,645
   * - ``gaggenau_trk_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 75,043,962, 73,219,763, 70,514,597
   * - ``gaggenau_trk_func_<corner>.sdc`` (ss, tt, ff)
     - 6,357, 6,342, 6,342
   * - ``gaggenau_trk_shift_<corner>.sdc`` (ss, tt, ff)
     - 4,897 each
   * - ``pin_order.csv``
     - 10,667

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup and hold slack, both modes, ss, tt and ff
     - +1.229 ns, +0.154 ns
   * - Latest clk_core register at ss, derated and not
     - 2.880 ns, 2.743 ns
   * - Crossing skew at ss and ff
     - -0.371 to +0.367 ns, -0.198 to +0.197 ns
   * - Power on the workload (estimate), static IR drop
     - 83.4 mW, 0.23% (4.09 mV)
   * - Cell area, wire length
     - 455,553 um2, 2,296,839 um
   * - Bench throughput, loop latency, lost and dropped photons
     - 90.001 M photons/s, 18 cycles, 0, 0

What failed or went unchecked
-----------------------------

- Nothing failed. The checks that had nothing to judge (frozen, rebuilt,
  levels, faults) are the same as in the closure sign-off.
- The run was made in an empty build folder of the working copy, not in a
  new clone.
- CI passed on d47ee91 in a fresh clone with an empty home: 8 steps in
  466 s, the longest the sign-off subset (191 s) and the flow to global
  placement (124 s).
