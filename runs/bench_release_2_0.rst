Release 2.0 testbench
=====================

Release 2.0 is release 1.3 at clk_core 100 MHz. Its testbench is release
1.3's with burst lines, photons lost in reset and a clock check for shifts
(``eco/bench_2_0.patch``), and its cases are the generated patch
``eco/tests_2_0.patch`` on release 1.3's cases (``model/gen_cases.py
--release 1.3 --bench 2.0 --period-ns 10.0``). ``make g20-source`` applies
both, with the RTL patch, under ``build/g20/src``, and ``eco/design_2_0.json``
runs the twelve runs at 10 ns with the seeds of release 1.3 (100 to 111).

Time base
---------

The grade's RTL takes the step of the time count and the close guard from
the top parameter ``CYCLE_TICKS`` (1,000 and 16,000 at 10 ns, against 1,111
and 17,776 in releases 1.0 to 1.3). The cases must therefore be written at
the grade's time base, where a TDC timestamp advances 1,000 units a cycle.
The generator takes the clk_core period with ``--period-ns``:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - ``--period-ns``
     - TDC units a cycle
     - Time count step
     - Close guard
   * - 11.111 (default)
     - 1,111.1
     - 1,111
     - 17,776
   * - 10.0
     - 1,000.0
     - 1,000
     - 16,000

``eco/tests_2_0.patch`` is written at 10.0 ns. The runs on released RTL
(``make g20-bench-release-1.0`` to ``-1.3``) write their cases at 11.111 ns.
A case file written at another period than 11.111 ns says so in its header.
Because every timestamp moves, the patch now rewrites all 24 case files and
is 14.6 Mbyte, against 0.2 Mbyte at 11.111 ns.

``sparse_latency`` adds the case of review finding G2. The last photon of
blocks 6 and 7 comes 2 us before the block's end time, so only the time count
can close them. A ``BANK`` read at the edge before block 6's swap shows the
old bank, and one at block 7's swap the new bank, so a close that comes early
or late by one edge fails. At 10 ns the model closes the two blocks 222 and
221 cycles after their last photon (202 and 201 at 11.111 ns).

``make g20-time-base-bench-fails`` runs the grade's cases on release 1.3's
RTL (``build/eco13/src/rtl``) at ``+period_ns=10.0``. The target passes only
if the bench fails and ``sparse_latency`` fails at block 6's read. On
b03939c four runs fail:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Errors
     - First error
   * - ``bin_hits``
     - 1
     - stim line 188: read of 007c returned 00000202, expected 00000101
   * - ``drain_overrun``
     - 26
     - stim line 1507: read of 007c returned 00000303, expected 00000202
   * - ``smoke``
     - 8
     - stim line 2551: read of 2200 returned 00000000, expected 00000001
   * - ``sparse_latency``
     - 3
     - stim line 825: read of 0090 returned 00000004, expected 00000103

The third error of ``sparse_latency`` is the case of G2, block 6 closed
about 20 cycles early after the gap::

    ERROR at cycle 13177: stim line 857: read of 0090 returned 00000109, expected 00000008

The other errors come from blocks that the time count closes after shorter
gaps, which the 1,111 step also moves. The time base is seen to matter, and
release 1.3's RTL does not keep its own function in TDC time at 10 ns.

The released cases and patches come out of the generator as committed, and
the grade's patch as the generator writes it now (``make
g20-tests-patch-check`` on b03939c). ``make g20-tests-patch-fails`` adds a
patch written at 11.111 ns to its bad inputs. ``make model-test`` passes 124
tests, 9 of them new for the period: the setting itself, the default, the
time count's step between photons at both periods, the close of the gap
blocks at both periods, and the close about 20 cycles early with a step of
1,111 on a TDC of 1,000 units a cycle.

Input-stage cases
-----------------

