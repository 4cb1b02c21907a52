Release 1.1 sign-off
====================

Release 1.1 was signed off on commit 2435174. ``make signoff JOBS=8`` ran in a
fresh clone of that commit with an empty build folder, from 20:02 to 21:06
(63.7 minutes). It built release 1.0 from its RTL, signed it off, built its
views and ran its own checks, then built release 1.1 on release 1.0's routed
layout and did the same with ``signoff/gaggenau_trk_eco1.toml``. ``signoff
run signoff/gaggenau_trk_eco1.toml --release -j 8`` then ran on the same
build from the project's own folder, where the lock is found, from 21:11
to 21:30 (19.1 minutes).

The final DEFs of both releases equal, byte for byte, those of the earlier
runs in *Release 1.1 ECO*, so every figure there holds for this build.

make signoff
------------

In the clone sign-off finds no lock to compare, so ``lock`` reads N/A there.
The release run below compares it and passes.

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  handoff-sdc-check: PASS, the timer holds the same constraints from both sets in 4 runs
  handoff: PASS, 16 views in build/handoff
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  own checks: 7 passed, 0 failed
  PASS  frozen       7 of 7 items passed, 221 s
  PASS  equiv        6 of 6 items passed, 981 s
  PASS  drc          3 of 3 items passed, 1209 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
  handoff-sdc-check: PASS, the timer holds the same constraints from both sets in 4 runs
  handoff: PASS, 16 views in build/eco/handoff
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  release 1.1 own checks: 7 passed, 0 failed
  make signoff exit 0

Figures of the two configurations:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - gaggenau_trk (1.0)
     - gaggenau_trk_eco1 (1.1)
   * - Setup, hold slack
     - +1.2289, +0.15425 ns
     - +1.2266, +0.15425 ns
   * - Synthesized cells (sign-off's count)
     - 34,299
     - 34,517
   * - Cell area, wire length
     - 455,550 um2, 2.2968 m
     - 455,880 um2, 2.3024 m
   * - Power on the workload
     - 83.45 mW
     - 83.47 mW
   * - Throughput, loop latency
     - 90.001 M photons/s, 18 cycles
     - 90.001 M photons/s, 18 cycles
   * - ``cells_added``, ``removed``, ``resized``, ``moved``; ``nets_rerouted``
     -
     - 40, 0, 0, 0; 151

Release run
-----------

The release bars found nothing open, and ``report.json`` of the run holds
``"verdict": "PASS"`` and ``"release": true``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 166 s
  PASS  mutants      2 of 2 items passed, 464 s
          note: survivor 104 (control): build/eco/src/rtl/trk_hist_engine.sv:142: g_hyp[1].u_hist.read_hit is never reset
  PASS  rtl          7 of 7 items passed, 600 s
          note: not a full proof: 140 of 17990 compare points rest on 20000 random cycles (u_loop.loop_epoch[0], u_loop.loop_epoch[10], u_loop.loop_epoch[11] and 137 more)
  PASS  equiv        6 of 6 items passed, 956 s
  PASS  drc          3 of 3 items passed, 1140 s
          note: density was not checked
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults

Views of release 1.1
--------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File in ``build/eco/handoff``
     - Bytes
   * - ``gaggenau_trk.gds``
     - 121,717,986
   * - ``gaggenau_trk.lef``
     - 121,711
   * - ``gaggenau_trk.v``
     - 5,768,088
   * - ``gaggenau_trk_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - 650,407, 733,524, 766,898
   * - ``gaggenau_trk_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - 66,891,651, 66,167,419, 65,616,714
   * - ``gaggenau_trk_func_*.sdc``, ``gaggenau_trk_shift_*.sdc``
     - 6,361 to 6,406, 4,856 to 4,919
   * - ``pin_order.csv``
     - 10,667

CI
--

CI ran separately in fresh clones with an empty home folder: on commit
2f7f745 (9 passed, 0 failed, 702 s) and on commit 712a99b, whose build inputs
are those of 2435174 (9 passed, 0 failed, 500 s). The new step
``eco-ci-signoff`` took 209 s and 153 s.
