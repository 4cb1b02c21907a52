Release 1.2 testbench
=====================

Release 1.2 keeps the RTL of release 1.1 and completes its testbench at the
AXI4-Lite port. The bench of releases 1.0 and 1.1 held ``bready`` and
``rready`` high, made one AXI operation at a time and could not follow an AXI
reset that cut an open access. The completed bench is the patch
``eco/bench_1_2.patch`` on ``tb/``, and its cases are the generated patch
``eco/tests_1_2.patch`` on release 1.1's cases. ``make eco12-source`` applies
both to a copy under ``build/eco12/src``, which ``eco/design_1_2.json`` names
for sign-off. The twelve runs keep their names, and each now has a seed.

What the bench does
-------------------

Every AXI operation that a case lists is driven with timing drawn from the
run's seed (``+seed=N``, printed on the run's first line):

- a gap of 0 to 3 idle clk_cfg edges before it starts,
- for a write whose case gives no order, AW and W together, AW first by one
  or two edges, or W first by one or two edges,
- a pattern that sets ``bready`` or ``rready`` for the first 8 clk_cfg edges
  after the start, high from then on.

The case generator (``model/gen_cases.py --bench 1.2``) makes the same draws
from the same seed with the same 32-bit xorshift, so the model predicts each
operation under the bench's timing. The case lists what was drawn beside each
operation, and the bench stops with an error where its own draw differs. It
also compares the edges at which AW, W and AR are taken and the response is
first presented with the model's. Operations whose timing a check depends on
are listed without drawn timing (flag ``f``). While a valid is low, the bench
drives the inverse of that channel's address, data or strobe.

Handshake assertions on the slave's outputs are live in every run, judged at
each clk_cfg edge outside an AXI reset and test mode:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Assertion
     - Rule
   * - ``bvalid_held``, ``rvalid_held``
     - a valid stays high until its ready (AMBA AXI and ACE Protocol
       Specification, "Handshake process")
   * - ``bresp_held``, ``rdata_held``
     - ``bresp``, ``rdata`` and ``rresp`` hold while valid is high and ready
       low (the same specification, "Channel signaling requirements")
   * - ``awready_low``, ``wready_low``, ``arready_low``
     - ready is 0 from its handshake to the response handshake
   * - ``awready_high``, ``wready_high``, ``arready_high``
     - ready is 1 otherwise, except that ``awready`` and ``arready`` may
       stay 0 after an AXI reset until they first rise

The ready rules are those of the interface page ("AXI4-Lite transfers").
``make eco12-bench-fails`` shows the bench failing on a slave that holds
``wready`` at 1 (``wready_low``), on one whose ``rdata`` changes while
``rready`` is 0 (``rdata_held``), and on a run whose seed is not the case's.

The case generator adds these cases in the bench 1.2 runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Cases
   * - ``pilot_write``
     - 30 register writes with a read of the same register started at the
       same edge. 18 have W together with AW, one edge later or one edge
       earlier, and 12 have drawn timing. A read whose address is taken at the edge
       at which the write takes effect returns the new value, as "AXI4-Lite
       transfers" gives. Six pilot-sequence writes with W one or two edges
       after AW and a register, slot-count or pilot-sequence read started with
       AW. Writes and reads of the 57 unused words one address bit (2 to 7)
       from a register, which answer SLVERR, and writes to the 19 read-only
       registers.
   * - ``bin_hits``
     - Writes with each of the 15 strobes other than 1111, with W two edges
       before AW and two after, to ``EPOCH_INIT`` and to pilot entry 900. They
       answer SLVERR, and a read after each shows the old value.
   * - ``reset_axi``
     - ``s_axi_aresetn`` cuts a write with AW alone, a write with W alone, a
       register read with its response held by ``rready``, a pilot-sequence
       write, a pilot-sequence read and a slot-count read, each with the
       reset held for one and for four clk_cfg edges. The access after each
       starts at the edge of the cut and is taken at the first clk_cfg edge
       after the reset, or one edge later where the memory access from before
       the reset is still open. A pilot-sequence write that waits behind a
       slot-count read is cut before its access, and its entry keeps its
       value.
   * - ``bank_swap``
     - A slot-count read held by a bank swap and cut by a reset of one edge.
       An ``EPOCH_INIT`` write and a read of another slot, started with the
       cut, are taken two edges after the reset and return that slot's count.
   * - ``limits``
     - Tracking starts at ``pilot_len`` 96 with ``track_hyp`` 5 and offsets
       of 4,000, 0 and -2,500. Pilot photons fall in hypothesis 0's
       histogram, and data photons in symbols 64 to 95 come out as data. Then
       ``pilot_len`` 65, 80, 97 and 127 with ``track_hyp`` 3, 4, 6 and 7 give
       the ``NCO_T_END`` of ``pilot_len`` 64. ``STATUS.busy`` is read 0 to 15
       cycles after lone pilot photons. Tracking stops in a block 0 with
       sums of 1, 0 and 3 and starts again, and the next block 0, with one
       early photon, closes with an early sum of 1 and a background sum of 0.
   * - ``drain_overrun``
     - Each overrun flag is cleared with a STATUS read taken at the edge of
       the write. A second backlog, with offsets that every hypothesis's
       windows take, sets all three flags, and each is cleared alone.
       ``LOOP_SUMS`` is read after each block of release 1.1's sum sweep.

