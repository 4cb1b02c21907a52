Continuous integration, release 2.1
===================================

``make ci``, which ``.ci/run`` calls, runs the 13 steps of release 2.0's CI
side by side. It first makes the kit views and the patched sources of every
release, which several steps read, and then runs four steps at a time. Each
step runs as a make of its own, with its output in ``build/ci/STEP.log``.
The flow steps form one chain that holds one of the four slots and runs a
step at a time with 6 threads. Every other step gets 3 threads, so at most
6 + 3 x 3 = 15 threads are given out. The chain needs 6 because synthesis
and equivalence take 4 threads of their own, and sign-off's early check in
``ci-flow`` and ``g20-ci-flow`` takes no core count and times its six
corners and modes at once.

How it runs
-----------

Every step gets its thread count on its make's command line, as ``JOBS``,
``LAYOUT_THREADS`` and ``CHECKS_THREADS``. The recipes of the steps are as
in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 38

   * - Step
     - Runs in
     - Threads
     - Needs
   * - ``synth``
     - the chain
     - 6
     - the kit views
   * - ``equiv``, ``early``, ``ci-flow``
     - the chain
     - 6
     - ``synth``
   * - ``ci-checks``
     - the chain
     - 6
     - ``ci-flow`` (its placed layout)
   * - ``g20-ci-flow``
     - the chain
     - 6
     - the kit views and the grade's sources
   * - ``g20-ci-signoff``, ``eco13-ci-signoff``, ``eco12-ci-signoff``,
       ``eco-ci-signoff``
     - a free slot, in this order
     - 3
     - the kit views and the release's sources
   * - ``ci-signoff``, ``rtl-lint``, ``model-test``
     - a free slot, after those
     - 3
     - nothing

Newer releases start first, because each checks the generated cases of
every release before it and runs longest. No two steps that run together
write the same folder: the sources and the kit views are made before any
step starts, the flow steps share ``build/synth`` and ``build/layout`` only
in turn, and every release writes its own test and sign-off folders.

A step runs only when the steps that it needs passed. Otherwise its line
reads ``STEP: not run, because NEED failed`` and it counts as failed. Every
other step keeps its own result. Each step prints ``== STEP`` when it
starts and ``== STEP passed in N s`` (or ``failed``) when it ends, with the
last lines of its log if it failed. The run ends with a table of the steps
(verdict, seconds, start and end in seconds after the start) and the line
``P passed, Q failed, T s``, which ``.ci/run`` reads. ``make ci`` exits
nonzero when any step failed. ``make ci-fails`` proves this on a step that
fails on purpose: on commit 2698cee it printed ``1 passed, 2 failed, 3 s``
with ``rtl-lint`` passed and the step after the failed one not run.

The chain is one job in a make of its own. In the first run, on commit
d5dd3e8, its steps were separate jobs among the four. When ``synth`` ended,
make gave its slot to the waiting ``eco-ci-signoff``, so ``equiv`` would have
waited about four minutes for a sign-off step to end. That run was stopped
after two minutes, and commit 2698cee runs the chain as one job.

Release 2.1's steps
-------------------

Runs A and B below were made before release 2.1's steps, ``g21-ci-signoff``
and ``g21-ci-flow``, were in CI, so they have 13 steps. The two were then
added by appending their names to ``CI_STEPS``. ``g21-ci-flow`` joins the
chain after the kit views and the sources, ``g21-ci-signoff`` starts first
among the sign-off steps, and ``g21-source`` is made with the other sources.
From run A's step times CI was expected to take about 12 minutes; the run in
section *With release 2.1's steps* took 11 minutes 49 seconds.

Runs on commit 2698cee
----------------------

Both runs were made in fresh clones of commit 2698cee with empty build
folders and an empty ``HOME`` (``env HOME= bash .ci/run``). Both passed 13
of 13. Run A took 522 s of ``make ci`` and 526 s (8 minutes 46 seconds) of
``.ci/run``, and run B took 493 s and 497 s (8 minutes 17 seconds).
Preparing the kit views and sources took 1 to 2 s. The slots below are as
the start and end times show them. The chain's slot took ``rtl-lint`` and
``model-test`` once the chain had ended.

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 16 12 16

   * - Step
     - Slot
     - Run A, s
     - Run A, from and to
     - Run B, s
     - Run B, from and to
   * - ``synth``
     - 1
     - 14
     - 3 to 17
     - 11
     - 3 to 14
   * - ``equiv``
     - 1
     - 22
     - 17 to 39
     - 20
     - 14 to 34
   * - ``early``
     - 1
     - 29
     - 39 to 68
     - 24
     - 34 to 58
   * - ``ci-flow``
     - 1
     - 128
     - 68 to 196
     - 109
     - 58 to 167
   * - ``ci-checks``
     - 1
     - 51
     - 196 to 247
     - 49
     - 167 to 216
   * - ``g20-ci-flow``
     - 1
     - 103
     - 247 to 350
     - 106
     - 216 to 322
   * - ``rtl-lint``
     - 1
     - 1
     - 350 to 351
     - 1
     - 322 to 323
   * - ``model-test``
     - 1
     - 28
     - 351 to 379
     - 29
     - 323 to 352
   * - ``g20-ci-signoff``
     - 2
     - 520
     - 2 to 522
     - 491
     - 2 to 493
   * - ``eco13-ci-signoff``
     - 3
     - 296
     - 2 to 298
     - 262
     - 2 to 264
   * - ``ci-signoff``
     - 3
     - 200
     - 298 to 498
     - 191
     - 264 to 455
   * - ``eco12-ci-signoff``
     - 4
     - 260
     - 2 to 262
     - 220
     - 2 to 222
   * - ``eco-ci-signoff``
     - 4
     - 217
     - 262 to 479
     - 211
     - 222 to 433

