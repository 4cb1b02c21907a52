Release 3.0 testbench
=====================

Release 3.0 is release 2.1's RTL with four slot-width hypotheses, the time
base of 1,111 TDC units a cycle and the ID 0x7472_6B04 (``eco/rtl_3_0.patch``).
Its testbench is release 2.1's, unchanged. Its cases are the generated patch
``eco/tests_3_0.patch`` (``model/gen_cases.py --release 3.0 --bench 2.1
--period-ns 11.111``) on release 2.0's bench cases in ``build/g21/src``. The
patch changes all 24 files of the twelve runs, adds ``drop_count`` and is
15.2 Mbyte. ``make h4-source`` applies it after the RTL patch, and
``eco/tests_3_0.mk`` holds the targets that write, check and run it. The
figures below come from the working tree on f9e0960, with the sources in
``build/h4tb/src`` (``make H4_DIR=build/h4tb ...``).

Model and generator
-------------------

In the model, release 3.0 takes release 1.3's logic (``LOGIC``), its own ID
and four hypotheses (``RELEASE_HYPOTHESES``). You choose it with
``--release 3.0``, and the hypothesis count follows from the release. The
generator reads the count from the model of each run instead of
``HYPOTHESES``, which stays 3 for releases 1.0 to 2.1.

Four checks of the earlier benches assumed three hypotheses. With four they
are written as follows, and with three they write the same lines as before:

- The unused addresses of ``register_decode_checks`` leave out 0x160, which
  is ``INV_OFFSET[3]``.
- ``overrun_all`` gives hypothesis 3 an offset of 30, so that its flag is set
  and cleared alone like the other three.
- The clamp checks start tracking with ``track_hyp`` 4 to 7, which are not
  built, instead of 3 to 7.
- ``hypothesis_checks`` writes a fourth offset in both configurations.

``make g21-tests-patch-check`` still passes, so the release 1.0 cases and the
patches of releases 1.1 to 2.1 come out of the model byte for byte.

Cases
-----

Sign-off's bench holds twelve runs at most, so the new checks ride in
existing runs. Each is written only when the model has four hypotheses, and
each notes in its stimulus the read at which its planted fault must show.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - Case
     - Planted fault
   * - ``width_step``
     - Hypothesis 3 tracked with offsets 0, 200,000, -200,000 and 100,000.
       Block 0 has pilot photons on both halves of their slots, block 1 a
       sixteenth of a slot late, so its commit saturates the width
       correction (rate 8,388,607). All engines are read after the drain of
       block 1, and the 100 data photons after the step stay within 0.070
       slots of the grid.
     - Hypothesis 3 taken as 0 by the input stage's clamp
   * -
     - While hypothesis 3 tracks, its page is read, ``INV_OFFSET[3]`` is
       written with 199,990 and the four read-only registers with other
       values, and the page is read again. After block 1 only engine 3's
       window holds the pilot photons. A restart then takes the new offset,
       so engine 1's window holds them too.
     - Offsets that follow ``INV_OFFSET`` while tracking
   * -
     - Block 0 ends among 36 photons one a cycle, so the first past
       ``T_end`` closes it, and the slot counts of their 29 slots are read
       from the readable bank.
     - Survivor 103 of the first draw (``map_past`` of hypothesis 3 stuck
       at 0)
   * - ``smoke``
     - ``track_hyp`` switched 2, 3, 2 at about one photon a cycle, with
       offsets -150,000, 150,000, 0 and 300,000. In block 0 of each phase
       ``CONTROL`` is written with the other hypothesis, which the path must
       not take while tracking. After block 1's drain tracking is turned
       off and on again with photons in flight, and the start takes the new
       hypothesis.
     - Hypothesis 3 taken as 0 by the register file's clamp
   * - ``drain_overrun``
     - The backlog of ``overrun_all`` with hypothesis 3 tracked and the
       others 100,000 or more away, so engine 3 alone overruns. ``STATUS``
       reads 0x8 in its overrun field, a clear of bits 8 to 10 leaves it
       and its own clear takes it.
     - Engine 0's flag shown in ``STATUS`` bit 11
   * - ``pilot_write``
     - Writes and reads of the five words of hypothesis 4's page (0x180 to
       0x190), which answer SLVERR with read data 0, then all four built
       pages, whose offsets were set just before.
     - Hypothesis 4's page decoded as a register page

At 0.25 ns slots an inverse offset of 100,000 moves a window by some 38
slots a block. The windows of hypotheses that are 100,000 or more apart
therefore overlap in block 0 and are apart from block 1 on, so a drain after
block 1 shows which engine the path took as tracked.

``smoke`` also reads ``PEAK[4]`` and writes ``INV_OFFSET[4]`` among its
reset checks, since these take the first hypothesis that is not built.

Runs
----

