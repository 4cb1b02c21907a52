Release 2.0 sign-off
====================

Release 2.0, the 100 MHz grade, was signed off on commit c3cd2c6.
``make signoff JOBS=8`` ran in a fresh clone of that commit with an empty
build folder, beside the project's folder so that sign-off finds the lock,
from 19:39 to 21:58 (138.7 minutes). It built release 1.0 from its RTL,
signed it off, built its views and ran its own checks, did the same for
releases 1.1, 1.2 and 1.3, each on the one before, compared the four final
DEFs with the reference build (``make check-release-defs``), and then built
the grade from release 1.3's RTL and the grade's patch, signed it off
against release 1.3's final DEF, wrote its views and spare list, and ran
its own checks. ``signoff run signoff/gaggenau_trk_100mhz.toml --release -j
8`` then ran on the same build (section Release run). The commits after
c3cd2c6 add records and documents, which neither run reads.

For part of the run, two CI runs in other clones shared the machine
(record *Continuous integration, release 2.0*).

make signoff
------------

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  handoff: PASS, 16 views in build/handoff
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  own checks: 7 passed, 0 failed
  PASS  frozen       7 of 7 items passed, 164 s
  PASS  equiv        6 of 6 items passed, 884 s
  SIGNOFF PASS gaggenau_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults
  handoff: PASS, 16 views in build/eco/handoff
  release 1.1 own checks: 7 passed, 0 failed
  PASS  frozen       9 of 9 items passed, 198 s
  SIGNOFF PASS gaggenau_trk_eco2: 31 passed; not applicable: rebuilt, levels, faults
  handoff: PASS, 16 views in build/eco12/handoff
  spare_list: 666 spare cells written to build/eco12/handoff/gaggenau_trk_spares.csv
  release 1.2 own checks: 7 passed, 0 failed
  PASS  frozen       6 of 6 items passed, 208 s
  PASS  equiv        6 of 6 items passed, 1637 s
  SIGNOFF PASS gaggenau_trk_eco3: 31 passed; not applicable: rebuilt, levels, faults
  handoff: PASS, 16 views in build/eco13/handoff
  spare_list: 644 spare cells written to build/eco13/handoff/gaggenau_trk_spares.csv, 22 used ones left out
  release 1.3 own checks: 7 passed, 0 failed
  check-release-defs: the 4 final DEFs equal the reference build
  PASS  equiv        6 of 6 items passed, 130 s
  PASS  frozen       4 of 4 items passed, 200 s
  PASS  drc          3 of 3 items passed, 1352 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk_100mhz: 31 passed; not applicable: rebuilt, levels, faults
  handoff: PASS, 16 views in build/g20/handoff
  spare_list: 666 spare cells written to build/g20/handoff/gaggenau_trk_spares.csv
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  release 2.0 own checks: 7 passed, 0 failed

The make ended with exit 0, and its log holds no failure line. The lock was
compared in every configuration. ``make check-release-defs`` compares the
SHA-256 of each release's final DEF with ``runs/release_defs.txt`` (the
clean build of release 1.3), so releases 1.0 to 1.3 build as released.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 2.0
   * - Period (ns)
     - 11.111
     - 11.111
     - 11.111
     - 11.111
     - 10.0
   * - Setup, hold slack (ns)
     - +1.2289, +0.15425
     - +1.2266, +0.15425
     - +1.2104, +0.15447
     - +1.2095, +0.15447
     - +0.9227, +0.15778
   * - Cell area (um2)
     - 455,553
     - 455,877
     - 461,723
     - 461,723
     - 466,396
   * - Synthesized, placed cells
     - 34,299; 41,375
     - 34,517; 41,415
     - 34,517; 42,081
     - 34,469; 42,081
     - 34,790; 42,552
   * - Power on the workload at tt (estimate), static IR drop
     - 83.45 mW, 0.23%
     - 83.47 mW, 0.23%
     - 83.01 mW, 0.23%
     - 82.22 mW, 0.22%
     - 90.09 mW, 0.25%
   * - Throughput (M photons/s), loop latency (cycles)
     - 90.001, 18
     - 90.001, 18
     - 90.001, 17
     - 90.001, 16
     - 100, 12

