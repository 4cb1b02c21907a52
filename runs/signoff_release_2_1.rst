Release 2.1 sign-off
====================

Release 2.1 was signed off on commit 086c53c. ``make signoff JOBS=4
SIGNOFF_PARALLEL=3 SIGNOFF_JOBS=4 LAYOUT_THREADS=8`` ran in a fresh clone of
that commit with an empty build folder, beside the project's folder so that
sign-off finds the lock, from 02:31 to 04:15 (104.2 minutes). It built the
layouts of releases 1.0, 1.1, 1.2, 1.3, 2.0 and 2.1 in turn, ran the six
sign-off runs three at a time with four threads each, then wrote each
release's views and spare list and ran its own checks, and compared the
released final DEFs with the reference build. ``signoff run
signoff/gaggenau_trk_100mhz_low_power.toml --release -j 8`` ran on the same
build (section Release run). For part of the make, a bench run of the
bench 2.1 cases on release 2.1's RTL (``drop_count``, 4.4 Gbyte) shared
the machine in another build folder.

make signoff
------------

::

  signoff/gaggenau_trk.toml: SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults, 1117 s
  signoff/gaggenau_trk_eco2.toml: SIGNOFF PASS gaggenau_trk_eco2: 31 passed; not applicable: rebuilt, levels, faults, 1311 s
  signoff/gaggenau_trk_eco1.toml: SIGNOFF PASS gaggenau_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults, 1325 s
  signoff/gaggenau_trk_eco3.toml: SIGNOFF PASS gaggenau_trk_eco3: 31 passed; not applicable: rebuilt, levels, faults, 2016 s
  signoff/gaggenau_trk_100mhz_low_power.toml: SIGNOFF FAIL gaggenau_trk_100mhz_low_power (not signed off): 30 passed; failed: routing; ...
  signoff/gaggenau_trk_100mhz.toml: SIGNOFF PASS gaggenau_trk_100mhz: 31 passed; not applicable: rebuilt, levels, faults, 2014 s
  handoff: PASS, 16 views in build/handoff
  own checks: 7 passed, 0 failed
  handoff: PASS, 16 views in build/eco/handoff
  release 1.1 own checks: 7 passed, 0 failed
  handoff: PASS, 16 views in build/eco12/handoff
  spare_list: 666 spare cells written to build/eco12/handoff/gaggenau_trk_spares.csv
  release 1.2 own checks: 7 passed, 0 failed
  handoff: PASS, 16 views in build/eco13/handoff
  spare_list: 644 spare cells written to build/eco13/handoff/gaggenau_trk_spares.csv, 22 used ones left out
  release 1.3 own checks: 7 passed, 0 failed
  handoff: PASS, 16 views in build/g20/handoff
  spare_list: 666 spare cells written to build/g20/handoff/gaggenau_trk_spares.csv
  release 2.0 own checks: 7 passed, 0 failed
  handoff: PASS, 16 views in build/g21/handoff
  spare_list: 666 spare cells written to build/g21/handoff/gaggenau_trk_spares.csv
  power_table: 386778 instances, 69.29 mW with 18.0 mW fixed
  check_sram_clocks: PASS, 0 misses
  g21-sram-poison: every bench run passes with the read data unknown between accesses
  release 2.1 own checks: 9 passed, 0 failed
  check-release-defs: the 5 final DEFs equal the reference build

Five of the six runs passed. Release 2.1's run failed on one item of its
routing check:

::

  ERROR routing      5 of 6 items passed, 391 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 290 STEP 6614 ;; see .../g21/signoff/routing/tile46.log

Exit -9 is a kill: the router's checker of that run was stopped for memory,
while three sign-off runs and the bench run above shared the 47 Gbyte
machine. Every other check of that run passed, and so did the release run
on the same build (below), whose routing check passed 6 of 6. ``make
signoff`` now runs two sign-off runs side by side by default (commit
c798ff6). The release 2.1 sign-off was then run again alone on the same
build (section *Release 2.1 alone*).

