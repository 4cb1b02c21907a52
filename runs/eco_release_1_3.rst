Release 1.3 metal-only change
=============================

Release 1.3 adds ``STATUS.tdc_loss`` (bit 6) and the ID 0x7472_6B03 to
release 1.2 in metal alone: ``make eco13-layout`` runs ``eco/tdc_loss.tcl``
with ``eco/eco_lib.tcl`` on release 1.2's routed database, and wires 22 of its
spare cells into the function. The plan, its review and its bounds are in
the document *Release 1.3 metal-only change* and in the design review's
section *Release 1.3 metal-only change*. The figures below come from the
stage's run on commit a797644 (``build/eco13/layout``, whose DEF a second run
reproduced byte for byte) and from ``signoff run
signoff/gaggenau_trk_eco3.toml -j 10 --record`` on that layout (SIGNOFF PASS,
30 checks, 24 minutes), unless a line names another run. The release
sign-off (``make signoff`` in a fresh clone of ab24add) rebuilt this DEF
byte for byte and gave the same figures; it is recorded in
``runs/signoff_release_1_3.rst``.

.. image:: layout_eco_1_3.png

The picture is written by ``make eco13-layout`` (``flow/spare_image.tcl``):
cells and macros without wires or fill, the 15 spare clusters boxed, and the
22 used spares marked in green, in the ``input`` cluster (left of the
centre) and the ``regs_axi`` cluster (bottom centre).

::

  PASS  frozen       6 of 6 items passed, 197 s
  PASS  electrical   19 of 19 items passed, 115 s
  PASS  slack        42 of 42 items passed, 116 s
  PASS  equiv        6 of 6 items passed, 1453 s
  PASS  rtl          7 of 7 items passed, 554 s
  PASS  goals        10 of 10 items passed, 0 s
  figures: ... power_mw=82.219 period_ns=11.111 setup_slack_ns=1.2095 hold_slack_ns=0.15447 ...
  SIGNOFF PASS gaggenau_trk_eco3: 30 passed; not applicable: rebuilt, levels, faults, record

What changed
------------

The stage found every existing net by query and stopped nowhere, cleared
don't-touch on the 22 spares and the two tie nets, rewired them as the
plan's table says, routed the changed nets again, and set don't-touch back.
No cell of release 1.2 changed master, place or orientation, and none was
added or removed, fill included:

::

  eco: STATUS write strobe (low) net4033, write data bit 6 (low) _05831_ from _38237_
  eco: read data bit 0 from eco_rdata_0_out of eco_rdata_0 (B _02238_), bit 6 from _02476_ of _35108_ (A1 net4266, A2 net3995, B1 _02475_)
  eco: 22 spares of 2 clusters used
  eco: _35108_/Y left open, net _02476_ removed
  eco: eco_address_low/Y left open, net eco_address_low_out removed
  eco: rdata_q[0]/D back on _02238_, eco_rdata_0/X left open, net eco_rdata_0_out removed
  eco: scan spare_input_sdfrtp_1_0, spare_input_sdfrtp_1_1 between u_input.act_offset\[22\]$_DFFE_PP0P_ and u_input.act_offset\[78\]$_DFFE_PP0P_, 9.4 um away, clock leaf clknet_leaf_91_clk_distribution, scan enable net5590
  eco: scan spare_regs_axi_sdfrtp_1_0 between u_regs.read_register$_SDFF_PP0_ and u_regs.read_memory_pending$_SDFF_PP0_, 3.2 um away, clock leaf clknet_leaf_10__00337_, scan enable net5571
  eco: round 1, wires of 27 changed nets removed
  [INFO GRT-0302] Inserted 3 jumpers for 2 nets.
  eco: no new pin over a slew or capacitance limit
  eco: 0 of 386370 cells changed place, master or orientation; 386370 cells now
  Scan stitching: 8 chains, 5894 flops, 1 lockup latches

Sign-off counts 55 nets rerouted. A comparison of the two DEFs' net sections
finds 22 new nets, 3 removed (``_02476_``, ``eco_rdata_0_out``,
``eco_address_low_out``), 27 nets whose pins changed, and 3 nets whose
wires alone changed, the neighbours that the router moved (``_02023_``,
``net430``, ``u_input.act_offset[78]``). No hold pad was needed, and
``check_antennas`` found no violation after the first detailed route, so no
antenna repair ran; the incremental global route put three layer jumpers on
two nets.

