Release 1.1 ECO
===============

Release 1.1 adds STATUS bit 5 ``pilot_miss`` and the block ID 0x7472_6B02
as a logic ECO on release 1.0's routed database (``make eco-layout``, script
``eco/pilot_miss.tcl``). The ECO's plan and bounds are in the document
*Release 1.1 ECO*. The figures below come from ``signoff run
signoff/gaggenau_trk_eco1.toml --record -j 8`` on the ECO layout built from
commit b3e5143 (SIGNOFF PASS, 30 checks, 28.8 minutes), and from the own
clock check on the same layout with that run's parasitics.

::

  PASS  frozen       7 of 7 items passed, 271 s
          note: clock_tree: frozen.except allows 3 changes
  PASS  equiv        6 of 6 items passed, 1389 s
  PASS  rtl          7 of 7 items passed, 875 s
          note: not a full proof: 140 of 17990 compare points rest on 20000 random cycles (u_loop.loop_epoch[0], u_loop.loop_epoch[10], u_loop.loop_epoch[11] and 137 more)
  PASS  goals        10 of 10 items passed, 0 s
  figures: cells_added=40 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=151
  SIGNOFF PASS gaggenau_trk_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

What changed
------------

The script adds 33 cells: 30 gates and the three registers
``u_pilot.pilot_miss``, ``u_pilot.pilot_miss_clear_seen`` and
``u_regs.pilot_miss_clear`` (``sdfrtp_1``). Repair added 7 buffers for slew
and capacitance on the new long nets, the flag from the pilot to the register
file and the clear request back. No hold pad was needed: the new endpoints
read between +0.27 and +0.66 ns of hold slack in the router's timing, above
the 0.1 ns margin. The two pilot registers went into chain 3 between
``u_pilot.block_closed`` and ``g_hyp[2].u_hist.overrun_clear_seen``, and the
clear request into the clk_cfg part of chain 7 between
``u_regs.mem_write_data[7]`` and ``[1]``.

::

  eco: scan u_pilot.pilot_miss$_DFFE_PP0P_, u_pilot.pilot_miss_clear_seen$_DFF_PP0_ between u_pilot.block_closed$_DFFE_PP0P_ and g_hyp\[2\].u_hist.overrun_clear_seen$_DFF_PP0_
  eco: func round 1 added 7 cells
  eco: func round 2 added 0 cells
  eco: shift round 1 added 0 cells
  Scan stitching: 8 chains, 5891 flops, 1 lockup latches
  eco: 40 cells added, 386473 instances with fill

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Release 1.0
     - Release 1.1
     - Bound of the plan
   * - Cells without fill and taps (routed netlist)
     - 41,381
     - 41,421
     -
   * - Nets
     - 45,964
     - 46,004
     -
   * - Scan flops, chain 3, chain 7
     - 5,888, 741, 736
     - 5,891, 743, 737
     -
   * - ``cells_added``
     -
     - 40
     - 45
   * - ``cells_removed``, ``cells_resized``, ``cells_moved``
     -
     - 0, 0, 0
     - 0, 0, 0
   * - ``nets_rerouted``
     -
     - 151
     - 400
   * - Utilization of the core less the keep-out
     - 45.14%
     - 45.14%
     -

Timing
------

Worst slack of each mode in ns, release 1.0 from sign-off on the released
layout and release 1.1 from the ECO's sign-off, both with sign-off's own
extraction:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Check
     - Mode
     - Corner
     - Release 1.0
     - Release 1.1
   * - setup
     - func
     - ss_100C_1v60
     - +1.2289
     - +1.2266
   * - setup
     - func
     - ff_n40C_1v95
     - +3.8916
     - +3.8911
   * - setup
     - shift
     - ss_100C_1v60
     - +2.3243
     - +2.3186
   * - setup
     - shift
     - ff_n40C_1v95
     - +4.0955
     - +4.0955
   * - hold
     - func
     - ss_100C_1v60
     - +0.5658
     - +0.5542
   * - hold
     - func
     - ff_n40C_1v95
     - +0.1543
     - +0.1543
   * - hold
     - shift
     - ss_100C_1v60
     - +0.6500
     - +0.6495
   * - hold
     - shift
     - ff_n40C_1v95
     - +0.1543
     - +0.1543

The worst setup path stays the one of release 1.0, from ``u_pilot.close_seq``
to ``u_nco.inv_cur`` at ss, 2.3 ps later. Release 1.0's figures are those of
a sign-off run on the released layout with ``--only power,ir,slack``
(*Parasitics and power of release 1.0*), equal to the release sign-off.

Clocks
------

The own clock check on the ECO layout with sign-off's parasitics (``make
eco-signoff-checks``), against release 1.0's record:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure at ss, func mode
     - Release 1.0
     - Release 1.1
   * - clk_core latest register, with the late derate (without)
     - 2.880 (2.743) ns
     - 2.881 (2.744) ns
   * - clk_cfg, clk_sym latest register, with the late derate
     - 2.850, 2.709 ns
     - 2.858, 2.709 ns
   * - Skew in clk_core, without derates
     - 0.22 ns
     - 0.222 ns
   * - Crossing skew at ss, at ff
     - 0.371, 0.198 ns
     - 0.371, 0.198 ns
   * - Sinks of clk_core, clk_cfg
     - 4,767, 437
     - 4,769, 438

What failed on the way
----------------------

- The first run stopped in the script: the list of released cells was taken
  before the fillers were removed, and named destroyed cells. It is now taken
  after.
- The timer's hold repair, asked for a 0.1 ns margin, also padded 59
  released endpoints that met hold by a small margin (``u_clocks.u_reset_sync``
  among them), and kept adding cells in each round. The script now pads only
  the endpoints that the ECO made or changed, with a delay cell, and none
  needed it.
- The shift-mode constraints were read on top of the functional ones, which
  gave -21.2 ns of setup. The script now names a mode, which replaces the
  functional constraints.
- The chain trace stopped at inverter pairs and at ``bufbuf_8`` cells on the
  released chains. It now follows every buffer and inverter kind.
- Sign-off could not read the first ECO netlist, in which a gate and its
  output net had the same name (``eco_address_high``). Nets now end in
  ``_out``.
- Equivalence against a plain synthesis of the patched RTL left 128
  registers of the loop filter undecided (``u_loop.loop_epoch``,
  ``loop_width``, ``loop_inverse``, 22 minutes), and so did the same run at
  four times the time-outs (52 minutes). The new synthesis had built the
  loop filter's multipliers differently from release 1.0, whose multipliers
  the layout keeps. The patched RTL is now synthesized like release 1.0
  (``synthesize -like`` with the choices of a byte-identical rebuild of
  1.0): at the default time-outs that netlist left the whole comparison
  undecided (10.5 minutes), at four times it passed (25 minutes). The
  configuration sets ``patience = 4`` for it.
- Two other ways to close equivalence were tried and not kept. A reference
  made of release 1.0's netlist with the cones of the six changed registers
  from the patched synthesis passed in 32 s, but it is not a synthesis of
  the patched RTL. The equivalence tool of ``tools/``, the ECO's netlist
  against the patched RTL with release 1.0's synthesis stages as hints,
  ended without an answer after 15 minutes on 140 points of the same
  multipliers.
- The first sign-off of the ECO had no row in the runs table, so ``record``
  failed. This run wrote it.

Not checked
-----------

The ECO's new logic is timed by sign-off like the rest. Capture in test mode
is not timed, as for release 1.0. The new cells were placed by the script's
own rule and legalized by the placer; their distance to the target is in the
ECO's log (up to 16 um).