Release 1.3's aimed draws in ``trk_input`` left 107 of 710 mutants alive and
6 of 14 draws below sign-off's bar. The cases of bench 2.0 aim at the
survivors that were reachable and not tested:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Cases
   * - ``smoke``
     - Hypothesis 1 is tracked with a negative offset whose bits 19, 21 and
       26 are set, so all three hypotheses that ``CONTROL.track_hyp``
       accepts are tracked (0 and 2 elsewhere). A second configuration
       (``track_hyp`` 2, ``pilot_len`` 8, offsets, width and inverse) is
       written while tracking, and reads show that the path keeps the first
       through a drain and a close, as the interface states. Tracking is
       then turned off and on with photons in flight, so that the start
       waits for the path and takes the second configuration, and one start
       uses a 21 ns slot width. A session at 4 ns slots places pilot photons
       just inside and just outside the windows of hypotheses 0 and 2, so a
       step of one relative offset moves a photon across a window.
   * - ``limits``
     - 1,100,000 photons with tracking off and 1,000,000 late pilot photons,
       each with a drop of 15, in burst lines, so that ``ACCEPTED``,
       ``DROPPED``, ``PILOT_COUNT`` and ``OUT_OF_WINDOW`` pass 2\ :sup:`20`
       and ``TDC_DROPPED`` passes 2\ :sup:`24`. A shift of 24 cycles with
       ``scan_en`` high in test mode, during which the bench checks that
       ``cfg_clk_out`` and ``sym_clk_out`` pulse at every ``scan_clk`` edge.
   * - ``bank_swap``
     - 260 blocks closed one drain apart, so that ``BANK``'s sequence,
       ``NCO_BLOCK``'s commit count and the drain counts in ``PEAK`` wrap
       past 256 and the block index wraps 16 times, read every 64 blocks
       and at the wrap.
   * - ``reset_core``
     - Photons presented across the end of ``rst_n``. Those sampled in reset
       are marked lost and counted nowhere.
   * - ``sparse_latency``
     - Five blocks closed by the time count with ``now`` on the bound or a
       tick short of it, each read by ``BANK`` at its swap, so that every
       bit of the time count, its loaded value and its step moves a close.
       Data photons past block 3's end on the provisional epoch of
       hypothesis 2. The two gap blocks above.

The 32-bit counters cannot wrap in a run (2\ :sup:`32` photons). Their top
bits are driven as far as a run of about 25 s allows, and the 8-bit counts
wrap.

Runs
----

``make g20-bench`` on b03939c passes 12 of 12 runs. Sign-off's bench check
took 48 s with the draws below sharing the machine. The runs simulated
33.4 s in all, of which ``limits`` took 24.9 s, so the bench keeps close to
sign-off's 40 s.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - RTL, period
     - Target
     - Runs
     - Result
   * - Release 2.0, 10 ns
     - ``make g20-bench``
     - 12 of 12
     - pass, loop latency 12 cycles, 100 M photons/s
   * - Release 1.3, 11.111 ns
     - ``make g20-bench-release-1.3``
     - 12 of 12
     - pass, loop latency 16 cycles, 90.001 M photons/s
   * - Release 1.2, 11.111 ns
     - ``make g20-bench-release-1.2``
     - 12 of 12
     - pass, loop latency 16 cycles, 90.001 M photons/s
   * - Release 1.1, 11.111 ns
     - ``make g20-bench-release-1.1``
     - 12 of 12
     - pass, loop latency 16 cycles, 90.001 M photons/s
   * - Release 1.0, 11.111 ns
     - ``make g20-bench-release-1.0``
     - 12 of 12
     - pass, loop latency 16 cycles, 90.001 M photons/s

No case of bench 2.0 fails on released RTL, so these runs found no bug in a
released design and no miss is listed.

Aimed mutant draws
------------------