The figures of releases 1.0 to 1.3 equal those of release 1.3's sign-off
(record *Release 1.3 sign-off*), and the grade's equal those of its run on
89f7487 in another build folder (record *Release 2.0 layout runs (100 MHz
grade)*, section Sign-off of the chosen layout): its routed DEF (SHA-256
c92193341a6bf6d3...) and final DEF (1560efe596b7e0b6...) are the same in
both builds. The grade's own checks read the same figures as there: scan
chains of 742, 742, 742, 705, 742, 742, 742 and 736 flops, reset from X,
clk_core at 2.611 ns at the latest register with the late derate, crossing
skew within -0.305 to +0.300 ns at ss, utilization 45.39% with spares, the
pin order of release 1.3, feed points and metal density.

The grade against release 1.3
-----------------------------

Sign-off's frozen check passed ports, pins, pin_order and outline against
release 1.3's final DEF. The grade's LEF in ``build/g20/handoff`` was also
compared with release 1.3's in ``build/eco13/handoff`` by reading both: the
same SIZE (2,330 by 1,920 um) and the same 274 pins, each with the same
direction, layers and rectangles, supply pins included. The frozen
figures for everything else (cells added 5,745, removed 5,280, resized
27,588, moved 36,715, nets rerouted 49,535) show that the grade's netlist,
placement and wiring are its own, as the configuration states.

Release run
-----------

``signoff run signoff/gaggenau_trk_100mhz.toml --release -j 8 --out
build/g20/release`` ran in the clone of c3cd2c6 on the build above, where
the lock is found, from 21:59 to 22:23 (24.6 minutes). The release bars
found nothing open, and ``report.json`` of the run holds ``"verdict":
"PASS"`` and ``"release": true``::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  equiv        6 of 6 items passed, 126 s
  PASS  frozen       4 of 4 items passed, 214 s
  PASS  rtl          7 of 7 items passed, 684 s
  PASS  mutants      2 of 2 items passed, 980 s
          note: survivor 92 (control): .../build_rel/g20/src/rtl/trk_pilot.sv:149: u_pilot.pilot_in stuck at 1 in 'pilot_in && symbol_in[11:8] == block_index', in the logic of u_pilot.in_block_in
          note: survivor 104 (control): .../build_rel/g20/src/rtl/trk_hist_engine.sv:142: g_hyp[1].u_hist.read_hit is never reset
  PASS  drc          3 of 3 items passed, 1468 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... power_mw=90.095 period_ns=10 setup_slack_ns=0.92271 hold_slack_ns=0.15778 ...
  SIGNOFF PASS gaggenau_trk_100mhz: 31 passed; not applicable: rebuilt, levels, faults

The two mutant survivors are classed in the record *Release 2.0
testbench*, section Sign-off's own draw on the grade.

Views of release 2.0
--------------------

``build/g20/handoff`` holds the 16 views and the spare list, written by
``make g20-handoff g20-spare-list`` from the sign-off run's parasitics;
every constraints file sets ``CLK_CORE_PERIOD_NS`` to 10.0, and the hand-off
check (``handoff: PASS``) compares the hand-off constraints with sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - File in ``build/g20/handoff``
     - Bytes
   * - ``gaggenau_trk.gds``
     - 123,429,094
   * - ``gaggenau_trk.lef``
     - 124,802
   * - ``gaggenau_trk.v``
     - 5,901,908
   * - ``gaggenau_trk_ff_n40C_1v95.lib``
     - 757,149
   * - ``gaggenau_trk_ff_n40C_1v95.spef``
     - 67,560,883
   * - ``gaggenau_trk_func_ff_n40C_1v95.sdc``
     - 7,157
   * - ``gaggenau_trk_func_ss_100C_1v60.sdc``
     - 7,092
   * - ``gaggenau_trk_func_tt_025C_1v80.sdc``
     - 7,082
   * - ``gaggenau_trk_shift_ff_n40C_1v95.sdc``
     - 4,955
   * - ``gaggenau_trk_shift_ss_100C_1v60.sdc``
     - 4,937
   * - ``gaggenau_trk_shift_tt_025C_1v80.sdc``
     - 4,964
   * - ``gaggenau_trk_spares.csv``
     - 50,882
   * - ``gaggenau_trk_ss_100C_1v60.lib``
     - 649,061
   * - ``gaggenau_trk_ss_100C_1v60.spef``
     - 68,897,027
   * - ``gaggenau_trk_tt_025C_1v80.lib``
     - 723,524
   * - ``gaggenau_trk_tt_025C_1v80.spef``
     - 68,157,425
   * - ``pin_order.csv``
     - 10,667
