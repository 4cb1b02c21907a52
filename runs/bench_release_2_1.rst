Release 2.1 testbench
=====================

Bench 2.1 adds input-stage cases to release 2.0's testbench for the mutants
that the record *Release 2.0 testbench* left alive and reachable. The bench itself
is release 2.0's (``eco/bench_2_0.patch``), and so are eleven of its twelve
runs. The cases are the generated patch ``eco/tests_2_1.patch``
(``model/gen_cases.py --release 1.3 --bench 2.1 --period-ns 10.0``) on the
bench 2.0 cases. It changes ``bin_hits``, adds the long run ``drop_count``
and is 17.6 kbyte. ``make g21-bench-source`` applies it to a copy of release
2.0's sources under ``build/bench21/src``. The figures below come from runs
on e6af7cc unless a row says otherwise.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Case
     - Aimed at
   * - ``bin_hits``
     - A session at 3.4036 ns slots with no pilot photon in its blocks, so
       every block closes with sums of 0 and every drain is empty. 100
       photons from the cycles before the epoch wrap to data symbols 139
       and 140 of the open block 0 and are not past ``T_end``. Every window
       of 32 slots holds some of them. ``LOOP_SUMS`` and
       ``LOOP_BACKGROUND`` are read after block 0 closes.
     - ``pilot_in`` stuck at 1 in ``in_block_in`` (sign-off's draw on the
       grade)
   * -
     - A late pilot photon of block 0 on its expected slot, presented while
       block 1 is open, so it lies inside the window of every hypothesis.
       ``PEAK``, ``PEAK_COUNT``, ``TOTAL`` and ``OUT_OF_WINDOW`` of every
       hypothesis are read after block 1's drain.
     - ``hit_in_block`` stuck at 1 at histogram engine 1
   * -
     - 32 data photons one and two ticks before the end of block 3, which
       the 28-bit inverse maps onto symbol *L*, slot 0.
     - The photon that release 2.0's record gave for ``pilot_in``
   * - ``drop_count``
     - 2\ :sup:`28` photons dropped with tracking off in 16 burst lines of
       2\ :sup:`24`, each photon with a TDC drop of 15. ``DROPPED``,
       ``TDC_DROPPED`` and ``ACCEPTED`` are read after every line, so
       ``DROPPED`` passes every power of two up to 2\ :sup:`28` and
       ``TDC_DROPPED`` ends at 0xF000_0000.
     - ``dropped_count`` bits 24 to 28 stuck at 0

The slot width of the ``bin_hits`` session is chosen so that the rounded
inverse, taken modulo a frame, falls on slot 35,984, which places the
photons from before the epoch in block 0's data symbols. At that width the
rounded inverse also runs more than two ticks ahead of ``T_end`` at the end
of block 3, whatever the Newton steps leave in the inverse's last 8 bits.
Every pilot entry that the session can look up holds slot 0.

Sign-off's bench holds at most twelve runs, and sign-off's own mutant check
draws on those runs alone, so the short cases ride in ``bin_hits``. Its
stimulus grows from 11,733 to 84,220 cycles, 0.49 s of simulation in ``make
g21-bench-input``. ``drop_count`` must simulate 268 million cycles, far past
sign-off's 40 s for all runs, so it runs alone from
``eco/design_2_1_bench.json`` and the aimed draws leave it out. On release
2.0's RTL it took 1,266 s and 4,391 Mbyte, since the bench holds every
photon of a burst line in memory.

The generator does not step the model through the 2\ :sup:`28` photons.
With tracking off and the path idle, the model's state repeats every four
clk_core edges except for counters that grow by the same amount in each
repeat. The generator checks one repeat and then adds the others at once
(model test ``test_a_quiet_burst_ends_as_the_stepped_burst``).

Note that the bench reads cycle numbers as decimal only in a case of 50
lines or more. A first ``drop_count`` with reads at five points had fewer,
and a shortened copy of it ran as hex, far past its end. The case now reads
the counters after every line, and the generator refuses a bench 2.1 case
with fewer lines.

Runs
----

Every target below passed on e6af7cc. The twelve runs go through sign-off's
design and bench checks as in bench 2.0, and ``drop_count`` through the same
checks from its own design file.

.. list-table::
   :header-rows: 1
   :widths: 20 32 18 30

   * - RTL, period
     - Target
     - Runs
     - Result
   * - Release 2.0, 10 ns
     - ``make g21-bench-input``
     - 12 of 12, ``drop_count``
     - pass, loop latency 12 cycles, 100 M photons/s; ``drop_count`` 1,266 s
   * - Release 1.3, 11.111 ns
     - ``make g21-bench-input-release-1.3``
     - 12 of 12, ``drop_count``
     - pass, loop latency 16 cycles, 90.001 M photons/s
   * - Release 1.2, 11.111 ns
     - ``make g21-bench-input-release-1.2``
     - 12 of 12, ``drop_count``
     - pass, as release 1.3
   * - Release 1.1, 11.111 ns
     - ``make g21-bench-input-release-1.1``
     - 12 of 12, ``drop_count``
     - pass, as release 1.3
   * - Release 1.0, 11.111 ns
     - ``make g21-bench-input-release-1.0``
     - 12 of 12, ``drop_count``
     - pass, as release 1.3; ``drop_count`` 1,418 s

