Release notes
=============

Release 3.0
-----------

Release 3.0 is the four-hypothesis derivative of release 2.1: four mappers,
four histogram engines and seven SRAMs, at 90 MHz with release 1.3's time
base, in an outline of its own (2,450 x 2,180 um), for links whose slot
width is less certain. Its function, ports, budgets and registers are those
of releases 1.3 to 2.1 with hypothesis 3's page added, and its ID reads
0x7472_6B04 (interface page, section "Four hypotheses"). It keeps release
2.1's SRAM clock gates and release 1.2's spare cells. It is signed off with
``signoff/gaggenau_trk_h4.toml``, which includes the specification's limits
for four hypotheses. Releases 1.0 to 2.1 build as released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What it brings
   * - RTL patch (``eco/rtl_3_0.patch``)
     - ``HYPOTHESES`` 4, ``CYCLE_TICKS`` 1,111, ID 0x7472_6B04; nothing
       else, since every unit takes the hypothesis count as a parameter
   * - sign-off configurations
     - each release includes its own locked limits beside the shared
       settings, and the feed points of its outline
       (``gaggenau_trk_sources.toml``, ``gaggenau_trk_h4_sources.toml``);
       every released configuration merges to the same keys and values as
       before
   * - floorplan and clocks
     - the outline derived at 45% less the 0.46 points that the layout adds,
       the fourth histogram SRAM beside the pilot SRAM, a trunk of three
       repeaters on 926 um spans, one buffer stage in front of the divided
       clocks' gates beside the trunk's end (``flow/derivative_h4.mk``)
   * - closure stage (``eco/closure_3_0.tcl``)
     - on the routed database: slow nets' drivers upsized, SRAM pins that the
       stock antenna check fails buffered at the pin
   * - cases (``eco/tests_3_0.patch``)
     - bench 2.1's runs at four hypotheses and 11.111 ns, with hypothesis 3
       tracked through a block close and a width step, its page while it
       tracks, ``track_hyp`` switched between 2 and 3, engine 3 overrunning
       and hypothesis 4's page, each seen failing on a planted fault
   * - own checks
     - the scan check counts every macro clock pin's edges in the shift, the
       reset check holds the divided clocks to their schedule after every
       release, both with failing cases; the feed point check follows the
       grid builder's strap ends
   * - CI
     - the derivative's lock, design, bench and mutants, and its synthesis,
       proof and flow to global placement; ``g21-ci-flow`` now fails when
       its checks fail

How it is built
~~~~~~~~~~~~~~~

``make h4-source`` applies ``eco/rtl_3_0.patch`` and ``eco/tests_3_0.patch``
to a copy of release 2.1's sources under ``build/h4/src``, ``make h4-synth``
synthesizes them at 11.111 ns, ``make h4-layout`` lays the derivative out,
adds the spares and runs the closure stage, and ``make h4-signoff`` builds,
signs off, writes the views into ``build/h4/handoff`` with the spare list,
analyses the power and runs the own checks. ``make signoff`` builds all
seven releases.

Results
~~~~~~~

``make signoff`` on d99b95c in a fresh clone: SIGNOFF PASS for all seven
releases in one run, all own checks passed on every layout, all views
written, and the released final DEFs reproduced. ``signoff run
signoff/gaggenau_trk_h4.toml --release`` on the same build: SIGNOFF PASS,
30 checks (record *Release 3.0 sign-off*). The release is commit dfe4c5c (tag
``release-3.0``); its build inputs are those of d99b95c, and the commits
between add records, documents and the list of released final DEFs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Synthesized cells; outline
     - 34,814; 2,330 x 1,920 um
     - 39,513; 2,450 x 2,180 um
   * - Power at tt on the workload; IR drop
     - 69.29 mW; 0.225%
     - 77.05 mW; 0.247%
   * - Setup at ss, hold at ff
     - +1.146, +0.154 ns
     - +1.145, +0.156 ns
   * - clk_core insertion at ss, derated; crossings
     - 2.800 ns; 0.393 ns
     - 2.874 ns; 0.439 ns
   * - Utilization with spares
     - 45.31%
     - 44.81%

Open items:

