Release 1.3 testbench
=====================

Release 1.3 adds the sticky bit ``STATUS.tdc_loss`` and the ID 0x7472_6B03
as a metal-only change on release 1.2's spare cells. Its testbench is
release 1.2's with longer back-pressure and with operations that start
while another one is open, as the patch ``eco/bench_1_3.patch`` on release
1.2's ``tb/``. Its cases are the generated patch ``eco/tests_1_3.patch`` on
release 1.2's cases (``model/gen_cases.py --release 1.3 --bench 1.3``).
``make eco13-source`` applies both, with the RTL patch, to a copy under
``build/eco13/src``, which ``eco/design_1_3.json`` names. The twelve runs
keep their names and their seeds (100 to 111).

Cases for STATUS.tdc_loss
-------------------------

The model sets the bit at each clk_core edge at which ``TDC_DROPPED`` grows
and clears it at the first clk_core edge after the clk_cfg edge at which a
write of 1 to bit 6 takes effect, a set at that edge winning. Only ``rst_n``
resets it. Every ID read expects 0x7472_6B03, and every STATUS read expects
bit 6 as the model has it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Cases
   * - ``smoke``
     - A drop of each count from 1 to 15 with no photon, each after a clear.
       STATUS reads 0 before the drop and 1 after it, and ``TDC_DROPPED``
       has grown by the count. A drop sampled one clk_core edge before, at
       and after the clk_cfg edge of a clear reads 0, 1 and 1, so a set at
       the clearing edge wins. Writes of 0, of bit 5 alone, of every bit but
       6, and of bit 6 with strobes 0111 and 1110 (SLVERR) leave the bit,
       and a write of bit 6 clears it. STATUS reads beside STATUS clears, in
       five fixed orders of AW and W and four drawn ones.
   * - ``reset_core``, ``reset_axi``, ``reset_sym``
     - The bit is cleared, set by a drop of 9 while accepted photons are in
       flight (9 to 11 at the reset), and then the run's reset acts alone.
       STATUS is read from the first clk_cfg edge after the reset ends and
       shows 0 after ``rst_n`` and 1 after ``s_axi_aresetn`` and
       ``rst_sym_n``. ``rst_sym_n`` pulses twice, read once at the release
       of the pin and once at the edge where the clk_sym domain leaves
       reset.
   * - ``workload``, ``reset_sym``
     - 24 and 16 clears, each with a STATUS read, spread over the traffic.
       The workload's drops set the bit again before each read, and all 24
       show 1. Those of ``reset_sym`` are sparse, and its reads show both
       values (7 of 16 show 1).

Bench changes
-------------

Back-pressure. One operation in four, drawn from the seed, holds ``bready``
or ``rready`` low through its first 8 clk_cfg edges and a drawn hold of 0
to 56 edges after them, in place of its 8-bit pattern. A response then waits
up to 63 edges. The other operations keep the pattern of release 1.2. An
AXI line lists the hold after the pattern, and the bench stops where its own
draw differs from the case.

Open operations. A line flagged ``o`` starts on the other channel while the
operation before its run of ``o`` lines is open, its gap counted from that
operation's start or from the end of the ``o`` line before. The bench runs
the two channels in parallel and checks that each ``o`` line starts at the
model's edge. ``pilot_write`` adds these groups:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Open operation
     - Started while it is open, and the outcome
   * - Register write, ``bready`` low for 64 edges
     - Five reads, with gaps of 0 to 3 edges. The read of the written
       register returns the new value.
   * - Register write with W six edges after AW
     - A read before W's handshake returns the old value, one after it the
       new value.
   * - Register read, ``rready`` low for 48 edges
     - Two writes to the same register and one to ``GAINS``. The read
       returns the value before the writes, and a later read the last one.
   * - Pilot-sequence write, ``bready`` low for 38 edges
     - Reads of the written entry (new value) and of another entry.
   * - Pilot-sequence read, ``rready`` low for 38 edges
     - A write of the same entry, answered while the read waits. The read
       returns the old value.
   * - Pilot-sequence read
     - A write of the same entry one edge later, which waits for the read's
       access. The read returns the old value.
   * - Pilot-sequence write
     - A read of the same entry one edge later (new value), then a
       slot-count read.
   * - Slot-count read, ``rready`` low for 64 edges
     - Writes to ``EPOCH_INIT``, a pilot entry and ``STATUS``.
   * - 20 groups with drawn timing
     - A register write followed by two reads, or a register read followed
       by two writes.