.. list-table::
   :header-rows: 1
   :widths: 44 19 19 18

   * - Figure
     - Release 1.2
     - Release 1.3
     - Bound of the plan
   * - ``cells_added``, ``removed``, ``resized``, ``moved``
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     -
     - 55
     - 100
   * - Spares used, and left in the hand-off list (tie cells included)
     - 0 and 666
     - 22 and 644
     -
   * - Placed cells (sign-off ``placed_cells``)
     - 42,081
     - 42,081
     -
   * - Utilization of the core less the keep-out (floorplan check)
     - 45.28%
     - 45.28%
     -
   * - Setup and hold, both modes, ss, tt and ff (sign-off)
     - +1.2104, +0.15447 ns
     - +1.2095, +0.15447 ns
     -
   * - Scan chains 3 and 7; a full load
     - 743 and 737; 743 cycles
     - 745 and 738; 745 cycles
     -
   * - Registers clocked (own clock check at ss): clk_core, clk_cfg
     - 4,769 and 438
     - 4,771 and 439
     -
   * - clk_core insertion at ss without derates, min / mean / max, skew
     - 2.521 / 2.656 / 2.744, 0.222 ns
     - 2.521 / 2.656 / 2.744, 0.223 ns
     -
   * - clk_cfg insertion at ss without derates, min / mean / max, skew
     - 2.687 / 2.700 / 2.722, 0.035 ns
     - 2.688 / 2.701 / 2.724, 0.035 ns
     -
   * - Crossing skew at ss, clk_core to clk_cfg and back (min / max)
     - -0.048 / 0.102, -0.201 / 0.051 ns
     - -0.047 / 0.099, -0.202 / 0.050 ns
     -
   * - Crossing skew at ff, clk_core to clk_cfg and back (min / max)
     - -0.060 / 0.012, -0.049 / 0.059 ns
     - -0.059 / 0.011, -0.050 / 0.058 ns
     -
   * - Power at the bench's workload; static IR drop
     - 83.01 mW; 0.23%
     - 82.22 mW; 0.22%
     -

The power figure follows the bench's workload, which release 1.3's bench
changed (the AXI traffic of its cases); it is not a layout effect. The
release 1.2 column of the clock rows comes from the own clock check of the
release 1.2 build in the same build folder.

Clock leaves
~~~~~~~~~~~~

``scripts/leaf_insertion.py`` on the own clock check's per-sink files of
release 1.2 and 1.3 (``insertion_ss_func.txt`` and ``insertion_ff_func.txt``,
insertion without derates):

::

  ss: clknet_leaf_91_clk_distribution: before 15 sinks, 2.650 to 2.653 ns, mean 2.651 ns; after 17 sinks, 2.658 to 2.663 ns, mean 2.661 ns; largest change of a sink that both have +10.3 ps
  ss: clknet_leaf_10__00337_: before 17 sinks, 2.697 to 2.699 ns, mean 2.698 ns; after 18 sinks, 2.700 to 2.703 ns, mean 2.701 ns; largest change of a sink that both have +4.2 ps
  ff: clknet_leaf_91_clk_distribution: before 15 sinks, 1.034 to 1.037 ns, mean 1.036 ns; after 17 sinks, 1.038 to 1.042 ns, mean 1.041 ns; largest change of a sink that both have +5.1 ps
  ff: clknet_leaf_10__00337_: before 17 sinks, 1.021 to 1.022 ns, mean 1.021 ns; after 18 sinks, 1.022 to 1.024 ns, mean 1.023 ns; largest change of a sink that both have +2.4 ps

Each leaf, routed again whole with its new sinks, came 10 ps (clk_core) and
4 ps (clk_cfg) later at ss; both lie inside their domain's spread, so the
domains' insertion and skew figures are unchanged but for a picosecond.

New paths
~~~~~~~~~

