Release 1.3 sign-off
====================

Release 1.3 was signed off on commit ab24add. ``make signoff JOBS=8`` ran in
a fresh clone of that commit with an empty build folder, from 03:22 to 04:58
(95.4 minutes). It built release 1.0 from its RTL, signed it off, built its
views and ran its own checks, then did the same for release 1.1 on release
1.0's routed layout, for release 1.2 on release 1.1's, and for release 1.3 on
release 1.2's. ``signoff run signoff/gaggenau_trk_eco3.toml --release -j 8``
then ran on the same build from the project's own folder, where the lock is
found (section Release run). The commits after ab24add add records,
documents and a reporting fix of the aimed draws' make rule in
``trk_input``, which neither run reads.

A first ``make signoff`` on commit 1ad2707 was stopped after releases 1.0
and 1.1 had passed, because the bench's cases gained drops with tracking off
and across the end of an ``rst_n`` reset (record *Release 1.3 testbench*,
section Mutants in trk_input); the run above is the whole one.

The final DEF of release 1.3 equals, byte for byte, that of the stage's run
recorded in *Release 1.3 metal-only change*, and so do the own checks'
figures of the change's endpoints, so every figure there holds for this
build. Release 1.2's DEF equals that of the build on which the stage was
developed.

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
  SIGNOFF PASS gaggenau_trk_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
  handoff: PASS, 16 views in build/eco12/handoff
  spare_list: 666 spare cells written to build/eco12/handoff/gaggenau_trk_spares.csv
  release 1.2 own checks: 7 passed, 0 failed
  PASS  frozen       6 of 6 items passed, 170 s
  PASS  mutants      2 of 2 items passed, 439 s
  PASS  rtl          7 of 7 items passed, 538 s
  PASS  drc          3 of 3 items passed, 1001 s
  PASS  equiv        6 of 6 items passed, 1345 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults
  handoff: PASS, 16 views in build/eco13/handoff
  spare_list: 644 spare cells written to build/eco13/handoff/gaggenau_trk_spares.csv, 22 used ones left out
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  release 1.3 own checks: 7 passed, 0 failed

The log holds no failure line of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
   * - Setup, hold slack (ns)
     - +1.2289, +0.15425
     - +1.2266, +0.15425
     - +1.2104, +0.15447
     - +1.2095, +0.15447
   * - Cell area, standard cells and SRAMs (um2)
     - 455,553
     - 455,877
     - 461,723
     - 461,723
   * - Placed cells
     - 41,375
     - 41,415
     - 42,081
     - 42,081
   * - Power on the workload (estimate), static IR drop
     - 83.45 mW, 0.23%
     - 83.47 mW, 0.23%
     - 83.01 mW, 0.23%
     - 82.22 mW, 0.22%
   * - Throughput, loop latency
     - 90.001 M photons/s, 18 cycles
     - 90.001, 18
     - 90.001, 17
     - 90.001, 16
   * - ``cells_added``, ``removed``, ``resized``, ``moved``; ``nets_rerouted``
     -
     - 40, 0, 0, 0; 151
     - 666, 0, 0, 0; 342
     - 0, 0, 0, 0; 55

Each release runs its own bench, whose workload starts its AXI operations
at other cycles, so loop latency and power come from different simulations.
The own checks on release 1.3's layout, with the sign-off run's parasitics:
scan shift through every chain at 745 and 738 registers for chains 3 and 7
(``check_chains: PASS``), every control output known after reset in the RTL
and the netlist with ``STATUS`` fully known and ``tdc_loss`` 0, clk_core at
2.881 ns at the latest register with the late derate (2.744 ns without),
clk_cfg 2.860 ns, clk_sym 2.709 ns, crossing skew 0.372 ns at ss and 0.198
ns at ff, the change's endpoints as in the stage's record, utilization
45.28% with the used spares on chains and off their tie nets and every
unused spare tied, the pin order of release 1.0, the feed points, and metal
density.

Release run
-----------

``signoff run signoff/gaggenau_trk_eco3.toml --release -j 8 --out
build/eco13/release`` ran from the project's folder on the build above, from
05:01 to 05:24 (22.5 minutes), at commit 7d7416c, whose build inputs are
ab24add's. The release bars found nothing open, and ``report.json`` of the
run holds ``"verdict": "PASS"`` and ``"release": true``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 165 s
  PASS  mutants      2 of 2 items passed, 453 s
          note: survivor 104 (control): .../build/eco13/src/rtl/trk_hist_engine.sv:142: g_hyp[1].u_hist.read_hit is never reset
  PASS  rtl          7 of 7 items passed, 528 s
  PASS  drc          3 of 3 items passed, 987 s
          note: density was not checked
  PASS  equiv        6 of 6 items passed, 1346 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=82.219 period_ns=11.111 setup_slack_ns=1.2095 hold_slack_ns=0.15447 ...
  SIGNOFF PASS gaggenau_trk_eco3: 31 passed; not applicable: rebuilt, levels, faults

Views of release 1.3
--------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File in ``build/eco13/handoff``
     - Bytes
   * - ``gaggenau_trk.gds``
     - 122,133,116
   * - ``gaggenau_trk.lef`` (release 1.2's, byte for byte)
     - 121,711
   * - ``gaggenau_trk.v``
     - 5,842,721
   * - ``gaggenau_trk_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 650,517, 733,500, 766,962
   * - ``gaggenau_trk_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 67,441,216, 66,715,482, 66,162,545
   * - ``gaggenau_trk_func_*.sdc``, ``gaggenau_trk_shift_*.sdc``
     - 6,348 to 6,368, 4,858 to 4,921
   * - ``pin_order.csv``
     - 10,667
   * - ``gaggenau_trk_spares.csv`` (644 rows: the unused spares and the
       tie cells)
     - 49,198

CI
--

CI runs of release 1.3 are recorded in ``runs/ci_release_1_3.rst``.