The release 1.0 cases and release 1.1's test patch come out of the generator
byte for byte as before (``make eco12-tests-patch-check``), and 16 model tests
cover the draws, back-pressure, cuts, strobes, the read at the write's edge
and the limits of ``pilot_len`` and ``track_hyp``.

Runs and times
--------------

The figures are from ``make eco12-bench``, sign-off's design and bench checks
on ``eco/design_1_2.json`` (``build/bench12/release-1.2``). Writes are given
as together, AW first and W first, and low ready as the clk_cfg edges at which
``bready`` or ``rready`` was 0 with its valid high.

.. list-table::
   :header-rows: 1
   :widths: 16 7 10 9 14 8 6 12 10

   * - Run
     - Seed
     - Cycles
     - AXI ops
     - Writes
     - With a write
     - Cut
     - Ready low (b / r)
     - Edges compared
   * - smoke
     - 100
     - 8,335
     - 174
     - 15 / 35 / 41
     - 0
     - 0
     - 82 / 79
     - 439
   * - reset_core
     - 101
     - 6,019
     - 121
     - 13 / 35 / 30
     - 1
     - 0
     - 66 / 41
     - 320
   * - reset_axi
     - 102
     - 7,063
     - 148
     - 18 / 37 / 28
     - 1
     - 14
     - 73 / 43
     - 365
   * - reset_sym
     - 103
     - 10,335
     - 177
     - 29 / 53 / 60
     - 0
     - 0
     - 117 / 35
     - 496
   * - bin_hits
     - 104
     - 7,697
     - 241
     - 10 / 51 / 54
     - 0
     - 0
     - 115 / 96
     - 597
   * - drain_overrun
     - 105
     - 209,128
     - 807
     - 118 / 228 / 255
     - 21
     - 0
     - 537 / 146
     - 2,215
   * - bank_swap
     - 106
     - 14,977
     - 573
     - 11 / 13 / 21
     - 1
     - 1
     - 40 / 518
     - 1,190
   * - pilot_write
     - 107
     - 7,585
     - 520
     - 45 / 92 / 85
     - 42
     - 0
     - 188 / 241
     - 1,262
   * - sparse_latency
     - 108
     - 8,603
     - 65
     - 10 / 10 / 10
     - 0
     - 0
     - 20 / 22
     - 160
   * - width_step
     - 109
     - 14,391
     - 65
     - 5 / 12 / 13
     - 0
     - 0
     - 27 / 29
     - 160
   * - workload
     - 110
     - 34,589
     - 305
     - 54 / 108 / 108
     - 0
     - 0
     - 212 / 27
     - 880
   * - limits
     - 111
     - 115,267
     - 168
     - 16 / 35 / 34
     - 0
     - 0
     - 85 / 64
     - 411

All twelve runs end in BENCH PASS. Sign-off's bench check took 10.3 s, the
build included, of which the runs simulated 3.2 s. The workload run gives a
loop latency of 17 cycles, where release 1.1's bench gave 18, because its
operations start at other cycles. Throughput stays 90.001 M photons/s, with no
photon lost or dropped.

Released RTL
------------

``make eco12-bench-release-1.1`` runs bench 1.2 with release 1.2's cases on
release 1.1's RTL (``build/eco/src/rtl``), and ``make
eco12-bench-release-1.0`` on release 1.0's RTL (``rtl/``) with cases that the
generator writes for release 1.0's logic (``--release 1.0 --bench 1.2``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - RTL
     - Bench check
     - Simulation
     - Result
   * - Release 1.1
     - 10.0 s
     - 3.0 s
     - 12 of 12 runs pass
   * - Release 1.0
     - 9.7 s
     - 1.6 s
     - 12 of 12 runs pass