- Sign-off's draw leaves ``read_hit`` alive, equivalent by reasoning.
- ``drop_count`` stays outside sign-off's twelve runs.
- The router's antenna check differs from sign-off's on SRAM pins; the
  derivative's flow checks its DEF with the stock tool.

Release 2.1
-----------

Release 2.1 is release 2.0 at lower power: the same function, registers, ID
(0x7472_6B03), reset values, ports, clocks, port budgets and throughput,
with the SRAM clocks stopped in the cycles without an access. It draws
69.29 mW at tt on the workload against release 2.0's 90.09 mW (target
81.0 mW), signed off with ``signoff/gaggenau_trk_100mhz_low_power.toml``.
It drops into release 2.0's slot: outline, keep-out, pin shapes, pin places
and pin order are release 2.0's, which sign-off's frozen check compares with
release 2.0's final DEF. Releases 1.0 to 1.3 and 2.0 build as released:
their final DEFs equal the reference build's (``make check-release-defs``).
The release is commit 49100f2 (tag ``release-2.1``); its build inputs
are those of commit 086c53c, on which the release's ``make signoff`` ran.
The commits between add records, documents and CI, set ``make signoff`` to
two sign-off runs side by side, add a make target for the bench 2.1 cases
on release 2.1's RTL, and correct one comment line in
``flow/detail_place_hook.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What it brings
   * - SRAM clock gates (``eco/rtl_2_1.patch``)
     - a gate in front of each macro clock pin in the three SRAM wrappers,
       both gates of a macro open in each cycle with either port enabled,
       ``scan_en`` as test enable: 20.3 mW less in the SRAMs
   * - the gates in the layout
     - each gate moved onto its macro pin before detailed placement, and
       set aside while the tree is built, then put on the net that feeds
       its pin's leaf buffer (``flow/detail_place_hook.tcl``,
       ``flow/clock_tree.tcl``, ``flow/cts_hook.tcl``), so that clk_core's
       tree stays as release 2.0's
   * - own checks
     - the reset check watches all 17 gates' enables, the SRAM clock check
       compares each macro pin's edges with the workload's accesses, and the
       SRAM check runs the locked bench with each gate's output checked
       against its enables and the read data unknown between accesses
   * - proofs
     - the netlist equal to release 2.1's RTL, and with the 12 gates taken
       out equal to release 2.0's RTL (``make g21-equiv``, ``g21-equiv-2-0``)
   * - bench 2.1 cases (``eco/tests_2_1.patch``)
     - input-stage cases for release 2.0's open survivors (late pilot photon
       counted as a hit, ``pilot_in`` stuck at 1, ``DROPPED`` bits 24 to 28
       in the long run ``drop_count``); all pass on releases 1.0 to 2.0
   * - CI
     - the steps run side by side, four at a time, with release 2.1's
       steps added

How it is built
~~~~~~~~~~~~~~~

``make g21-source`` applies ``eco/rtl_2_1.patch`` on release 2.0's patched
sources under ``build/g21/src``, ``make g21-synth`` synthesizes them at
10 ns, ``make g21-layout`` lays release 2.1 out with the grade's settings
and adds the spares, and ``make g21-signoff`` builds, signs off, writes the
views into ``build/g21/handoff`` with the spare list, analyses the power and
runs the own checks. Release 2.0's layout must be built first, because the
frozen check reads its final DEF. ``make signoff`` builds all six releases.

Results
~~~~~~~

