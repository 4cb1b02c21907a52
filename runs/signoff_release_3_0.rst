Release 3.0 sign-off
====================

Release 3.0 was signed off on commit d99b95c. ``make signoff`` (defaults:
``SIGNOFF_PARALLEL=2``, ``SIGNOFF_JOBS=4``, ``LAYOUT_THREADS=8``) ran in a
fresh clone of that commit with an empty build folder, beside the project's
folder so that sign-off finds the lock, in 9,662 s (161 minutes). It built
the layouts of releases 1.0, 1.1, 1.2, 1.3, 2.0, 2.1 and 3.0 in turn (about
12 minutes), ran the seven sign-off runs two at a time with four threads
each, then wrote each release's views and spare list, ran its own checks,
and compared the released final DEFs with the reference build. It ended
with exit 0. ``signoff run signoff/gaggenau_trk_h4.toml --release -j 4``
ran on the same build while the make ran release 3.0's sign-off and the own
checks.

Parallelism
-----------

Release 2.1's make ran three sign-off runs at a time beside a 4.4 Gbyte bench
run and lost one router check to a memory kill. One sign-off run of the
derivative alone took the machine's memory in use to 19.5 Gbyte at its
peak, in its DRC and IR groups (record *Release 3.0 layout runs*), so two
runs side by side stay under 40 of the 47 Gbyte. In this make, with the
release run beside release 3.0's run for its last half hour, the memory in
use peaked at 30.9 Gbyte (sampled every 15 s) and no run was killed.

make signoff
------------

::

  signoff: 7 sign-off runs, 2 at a time with 4 threads each
  signoff/gaggenau_trk.toml: SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults, 1411 s
  signoff/gaggenau_trk_eco1.toml: SIGNOFF PASS gaggenau_trk_eco1: 31 passed; not applicable: rebuilt, levels, faults, 1511 s
  signoff/gaggenau_trk_eco2.toml: SIGNOFF PASS gaggenau_trk_eco2: 31 passed; not applicable: rebuilt, levels, faults, 1490 s
  signoff/gaggenau_trk_eco3.toml: SIGNOFF PASS gaggenau_trk_eco3: 31 passed; not applicable: rebuilt, levels, faults, 1850 s
  signoff/gaggenau_trk_100mhz.toml: SIGNOFF PASS gaggenau_trk_100mhz: 31 passed; not applicable: rebuilt, levels, faults, 1686 s
  signoff/gaggenau_trk_100mhz_low_power.toml: SIGNOFF PASS gaggenau_trk_100mhz_low_power: 31 passed; not applicable: rebuilt, levels, faults, 1729 s
  signoff/gaggenau_trk_h4.toml: SIGNOFF PASS gaggenau_trk_h4: 30 passed; not applicable: frozen, rebuilt, levels, faults, 2222 s
  own checks: 7 passed, 0 failed
  release 1.1 own checks: 7 passed, 0 failed
  release 1.2 own checks: 7 passed, 0 failed
  release 1.3 own checks: 7 passed, 0 failed
  release 2.0 own checks: 7 passed, 0 failed
  release 2.1 own checks: 9 passed, 0 failed
  handoff: PASS, 16 views in build/h4/handoff
  release 3.0 own checks: 10 passed, 0 failed
  check-release-defs: the 5 final DEFs equal the reference build

All seven releases passed sign-off in the one run, and every release's
views were written (``handoff: PASS`` seven times). The scan check of each
release now also counts its macro clock pins' edges in the shift, and the
reset check holds the divided clocks to their schedule; both passed on all
seven layouts. The commit's ``runs/release_defs.txt`` held releases 1.0 to
2.0. Releases 2.1 and 3.0 reproduced too: 2.1's final DEF equals the
signed-off one (SHA-256 3a98d05fb5a97a7d...), and 3.0's equals the one of
the project's build (a3e71f608bf5bc87...). Both joined the list afterwards
(commit c9f29bc).

Release 3.0's run in this make is its first with the feed points corrected
for the grid's strap ends. Its figures equal those of the run on 4b618ed:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Period (ns)
     - 10.0
     - 11.111
   * - Setup at ss, hold at ff (ns)
     - +1.146, +0.154
     - +1.145, +0.156
   * - Power at tt on the workload
     - 69.29 mW
     - 77.05 mW
   * - Static IR drop
     - 0.225%
     - 0.247% (4.44 mV)
   * - Throughput; loop latency
     - 100 M/s; 12
     - 90.0 M/s; 16
   * - Synthesized cells; die area
     - 34,814; 4,473,600 um2
     - 39,513; 5,341,000 um2

Release run
-----------

::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk_h4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 1,965 s; its report gives verdict PASS and release true.

What was not run
----------------

- ``drop_count`` is outside sign-off's twelve runs; it passed in the bench
  record's own run.
- No run of this make was repeated.