Every target below ran on the working tree of f9e0960, with the model and
cases as committed in d1c1e59 and 4b618ed. CI's ``h4-ci-signoff`` ran the
patch check, bench and draw again on 90b3fde (record *Continuous
integration, release 3.0*). The last four take
``H4_DIR=build/h4tb``, and the test patch targets use ``JOBS=2`` to ``6``.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Target
     - Result
   * - ``make model-test``
     - pass, 142 tests
   * - ``make h4-tests-patch``
     - 26 files differ from release 2.0's bench cases
   * - ``make h4-tests-patch-check``
     - pass, the released cases and ``eco/tests_3_0.patch`` match the model
   * - ``make h4-tests-patch-fails``
     - pass, the check failed on the edited patch and the changed model
   * - ``make h4-bench``
     - pass, design 14 of 14, bench 15 of 15
   * - ``make h4-bench-fails``
     - pass, each of the five cases failed at its read
   * - ``make h4-mutants``
     - pass, 30 of 30 and 19 of 20, one survivor
   * - ``make h4-drop-count``
     - pass, bench 4 of 4 items in 1,359 s

``make H4_DIR=build/h4tb h4-bench`` runs sign-off's design and bench checks
on the twelve runs from ``eco/design_3_0.json``, whose bench section is
unchanged. Both passed, 14 of 14 and 15 of 15 items. The bench's items are
the twelve runs (each ``BENCH PASS``), the design standing once as ``dut``,
clk_core applied at 11.11 ns and ``rst_n`` applied for 0.0027 to 1.18% of a
run. Sign-off took 33 to 37 s for the bench, build included. The runs
simulated 24.2 s in all, of which ``limits`` took 15.6 s. The figures met
the goals of the derivative's limits::

    figures: bench_loop_latency_cycles=16 bench_lost_photons=0 bench_dropped_photons=0 bench_throughput_mphotons_s=90.001

The new checks lengthen four runs. The cycles are those of the bench's
summary line, before with the release 3.0 cases without the new checks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Cycles before
     - Cycles after
   * - ``smoke``
     - 31,027
     - 44,163
   * - ``width_step``
     - 15,127
     - 26,431
   * - ``drain_overrun``
     - 220,456
     - 229,384
   * - ``pilot_write``
     - 16,995
     - 19,327

A first placement of the switch in ``workload`` dropped 1,091 photons at the
restarts and lowered the throughput to 76.7 M photons/s, below the goals of
0 dropped photons and 90 M photons/s that sign-off takes from that run. The
switch therefore rides in ``smoke``.

``make H4_DIR=build/h4tb h4-drop-count`` runs ``drop_count`` alone from
``eco/design_3_0_bench.json``. Its first run ended without a verdict after
sign-off's 10 minutes for one run, since the derivative's configuration has
no ``patience``. The target now writes ``patience = 4`` into its own copy of
the configuration, as release 1.3's configuration has it.

Cases seen failing
------------------

``make H4_DIR=build/h4tb h4-bench-fails`` makes each fault by sed in a copy
of the derivative's RTL under ``build/bench30/fails`` and runs one case on
it. The target passes only if the run fails at the stim line of the read
that the case notes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Copy, run
     - Fault
     - Error at the noted read
   * - ``track``, ``width_step``
     - ``trk_input.sv``: ``cfg_track_hyp >= LAST_HYPOTHESIS`` in the clamp
     - ``stim line 888: read of 016c returned 00000000, expected 00000010``
   * - ``offset``, ``width_step``
     - ``trk_input.sv``: the offset copies load whenever the path is idle
     - ``stim line 878: read of 012c returned 00000010, expected 00000000``
   * - ``switch``, ``smoke``
     - ``trk_axi_regs.sv``: ``track_hyp < HYPOTHESES - 1`` in the clamp
     - ``stim line 14064: read of 016c returned 00000005, expected 00000015``
   * - ``overrun``, ``drain_overrun``
     - ``trk_axi_regs.sv``: ``STATUS`` bit 11 from ``overrun[0]``
     - ``stim line 136176: read of 0008 returned 00000033, expected 00000833``
   * - ``page``, ``pilot_write``
     - ``trk_axi_regs.sv``: hypothesis pages decoded up to ``HYPOTHESES``
     - ``stim line 408: read of 0180 got rresp 0, expected 2``

Each run fails first at an earlier read. The ``offset`` and ``switch``
copies fail first at other reads of the same group of page reads. The
``track`` copy fails first at the reads of hypothesis 3's page during
tracking, and shows 25 errors, the most the bench prints. The ``overrun``
copy fails first at the clears of the older overrun checks, because the
fault also shows there. The ``page`` copy fails first at the unused address
0x180 of the release 1.1 decode checks. The target's own check was seen to
fail on a copy whose case passes (the ``track`` fault run with ``pilot_write``) and on
a noted read that the fault does not reach (the ``offset`` fault with the
read of ``TOTAL[3]``).

