Release 3.0 layout runs
=======================

Release 3.0 is the four-hypothesis derivative: release 2.1's RTL with
``eco/rtl_3_0.patch``, synthesized at 11.111 ns (39,513 standard cells and
seven SRAMs) and laid out in its own outline of 2,450 x 2,180 um with
``flow/derivative_h4.mk``. Each run was built from the synthesized netlist
with 7 or 8 threads. Figures are at ss unless said. "Clock tree stage" figures
come from the own clock check on that stage's database, whose wires are
estimated from placement; release 2.1's own layout read 0.19 to 0.25 ns later
there than on its routed layout with sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Run
     - Settings
     - Result
   * - 1
     - the plan's floorplan, tree skew bound 0.3 ns
     - Global placement: utilization 44.25% (window 43% to 45%), overflow
       0.0996, setup -0.014 ns before repair. Detailed placement: setup
       -0.417 ns at the hist 0 SRAM gate's enable, repaired by the clock
       tree stage to +0.968 ns on the flow's estimate, 293 hold buffers.
       Clock tree stage: clk_core 2.835 to 3.019 ns derated, clk_cfg 2.828
       to 2.872 ns, clk_sym 2.528 to 3.227 ns, skew 0.699 ns (own clock
       check FAIL, limit 0.6 ns)
   * - 2b (trial, folder of its own)
     - run 1 with every divided clock gate among its loads
       (``CLOCK_GATE_FAR`` 150 um)
     - Clock tree stage: clk_sym skew 0.698 ns, clk_core up to 3.076 ns.
       Dropped.
   * - 2
     - run 1 with one clkbuf_4 in front of the gates beside the trunk's end
       (``CLOCK_GATE_NEAR_DELAY``)
     - Clock tree stage: clk_core 2.817 to 3.005 ns derated, clk_cfg 3.114
       to 3.159 ns, clk_sym 2.814 to 3.216 ns, skew 0.401 ns, crossings
       -0.364 to +0.373 ns at ss, ff within 0.21 ns. Routed: global route
       38 tracks over on met2 at its end (tightest 124% at the channel
       between hist 3 and bank 0), detailed route 0 violations, shift hold
       +0.157 ns, 666 spares within 23.6 um of their targets.
   * - 2, first sign-off run
     - physical groups only (``--only`` without design, bench, power)
     - FAIL antenna (hist 0 ``din0[5]``, met4 side ratio 11782 against
       400), FAIL electrical (three pins of one net at 1.142 ns of slew,
       limit 1.0 ns); every timing, clock, routing and LVS group passed
   * - 2 with the closure stage
     - ``eco/closure_3_0.tcl`` on the routed database
     - one driver upsized (inv_4 to inv_6), one SRAM pin buffered; antenna
       and electrical pass

.. image:: layout_release_3_0.png
   :width: 600

The picture is the signed-off layout, with the spare clusters marked.

Clock tree
----------

Run 1's clk_sym skew came from the two ends of the domain. The loop
filter's registers lie 164 um from the trunk's end, so their gate stands
beside it, behind the shared clkinv_4 driver, and their tree of three levels
reached them at 2.53 ns at the clock tree stage. The decoder output stage's
gate stands among its 102 registers at the southeast corner, 1.8 mm away,
and reached them at 3.23 ns. In release 2.1 the loop gate's loads lay
559 um away, so it stood among them with a driver and wire of its own, and
at the same stage its registers read 0.42 ns later than here.

Two changes were tried on the same placement. With every gate among its
loads (run 2b) the loop gate got a stronger driver, its registers came no
later and the skew stayed at 0.698 ns. One clkbuf_4 in front of the shared
driver of the near gates (run 2) moved the loop filter's registers and the
AXI register file 0.29 ns later and brought the skew to 0.401 ns. The
crossings moved with them: on the routed layout clk_cfg comes 0.17 to
0.42 ns after clk_core at ss, inside the 0.5 ns limit.

Routing
-------