``make g21-bench-input-release-2.0`` is the same run as ``make
g21-bench-input``, since the patch holds the cases of release 2.0's own time
base. Each ``drop_count`` ended with::

    DROPPED 268435456
    TDC_DROPPED 4026531840
    BENCH PASS

``make g21-bench-input-release-2.1`` (commit c4e79ac's build) runs the same
cases on release 2.1's RTL at 10 ns: the twelve runs passed sign-off's bench
(15 of 15 items), and ``drop_count`` passed in 1,086 s with the same closing
counts.

No new case fails on released RTL, so no bug in a released design was found
and no miss is listed. The six long runs shared the machine with the twelve,
one thread each, and sign-off reported 45 to 52 s for the twelve runs. In
``make g21-bench-input`` they simulated 16.3 s in all.

Cases seen failing
------------------

Each new case was run on a copy of release 2.0's RTL with the fault it aims
at, made by sed under ``build/bench21/fails``. The targets pass only if the
run fails at the read that the case notes in its stimulus.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Target
     - Fault
     - First error at the noted read
   * - ``make g21-bench-input-fails``
     - Every engine counts a pilot photon in its window, in block or not
     - ``stim line 506: read of 012c returned 00000001, expected 00000000``
   * -
     - The discriminator takes every photon of the open block that is not
       past ``T_end``, pilot or not
     - ``stim line 489: read of 0088 returned 0000000b, expected 00000000``
   * - ``make g21-drop-count-fails``
     - ``dropped_count`` bit 28 stuck at 0
     - ``stim line 88: read of 0044 returned 00000000, expected 10000000``

The first fault is wider than the draw's mutant, which sticks the input of
engine 1 alone, so ``bin_hits`` also fails earlier, at reads of hypothesis
0. The second is the mutant of sign-off's draw. It took 11 of the 100
photons from before the epoch into block 0's background sum.

``make g21-tests-patch-check`` passes on e6af7cc: the release 1.0 cases and
the patches of releases 1.1 to 2.0 come out of the generator as committed,
and so does ``eco/tests_2_1.patch``. ``make g21-tests-patch-fails`` on
d5db0be sees the check fail on a patch with one ``DROPPED`` read edited and
on a generator whose late photon lies in another pilot symbol, each with
``differs from a fresh generation``. ``make model-test`` passes 129 tests, 5
of them new: the quiet burst against the stepped one, its two refusals, and
the photons of the ``bin_hits`` session at both periods.

Aimed mutant draws
------------------

``make g21-aimed-input`` ran the 14 seeds of release 2.0's aimed draws (3,
5, 6, 7, 8, 15, 17, 18, 22, 24, 26, 27, 29 and 45) on release 2.0's RTL with
the twelve runs of bench 2.1, two seeds at a time with 3 threads each, with
mutants kept to ``trk_input`` and the top
(``signoff/gaggenau_trk_100mhz_aimed_input.toml`` with the design file of
bench 2.1). It took 18 minutes on e6af7cc. The draws are the same 710
mutants as release 2.0's, since the RTL did not change. The figures before
are those of the record *Release 2.0 testbench* (``make g20-aimed-input`` on
b03939c).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Draws
     - Mutants
     - Caught
     - Proved
     - Survivors
     - Draws below the bar
   * - Bench 2.0
     - 710
     - 649
     - 10
     - 51
     - 2 (26, 27)
   * - Bench 2.1
     - 710
     - 650
     - 10
     - 50
     - 2 (26, 27)

The one mutant newly caught is ``hit_in_block`` stuck at 1 at histogram
engine 1 (seed 17 number 4), by the late pilot photon of ``bin_hits``. Seed
17 now catches 47 (29 + 18) with 3 survivors. Every other seed catches,
proves and keeps alive the same mutants as with bench 2.0.

The four ``dropped_count`` survivors stay alive in the draws, since
``drop_count`` is not one of the twelve runs. ``make -j 4
g21-drop-count-survivors`` on d5db0be ran ``drop_count`` on each of them,
made by sed as its draw changes the RTL, and each failed at the first
``DROPPED`` read past its bit:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Seed, number
     - Mutant
     - First error
   * - 45 103
     - ``dropped_count[24]`` stuck at 0 in the held value
     - ``stim line 28: read of 0044 returned 00000000, expected 01000000``
   * - 24 20
     - bit 25 of ``dropped_count + 1`` stuck at 0
     - ``stim line 32: read of 0044 returned 00000000, expected 02000000``
   * - 22 109
     - bit 27 of the next ``dropped_count`` stuck at 0
     - ``stim line 56: read of 0044 returned 00000000, expected 08000000``
   * - 15 29
     - ``dropped_count[28]`` stuck at 0 at the register file
     - ``stim line 88: read of 0044 returned 00000000, expected 10000000``