The sign-off steps took up to 25% longer than in release 2.0's run alone,
since they have 3 threads instead of 4, and ``g20-ci-signoff`` sets the
length of the run.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - Run (``.ci/run``)
     - Commit
     - Steps added up, s
     - ``.ci/run``, s
     - Other work on the machine
   * - Release 2.0, alone
     - 0b88095
     - 1,609
     - 1,613
     - none
   * - Release 2.0, beside ``make signoff JOBS=8``
     - c3cd2c6
     - 1,325
     - 1,333
     - 8 threads
   * - Run A
     - 2698cee
     - 1,869
     - 526
     - 2.7 threads on average, 6 at most
   * - Run B
     - 2698cee
     - 1,724
     - 497
     - 4.6 threads on average, 8 at most

The release 2.0 rows come from the record *Continuous integration, release
2.0*, sections *Commit 0b88095* and *Commit c3cd2c6*.

What else ran, and the threads used
-----------------------------------

A script counted the running threads on the machine every 10 s in run A and
every 5 s in run B, each thread as CI's or as other work. In run A the
other work was a layout script in the project's main folder
(``scripts/power_split.tcl`` with 4 threads), builds and runs of a release
2.1 testbench in another build folder, the case generator for bench 2.1 and
the model tests. Run B's script kept no names. Either way the other work
took less than a layout run on 8 threads would. The load average reached
14.0 in run A and 14.75 in run B.

In run B the script also counted the threads of each step. CI ran 8.3
threads on average, so most of the 15 given out sat in single-threaded
phases. In 2 of 99 samples CI ran more than 15 (18 and 20, both early in
``ci-checks`` with ``g20-ci-signoff`` busy). Single samples showed steps
above their count: ``ci-checks`` 12 of 6, ``g20-ci-signoff`` 11 of 3,
``eco13-ci-signoff`` 8 of 3, ``g20-ci-flow`` 8 of 6, ``ci-flow`` 7 of 6,
``eco-ci-signoff`` 5 of 3, and ``ci-signoff`` and ``eco12-ci-signoff`` 4 of
3. A sample counts the threads running at that instant, short shell
commands among them. Sign-off's bench build ran with ``-j 3``, and
``make check-reset-x CHECKS_THREADS=6``, run alone on run B's build
afterwards, showed 7 threads of the simulator. Which tool made each of the other
bursts was not looked for.

The logs, the step logs and the samples of runs A and B were kept outside
the repository and are not part of this record.

With release 2.1's steps
------------------------

Commit c798ff6 adds ``g21-ci-signoff`` (release 2.1's sources, the check of
the bench 2.1 test patch against the model, and sign-off's lock, design,
bench and mutants checks) and ``g21-ci-flow`` (release 2.1's synthesis, its
layout to global placement, the floorplan check and the early check) to
``CI_STEPS``, the second in the flow chain. ``env HOME= bash .ci/run`` ran
in a fresh clone of c798ff6 with an empty build folder, from 04:18 to 04:30,
while the project's folder and the release's clone ran nothing:

::

  15 passed, 0 failed, 703 s

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Step
     - Seconds
     - From (s)
     - To (s)
   * - ``g21-ci-signoff``
     - 634
     - 2
     - 636
   * - ``g20-ci-signoff``
     - 507
     - 2
     - 509
   * - ``eco13-ci-signoff``
     - 295
     - 2
     - 297
   * - ``eco12-ci-signoff``
     - 234
     - 297
     - 531
   * - ``eco-ci-signoff``
     - 207
     - 437
     - 644
   * - ``ci-signoff``
     - 194
     - 509
     - 703
   * - chain: ``synth``, ``equiv``, ``early``, ``ci-flow``, ``ci-checks``,
       ``g20-ci-flow``, ``g21-ci-flow``
     - 14, 23, 26, 123, 51, 101, 95
     - 3
     - 437
   * - ``rtl-lint``, ``model-test``
     - 2, 33
     - 531
     - 566

The whole run, with the package installation, took 709 s (11 minutes 49
seconds) of wall time, against 22 to 27 minutes for release 2.0's CI of 13
steps in turn. ``g21-ci-signoff`` sets the length.
