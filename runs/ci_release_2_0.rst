Continuous integration, release 2.0
===================================

``.ci/run`` installs what the run needs and calls ``make ci``, the README's
test command. Release 2.0 adds two steps: ``g20-ci-signoff`` (the grade's
sources, the check of its generated test patch against the model, and
sign-off's lock, design, bench and mutants checks on
``signoff/gaggenau_trk_100mhz.toml``) and ``g20-ci-flow`` (the grade's
synthesis at 10 ns, its layout to global placement with the placed gates,
the own floorplan check and sign-off's early check). The runs below were
made in a fresh clone with an empty build folder and an empty ``HOME``
(``env HOME= bash .ci/run``), on this machine, in a clone beside the
project's folder, where sign-off finds the lock and compares it.

Release 1.3's CI runs took 851 s and 835 s of steps (record *Continuous
integration, release 1.3*).

Commit c3cd2c6
--------------

The commit on which the release's ``make signoff`` ran. ``make signoff
JOBS=8`` ran in another clone at the same time, so the two shared the
machine's 15 cores (8 threads and 4). 13 passed, 0 failed; the steps took
1,325 s, and the whole run, with the package installation, 1,333 s (22
minutes 13 seconds) of wall time.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Seconds
   * - ``rtl-lint``
     - 1
   * - ``model-test`` (124 model tests)
     - 25
   * - ``ci-signoff`` (release 1.0: design, bench, mutants, coverage)
     - 146
   * - ``synth``
     - 15
   * - ``equiv``
     - 22
   * - ``early``
     - 23
   * - ``ci-flow`` (the flow to global placement and its gates)
     - 99
   * - ``ci-checks`` (scan shift, reset from X, feed points, close spacing,
       and their failing cases)
     - 38
   * - ``eco-ci-signoff`` (release 1.1)
     - 150
   * - ``eco12-ci-signoff`` (release 1.2)
     - 174
   * - ``eco13-ci-signoff`` (release 1.3)
     - 196
   * - ``g20-ci-signoff`` (release 2.0: sources, test patch check, lock,
       design, bench, mutants)
     - 357
   * - ``g20-ci-flow`` (release 2.0: synthesis, global placement, gates,
       floorplan check, early check)
     - 79

The grade's steps took 436 s, so the run is about seven minutes longer than
release 1.3's. In ``g20-ci-signoff``, sign-off's four checks ended after
227 s (bench at 23 s, the mutant check the rest), and the sources with the
checks of every release's generated cases against the model (the grade's
14.6 Mbyte patch among them) took the other 130 s or so.

Commit 5fbbd3f
--------------

Build inputs those of c3cd2c6 (the commits between add records and
documents). This run overlapped the end of the release's ``make signoff``:
release 1.3's equivalence at first, which runs on one thread, then the
grade's sign-off run on 8 threads during the last steps. 13 passed, 0
failed; the steps took 1,415 s, and the whole run 1,419 s (23 minutes 39
seconds) of wall time.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Seconds
   * - ``rtl-lint``
     - 1
   * - ``model-test``
     - 24
   * - ``ci-signoff``
     - 150
   * - ``synth``
     - 10
   * - ``equiv``
     - 20
   * - ``early``
     - 25
   * - ``ci-flow``
     - 95
   * - ``ci-checks``
     - 38
   * - ``eco-ci-signoff``
     - 158
   * - ``eco12-ci-signoff``
     - 181
   * - ``eco13-ci-signoff``
     - 234
   * - ``g20-ci-signoff``
     - 379
   * - ``g20-ci-flow``
     - 100

Commit 0b88095
--------------

Build inputs those of c3cd2c6. This run had the machine to itself: 13
passed, 0 failed; the steps took 1,609 s, and the whole run 1,613 s (26
minutes 53 seconds) of wall time.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Step
     - Seconds
   * - ``rtl-lint``
     - 1
   * - ``model-test``
     - 27
   * - ``ci-signoff``
     - 172
   * - ``synth``
     - 15
   * - ``equiv``
     - 26
   * - ``early``
     - 26
   * - ``ci-flow``
     - 102
   * - ``ci-checks``
     - 45
   * - ``eco-ci-signoff``
     - 185
   * - ``eco12-ci-signoff``
     - 208
   * - ``eco13-ci-signoff``
     - 264
   * - ``g20-ci-signoff``
     - 441
   * - ``g20-ci-flow``
     - 97

The run alone was slower than the two that shared the machine, in every
step that runs sign-off; the steps of release 1.3 took 1,071 s here,
against 889 s and 936 s in the shared runs and 851 s in release 1.3's own
record on the machine of that time. The cause was not looked for. CI takes
22 to 27 minutes on this machine, above the aim of about 20 minutes; the
grade's two steps add 7 to 9 minutes, of which the grade's mutant check
(about 4 minutes) is kept because it judges the bench's new cases at every
commit.