Seeds 26 and 27 still fail the bar over all modules with 25 of 30 caught,
where 26 are needed. The aim of every draw passing is not met. Their five
survivors over all modules are each equivalent at the ports or unreachable
from them, so no port test can catch one:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Seed, number
     - Mutant
     - Class
   * - 26 27
     - ``cfg_pilot_len[4]`` stuck at 0 in the clamp of ``act_pilot_len``
     - Structure
   * - 26 2
     - bit 34 of the held ``act_inv_init`` inverted
     - Reasoning (load before a start)
   * - 26 26
     - ``idle_before`` without its reset
     - Reasoning
   * - 26 4, 26 15
     - ``scan_en`` stuck at 0 at the test enable of ``u_gate_sym_pack``
       and ``u_gate_cfg_regs``
     - Unreachable
   * - 27 10
     - bit 0 of ``LAST_HYPOTHESIS`` in the clamp of the tracked hypothesis
     - Structure
   * - 27 1
     - ``tracking`` without its reset
     - Reasoning
   * - 27 9, 27 20
     - ``act_pilot_len`` and ``act_inv_init`` without their reset
     - Reasoning
   * - 27 23
     - ``scan_en`` stuck at 0 at the test enable of ``u_gate_sym_pack``
     - Unreachable

These two draws can only pass if the mutants that are equivalent by
reasoning are proved and replaced, which sign-off's own proof did not do for
any of them. The bar in control logic passes in every draw.

Survivors by class
~~~~~~~~~~~~~~~~~~

The classes and reasons of release 2.0's record carry over for the 46
survivors that are neither ``hit_in_block`` nor ``dropped_count``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Bench 2.0
     - Bench 2.1
   * - Equivalent at the ports, from the RTL's structure
     - 6
     - 6
   * - Equivalent at the ports, by reasoning (not proved)
     - 36
     - 36
   * - Unreachable from the ports
     - 4
     - 4
   * - Reachable, caught by ``drop_count`` outside the draws
     - 0
     - 4
   * - Reachable and not tested
     - 5
     - 0
   * - All survivors
     - 51
     - 50

Sign-off's own draw on the grade
--------------------------------

``make g21-grade-mutants`` runs sign-off's mutant check as the grade's
configuration draws it (``signoff/gaggenau_trk_100mhz.toml``), with the
twelve runs of bench 2.1. On e6af7cc it caught 30 of 30 over all modules
and 19 of 20 in control logic, and passed. ``pilot_in`` stuck at 1 in
``in_block_in`` (number 92) is now caught by ``bin_hits``. ``read_hit``
without its reset (number 104) stays alive, not classed as before (record
*Proof of the read_hit mutant*).

Release 2.0's record found number 92 reachable only for a photon just before
``T_end`` that the 28-bit inverse maps onto symbol *L*. It is also reached
by photons from before the epoch that wrap to data symbols of the open block
(plan, *Photon path*), as ``sparse_latency`` presents them, and the mutant
then takes them into the background sum. No run read that sum while such a
block was the last closed one, so the mutant stayed alive. A run of the
mutant with the photons' expected slot printed, on a copy of the RTL outside
the repository, showed why the photons before ``T_end`` alone do not catch
it on the bench: a data photon looks up no pilot entry, and the SRAM model
then gives an undefined value (0xb6 in this build), which their slot 0 does
not meet. ``bin_hits`` keeps those 32 photons, and catches the mutant with
the photons from before the epoch, which cover every window.

Not run or not checked
----------------------

``drop_count`` is outside sign-off's twelve runs, so neither the aimed
draws, sign-off's own draw nor a release run of sign-off runs it. Its four
survivors are caught only by ``make g21-drop-count-survivors``, one mutant
at a time. The release 2.1 sign-off must run ``eco/design_2_1_bench.json``
beside its own design file if it is to count this case.

The aimed draws in ``trk_axi_regs`` and ``trk_pilot`` (``make g20-aimed``)
were not run again with bench 2.1, and neither were release 1.3's draws.
Gate-level simulation and coverage of bench 2.1 were not run. The
equivalence tool was not run on any survivor, so each class that says
"reasoning" or "unreachable" rests on the reason given in release 2.0's
record. ``make g21-bench-input-release-2.0`` was not run on its own, since it
is ``make g21-bench-input``.