``make g20-aimed-input`` and ``make g20-aimed`` run the 14 seeds of the
earlier aimed draws (3, 5, 6, 7, 8, 15, 17, 18, 22, 24, 26, 27, 29 and 45)
on the grade's RTL and cases at 10 ns, two seeds at a time with 3 threads
each, with mutants kept to ``trk_input`` and the top
(``signoff/gaggenau_trk_100mhz_aimed_input.toml``) or to ``trk_axi_regs``,
``trk_pilot`` and the top (``signoff/gaggenau_trk_100mhz_aimed.toml``). Both
ran on b03939c and took about 30 minutes each, side by side. The figures
before are release 1.3's draws as its record gives them (``make
eco13-aimed-input`` on ab24add and 3efa87d, ``make eco13-aimed`` on
1718ec1). A hang counts as caught.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Draws
     - Mutants
     - Caught
     - Proved
     - Survivors
     - Draws below the bar
   * - ``trk_input``, release 1.3 (bench 1.3)
     - 710
     - 593
     - 10
     - 107
     - 6 (6, 7, 15, 18, 26, 27)
   * - ``trk_input``, release 2.0 (bench 2.0)
     - 710
     - 649
     - 10
     - 51
     - 2 (26, 27)
   * - ``trk_axi_regs`` and ``trk_pilot``, release 1.3
     - 725
     - 671
     - 25
     - 29
     - 0
   * - ``trk_axi_regs`` and ``trk_pilot``, release 2.0
     - 725
     - 673
     - 25
     - 27
     - 0

Seeds 26 and 27 still fail the bar over all modules with 25 of 30 caught.
Each has five survivors in the draw over all modules that no port test can
catch (the classes below), so the aim of every draw passing is not met. The
bar in control logic passes in every draw.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 16 14 14 20

   * - Seed
     - Mutants
     - In trk_input
     - Caught (all + control)
     - Proved
     - Survivors
     - Mutants check
   * - 3
     - 51
     - 42
     - 48 (28 + 20)
     - 1
     - 2
     - passes
   * - 5
     - 51
     - 40
     - 48 (30 + 18)
     - 1
     - 2
     - passes
   * - 6
     - 51
     - 42
     - 47 (28 + 19)
     - 1
     - 3
     - passes
   * - 7
     - 51
     - 38
     - 46 (26 + 20)
     - 1
     - 4
     - passes
   * - 8
     - 50
     - 37
     - 48 (29 + 19)
     - 0
     - 2
     - passes
   * - 15
     - 51
     - 36
     - 46 (26 + 20)
     - 1
     - 4
     - passes
   * - 17
     - 50
     - 38
     - 46 (28 + 18)
     - 0
     - 4
     - passes
   * - 18
     - 51
     - 42
     - 46 (27 + 19)
     - 1
     - 4
     - passes
   * - 22
     - 50
     - 37
     - 48 (30 + 18)
     - 0
     - 2
     - passes
   * - 24
     - 51
     - 42
     - 47 (28 + 19)
     - 1
     - 3
     - passes
   * - 26
     - 50
     - 35
     - 45 (25 + 20)
     - 0
     - 5
     - fails, 25 of 30 over all modules
   * - 27
     - 52
     - 37
     - 43 (25 + 18)
     - 2
     - 7
     - fails, 25 of 30 over all modules
   * - 29
     - 50
     - 40
     - 45 (27 + 18)
     - 0
     - 5
     - passes
   * - 45
     - 51
     - 39
     - 46 (28 + 18)
     - 1
     - 4
     - passes

Survivors in trk_input
~~~~~~~~~~~~~~~~~~~~~~