No case fails on released RTL, so these runs found no bug in a released
design.

Mutant draws
------------

The aimed draws keep every module but ``trk_axi_regs`` and ``trk_pilot`` as
written (``signoff/gaggenau_trk_eco2_aimed.toml``), so the draws fall in those
two and in the top. ``make eco12-aimed`` runs the 14 seeds of release 1.1's
aimed draws (3, 5, 6, 7, 8, 15, 17, 18, 22, 24, 26, 27, 29 and 45), two at a
time with 3 threads each, in about 8 minutes (``build/bench12/aimed_v3``).
The RTL is release 1.1's, so each seed draws the same 725 mutants as before.
Every draw passes both bars of the mutants check. In these runs each still
ended in SIGNOFF FAIL, as release 1.1's did, because four
``[[mutants.keep]]`` entries named modules of which the read design has no
instance of its own (``trk_sync``, ``trk_clock_mux``, ``trk_sram_512x32`` and
``trk_sram_256x32``, which sit only inside kept modules). The configuration
now leaves them out. Seed 3 run again with it drew the same 52 mutants with
the same verdicts, and its mutants check passed all 11 items
(``build/bench12/aimed_try3``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bench
     - Caught
     - Proved equivalent
     - Survivors
   * - Release 1.1 (release 1.1's aimed draws)
     - 626
     - 25
     - 74
   * - Release 1.2 (``make eco12-aimed``)
     - 671
     - 25
     - 29

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Seed
     - Mutants
     - Survivors, release 1.1 bench
     - Survivors, release 1.2 bench
   * - 3
     - 52
     - 4
     - 2
   * - 5
     - 50
     - 5
     - 4
   * - 6
     - 52
     - 5
     - 2
   * - 7
     - 54
     - 6
     - 2
   * - 8
     - 55
     - 10
     - 4
   * - 15
     - 54
     - 10
     - 2
   * - 17
     - 51
     - 7
     - 3
   * - 18
     - 50
     - 4
     - 2
   * - 22
     - 51
     - 2
     - 0
   * - 24
     - 52
     - 1
     - 0
   * - 26
     - 52
     - 4
     - 4
   * - 27
     - 50
     - 3
     - 0
   * - 29
     - 52
     - 4
     - 2
   * - 45
     - 50
     - 9
     - 2
   * - All
     - 725
     - 74
     - 29

Of release 1.1's 74 survivors, 45 are now caught. The run that first fails
on each, with what catches it:

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Run
     - Caught
     - Mutants
   * - ``reset_axi``
     - 11
     - AXI reset of the channel state of memory accesses, the ready
       registers in reset, ``b_take`` without ``bready``, ``wready_q`` stuck
       at 1, ``!mem_done`` in ``access_open``
   * - ``reset_core``
     - 8
     - the ready registers, the write response, ``rvalid`` and the W
       capture, around ``rst_n`` with drawn timing and exact edges
   * - ``pilot_write``
     - 8
     - memory grants with a read started with AW, the write decode,
       ``awready`` logic, W taken without its handshake
   * - ``limits``
     - 6
     - ``photon_busy`` through ``STATUS.busy``, the background sum at a
       tracking restart
   * - ``bin_hits``
     - 5
     - strobes with W first, AW and W taken without their handshake, read
       data bit 11, ``wready_q`` stuck at 1
   * - ``bank_swap``
     - 4
     - the reset hold of ``awready`` and ``arready``
   * - ``drain_overrun``
     - 3
     - the overrun clears of hypotheses 0 and 2, ``sum_early`` bit 15

Sign-off's own draws on the 1.2 bench (design, bench and mutants on a copy of
the release 1.1 configuration with ``eco/design_1_2.json``,
``build/bench12/draws``) pass both bars as release 1.1 did: 30 of 30 in the
draw over all modules and 19 of 20 in control logic. The survivor is
``read_hit`` of a histogram engine without its reset, the known one.

Remaining survivors
-------------------

None of the 29 was proved with the equivalence tool. Each is classed by the
reason given, and those marked reachable are not tested.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Class
     - Survivors
   * - Equivalent at the ports, from the RTL's structure
     - 6
   * - Equivalent at the ports, not proved
     - 20
   * - Reachable and not tested
     - 2
   * - Not classed
     - 1

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Seed, number
     - Mutant
     - Class and reason
   * - 5 105, 6 99, 7 96, 18 102
     - ``u_pilot``: the select of the tracked hypothesis for ``valid_in`` and
       ``past_in`` stuck or inverted
     - Equivalent at the ports. Every slot mapper computes ``map_valid`` and
       ``map_past`` from the same inputs, so each hypothesis gives the same
       bit.
   * - 17 14
     - ``u_regs``: the constant of ``pilot_len > 64`` becomes 96
     - Equivalent at the ports. ``trk_input`` clamps ``cfg_pilot_len`` to 64
       again before any use, and ``CONTROL`` reads the written field.
   * - 3 13, 26 7, 15 96, 29 108, 26 0, 45 18
     - ``u_pilot``: ``late_class``, ``valid_classified``,
       ``close_looked_up``, ``sum_early`` and ``sum_background`` without
       their reset
     - Equivalent at the ports (not proved). Each loads a value made only of
       registers that are held in reset, so it clears at the first clk_core
       edge of a reset, which lasts at least 8 cycles.
   * - 8 91
     - ``u_pilot.early_running`` without its reset
     - Equivalent at the ports (not proved). It is cleared at every tracking
       start and read only at a block close, which needs tracking.
   * - 3 108, 5 1, 8 107
     - ``u_pilot.mem_done`` and ``u_pilot.memory_issued`` without their
       reset
     - Equivalent at the ports (not proved). clk_core runs in reset and
       ``mem_request`` is held at 0 there, so both fall within two clk_core
       edges of a reset.
   * - 5 9
     - ``u_pilot.mem_read_data[7]`` inverted at the register's output
     - Equivalent at the ports. The inverted output feeds back, so the bit
       toggles at each clk_core edge without a load, and the register file
       takes the data two edges after the load. A simulation of this change
       passed all twelve runs.
   * - 5 103, 17 25, 26 97
     - ``u_regs.count_idle`` without ``!count_done``
     - Equivalent at the ports (not proved). A slot-count grant comes at
       least one clk_core edge after the last count access's done has
       fallen, since one read is outstanding at a time and an access left
       open by an AXI reset holds ``arready`` until its done rises.
   * - 17 104
     - ``u_regs.mem_write`` cleared at every edge without a grant
     - Equivalent at the ports (not proved). The pilot logic takes
       ``mem_write`` one clk_core edge after the grant, before the next
       clk_cfg edge.
   * - 26 9
     - ``u_regs.mem_write_data[3]`` inverted when an access completes
     - Equivalent at the ports (not proved). The data has been written by
       then.
   * - 18 101
     - ``u_regs.cfg_commit_toggle`` inverted
     - Equivalent at the ports (not proved). The loop filter follows changes
       of the toggle. After ``rst_n`` it sees one change and loads the
       registers' reset values, which it already holds.
   * - 8 108
     - ``u_regs.cfg_commit_toggle``: its next value inverted
     - Equivalent at the ports (not proved). The toggle then flips at each
       clk_cfg edge but at a COMMIT write. The loop filter samples it at
       every second clk_cfg edge, so it sees one change for each COMMIT.
   * - 29 19
     - ``u_pilot.close_seq`` counts a close at a tracking start
     - Equivalent at the ports (not proved). A close mark reaches stage 10
       within three clk_core edges, and tracking cannot stop and start again
       in that time.
   * - 45 92
     - ``u_pilot.close_seq``: bit 1 of its increment stuck at 1
     - Equivalent at the ports (not proved). The sequence only tags loop
       results, and consecutive values still differ.
   * - 7 2
     - top: ``hist_clear_done[0]`` stuck at 1 in ``clear_done``
     - Equivalent at the ports (not proved). The three engines start and end
       every clear at the same edges.
   * - 6 1
     - top: ``scan_en`` stuck at 0 at the test enable of the clk_cfg
       registers' clock gate
     - Reachable only with ``scan_en`` high, which the bench never drives,
       since the RTL has no scan chains. Not tested.
   * - 8 1
     - ``u_pilot.pilot_count`` bit 20 stuck at 0
     - Reachable and not tested. It needs more than 2^20 pilot photons, about
       a million cycles at one photon a cycle.
   * - 15 27
     - top: the clock of histogram engine 0 inverted
     - Not classed. Engine 0 then works half a clk_core period early, and no
       run tells it apart. Not examined further.

Not checked
-----------

The equivalence tool was not run on any survivor, so every class above that
says "not proved" rests on the reason given. The bench drives back-pressure
only in the first 8 edges of an operation, and a read can start only together
with a write, never while a write is open. The busy probe and the restart sums
run in ``limits`` only. Sign-off's coverage check on the 1.2 bench
(``build/bench12/coverage``) passed with 99.65% of lines and 98.12% of
branches.