``make signoff`` on 086c53c in a fresh clone: SIGNOFF PASS for releases 1.0
to 1.3 and 2.0, all own checks passed on every layout, all views written,
and the five released final DEFs reproduced. Release 2.1's run in it ended
with one item of the routing check killed for memory (exit -9), every other
check passing; ``make g21-signoff`` alone on the same build and ``signoff
run signoff/gaggenau_trk_100mhz_low_power.toml --release`` both gave SIGNOFF
PASS (record *Release 2.1 sign-off*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Power at tt on the workload
     - 90.09 mW
     - 69.29 mW
   * - Setup at ss, hold at ff
     - +0.923, +0.158 ns
     - +1.146, +0.154 ns
   * - clk_core insertion at ss, derated; skew
     - 2.611 ns; 0.230 ns
     - 2.800 ns; 0.242 ns
   * - Utilization with spares
     - 45.39%
     - 45.31%

Open items:

- Seeds 26 and 27 of the ``trk_input`` aimed draws stay below sign-off's
  bar, with only equivalent or unreachable survivors.
- Sign-off's draw on release 2.1 leaves ``read_hit``, ``pilot_in`` stuck at
  1 (caught by the bench 2.1 cases) and a gate held open (caught by the own
  SRAM check) alive.
- The locked bench no longer sees read data taken between accesses, which
  the own SRAM check covers.

Release 2.0
-----------

Release 2.0 is the 100 MHz grade of release 1.3: the same function,
registers, ID (0x7472_6B03) and ports, with ``clk_core`` and ``v_tdc`` at
100 MHz and the divided clocks at 50 and 25 MHz, synthesized and laid out
afresh and signed off with ``signoff/gaggenau_trk_100mhz.toml``. It drops
into release 1.3's slot: outline, keep-out, pin shapes, pin places and pin
order are release 1.3's, which sign-off's frozen check compares with release
1.3's final DEF. Releases 1.0 to 1.3 build as released: their final DEFs
equal those of the clean build of release 1.3 (``make check-release-defs``).
The release is commit 86cd4a6 (tag ``release-2.0``); its build inputs are
those of commit c3cd2c6, on which the runs below were made, and the commits
between add records and documents.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What it brings
   * - the clock grade
     - ``flow/grade_100mhz.mk``: period 10.0 ns for synthesis, constraints,
       layout, own checks and hand-off views; tree skew bound 0.3 ns and
       repair margin 0.2 ns, each with its reason in the plan's *Closing
       the grade*
   * - the time base (``eco/rtl_2_0.patch``)
     - the time count's step and the close guard come from the top
       parameter ``CYCLE_TICKS`` (1,000 and 16,000 at 10 ns, against 1,111
       and 17,776), so blocks close by the time count at the same TDC time
       as in release 1.3; with 1,111 the RTL is proved equal to release
       1.3's (``make g20-time-base``)
   * - drop-in pins
     - every signal pin is placed at release 1.3's shape and fixed before
       pin placement (``flow/pins_release_1_3.csv``)
   * - spare cells
     - release 1.2's plan (15 clusters, 666 cells, the same kinds and names),
       each cluster beside the logic that it serves in the grade's placement
   * - the testbench (``eco/bench_2_0.patch``, ``eco/tests_2_0.patch``)
     - cases written at the grade's time base, the gap case of the design
       review (G2), and the input stage's cases: every hypothesis tracked,
       configuration written while tracking, counters past 2\ :sup:`20` and
       2\ :sup:`24`, 8-bit counts wrapped, a shift with ``scan_en`` high
       (``runs/bench_release_2_0.rst``); all pass on released RTL 1.0 to 1.3

How it is built
~~~~~~~~~~~~~~~

``make g20-source`` applies the grade's patches on release 1.3's sources
under ``build/g20/src``, ``make g20-synth`` synthesizes them at 10 ns,
``make g20-layout`` lays the grade out and adds the spares, and ``make
g20-signoff`` (part of ``make signoff``) builds, signs off, writes the views
into ``build/g20/handoff`` with the spare list and runs the own checks.
Release 1.3's layout must be built first, because the frozen check reads
it; ``make signoff`` builds releases 1.0 to 1.3 and then the grade.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3 (90 MHz)
     - Release 2.0 (100 MHz)
   * - Setup, hold slack (both modes, ss to ff)
     - +1.210, +0.154 ns
     - +0.923, +0.158 ns (bar +0.30, +0.10)
   * - Latest clk_core register at ss, derated (limit 3.0 ns)
     - 2.881 ns
     - 2.611 ns
   * - Skew in clk_core; at crossings, ss (limits 0.6, 0.5 ns)
     - 0.22; 0.372 ns
     - 0.230; 0.305 ns
   * - Utilization with spares (window 44.5% to 45.5%)
     - 45.28%
     - 45.39%
   * - Synthesized, placed cells
     - 34,469; 42,081
     - 34,790; 42,552
   * - Throughput; loop latency (plan, Loop budget)
     - 90.001 M photons/s; at most 18 cycles
     - 100 M photons/s; at most 18 cycles
   * - Power on the workload at tt (estimate), static IR drop
     - 82.2 mW, 0.22%
     - 90.1 mW, 0.25%
   * - Scan chains
     - 5,894 flops, longest 745
     - 5,893 flops, longest 742

The release 2.0 figures come from the grade's part of ``make signoff`` on
commit c3cd2c6 and the own checks that it runs; the record of these runs is
``runs/signoff_release_2_0.rst``. The layout runs are recorded in
``runs/layout_grade_2_0.rst``, the testbench in
``runs/bench_release_2_0.rst`` and CI in ``runs/ci_release_2_0.rst``.

Known limitations
~~~~~~~~~~~~~~~~~

- For the same stimulus the grade's time closes come at other cycles than
  release 1.3's, because its time count steps 1,000 TDC units a cycle. It
  keeps release 1.3's behaviour in TDC time, with a TDC clocked by the 100
  MHz ``v_tdc``; release 1.3's cases, written at 1,111.1 units a cycle, fail
  on it, so its bench runs cases written at 1,000 (plan, *Time base*).
- The aimed draws in ``trk_input`` (14 seeds) leave 51 of 710 mutants alive
  and two draws (seeds 26 and 27) below sign-off's bar over all modules, 25
  of 30: 6 survivors equivalent from the RTL's structure, 36 by reasoning
  (none proved), 4 unreachable from the ports (``scan_en`` at inner clock
  gates) and 5 reachable and not tested (``DROPPED`` bits 24 to 28, which
  need 2\ :sup:`24` drops, and ``hit_in_block`` stuck at 1 in histogram
  engine 1). The aimed draws in ``trk_axi_regs`` and ``trk_pilot`` leave 27
  of 725, none below the bar, 20 of them equivalent by reasoning only.
- ``eco/tests_2_0.patch`` is 14.6 Mbyte, because every timestamp of the
  cases moves at the grade's time base.
- The bench's twelve runs simulate 33.4 s, of which ``limits`` takes 24.9 s.
- The arrivals at ``cfg_clk_out`` and ``sym_clk_out`` were not read on the
  grade; the timing models give them.
- The ``read_hit`` mutant survives in sign-off's draw on the grade as in
  release 1.0, and so does ``pilot_in`` stuck at 1 in the pilot logic's
  block test, which only a photon just before a block's ``T_end`` mapped onto
  the first data symbol can show and no case places (record *Release 2.0
  testbench*). The RTL comparison rests 147 of 17,996 points on random
  cycles.
- The limitations of releases 1.3 to 1.0 below that concern SRAM views,
  power and IR estimates, metal density and capture timing hold for the
  grade too.

Release 1.3
-----------

Release 1.3 adds the sticky status bit ``STATUS.tdc_loss`` and the block ID
0x7472_6B03 to release 1.2, made in the metal layers alone on release 1.2's
spare cells, and closes the two weaknesses of release 1.2's testbench. Every
cell of release 1.2, fill included, keeps its master and place, so the
block's LEF, pins and base layers are release 1.2's; its netlist, metal
layers and timing views change. The release is commit 7e154e2 (tag
``release-1.3`` where a clone has the tags). Its build inputs are those of commit ab24add, on which the
runs below were made; the commits after it add records, documents and a
reporting fix of a make rule that neither ``make signoff`` nor CI runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What it brings
   * - ``STATUS.tdc_loss`` (bit 6)
     - set at each clk_core edge at which ``TDC_DROPPED`` grows, cleared by a
       write of 1, a set at the clearing edge winning, reset by ``rst_n``
       alone (interface page, "TDC loss"); it reads 0 in releases 1.0 to 1.2
   * - ``ID`` 0x7472_6B03
     - the release can be told from the register
   * - a metal-only change
     - 22 spares of the ``input`` and ``regs_axi`` clusters wired in: three
       registers on existing clock leaves and on scan chains 3 and 7, two
       buffers and 17 gates (*Release 1.3 metal-only change*); 644 spares
       and tie cells left in ``gaggenau_trk_spares.csv``
   * - the testbench
     - ``bready`` and ``rready`` held low for up to 64 clk_cfg edges in one
       operation in four, operations started while another is open on the
       other channel, and the release 1.3 cases (``runs/bench_release_1_3.rst``)

How it is built
~~~~~~~~~~~~~~~

The RTL and test changes are patches in ``eco/`` (``rtl_1_3.patch``,
``bench_1_3.patch`` and the generated ``tests_1_3.patch``), applied by
``make eco13-source`` to a copy of release 1.2's patched sources under
``build/eco13/src``. ``make eco13-synth`` builds the reference synthesis
with release 1.0's choices, ``make eco13-layout`` runs the metal-only stage
on release 1.2's routed database, and ``make eco13-signoff`` signs the
result off with ``signoff/gaggenau_trk_eco3.toml``, builds its views and the
spare list, and runs its own checks. ``make signoff`` builds releases 1.0 to
1.3 in turn from a clean build folder. To build an earlier release alone,
check out its commit (release 1.0: 3f5c451; 1.1: e5788b5; 1.2: 399c0a3;
tags ``release-1.0`` to ``release-1.2``) and run ``make signoff``.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (bounds 0, 0, 0, 0)
   * - Nets rerouted
     - 55 (bound 100)
   * - Spares used; left in the hand-off list with the tie cells
     - 22; 644
   * - Setup and hold slack, both modes, ss, tt and ff
     - +1.210 ns, +0.154 ns
   * - Latest clk_core register at ss, with the late derate
     - 2.881 ns (limit 3.0 ns)
   * - Crossing skew at ss and ff
     - 0.372 ns and 0.198 ns (limit 0.5 ns)
   * - Scan chains
     - 5,894 flops; chains 3 and 7 at 745 and 738, a full load 745 cycles
   * - Bench throughput; loop latency (plan, Loop budget)
     - 90.001 M photons/s; at most 18 cycles
   * - Power on the workload (estimate), static IR drop
     - 82.2 mW, 0.22%

The figures come from ``make signoff`` on commit ab24add, run in a fresh
clone with an empty build folder (95.4 minutes, SIGNOFF PASS for releases
1.0 to 1.3, own checks 7 of 7 on each), and ``signoff run --release`` on the
release 1.3 configuration of the same build (22.5 minutes, SIGNOFF PASS, 31
checks). The record of these runs is ``runs/signoff_release_1_3.rst``; the
metal-only stage is recorded in ``runs/eco_release_1_3.rst``, the testbench
in ``runs/bench_release_1_3.rst`` and CI in ``runs/ci_release_1_3.rst``.

Known limitations
~~~~~~~~~~~~~~~~~

- The aimed mutant draws (14 seeds) leave 29 survivors of 725, the same
  mutants as with release 1.2's bench: 26 classed as equivalent at the
  ports (6 from the RTL's structure, 20 by reasoning, none proved), 2
  reachable and not tested, 1 not classed. The draws cover ``trk_axi_regs``
  and ``trk_pilot``.
- The same 14 seeds aimed at ``trk_input`` (``make eco13-aimed-input``)
  leave 107 of 710 mutants alive, and 6 of the 14 draws miss sign-off's bar
  over all modules: 66 distinct changes are classed reachable and not
  tested (tracking hypothesis 1, configuration written while tracking,
  offset and width bits, counters past 2\ :sup:`16` or 2\ :sup:`20`), and
  ``in_valid`` without its reset needs a bench change. The ``tdc_loss``
  logic's 55 mutants are all caught or proved equivalent. This is a
  weakness of the bench in the input stage since release 1.0, found in
  release 1.3 and not closed in it (record *Release 1.3 testbench*, section
  Mutants in trk_input).
- The metal-only stage screens slew and capacitance on its own extraction,
  which did not see the slew of ``eco_address_low`` that sign-off found; the
  stage times its new endpoints on that extraction too. Sign-off's checks
  judge, and the own clock check gives the endpoints' figures on sign-off's
  parasitics.
- No hold pad and no antenna repair was needed in the stage, so neither of
  those paths of the script has run on this layout.
- Three gates stay in place with their outputs left open (``_35108_``,
  ``eco_rdata_0``, ``eco_address_low``); their inputs still load their nets.
- The limitations of releases 1.2 to 1.0 below hold for release 1.3 too,
  but for the two of release 1.2's testbench, which release 1.3 closes, and
  the unused spares, of which release 1.3 used 22.

Release 1.2
-----------

Release 1.2 adds spare cells to release 1.1's routed layout, so that the
next change to the block can be made in the metal layers alone, and
completes the testbench at the AXI4-Lite port. The block's function, ports,
registers, timing, clock tree and scan chains are release 1.1's. The release
is commit 399c0a3 (tag ``release-1.2``). Its build inputs are those of commit
fee7613, on which the runs below were made, and the commits after it add
the metal-only trial, a cleaner configuration of the aimed mutant draws and
documents, none of which changes what the release's build or sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - What it brings
   * - 666 spare cells in 15 clusters
     - gates, multiplexers, buffers, delay cells, 84 scan registers and a
       tie cell in each cluster, beside the register file, the pilot
       discriminator, the loop filter, the NCO, the packer, each histogram
       engine and slot mapper, and the input stage (*Release 1.2 spare
       cells*)
   * - completed testbench
     - random back-pressure on ``bready`` and ``rready``, random gaps and
       both orders of AW and W in every run, from a printed seed; handshake
       assertions on the slave's outputs; reads beside writes of the same
       register, every partial strobe, AXI resets that cut each kind of open
       access, ``pilot_len`` 65 to 127 and ``track_hyp`` 3 to 7
   * - ``gaggenau_trk_spares.csv``
     - a new hand-off view: every spare with its cell, place, cluster and
       tie net (integration notes, Spare cells)

How it is built
~~~~~~~~~~~~~~~

The test changes are patches in ``eco/`` (``bench_1_2.patch`` and the
generated ``tests_1_2.patch``), applied by ``make eco12-source`` to a copy of
release 1.1's patched sources under ``build/eco12/src``. ``make
eco12-layout`` runs the spare-cell stage on release 1.1's routed database,
and ``make eco12-signoff`` signs the result off with
``signoff/gaggenau_trk_eco2.toml``, builds its views and the spare-cell list,
and runs its own checks. Equivalence takes release 1.1's reference synthesis,
since the RTL is release 1.1's. ``make signoff`` builds releases 1.0, 1.1 and
1.2 in turn from a clean build folder.

To build an earlier release alone, check out its commit (release 1.0:
3f5c451, release 1.1: e5788b5; tags ``release-1.0`` and ``release-1.1``) and
run ``make signoff``.
Here, ``make synth equiv flow`` rebuilds release 1.0 from its unchanged RTL
and scripts, and ``make eco-signoff`` then rebuilds release 1.1 on it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Cells added, removed, resized, moved
     - 666, 0, 0, 0 (bounds 676, 0, 0, 0)
   * - Nets rerouted
     - 342 (bound 1,500)
   * - Utilization of the core less the keep-out
     - 45.28% (45.14% in release 1.1; window 44.5% to 45.5%)
   * - Setup and hold slack, both modes, ss, tt and ff
     - +1.210 ns, +0.154 ns
   * - Latest clk_core register at ss, with the late derate
     - 2.881 ns (limit 3.0 ns)
   * - Crossing skew at ss and ff
     - 0.372 ns and 0.198 ns (limit 0.5 ns)
   * - Scan chains
     - 5,891 flops, as in release 1.1; the spare registers are on none
   * - Bench throughput; loop latency (plan, Loop budget)
     - 90.001 M photons/s; at most 18 cycles
   * - Aimed mutant draws on ``trk_axi_regs`` and ``trk_pilot``
     - 29 survivors of 725 (74 with release 1.1's bench)
   * - Power on the workload (estimate), static IR drop
     - 83.0 mW, 0.23%

The figures come from ``make signoff`` on commit fee7613, run in a fresh
clone with an empty build folder (71.5 minutes, SIGNOFF PASS for releases
1.0, 1.1 and 1.2, own checks 7 of 7 on each), and ``signoff run --release``
on the release 1.2 configuration of the same build (19.5 minutes, SIGNOFF
PASS, 31 checks). The record of these runs is
``runs/signoff_release_1_2.rst``.

The spare-cell stage is recorded in ``runs/eco_release_1_2.rst`` and the
testbench in ``runs/bench_release_1_2.rst``.

Known limitations
~~~~~~~~~~~~~~~~~

- 29 mutants of the aimed draws survive: 26 classed as equivalent at the
  ports (6 from the RTL's structure, 20 by reasoning, none proved with the
  equivalence tool), 2 reachable and not tested (``pilot_count`` bit 20,
  which needs about a million pilot photons, and ``scan_en`` at the clk_cfg
  clock gate), and one not classed (histogram engine 0's clock inverted).
- The bench draws back-pressure only over the first 8 clk_cfg edges of an
  operation, and starts a read only together with a write, never while a
  write is already open.
- The spares' plan maps release 1.1's change onto them on paper; no
  metal-only change has been made on release 1.2's database yet.
- The limitations of releases 1.1 and 1.0 below hold for release 1.2 too.

Release 1.1
-----------

Release 1.1 adds one status bit and a new block ID, made as a logic ECO on
release 1.0's routed layout. Nothing else changes: no port, no other
register, and no timing of an existing field. The release is commit e5788b5
(tag ``release-1.1``); its build inputs are those of commit 2435174.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Behaviour
   * - ``STATUS[5]`` ``pilot_miss``
     - sticky, set when a block closes while tracking, with ``pilot_len``
       not 0 and its early and late sums both 0; cleared by writing 1, and
       by ``rst_n`` (interface, STATUS)
   * - ``ID``
     - 0x7472_6B02 (1.0 reads 0x7472_6B01)

How it is built
~~~~~~~~~~~~~~~

The RTL and test changes are patches in ``eco/``, applied by ``make
eco-source`` to a copy under ``build/eco/src``. ``make eco-synth`` synthesizes
the patched RTL, ``make eco-layout`` runs the ECO script on release 1.0's
routed database, and ``make eco-signoff`` signs the result off with
``signoff/gaggenau_trk_eco1.toml`` and builds its views. ``make signoff``
builds release 1.0 and then release 1.1 from a clean build folder. The ECO
and its bounds are described in *Release 1.1 ECO* (``doc/eco.rst``).

To build release 1.0 alone, check out commit 3f5c451 (tag ``release-1.0``)
and run ``make signoff``, or run ``make synth equiv flow`` here: the released RTL, scripts
and database are unchanged.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Cells added, removed, resized, moved by the ECO
     - 40, 0, 0, 0 (bounds 45, 0, 0, 0)
   * - Nets rerouted
     - 151 (bound 400)
   * - Setup and hold slack, both modes, ss, tt and ff
     - +1.227 ns, +0.154 ns
   * - Latest clk_core register at ss, with the late derate
     - 2.881 ns (limit 3.0 ns)
   * - Crossing skew at ss and ff
     - 0.371 ns and 0.198 ns (limit 0.5 ns)
   * - Scan chains
     - 5,891 flops, chain 3 with 743 and chain 7 with 737
   * - Power on the workload (estimate), static IR drop
     - 83.5 mW, 0.23%

The figures come from ``make signoff`` on commit 2435174, run in a fresh
clone with an empty build folder (63.7 minutes, SIGNOFF PASS for both
configurations), and ``signoff run --release`` on the release 1.1
configuration of the same build (19.1 minutes, SIGNOFF PASS). The record of
these runs is ``runs/signoff_release_1_1.rst``, and the ECO itself is
recorded in ``runs/eco_release_1_1.rst``.

Views
~~~~~

``make eco-signoff`` writes the views of the ECO layout into
``build/eco/handoff``, from the parasitics of its sign-off run, as release
1.0's views are made. The file names and the pin order are those of release
1.0, and the integration notes apply to both.

Known limitations
~~~~~~~~~~~~~~~~~

- Sign-off's equivalence of the ECO layout with the patched RTL's synthesis
  needs four times the default time-outs (``patience = 4``, 16 to 23
  minutes) and a synthesis built like release 1.0's, because the layout
  keeps release 1.0's multipliers in the loop filter.
- The limitations of release 1.0 below hold for release 1.1 too.

Release 1.0
-----------

Release 1.0 of gaggenau_trk is the block as it is handed to chip integration:
the frozen RTL at three slot-width hypotheses, routed on a 2,330 x 1,920 um
die with six SRAMs and signed off in both modes. The release is commit
3f5c451 (tag ``release-1.0``). Its build inputs are those of commit d47ee91, on which
the runs below were made, and the commits after it add documents and run
records only.

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of the block, one module a file, with the SRAM, clock
       gate, clock mux and synchronizer wrappers
   * - ``tb/``, ``model/``, ``tests/cases/``
     - the self-checking testbench with its SRAM models, the cycle-accurate
       reference model and the cases that it writes
   * - ``constraints/``
     - the functional and shift-mode constraints that the block is signed off
       with, and the layout's constraints
   * - ``flow/``, ``scripts/``, ``tools/``
     - synthesis, scan, floorplan, power grid, placement, clock tree, routing
       and hold repair scripts, the project's own checks and the hand-off
       generators
   * - ``signoff/``
     - the sign-off configuration and the specification's limits
   * - ``doc/``
     - the specification, the interface, the design review, the integration
       notes and these notes
   * - ``runs/``
     - the records of the runs that decided the design

No netlist, layout, parasitics or timing model is committed. ``make signoff``
builds them from the repository and the installed tools (see the README).

Sign-off
~~~~~~~~

``make signoff`` on commit d47ee91, from an empty build folder, rebuilt the
block, wrote the hand-off views and ran the whole sign-off and the own checks
in 35.6 minutes. It ended::

  SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults
  own checks: 7 passed, 0 failed

``signoff run signoff/gaggenau_trk.toml --release`` on the same build found
nothing open and ended::

  SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Setup and hold slack, both modes, ss, tt and ff
     - +1.229 ns, +0.154 ns
   * - Latest clk_core register at ss, with the late derate
     - 2.880 ns (limit 3.0 ns)
   * - Crossing skew at ss and ff
     - 0.371 ns and 0.198 ns (limit 0.5 ns)
   * - Bench throughput; loop latency (plan, Loop budget)
     - 90.001 M photons/s; at most 18 cycles
   * - Power on the workload (estimate), static IR drop
     - 83.4 mW, 0.23% (4.09 mV)
   * - Cells: synthesized, placed, routed
     - 34,299, 39,762, 41,381

The record of these runs is ``runs/signoff_release.rst``.

Views
~~~~~

``make handoff`` writes the views of the final layout into ``build/handoff``.
The views of this release were first built by ``make signoff`` after the
layout, with parasitics that the router extracted again. ``make signoff`` now
runs it after the sign-off run, and the views take sign-off's own
parasitics of the layout. The integration notes describe each view.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - File
     - View
   * - ``gaggenau_trk.gds``
     - layout, pins on the drawing layers
   * - ``gaggenau_trk.lef``
     - abstract, supply pins on met5
   * - ``gaggenau_trk.v``
     - final netlist
   * - ``gaggenau_trk_<corner>.lib``
     - timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``gaggenau_trk_<corner>.spef``
     - sign-off's parasitics at the same corners
   * - ``gaggenau_trk_func_<corner>.sdc``, ``gaggenau_trk_shift_<corner>.sdc``
     - constraints of each mode, with the port budgets resolved
   * - ``pin_order.csv``
     - pins by edge and position

Known limitations
~~~~~~~~~~~~~~~~~

- SRAM timing, power and IR drop are estimates, because the SRAMs have
  typical Liberty views only.
- The block has no metal fill, and every routing layer lies below the kit's
  density bounds. Fill is left to the chip.
- Only scan shift is timed in test mode. No test patterns come with the
  block.
- The views as first built for this release hold the router's extraction,
  6.6% above sign-off's in capacitance at ss, and SDCs whose port budgets
  count from pins chosen on it, which moved port slacks by up to 31.5 ps.
  Views built again with ``make handoff`` after a sign-off run hold
  sign-off's SPEFs and pins (see the record *Parasitics and power of release
  1.0*).
- One control-logic mutant survives (``read_hit`` without its reset), with
  the reason given in the README.