``make h4-tests-patch-check`` passes, so the released cases and patches
come out of the model, and so does ``eco/tests_3_0.patch``. ``make
h4-tests-patch-fails`` sees the check fail on a patch with the first ID read
edited and on a model that gives release 3.0 three hypotheses, each with
``differs from a fresh generation``. ``make model-test`` passes 142 tests,
13 of them new. Four of the new tests failed on the model with three
hypotheses for release 3.0.

Sign-off's mutant draw
----------------------

``make H4_DIR=build/h4tb h4-mutants`` runs sign-off's lock, design, bench and
mutants checks with the derivative's configuration, with 3 threads. The
first draw ran on the cases without the photons across block 0's end, the
second on the final cases.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cases
     - All modules
     - Control logic
     - Proved equivalent
     - Survivors
   * - First draw
     - 30 of 30
     - 18 of 20
     - 3
     - 2
   * - Final cases
     - 30 of 30
     - 19 of 20
     - 3
     - 1

Both passed the bars (26 of 30, 14 of 20), in 351 and 388 s. Sign-off proved
three mutants equivalent and replaced them: a ``clear_start`` condition of
engine 3's ``clear_done`` (23), ``block_closed`` without its reset (101) and
a ``tracking_start`` condition of ``committed_seq`` (106).

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Number
     - Mutant
     - Outcome
   * - 103
     - ``trk_slot_mapper.sv:151``: ``map_past`` of hypothesis 3 stuck at 0
     - Caught by ``width_step`` in the final cases
   * - 105
     - ``trk_hist_engine.sv:143``: ``read_hit`` of engine 1 without its
       reset
     - Equivalent by reasoning, not proved

Mutant 103 keeps a photon past ``T_end`` from closing the block while
hypothesis 3 is tracked, so the time count closes it some 16 cycles later.
No earlier case tracked hypothesis 3 across a block end with photons arriving,
so the close came from the time count in every case. The photons across the
end of block 0 now catch it. Those between the two closes count in the bank
that becomes readable, and the first slot-count read differs (``stim line
640: read of 2040 returned 00000001, expected 00000000``).

Mutant 105 is the ``read_hit`` mutant of release 2.0's draws (record *Proof
of the read_hit mutant*), drawn here at engine 1. It holds ``read_hit`` for
at most one edge after ``rst_n`` asserts. The ``capture_bin`` and
``capture_data`` it loads are loaded again before any use, and the
``busy`` it raises reaches registers that are in reset themselves, since
the divided clocks stop before the domain reset. The proof of that record
did not close at the block's ports, so the class rests on this reasoning.

drop_count
----------

``drop_count`` presents 2\ :sup:`28` photons with tracking off in 16 burst
lines of 2\ :sup:`24` and reads ``DROPPED``, ``TDC_DROPPED`` and
``ACCEPTED`` after every line. On the derivative it passed sign-off's
bench (4 of 4 items) in 1,359 s, with about 4.4 Gbyte, after 268,437,529
cycles, and ended with::

    DROPPED 268435456
    TDC_DROPPED 4026531840
    BENCH PASS

The case keeps tracking off and reads no hypothesis register, so it does not
depend on the hypothesis count.

The bench's hypothesis count
----------------------------

The testbench keeps ``localparam int hypotheses = 3``. It is used in
``note_write`` alone, for a display line and for ``tracked_hyp``, which is
printed and never compared. No check of the bench depends on it. On the
derivative the bench therefore prints ``track_hyp 3 is not built and is
taken as 0`` at every ``CONTROL`` write with ``track_hyp`` 3 (12 lines in
the twelve runs), and ``tracking enabled, hypothesis 0`` when such a write
enables tracking, although the RTL and the model track hypothesis 3. You can
ignore these lines, but they mislead a reader of the logs.

Not run or not checked
----------------------

- Sign-off's draw ran with its configured seed only. No aimed draw and no
  other seed ran on the derivative.
- Gate-level simulation and coverage were not run by these targets. The
  derivative's sign-off run on its final layout ran both (gatesim 24 of 24
  items, coverage 3 of 3; record *Release 3.0 layout runs*).
- ``drop_count`` is outside sign-off's twelve runs, so sign-off's draw does
  not run it, and a sign-off run from ``signoff/gaggenau_trk_h4.toml`` would
  stop it after 10 minutes.
- The equivalence tool was not run on mutant 105.
- Every new case was seen failing on a fault made by sed, not on a mutant of
  sign-off's draw, except mutant 103.
- The ``overrun`` and ``page`` faults are also caught by older checks. No
  fault was tried that only the new overrun or page check catches.
- The new checks were run on the derivative's RTL alone. Released RTL has
  three hypotheses and is not a target of these cases.
