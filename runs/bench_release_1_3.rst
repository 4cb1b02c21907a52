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
       five fixed orders of AW and W and four drawn ones. Last, tracking is
       turned off, and drops of 1 and 6, each after a clear, read 0 and 1
       as with tracking on. ``CONTROL`` is then written back.
   * - ``reset_core``, ``reset_axi``, ``reset_sym``
     - The bit is cleared, set by a drop of 9 while accepted photons are in
       flight (9 to 11 at the reset), and then the run's reset acts alone.
       STATUS is read from the first clk_cfg edge after the reset ends and
       shows 0 after ``rst_n`` and 1 after ``s_axi_aresetn`` and
       ``rst_sym_n``. ``rst_sym_n`` pulses twice, read once at the release
       of the pin and once at the edge where the clk_sym domain leaves
       reset.
   * - ``reset_core``
     - A further ``rst_n`` pulse of 12 edges, with a drop of 5 at every
       edge from its middle to 7 edges after it. Only the drops sampled
       after the input stage has left reset count (5 of 14), and STATUS then
       reads 1. A plain pulse follows, because the bench compares
       ``TDC_DROPPED`` at the end of the run with every drop presented
       after the pin's last release, which includes the lost ones.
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
0x7472_6B03 or a read of ``STATUS`` that differs in bit 6 alone. On ab24add
six runs fail, on 6 ID reads and 68 STATUS reads and nothing else (74 errors
shown; the earlier table of a797644 gave reset_sym 6 errors where its run had
shown 12):

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Run
     - Errors
     - First error
   * - smoke
     - 25
     - stim line 32: read of 0000 returned 74726b02, expected 74726b03
   * - reset_core
     - 4
     - stim line 1624: read of 0000 returned 74726b02, expected 74726b03
   * - reset_axi
     - 7
     - stim line 514: read of 0000 returned 74726b02, expected 74726b03
   * - reset_sym
     - 12
     - stim line 185: read of 0008 returned 0000001b, expected 0000005b
   * - pilot_write
     - 1
     - stim line 612: read of 0000 returned 74726b02, expected 74726b03
   * - workload
     - 25
     - stim line 314: read of 0008 returned 0000001b, expected 0000005b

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
``tdc_loss`` are kept out of these aimed draws by their configuration.
"Mutants in trk_input" below draws them. Gate-level simulation of the 1.3 bench
and the layout checks were not run here. A memory write that waits behind
an open memory read is compared with the model's edges only, since the
interface gives no bound for it.

Mutants in trk_input
--------------------

The aimed draws above keep ``trk_input`` as written, so none of them falls
in the input stage, which holds ``tdc_loss`` and ``tdc_loss_clear_seen``.
``signoff/gaggenau_trk_eco3_aimed_input.toml`` keeps every other module
instead, so that the draws fall in ``trk_input`` and the top. The SRAM
wrappers, the clock mux and the reset synchronizer sit only inside kept
modules and are not listed. ``make eco13-aimed-input`` runs the 14 seeds of
the aimed draws one at a time with 3 threads each, in about 14 minutes. The
table and the classes below are from its first run, with the configuration
and rule of 069cf4e and the cases of 4d6c0d0 (``mutants.csv`` of each seed
kept in ``build/bench13/aimed_input_before``). The cases added after it are
measured at the end of this section.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 12 14 14 24

   * - Seed
     - Mutants
     - In trk_input
     - Caught
     - Proved equivalent
     - Survivors
     - Mutants check
   * - 3
     - 51
     - 42
     - 44 (26 + 18)
     - 1
     - 6
     - passes
   * - 5
     - 51
     - 40
     - 43 (27 + 16)
     - 1
     - 7
     - passes
   * - 6
     - 51
     - 42
     - 41 (24 + 17)
     - 1
     - 9
     - fails, 24 of 30 caught over all modules
   * - 7
     - 51
     - 38
     - 44 (25 + 19)
     - 1
     - 6
     - fails, 25 of 30 caught over all modules
   * - 8
     - 50
     - 37
     - 42 (26 + 16)
     - 0
     - 8
     - passes
   * - 15
     - 51
     - 36
     - 41 (23 + 18)
     - 1
     - 9
     - fails, 23 of 30 caught over all modules
   * - 17
     - 50
     - 38
     - 45 (27 + 18)
     - 0
     - 5
     - passes
   * - 18
     - 51
     - 42
     - 38 (22 + 16)
     - 1
     - 12
     - fails, 22 of 30 caught over all modules
   * - 22
     - 50
     - 37
     - 44 (29 + 15)
     - 0
     - 6
     - passes
   * - 24
     - 51
     - 42
     - 43 (27 + 16)
     - 1
     - 7
     - passes
   * - 26
     - 50
     - 35
     - 43 (24 + 19)
     - 0
     - 7
     - fails, 24 of 30 caught over all modules
   * - 27
     - 52
     - 37
     - 39 (24 + 15)
     - 2
     - 11
     - fails, 24 of 30 caught over all modules
   * - 29
     - 50
     - 40
     - 41 (25 + 16)
     - 0
     - 9
     - fails, 25 of 30 caught over all modules
   * - 45
     - 51
     - 39
     - 42 (26 + 16)
     - 1
     - 8
     - passes
   * - All
     - 710
     - 545
     - 590
     - 10
     - 110
     - 7 of 14 fail