Every survivor of the 51 is classed. The classes of release 1.3's record
carry over, and the rows below give only the reason where it is new.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Release 1.3
     - Release 2.0
   * - Equivalent at the ports, from the RTL's structure
     - 6
     - 6
   * - Equivalent at the ports, by reasoning (not proved)
     - 32
     - 36
   * - Unreachable from the ports
     - 0
     - 4
   * - Reachable and not tested
     - 66
     - 5
   * - Not classed
     - 6
     - 0

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Seed, number
     - Mutant
     - Class and reason
   * - 7 20, 8 15, 18 25, 26 27, 45 11
     - ``u_input``: the clamp of ``act_pilot_len`` to 64
     - Structure. The register file already clamps ``cfg_pilot_len``.
   * - 27 10
     - ``u_input``: bit 0 of ``LAST_HYPOTHESIS`` in the clamp of the
       tracked hypothesis
     - Structure. The register file gives ``cfg_track_hyp`` from 0 to 2
       only.
   * - 3 2, 3 10, 6 13, 7 17, 18 14, 18 24, 24 8, 27 9, 27 20
     - ``u_input``: ``act_epoch_init``, ``act_width_init``,
       ``act_inv_init``, ``act_pilot_len`` and ``act_offset`` without
       their reset
     - Reasoning. ``load_config`` is 1 throughout a reset.
   * - 5 100, 6 108, 7 6, 17 91, 24 91, 27 95, 27 101, 29 101, 29 105,
       26 2, 29 1
     - ``u_input``: ``load_config`` stuck at 1 as the condition of
       ``act_epoch_init``, ``act_width_init`` or ``act_inv_init``, or a bit
       of the held value changed
     - Reasoning. The NCO reads these copies only at a tracking start, and
       the edge before a start always loads them.
   * - 5 90, 15 14, 27 1
     - ``u_input.tracking`` without its reset
     - Reasoning. ``cfg_track_en`` is held at 0 by the same reset.
   * - 6 8, 15 4
     - top: ``hist_clear_done[0]`` stuck at 1
     - Reasoning. The three engines start and end every clear together.
   * - 8 109, 18 100, 29 6, 15 28
     - ``u_input.now`` and ``now_valid`` without their reset
     - Reasoning. ``now`` is read only with ``now_valid``, which is cleared
       at every tracking start.
   * - 17 109, 26 26, 45 23
     - ``u_input.idle_before`` without its reset
     - Reasoning. ``photon_busy`` is 0 throughout a reset.
   * - 22 91, 29 4, 45 107
     - ``u_input``: ``photon_busy`` ignored in ``tracking_start``
     - Reasoning, new (not classed before). With tracking off no photon is
       accepted, so ``photon_busy`` never rises after an idle edge while
       tracking is 0. It can rise at the edge at which tracking falls, but a
       start at the next edge needs ``cfg_track_en`` back at 1 one clk_core
       edge after it fell, and two register writes are many edges apart.
   * - 7 21
     - top: ``loop_final`` stuck at 1 at the NCO
     - Reasoning, new (not classed before). The pilot logic raises
       ``close_seq`` and ``sums_final`` at the same close and keeps
       ``sums_final`` until the commit, and the loop filter captures both
       at one clk_sym edge, so a result whose sequence number equals a
       waiting close's is always final. After the commit, ``committed_seq``
       equals ``close_seq`` and no result commits.
   * - 17 5, 26 4, 27 23, 26 15
     - top: ``scan_en`` stuck at 0 at the test enable of the clock gates of
       the packer and of the clk_cfg registers
     - Unreachable from the ports. The bench now shifts with ``scan_en``
       high and catches the same fault at the port gates
       (``cfg_clk_out``, ``sym_clk_out``). An inner gate shows only in what
       its registers take during a shift, which in the netlist is the scan
       data and in the RTL is the functional next state of an idle block,
       the value they already hold. The scan check on the netlist covers
       these gates.
   * - 15 29, 22 109, 24 20, 45 103
     - ``u_input.dropped_count`` bits 24, 25, 27 and 28 stuck at 0
     - Reachable and not tested. They need 2\ :sup:`24` or more dropped
       photons, about 0.17 s of simulated time and several minutes of
       simulation, outside sign-off's bench budget. ``limits`` drops
       1,100,000.
   * - 17 4
     - top: ``hit_in_block`` stuck at 1 at histogram engine 1
     - Reachable and not tested, new (not classed before). A late pilot
       photon (of a closed block) inside hypothesis 1's window would then
       count in its bin, shown by ``PEAK`` or ``TOTAL[1]`` after the drain.
       No case places a late pilot photon in that window, which was found
       by reading the engine and not traced through the cases.

