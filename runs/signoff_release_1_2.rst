Release 1.2 sign-off
====================

Release 1.2 was signed off on commit fee7613. ``make signoff JOBS=8`` ran in a
fresh clone of that commit with an empty build folder, from 23:28 to 00:40
(71.5 minutes). It built release 1.0 from its RTL, signed it off, built its
views and ran its own checks, then did the same for release 1.1 on release
1.0's routed layout and for release 1.2 on release 1.1's. ``signoff run
signoff/gaggenau_trk_eco2.toml --release -j 8`` then ran on the same build
from the project's own folder, where the lock is found, from 00:42 to
01:01 (19.5 minutes). The commits after fee7613 add the
metal-only trial, which is in neither run, a cleaner configuration of the
aimed mutant draws, which neither run reads, and documents.

The final DEFs of all three releases equal, byte for byte, those of the
earlier builds (releases 1.0 and 1.1 those of *Release 1.1 sign-off*,
release 1.2 that of *Release 1.2 spare cells*), so every figure there holds
for this build.

make signoff
------------

In the clone sign-off finds no lock to compare, so ``lock`` reads N/A there.
The release run below compares it and passes.

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  handoff: PASS, 16 views in build/handoff
  own checks: 7 passed, 0 failed
  SIGNOFF PASS gaggenau_trk_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  handoff: PASS, 16 views in build/eco/handoff
  release 1.1 own checks: 7 passed, 0 failed
  PASS  frozen       9 of 9 items passed, 174 s
  PASS  mutants      2 of 2 items passed, 450 s
  PASS  rtl          7 of 7 items passed, 570 s
  PASS  equiv        6 of 6 items passed, 913 s
  PASS  drc          3 of 3 items passed, 1116 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  handoff: PASS, 16 views in build/eco12/handoff
  spare_list: 666 spare cells written to build/eco12/handoff/gaggenau_trk_spares.csv
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  release 1.2 own checks: 7 passed, 0 failed

The log holds no failure line of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - gaggenau_trk (1.0)
     - gaggenau_trk_eco1 (1.1)
     - gaggenau_trk_eco2 (1.2)
   * - Setup, hold slack
     - +1.2289, +0.15425 ns
     - +1.2266, +0.15425 ns
     - +1.2104, +0.15447 ns
   * - Cell area (standard cells and SRAMs)
     - 455,553 um2
     - 455,877 um2
     - 461,723 um2
   * - Power on the workload (estimate)
     - 83.45 mW
     - 83.47 mW
     - 83.01 mW
   * - Throughput, loop latency
     - 90.001 M photons/s, 18 cycles
     - 90.001 M photons/s, 18 cycles
     - 90.001 M photons/s, 17 cycles
   * - ``cells_added``, ``removed``, ``resized``, ``moved``; ``nets_rerouted``
     -
     - 40, 0, 0, 0; 151
     - 666, 0, 0, 0; 342

Release 1.2 runs the completed bench, whose workload starts its AXI
operations at other cycles, so its loop latency and power come from another
simulation than release 1.1's. The own checks on release 1.2's layout, with
the sign-off run's parasitics: scan shift through every chain at release
1.1's lengths, every control output known after reset in the RTL and the
netlist, clk_core at 2.881 ns at the latest register with the late derate
(2.744 ns without), clk_cfg 2.858 ns, clk_sym 2.709 ns, crossing skew 0.372 ns
at ss and 0.198 ns at ff, utilization 45.28% with every spare item passing,
the pin order of release 1.0, the feed points, and metal density.

Release run
-----------

The release bars found nothing open, and ``report.json`` of the run holds
``"verdict": "PASS"`` and ``"release": true``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       9 of 9 items passed, 236 s
  PASS  mutants      2 of 2 items passed, 525 s
          note: survivor 104 (control): build/eco12/src/rtl/trk_hist_engine.sv:142: g_hyp[1].u_hist.read_hit is never reset
  PASS  rtl          7 of 7 items passed, 652 s
  PASS  equiv        6 of 6 items passed, 955 s
  PASS  drc          3 of 3 items passed, 1165 s
          note: density was not checked
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk_eco2: 31 passed; not applicable: rebuilt, levels, faults

Views of release 1.2
--------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File in ``build/eco12/handoff``
     - Bytes
   * - ``gaggenau_trk.gds``
     - 122,104,816
   * - ``gaggenau_trk.lef``
     - 121,711
   * - ``gaggenau_trk.v``
     - 5,841,717
   * - ``gaggenau_trk_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 650,381, 733,482, 766,991
   * - ``gaggenau_trk_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 67,397,621, 66,673,488, 66,121,492
   * - ``gaggenau_trk_func_*.sdc``, ``gaggenau_trk_shift_*.sdc``
     - 6,338 to 6,363, 4,885 to 4,903
   * - ``pin_order.csv``
     - 10,667
   * - ``gaggenau_trk_spares.csv``
     - 50,850

CI
--

CI ran separately in fresh clones with an empty home folder: on commit
adc8e94 (10 passed, 0 failed, 684 s) and on commit 6254470 (10 passed, 0
failed, 638 s). The new step ``eco12-ci-signoff`` (release 1.2's sources, its
test patch check, and the lock, design, bench and mutants of its
configuration) took 173 s and 167 s. The lock reads N/A in a clone outside
the project's folder, as in the runs above.