Release 2.1's final DEF in this build equals the one of the project's own
build (SHA-256 3a98d05fb5a97a7d...). The make ended with exit 2 on the
failed run alone.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 1.0
     - 1.1
     - 1.2
     - 1.3
     - 2.0
     - 2.1
   * - Period (ns)
     - 11.111
     - 11.111
     - 11.111
     - 11.111
     - 10.0
     - 10.0
   * - Setup, hold slack (ns)
     - +1.2289, +0.15425
     - +1.2266, +0.15425
     - +1.2104, +0.15447
     - +1.2095, +0.15447
     - +0.9227, +0.15778
     - +1.1463, +0.15368
   * - Power at tt (mW)
     - 83.45
     - 83.47
     - 83.01
     - 82.22
     - 90.09
     - 69.29
   * - IR drop
     - 0.227%
     - 0.227%
     - 0.226%
     - 0.223%
     - 0.252%
     - 0.224%
   * - Synthesized, placed cells
     - 34,299, 41,375
     - 34,517, 41,415
     - 34,517, 42,081
     - 34,469, 42,081
     - 34,790, 42,552
     - 34,814, 42,405
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Release run
-----------

``signoff run signoff/gaggenau_trk_100mhz_low_power.toml --release -j 8``
on the same build, 24.9 minutes:

::

  PASS  lock         2 of 2 items passed, 2 s
  PASS  frozen       4 of 4 items passed, 205 s
  PASS  routing      6 of 6 items passed, 470 s
  PASS  mutants      2 of 2 items passed, 1005 s
  PASS  drc          3 of 3 items passed, 1487 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk_100mhz_low_power: 31 passed; not applicable: rebuilt, levels, faults

Its goals: period 10.0 ns, throughput 100 M photons/s, setup +1.1463 ns
(bar +0.30), hold +0.15368 ns (bar +0.10), power 69.29 mW (at most 81.0).
The mutant check passed with three survivors in control logic: ``read_hit``
never reset (as in every release since 1.0), ``pilot_in`` stuck at 1 in
``in_block_in`` (caught by the bench 2.1 cases, outside the locked bench),
and a histogram SRAM's ``p0_enable`` stuck at 1 in the gate enable, which
holds the gate open and keeps the function (caught by the own SRAM check,
``make g21-sram-gates-fails``).

Release 2.1 alone
-----------------

``make g21-signoff JOBS=8 LAYOUT_THREADS=8`` in the same clone, with nothing
else running, from 04:31 to 05:04 (33.1 minutes). It cleared release 2.1's
folders, built its sources, synthesis and layout again from release 2.0's
final DEF, signed it off, wrote its views and spare list, analysed its
power and ran its own checks:

::

  PASS  routing      6 of 6 items passed, 579 s
  PASS  mutants      2 of 2 items passed, 981 s
  PASS  drc          3 of 3 items passed, 1436 s
  SIGNOFF PASS gaggenau_trk_100mhz_low_power: 31 passed; not applicable: rebuilt, levels, faults
  handoff: PASS, 16 views in build/g21/handoff
  spare_list: 666 spare cells written to build/g21/handoff/gaggenau_trk_spares.csv
  power_table: 386778 instances, 69.29 mW with 18.0 mW fixed
  check_chains: PASS, every chain shifted its pattern through at its stitched length
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  check_floorplan: utilization: ok (45.31% of 4.301 mm2, target 44.5% to 45.5% at the final stage)
  check_sram_clocks: PASS, 0 misses
  g21-sram-poison: every bench run passes with the read data unknown between accesses
  release 2.1 own checks: 9 passed, 0 failed

The make ended with exit 0, and the final DEF is the same as before
(3a98d05fb5a97a7d...). So all six releases passed sign-off on this build,
release 2.1 in a run of its own after its run in ``make signoff`` was
killed for memory.

Hand-off views
--------------

``build/g21/handoff`` holds release 2.1's 16 views (LEF, GDS, netlist,
Liberty and SPEF at ss, tt and ff, SDC of both modes at each corner, pin
order) and ``gaggenau_trk_spares.csv`` with 666 spares, under release
2.0's names. Every constraints file sets ``CLK_CORE_PERIOD_NS`` to 10.0.