Global routing left 38 tracks over on met2 at its last iteration, most of
them at the mouth of the 72 um channel between hist 3 and bank 0, through
which the AXI nets reach their pins (tightest gcell 124%, 1.4% of the die
above 100%, as in release 2.1's 1.3%). Detailed routing cleared them and
ended with no violation::

  [INFO GRT-9011] Tightest area (1255.8, 593.4) (1283.4, 621.0) um: 124% of what detailed routing can fill; 1.4% of the die is above 100%.
  [INFO DRT-0199]   Number of violations = 0.

Closure stage
-------------

A first sign-off run of run 2's final layout, without the groups that need
the bench, failed two groups::

  FAIL  antenna      0 of 1 items passed, 119 s
        fail nets: 1 nets break an antenna rule: net4489 on met4 at g_hyp[0].u_hist.u_ram.u_macro/din0[5] (ratio 11782.00, at most 400.00)
  FAIL  electrical   17 of 19 items passed, 126 s
        fail slew/func/ss_100C_1v60: 3 pins over; worst _46243_/A2 1.142 ns (at most 1), u_regs.wdata_q[25]$_DFFE_PP_/D 1.142 ns (at most 1)

The write data of hist 0 enters the macro on its north edge. Net4489 runs
441 um up the west edge on met4 and reaches the pin through a via under the
macro's edge. The router's antenna check counts its driver's and three
diodes' diffusion for that pin and passed it (required ratio 3834). The
stock OpenROAD check on the DEF, which sign-off runs, counts no diffusion
for the pin and failed it. The slow net carries the AXI write data bit 25
from its input inverter in the south band through the channel between hist
3 and bank 0 to the register file, 600 um on an inv_4.

Both are fixed by ``eco/closure_3_0.tcl`` on the routed database after the
spare cells. The DEF goes first through the stock tool's antenna check
(``flow/antenna_probe.tcl``), and every SRAM pin that it fails gets a buf_2
just outside the macro's edge at the pin, so the long wire ends at a
standard cell's input. Every driver of a pin within a tenth of the 1.0 ns
slew limit on the stage's own extraction moves to the next drive of its
kind. Only the changed nets are routed again::

  eco:   rebuffer922/Y 0.941 ns
  eco: rebuffer922 from sky130_fd_sc_hd__inv_4 to sky130_fd_sc_hd__inv_6
  eco: closure_antenna_0 buffers g_hyp[0].u_hist.u_ram.u_macro/din0[5] on net4489
  eco: 1 drivers resized, 1 SRAM pins buffered, no pin over 0.9 ns of slew

The final DEF then passes the stock antenna check, which ``make h4-layout``
now requires.

Sign-off
--------

``signoff run signoff/gaggenau_trk_h4.toml -j 4 --record`` on the final
layout of commit 4b618ed's build inputs (SHA-256 of the final DEF
a3e71f60...), 38 min::

  SIGNOFF PASS gaggenau_trk_h4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.1
     - Release 3.0
   * - Synthesized cells; placed cells without taps and fill
     - 34,814; 42,405
     - 39,513; 48,017
   * - Outline
     - 2,330 x 1,920 um
     - 2,450 x 2,180 um (goal 5,341,000 um2)
   * - Utilization with spares (own check, window 44.5% to 45.5%)
     - 45.31%
     - 44.81%
   * - Setup at ss, hold at ff (bars +0.30, +0.10 ns)
     - +1.146, +0.154 ns at 10 ns
     - +1.145, +0.156 ns at 11.111 ns
   * - Power at tt on the workload
     - 69.29 mW at 100 MHz
     - 77.05 mW at 90 MHz
   * - Static IR drop (limit 3%)
     - 0.225%
     - 0.247%
   * - clk_core at ss, derated, earliest to latest (limit 3.0 ns)
     - 2.558 to 2.800 ns
     - 2.607 to 2.874 ns
   * - clk_cfg, clk_sym latest at ss, derated (limit 3.5 ns)
     - 2.768, 3.040 ns
     - 3.081, 3.054 ns
   * - Skew in clk_core, clk_sym at ss (limit 0.6 ns)
     - 0.242, 0.249 ns
     - 0.267, 0.325 ns
   * - Crossings at ss, ff (limit 0.5 ns)
     - -0.391 to +0.393 ns, -0.115 to +0.114 ns
     - -0.439 to +0.424 ns, -0.148 to +0.128 ns
   * - Throughput, dropped and lost, loop latency
     - 100 M photons/s, 0, 0, 12
     - 90.0 M photons/s, 0, 0, 16
   * - Mutants, all and control (bars 85%, 70%)
     - 100%, 85%
     - 100%, 95%