In this run 59 operations start beside 28 open ones, 31 of them before the
open one has ended. The interface page gives these outcomes in "AXI4-Lite
transfers" (the edge at which a write takes effect, the data of a read,
reads and writes proceeding independently) and in "Where requests meet".
The order of two memory accesses was stated only for a read and a write
pending together, so "Where requests meet" now also states that a
pilot-sequence write taken while an earlier memory read's access is open
follows that access.

A memory read started while a pilot-sequence write is open is held to the
interface's bound of 2 to 5 clk_cfg edges (14 such reads, 2 to 5). A memory
write started while a memory read is open has no bound there, so its
response edge is compared with the model's only. The handshake assertions
of release 1.2 are unchanged and judged at every clk_cfg edge.

``make eco13-bench-fails`` shows the bench failing on a case whose drawn
hold was changed (stim line 82: "drew ... hold 0, the case has ... 7"), on
an ``o`` line listed two cycles late ("an o line starts at cycle 15793, the
model starts it at 15795") and on a slave whose ``arready`` waits for
``bvalid`` (``arready_high``, at the first write of the run).

Runs and times
--------------

The figures are from ``make eco13-bench`` on a797644, sign-off's design and
bench checks on ``eco/design_1_3.json`` (``build/bench13/release-1.3``).
Ready low counts the clk_cfg edges at which ``bready`` or ``rready`` was 0
with its valid high. The longest wait is that of a response for its ready.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 10 16 14 14

   * - Run
     - Seed
     - Cycles
     - AXI ops
     - Ready low (b / r)
     - Longest wait
     - Edges compared
   * - smoke
     - 100
     - 13,477
     - 271
     - 991 / 1,321
     - 61
     - 666
   * - reset_core
     - 101
     - 9,924
     - 141
     - 1,120 / 269
     - 60
     - 375
   * - reset_axi
     - 102
     - 10,097
     - 168
     - 689 / 257
     - 60
     - 420
   * - reset_sym
     - 103
     - 17,059
     - 234
     - 1,806 / 480
     - 60
     - 642
   * - bin_hits
     - 104
     - 11,907
     - 241
     - 1,027 / 1,307
     - 61
     - 597
   * - drain_overrun
     - 105
     - 219,380
     - 807
     - 5,493 / 1,470
     - 62
     - 2,215
   * - bank_swap
     - 106
     - 24,401
     - 573
     - 335 / 4,972
     - 61
     - 1,190
   * - pilot_write
     - 107
     - 17,515
     - 611
     - 2,233 / 2,907
     - 63
     - 1,487
   * - sparse_latency
     - 108
     - 9,805
     - 65
     - 239 / 403
     - 60
     - 160
   * - width_step
     - 109
     - 15,079
     - 65
     - 182 / 225
     - 63
     - 160
   * - workload
     - 110
     - 39,075
     - 353
     - 2,210 / 564
     - 59
     - 1,000
   * - limits
     - 111
     - 118,037
     - 168
     - 825 / 807
     - 62
     - 411

All twelve runs end in BENCH PASS. Sign-off's bench check took 12 s, the
build included, of which the runs simulated 4.9 s (release 1.2's bench: 10.3
and 3.2 s). The workload gives a loop latency of 16 cycles and 90.001 M
photons/s, with no photon lost or dropped.

The release 1.0 cases and the release 1.1 and 1.2 patches come out of the
generator byte for byte as before, and ``eco/tests_1_3.patch`` as committed
(``make eco13-tests-patch-check``). ``make eco13-tests-patch-fails`` shows
the check failing on an edited ID read and on a model with another ID.
``make model-test`` passes 103 tests, 36 of them new for the bit, the holds
and the open operations.

The 1.3 cases on release 1.2's RTL
----------------------------------

``make eco13-bench-sees-change`` runs the release 1.3 cases on release
1.2's RTL (``build/eco12/src/rtl``). It passes only if the bench fails and
every error shown is a read of ``ID`` that returns 0x7472_6B02 for
0x7472_6B03 or a read of ``STATUS`` that differs in bit 6 alone. On a797644
six runs fail, on 6 ID reads and 67 STATUS reads and nothing else:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Errors
     - First error
   * - smoke
     - 25
     - stim line 31: read of 0000 returned 74726b02, expected 74726b03
   * - reset_core
     - 3
     - stim line 1623: read of 0000 returned 74726b02, expected 74726b03
   * - reset_axi
     - 7
     - stim line 514: read of 0000 returned 74726b02, expected 74726b03
   * - reset_sym
     - 6
     - stim line 6134: read of 0008 returned 00000013, expected 00000053
   * - pilot_write
     - 1
     - stim line 612: read of 0000 returned 74726b02, expected 74726b03
   * - workload
     - 25
     - read of 0008 returned 0000001b, expected 0000005b

The bench prints at most 25 errors a run. The six runs that pass read
neither ``ID`` nor a STATUS with the bit set. ``make
eco13-bench-sees-change-fails`` shows the target failing on release 1.3's
RTL, where the bench passes, and on release 1.2's RTL with ``wready`` held
at 1, where other checks fail.

Released RTL
------------

``make eco13-bench-release-1.2``, ``-1.1`` and ``-1.0`` run bench 1.3 on
each released RTL with cases that the generator writes for its own logic
(``--release 1.1`` for releases 1.1 and 1.2, whose logic is the same, and
``--release 1.0``), all on a797644.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - RTL
     - Bench check
     - Simulation
     - Result
   * - Release 1.2
     - 10 s
     - 3.5 s
     - 12 of 12 runs pass
   * - Release 1.1
     - 10 s
     - 3.3 s
     - 12 of 12 runs pass
   * - Release 1.0
     - 9 s
     - 1.6 s
     - 12 of 12 runs pass

No case fails on released RTL, so these runs found no bug in a released
design.

Sign-off's draws and coverage
-----------------------------

Design, bench, mutants and coverage on a copy of the release 1.2
configuration with ``eco/design_1_3.json`` (``build/bench13/draws``, on
1718ec1) pass. The draw over all modules catches 30 of 30 and the one in
control logic 19 of 20. The survivor is ``read_hit`` of a histogram engine
without its reset, the known one. Coverage is 99.487% of lines and 98.144%
of branches.

Aimed mutant draws
------------------

``make eco13-aimed`` runs the 14 seeds of the earlier aimed draws (3, 5, 6,
7, 8, 15, 17, 18, 22, 24, 26, 27, 29 and 45) with
``signoff/gaggenau_trk_eco3_aimed.toml``, two at a time with 3 threads each,
in about 8 minutes (``build/bench13/aimed``, on 1718ec1). For the figure
before, ``make eco12-aimed ECO12_AIMED_DIR=build/bench13/aimed12`` ran the
release 1.2 draws again on ce809a9, since their per-seed results were not
kept. It gave 725 mutants and 29 survivors, as the release 1.2 record
states.

Every draw passes the mutants check. The 1.3 RTL gives each seed the same
number of mutants. Four of them differ from release 1.2's: seeds 15 and 17
draw two mutants of ``tdc_loss_clear`` in place of two others, and seeds 18
and 22 draw their STATUS mutants on the new read line. All four are caught,
the first two in ``reset_core``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - Caught
     - Proved equivalent
     - Survivors
   * - Release 1.2 (``make eco12-aimed``)
     - 671
     - 25
     - 29
   * - Release 1.3 (``make eco13-aimed``)
     - 671
     - 25
     - 29

The survivors are the same 29 mutants, by their change. Two carry other
numbers in their draws (seed 15 number 97 was 96, seed 17 number 105 was
104), because the new lines of ``trk_axi_regs`` move the numbering. The
longer back-pressure and the open operations catch none of them, which
agrees with their classes below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Before (bench 1.2)
     - After (bench 1.3)
   * - Equivalent at the ports, from the RTL's structure
     - 6
     - 6
   * - Equivalent at the ports, by reasoning (not proved)
     - 20
     - 20
   * - Reachable and not tested
     - 2
     - 2
   * - Not classed
     - 1
     - 1

The classes and reasons are those of the release 1.2 record, and the 1.3
change touches none of them.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Seed, number
     - Mutant
     - Class and reason
   * - 5 105, 6 99, 7 96, 18 102
     - ``u_pilot``: the select of the tracked hypothesis for ``valid_in``
       and ``past_in`` stuck or inverted
     - Structure. Every slot mapper computes ``map_valid`` and ``map_past``
       from the same inputs.
   * - 17 14
     - ``u_regs``: a bit of the constant of ``pilot_len > 64`` inverted
     - Structure. ``trk_input`` clamps the length to 64 again before any
       use, and ``CONTROL`` reads the written field.
   * - 5 9
     - ``u_pilot.mem_read_data[7]`` inverted at the register's output
     - Structure. The register file takes the data two edges after the
       load.
   * - 3 13, 26 7, 15 97, 29 108, 26 0, 45 18
     - ``u_pilot``: ``late_class``, ``valid_classified``,
       ``close_looked_up``, ``sum_early`` and ``sum_background`` without
       their reset
     - Reasoning. Each loads only from registers held in reset, so it
       clears at the first clk_core edge of a reset.
   * - 8 91
     - ``u_pilot.early_running`` without its reset
     - Reasoning. Cleared at every tracking start, read only at a close.
   * - 3 108, 5 1, 8 107
     - ``u_pilot.mem_done`` and ``u_pilot.memory_issued`` without their
       reset
     - Reasoning. clk_core runs in reset with ``mem_request`` at 0, so both
       fall within two edges.
   * - 5 103, 17 25, 26 97
     - ``u_regs.count_idle`` without ``!count_done``
     - Reasoning. A slot-count grant comes at least one clk_core edge after
       the last count access's done has fallen.
   * - 17 105
     - ``u_regs.mem_write`` cleared at every edge without a grant
     - Reasoning. The pilot logic takes it one clk_core edge after the
       grant, before the next clk_cfg edge.
   * - 26 9
     - ``u_regs.mem_write_data[3]`` inverted when an access completes
     - Reasoning. The data has been written by then.
   * - 18 101, 8 108
     - ``u_regs.cfg_commit_toggle`` or its next value inverted
     - Reasoning. The loop filter sees one change of the toggle for each
       COMMIT and one after ``rst_n``, which loads the values it holds.
   * - 29 19, 45 92
     - ``u_pilot.close_seq``: a count at a tracking start, bit 1 of its
       increment stuck at 1
     - Reasoning. A close mark reaches stage 10 within three edges, and the
       sequence only tags loop results, whose consecutive values still
       differ.
   * - 7 2
     - top: ``hist_clear_done[0]`` stuck at 1 in ``clear_done``
     - Reasoning. The three engines start and end every clear at the same
       edges.
   * - 6 1
     - top: ``scan_en`` stuck at 0 at the test enable of the clk_cfg
       registers' clock gate
     - Reachable only with ``scan_en`` high, which the bench never drives.
       Not tested.
   * - 8 1
     - ``u_pilot.pilot_count`` bit 20 stuck at 0
     - Reachable, needs more than 2^20 pilot photons. Not tested.
   * - 15 27
     - top: the clock of histogram engine 0 inverted
     - Not classed. No run tells it apart, and it was not examined further.

Not checked
-----------

The equivalence tool was not run on any survivor, so each class that says
"reasoning" rests on the reason given. The bits of ``trk_input`` that hold
``tdc_loss`` are kept out of the aimed draws by their configuration, so only
sign-off's own draws can reach them. Gate-level simulation of the 1.3 bench
and the layout checks were not run here. A memory write that waits behind
an open memory read is compared with the model's edges only, since the
interface gives no bound for it.