Caught counts the draw over all modules and the one in control logic, in
that order. Of the 710 mutants, 590 are caught, 10 are proved equivalent and
110 survive. Seven draws fail the mutants check, each on the bar over all
modules (26 of 30) with 22 to 25 caught. The bar in control logic (14 of 20)
passes in every draw. The aimed draws of ``trk_axi_regs`` and ``trk_pilot``
leave 29 survivors of 725, so the bench reaches the input stage far less
well than those two.

The ``tdc_loss`` logic itself is well covered. Of the 55 mutants that fall
in its register block, 54 are caught (``reset_core`` 25, ``smoke`` 14,
``sparse_latency`` 14 and ``reset_axi`` 1), and the other one,
``tdc_loss_clear_seen`` without its reset (seed 3, number 105), is proved
equivalent. The five mutants of ``tdc_drop_count`` are caught. Of the eight
mutants of ``in_drop``, the register that feeds both ``TDC_DROPPED`` and the
bit, five are caught and three survive, all three ``in_drop`` without its
reset (see below).

The 110 survivors are 66 distinct changes. They are classed as in the aimed
draws above.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Survivors
     - Distinct changes
   * - Equivalent at the ports, from the RTL's structure
     - 6
     - 6
   * - Equivalent at the ports, by reasoning (not proved)
     - 32
     - 15
   * - Reachable and not tested
     - 66
     - 41
   * - Not classed
     - 6
     - 4

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Seed, number
     - Mutant
     - Class and reason
   * - 7 20, 8 15, 18 25, 26 27, 45 11
     - ``u_input``: the clamp of ``act_pilot_len`` to 64, its compare stuck
       at 0, a bit of ``cfg_pilot_len`` in the compare stuck at 0 (bits 4, 5
       and 6) or bit 2 of the clamped value inverted
     - Structure. The register file already clamps ``cfg_pilot_len`` to 64,
       so the second clamp never acts.
   * - 27 10
     - ``u_input``: bit 0 of ``LAST_HYPOTHESIS`` inverted in the clamp of
       the tracked hypothesis
     - Structure. The register file gives ``cfg_track_hyp`` from 0 to 2
       only, and no such value exceeds 2 or 3.
   * - 6 8, 15 4
     - top: ``hist_clear_done[0]`` stuck at 1 in ``clear_done``
     - Reasoning. The three engines start and end every clear at the same
       edges, as for seed 7 number 2 of the aimed draws.
   * - 5 90, 15 14, 27 1
     - ``u_input.tracking`` without its reset
     - Reasoning. The same reset holds ``cfg_track_en`` at 0, so the bit
       falls at the first clk_core edge of a reset while the units that
       read it are still held.
   * - 3 2, 3 10, 6 13, 7 17, 18 14, 18 24, 24 8, 27 9, 27 20
     - ``u_input``: ``act_epoch_init``, ``act_width_init``,
       ``act_inv_init``, ``act_pilot_len`` and ``act_offset`` without their
       reset
     - Reasoning. ``load_config`` is 1 throughout a reset, so each copy
       takes the configuration's reset value at the first edge, and nothing
       reads the copies before a tracking start.
   * - 8 109, 18 100, 29 6
     - ``u_input.now`` without its reset
     - Reasoning. The pilot logic reads ``now`` only with ``now_valid``,
       which is set at the edge that loads ``now`` from ``in_ts``.
   * - 15 28
     - ``u_input.now_valid`` without its reset
     - Reasoning. It is cleared at every tracking start and read only while
       tracking.
   * - 17 109, 26 26, 45 23
     - ``u_input.idle_before`` without its reset
     - Reasoning. ``photon_busy`` is 0 throughout a reset, and
       ``cfg_track_en`` is still 0 at the first edge after it.
   * - 5 100, 6 108, 7 6, 17 91, 24 91, 27 95, 27 101, 29 101, 29 105,
       26 2, 29 1
     - ``u_input``: ``load_config`` stuck at 1 as the condition of
       ``act_epoch_init``, ``act_width_init`` or ``act_inv_init``, or a bit
       of the held value changed (``act_inv_init[34]`` inverted,
       ``act_width_init[31]`` stuck at 0)
     - Reasoning. The NCO reads these three copies only at a tracking
       start, and the edge before a start always loads them, since
       tracking is off and no photon is in flight there.
   * - 15 10, 17 5, 26 4, 26 15, 27 23
     - top: ``scan_en`` stuck at 0 at the test enable of the clock gates
       of the clk_cfg registers, the packer and the clk_sym port
     - Reachable only with ``scan_en`` high, which the bench never drives.
       Not tested.
   * - 3 14, 7 2, 8 6, 15 11, 18 5, 18 6
     - Changes that act only while hypothesis 1 is tracked: top,
       ``in_accept`` of slot mapper 1 stuck at 0 and ``map_past[1]``
       inverted at the pilot logic; ``u_input``, ``cfg_track_hyp[1]`` stuck
       at 1 in the clamp, bit 48 of ``cfg_offset`` stuck at 1 in
       ``tracked_offset``, and bit 0 of ``act_track_hyp`` or of its next
       value stuck at 0
     - Reachable and not tested. The cases track hypotheses 0 and 2 only
       (``CONTROL`` values 4 to 7 fall back to 0).
   * - 3 103, 3 104, 5 22, 6 21, 6 90, 8 103, 8 106, 15 110, 18 17, 18 95,
       22 96, 22 97, 24 7, 24 101, 24 107, 26 96, 27 105, 45 10, 45 105
     - ``u_input``: ``!tracking`` stuck at 1 in ``load_config``, and
       ``load_config`` stuck at 1 or inverted as the condition of
       ``act_offset``
     - Reachable and not tested. The copies then follow a write of
       ``INV_OFFSET`` or of the tracked hypothesis made while tracking,
       which the interface says has no effect until tracking is turned off.
       No case writes these registers during a session with photons.
   * - 5 4, 5 94, 6 7, 8 90, 18 101, 22 95, 24 95, 29 96, 45 106
     - ``u_input``: ``idle_before`` stuck at 1, or ``photon_busy`` ignored
       in it, and ``tracking`` following ``cfg_track_en`` without a start
     - Reachable and not tested. Tracking then starts one edge early, or
       while photons are still in flight. Each needs tracking enabled
       within a few edges of the end of the previous session.
   * - 8 17
     - ``u_input.cfg_width_init[35]`` stuck at 0 in the load of
       ``act_width_init``
     - Reachable and not tested. It needs a session started with a slot
       width of 20.48 ns or more. ``pilot_write`` writes such widths only
       while tracking is off.
   * - 3 13, 6 25, 8 16, 26 20, 29 27
     - ``u_input``: bits 19 and 26 of ``tracked_offset`` stuck at 0, bit 0
       of hypothesis 0's and bit 1 of hypothesis 2's ``act_offset`` stuck
       at 0, and bit 21 of hypothesis 0's offset stuck at 0 in the
       subtraction
     - Reachable and not tested. Each needs a session whose offsets set
       that bit, for ``tracked_offset`` a negative offset of the tracked
       hypothesis. The cases' sessions evidently leave them constant, which
       was not traced write by write.
   * - 5 109, 6 97, 7 97, 18 12, 27 16, 27 100, 45 20
     - ``u_input.now``: bits 0, 1, 2 or 4 stuck or inverted, bit 2 of
       ``in_ts`` or bit 7 of the loaded value changed, bit 4 of the
       increment inverted
     - Reachable and not tested. Each moves ``now`` by less than one cycle
       (1111 ticks), so a close on the pilot logic's guard moves by at most
       one edge, and only when the guard ends within a few ticks of an edge.
   * - 5 3
     - ``u_input.now[26]`` stuck at 0
     - Reachable and not tested. It needs a block closed by the guard alone
       after 2^26 ticks (671 us) of TDC time.
   * - 15 29, 15 98, 18 8, 22 109, 24 20, 45 103
     - ``ACCEPTED`` bit 20 and ``DROPPED`` bits 16, 24, 25, 27 and 28 stuck
       at 0 (one of them at the register file's pin)
     - Reachable and not tested. They need more than 2^20 accepted or 2^16
       dropped photons.
   * - 6 3, 17 20, 18 91, 22 4, 27 96, 29 16, 29 94
     - ``u_input``: ``in_drop`` and ``in_valid`` without their reset
     - Reachable and not tested. A drop or a photon presented at the edge
       where the input stage leaves reset then counts in ``TDC_DROPPED``
       (and sets ``tdc_loss``) or in ``DROPPED``. The interface states that
       such a value is lost, but the cases held the TDC quiet through every
       reset. ``reset_core`` now drops across the end of a reset.
   * - 15 16, 17 4, 7 21
     - top: bit 23 of ``epoch_prov`` at slot mapper 2 stuck at 0,
       ``hit_in_block`` at histogram engine 1 stuck at 1, ``loop_final`` at
       the NCO stuck at 1
     - Not classed. Each acts inside a kept module, and none was examined
       further.
   * - 22 91, 29 4, 45 107
     - ``u_input``: ``photon_busy`` ignored in ``tracking_start``
     - Not classed. It shows only if the photon path becomes busy at an edge
       after an idle one with tracking off, and whether it can was not
       worked out.

Hand-written mutants of STATUS.tdc_loss
---------------------------------------

``make eco13-tdc-loss-mutants`` edits a copy of release 1.3's RTL with one
``sed`` script per mutant (``build/bench13/tdc_mutants/NAME``), checks that
the edit changed the file, and runs sign-off's design and bench checks on it
with the release 1.3 cases. The target passes only if the bench fails on
every mutant, and prints the first error of the first failing run in the
bench's run order. ``make eco13-tdc-loss-mutants-fails`` shows it failing
on a changed comment, which every run passes, and on an edit that matches
no line.

On 4d6c0d0 the bench caught 9 of the first 10 mutants. ``set_tracking``
survived, because every drop in the cases came while tracking was on,
although the interface sets the bit whether or not tracking is on. The
cases now drop with tracking off in ``smoke`` and across the end of an
``rst_n`` reset in ``reset_core`` (52d5552, see "Cases for
STATUS.tdc_loss"), and ``drop_no_reset`` is the hand-written form of the
``in_drop`` survivors of the draws above. On ab24add the bench catches all
11 and the target passes:

.. list-table::
   :header-rows: 1
   :widths: 18 30 18 34

   * - Mutant
     - Edit
     - Failing runs
     - First failing check
   * - ``set_bit0``
     - ``in_drop != 4'd0`` becomes ``in_drop[0]`` (``trk_input``)
     - ``smoke``
     - ``smoke`` cycle 10769, stim line 2353: read of 0008 returned 00000033, expected 00000073
   * - ``set_tracking``
     - the set also needs ``tracking`` (``trk_input``)
     - ``smoke``, ``reset_core``
     - ``smoke`` cycle 13087, stim line 2477: read of 0008 returned 00000011, expected 00000051
   * - ``set_early``
     - the set takes ``tdc_drop``, one edge before ``TDC_DROPPED`` grows (``trk_input``)
     - ``smoke``, ``reset_sym``
     - ``smoke`` cycle 12371, stim line 2427: read of 0008 returned 00000033, expected 00000073
   * - ``clear_level``
     - the clear without the edge detect, so at every edge of the request (``trk_input``)
     - ``smoke``
     - ``smoke`` cycle 12371, stim line 2427: read of 0008 returned 00000033, expected 00000073
   * - ``clear_wins``
     - the clear wins over a set at the same edge (``trk_input``)
     - ``smoke``
     - ``smoke`` cycle 12371, stim line 2427: read of 0008 returned 00000033, expected 00000073
   * - ``no_reset``
     - ``tdc_loss`` without its reset (``trk_input``)
     - ``reset_core``
     - ``reset_core`` cycle 9112, stim line 1893: read of 0008 returned 00000040, expected 00000000
   * - ``drop_no_reset``
     - ``in_drop`` loads ``tdc_drop`` in reset too (``trk_input``)
     - ``reset_core``
     - ``reset_core`` cycle 9168, stim line 1926: read of 0048 returned 0000001e, expected 00000019
   * - ``clear_bit5``
     - ``tdc_loss_clear`` from ``write_data[5]`` (``trk_axi_regs``)
     - ``smoke``, ``reset_core``, ``reset_axi``, ``reset_sym``
     - ``smoke`` cycle 10593, stim line 2346: read of 0008 returned 00000073, expected 00000033
   * - ``clear_pilot_miss``
     - the input stage takes ``pilot_miss_clear`` as its clear request (top)
     - ``smoke``, ``reset_core``, ``reset_axi``, ``reset_sym``
     - ``smoke`` cycle 10593, stim line 2346: read of 0008 returned 00000073, expected 00000033
   * - ``status_seen``
     - STATUS bit 6 reads ``tdc_loss_clear_seen`` (``trk_input``)
     - ``smoke``, ``reset_core``, ``reset_axi``, ``reset_sym``, ``workload``
     - ``smoke`` cycle 9595, stim line 2308: read of 0008 returned 00000013, expected 00000053
   * - ``id_1_2``
     - ``ID`` left at 0x7472_6B02 (``trk_axi_regs``)
     - ``smoke``, ``reset_core``, ``reset_axi``, ``pilot_write``
     - ``smoke`` cycle 27, stim line 32: read of 0000 returned 74726b02, expected 74726b03


With the new cases, the release 1.3 bench still passes all 12 runs in 12 s
of sign-off's bench check (``make eco13-bench`` on 52d5552), and so does
bench 1.3 on the released RTL of 1.0, 1.1 and 1.2 with their own cases. The
released cases and the regenerated ``eco/tests_1_3.patch`` match the model
(``make eco13-tests-patch-check``), and ``make model-test`` passes 103
tests. ``make eco13-bench-sees-change`` still fails only at ID and
STATUS.tdc_loss reads on release 1.2's RTL, now 6 and 68, the one more in
``reset_core``.

``make eco13-aimed-input`` on ab24add draws the same 710 mutants as before
(``build/bench13/aimed_input``). Seed 17's run stopped after the design
check for a reason that was not found, and it was run again alone on
3efa87d (``ECO13_INPUT_SEEDS=17``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cases
     - Caught
     - Survivors
     - Draws failing the check
   * - 4d6c0d0
     - 590
     - 110
     - 7 (6, 7, 15, 18, 26, 27, 29)
   * - 52d5552
     - 593
     - 107
     - 6 (6, 7, 15, 18, 26, 27)

The three survivors of ``in_drop`` without its reset (seed 6 number 3,
seed 22 number 4, seed 29 number 16) are now caught in ``reset_core``, and
no other verdict changed. ``in_valid`` without its reset (seed 17 number
20, seed 18 number 91, seed 27 number 96, seed 29 number 94) still
survives. A photon presented at the edge where the input stage leaves reset
would catch it, but the bench counts every photon that a case marks lost in
``DROPPED`` at the end of the run, including one lost in reset, so such a
case needs a change to the bench and was not added. It stays listed, as do
the other 103 survivors in the list above.

The equivalence tool was not run on any survivor of these draws. The classes
that say "reasoning" rest on the reasons given, and those that say "not
tested" on reading the cases' register writes, not on a run that shows the
difference.