The clock figures come from the own clock check on sign-off's extraction
(``make h4-signoff-checks``). The loop latency is the workload's of bench
2.1's cases at 11.111 ns, as release 1.3's bench reads 16; the
specification's limit is 24 cycles.

Worst setup classes at ss (``make path-classes CLASSES_RUN=build/h4/signoff
CLASSES_PERIOD=11.111``; "under" counts endpoints under 2 ns of slack)::

   worst  under   ends  launch -> capture, check: start unit -> end register
   1.145     44    103  clk_cfg -> clk_core, setup: u_regs -> u_input.act_offset[*]
   1.195      4      5  clk_core -> clk_core, setup: u_pilot -> u_pilot.hit_in_window[*]
   1.209     15    160  clk_core -> clk_core, setup: g_hyp[*].u_map -> g_hyp[*].u_map.fields[*]
   1.268     64    112  clk_core -> clk_core, setup: u_nco -> g_hyp[*].u_map.inverse[*]
   1.376     33    174  clk_core -> clk_core, setup: u_nco -> u_nco.accumulator[*]
   1.395     13     24  clk_sym -> clk_core, setup: u_loop -> u_nco.epoch[*]
   1.530     59    128  clk_core -> clk_core, setup: u_nco -> g_hyp[*].u_map.diff[*]

The timestamp fan-out (``u_nco`` to the mappers' ``diff`` and ``inverse``)
kept 1.27 to 1.53 ns, more than the plan's 0.5 to 0.7 ns, because the
placer drew all four mappers into the central band rather than out to
their SRAMs, so no register copy was needed. The TDC inputs keep 3.42 ns and
the decoder outputs 20.5 ns.

Power by group and unit
-----------------------

``make h4-power`` on the sign-off run, beside release 2.1's
(``make g21-power-after``), in mW at tt on the workload:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Group
     - Release 2.1 (100 MHz)
     - Release 3.0 (90 MHz)
   * - Clock network (trunk, tree, gates, root mux)
     - 13.43
     - 13.59
   * - Register clock pins
     - 22.66
     - 24.11
   * - Register data and outputs
     - 1.96
     - 2.20
   * - Combinational logic and signal buffers
     - 5.37
     - 6.19
   * - Histogram SRAMs' clock pins, each
     - 1.63 to 1.65
     - 1.59 to 1.61
   * - Count banks' clock pins
     - 1.43, 1.28
     - 1.25, 1.12
   * - Pilot SRAM's clock pins
     - 0.21
     - 0.19
   * - SRAM power fixed by the specification
     - 18.00
     - 22.00
   * - Total
     - 69.29
     - 77.05

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit (register clock and data, SRAM clocks)
     - Release 2.1
     - Release 3.0
   * - each ``g_hyp[h]`` (mapper, engine, SRAM)
     - 5.79 to 5.81
     - 5.31 to 5.36, four of them
   * - ``u_packer``
     - 6.87
     - 6.11
   * - ``u_pilot``
     - 2.47
     - 2.48
   * - ``u_nco``
     - 2.15
     - 1.94
   * - ``u_input``
     - 1.87
     - 1.81
   * - ``u_regs``
     - 1.02
     - 0.98
   * - ``u_loop``
     - 0.65
     - 0.58

The fourth hypothesis adds 5.33 mW and 4 mW of fixed SRAM power; the
slower clock takes a tenth off the rest. The plan's estimate was 75.4 mW.
The SRAM figures rest on typical views and are estimates.

What failed or went unchecked
-----------------------------

- Run 1 failed the own clock check (clk_sym skew 0.699 ns); run 2b was
  dropped.
- The first sign-off run failed antenna and electrical (above). The router's
  antenna check still passes SRAM pins that sign-off's check fails; the
  stock check now stands beside it for this layout only.
- The feed point check first failed on the final layout: its model of the
  grid ended every strap at the core's edge, where the VSS straps run
  0.11 um further over the last met4 stripe. The model was corrected and the
  feed points were written again, 0.11 um east on the VSS straps. The
  sign-off run of the release build on d99b95c, with the new points, gave
  the same IR drop (0.247%, record *Release 3.0 sign-off*).
- The clock tree's first structure (A of the plan) passed clk_core's
  insertion; structures B and C were not needed and not tried.