Survivors in trk_axi_regs and trk_pilot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 27 survivors are 27 of release 1.3's 29, by their change and draw. The
two others are caught: ``u_pilot.pilot_count`` bit 20 stuck at 0 (seed 8
number 1) by the million pilot photons of ``limits``, and the inverted clock
of histogram engine 0 (seed 15 number 27, not classed before) hangs a run.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Release 1.3
     - Release 2.0
   * - Equivalent at the ports, from the RTL's structure
     - 6
     - 6
   * - Equivalent at the ports, by reasoning (not proved)
     - 20
     - 20
   * - Unreachable from the ports
     - 0
     - 1
   * - Reachable and not tested
     - 2
     - 0
   * - Not classed
     - 1
     - 0

The 26 of structure and reasoning keep the classes and reasons of release
1.3's record. The one unreachable is ``scan_en`` stuck at 0 at the clk_cfg
registers' clock gate (seed 6 number 1), for the reason given for the inner
gates above. It was listed as reachable and not tested while no case drove
``scan_en`` high.

Sign-off's own draw on the grade
--------------------------------

Sign-off's mutant check on the grade (30 mutants over all modules and 20 in
control logic, drawn from the grade's RTL) catches 30 of 30 and 18 of 20 in
the grade's sign-off runs on 89f7487 and in the release's ``make signoff``
and release run on c3cd2c6. The two control survivors:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Number
     - Mutant
     - Class and reason
   * - 104
     - ``g_hyp[1].u_hist.read_hit`` without its reset
     - Not classed, as in releases 1.0 to 1.3: its proof ended undecided
       (record *Proof of the read_hit mutant*).
   * - 92
     - ``u_pilot.pilot_in`` stuck at 1 in ``in_block_in``
     - Reachable and not tested, new in the grade's draw (found by
       reading the RTL and the plan, not traced through the cases).
       ``in_block_in`` also needs the photon's block index to be the open
       block's and the photon not past ``T_end``, the end of that block's
       pilot symbols (slot 256 *b* + *L*, plan, *Slot NCO*). The tracked
       photon is mapped with the inverse rounded to 28 bits, which may
       misplace a time by up to a tenth of a slot (plan, *Signal format*),
       so a photon just before ``T_end`` can map to symbol *L*, not past;
       the mutant then counts it in the discriminator's sums. No case
       places a photon there. Elsewhere a photon of block *b* at or above
       symbol *L* is past ``T_end``.

Not run or not checked
----------------------

``make eco13-aimed-input`` was not run again. The release 1.3 figures above
come from its record, and the rerun did not fit in the time of this work
beside the grade's draws.

``make g20-bench-fails`` was run again after the change of the time base,
on 899fffd's inputs. Its burst case failed the target: the bench failed on
the edited burst (drop 14 for 15 on the first line of ``limits``), but with
``read of 0048 returned 00eafc40, expected 00fbc520`` at stim line 98626 and
not with the closing count that the target expected. The bench presents and
counts the edited drops alike, so ``TDC_DROPPED`` agrees with its own count;
it is the case's read of ``TDC_DROPPED`` that sees the change. The target now
expects that read (89f7487) and passes: the burst case fails at that read,
the lost case with ``DROPPED 5 differs from 8 photons the case marks x``, and
the broken gate with ``scan_clk edge in a shift with cfg_clk_out 0 and
sym_clk_out 1, not both 1``.

``make g20-tests-patch-fails`` on b03939c sees the check fail on the edited
patch, the changed model and the cases written at 11.111 ns, as it must. The
equivalence tool was not run on any survivor, so each class that says
"reasoning" or "unreachable" rests on the reason given. Gate-level
simulation of bench 2.0 and coverage were not run here.