Setup and hold of the change's endpoints, from the own clock check with
sign-off's parasitics, one corner a session (``make eco13-signoff-checks``,
endpoints in ``eco/tdc_loss_endpoints.txt``; functional mode for the D
inputs, shift mode for the scan inputs, in ns):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint (path)
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - ``tdc_loss`` D (``in_drop`` and the clear, clk_core and clk_cfg)
     - 8.293
     - 1.207
     - 10.053
     - 0.323
   * - ``tdc_loss_clear_seen`` D (clear request, clk_cfg to clk_core)
     - 8.875
     - 1.447
     - 10.230
     - 0.392
   * - ``tdc_loss_clear`` D (STATUS write, clk_cfg)
     - 7.480
     - 1.433
     - 10.425
     - 0.444
   * - ``rdata_q[6]`` D (``tdc_loss`` read, clk_core to clk_cfg)
     - 3.756
     - 2.361
     - 8.357
     - 0.660
   * - ``rdata_q[0]`` D (release 1.0's term again)
     - 3.854
     - 1.368
     - 8.413
     - 0.417
   * - ``eco_address_page`` D (the zero detect on spares)
     - 17.177
     - 2.622
     - 20.305
     - 0.807
   * - Scan inputs of the three registers and of the two successors
       (shift mode)
     - 37.0 to 37.4
     - 0.974 to 1.286
     - 38.3 to 38.4
     - 0.264 to 0.359

The clear path into clk_core and the read path out of it are timed at the
clocks' ratio, as every crossing of the block: no exception was added.

What failed on the way
----------------------

- The first ``make eco13-layout`` in the build folder of release 1.2 rebuilt
  the layouts of releases 1.0 to 1.2 first, since their stamp files held the
  paths of the clone that had built them; the rebuilt layouts took a few
  minutes.
- First run of the stage: it stopped at "no write data select for bit 6".
  Release 1.1's search for bit 5 looked for a gate that reads ``w_held``
  itself; bit 6's select is an ``a22oi_1`` that reads a buffered copy, and
  gives the bit inverted. The stage now takes the one gate besides
  registers that reads ``wdata_q[6]``, checks that it is an ``a22oi``, and
  uses its output as the inverted bit.
- Second run, clear request in ``regs_file``: a partial sign-off (``--only``
  frozen, equiv, slack, routing, antenna, electrical, clocks, crossings,
  structure) failed electrical, with ``_38237_/Y`` at 128.8 fF (limit 55.86)
  and 4.2 ns of slew at the ``nor2``'s input 740 um away. The clear request
  moved to ``regs_axi``, 130 um from the select, with a ``buf_8`` on its
  800 um wire to the clk_core registers.
- Third run: a partial sign-off failed electrical at ``_35108_/Y``, the
  ``o21ai_0`` that drove ``rdata_q[6]/D``, with 1.578 ns of slew and 28.64
  fF (limit 26.56) on its wire to the cluster (review finding T1 shows the
  same). The new gates now take its three inputs, and its output is left
  open.
- The first full sign-off run of the fixed layout (commit bd63590's stage)
  failed electrical at ``eco_address_low/Y``, release 1.1's ``nor4_1``
  zero detect, whose unchanged wire runs through the cluster: 1.028 ns of
  slew at ss against 1.0, 0.980 ns in release 1.2. The stage's own
  extraction saw no violation there. Four spares now take over its
  function. The run also failed ``record``, since ``runs/signoff.csv`` held
  no row for the configuration; the passing run above wrote it
  (``--record``). Equivalence (18 minutes) and the RTL comparison passed in
  that run, with the spare registers under their own names.
- After the review, ``rdata_q[0]/D`` moved back onto release 1.0's next
  state (finding T5), which freed two spares, and the ``nets_rerouted``
  bound went from 300 to 100 (finding T3).

Not done
--------

- The stage times its new endpoints on its own single extraction; the
  figures above come from the own clock check on sign-off's parasitics.
- The shift-mode figures of the D inputs are left out of the table: the
  clock check's timer reports them with ``scan_en`` high, where the scan
  flip-flop does not take D, and sign-off's slack check passed both modes.
- No hold pad and no antenna repair was needed, so neither path of the
  stage has run on this layout.
