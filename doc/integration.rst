Integration
===========

gaggenau_trk is one flat sky130hd block with its own SRAMs. It is clocked by
``clk_core`` from the chip PLL, and it forwards ``cfg_clk_out`` to the AXI4-Lite
fabric and ``sym_clk_out`` to the SCPPM decoder. This page gives what you need
to place the block in the chip and to time the paths between it and its
neighbours.

Port drivers and loads
----------------------

The block's constraints model every port as a connection to a neighbouring
block through the chip's own routing. You should keep the chip-level drivers
and loads at or below these values, or time the block again with yours.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Driving cell
     - Load
   * - ``clk_core``, ``scan_clk``
     - sky130_fd_sc_hd__clkbuf_8
     -
   * - all other inputs
     - sky130_fd_sc_hd__buf_4
     -
   * - ``cfg_clk_out``, ``sym_clk_out``
     -
     - 30 fF
   * - all other outputs
     - 
     - 20 fF

The data inputs come from the registers or output buffers of the TDC, the
decoder and the fabric, which sky130_fd_sc_hd__buf_4 represents well. The
clock inputs come from the chip's clock distribution, whose last buffer at the
block edge is taken as sky130_fd_sc_hd__clkbuf_8. No driver is stronger than
drive 8, because a stronger one would hide a weak input buffer in the block.

A data output drives one buffer input (about 2.4 fF) and about 80 um of met3
at 0.215 fF/um to its receiver, which gives 20 fF. A forwarded clock drives
the root buffer of the receiving clock tree over a longer route, so it is
given 30 fF.

Every net in the block is held to a slew of 1.0 ns at the slow corner. The
SRAMs' Liberty sets 0.04 ns on their address and mask pins, which no cell can
meet, so those pins are held to the same 1.0 ns.

Hand-off
--------

The block is handed over as the views of its final layout. ``make handoff``
writes them into ``build/handoff`` in a few minutes. The views of release 1.1
come from the ECO's layout and its own sign-off run, and ``make
eco-signoff`` (part of ``make signoff``) writes them into
``build/eco/handoff`` under the same names. Release 1.1 keeps every pin,
the outline and every released cell in place, and adds 40 cells, so what
this page says holds for both releases unless it names one. Its clock
arrivals differ from release 1.0's by at most 8 ps (clk_cfg, which gains
one register). It reads the layout as
it stands and the parasitics that sign-off extracted from it, and it never
starts the flow or sign-off, so it stops with the name of any view of the
layout or SPEF that is missing. You therefore run it after sign-off, as
``make signoff`` does. Each file that it writes must exist and be
non-empty, and the run lists every file with its size. The run then compares
the hand-off constraints with the sign-off constraints (see Constraints
below), and it ends with ``handoff: PASS`` only when they agree.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - View
     - File
     - Source
   * - Layout
     - ``gaggenau_trk.gds``
     - The final GDS, the same that sign-off reads. The pins are copied from
       the pin datatype onto the drawing layers, where your wires meet them.
   * - Abstract
     - ``gaggenau_trk.lef``
     - Written by the router from the final database. It contains every pin
       with its antenna figures, and ``VDD`` and ``VSS`` as met5 pins.
   * - Netlist
     - ``gaggenau_trk.v``
     - The final netlist of the flow, without tap and fill cells, antenna
       diodes and supply pins.
   * - Timing models
     - ``gaggenau_trk_<corner>.lib``
     - One Liberty cell a corner, written by the router from the final
       database with sign-off's parasitics of that corner.
   * - Parasitics
     - ``gaggenau_trk_<corner>.spef``
     - Sign-off's own extraction of the final layout at each corner, copied
       from the sign-off run.
   * - Constraints
     - ``gaggenau_trk_func_<corner>.sdc``, ``gaggenau_trk_shift_<corner>.sdc``
     - Generated from the sign-off constraints of each mode on the netlist and
       SPEF of that corner, with the port budgets resolved to register pins.
   * - Pin order
     - ``pin_order.csv``
     - Written from the final DEF (see Pins below).

The abstract blocks li1 and met1 to met5 over the whole block, so your router
connects to the pins but never crosses the block. The PLL keep-out in the
northeast corner (x 2,030 to 2,330 um, y 1,620 to 1,920 um) lies inside these
obstructions on every layer. Note that the met5 straps above y 1,620 um stop
at the keep-out, so you can join them from the west end only.

Each corner pairs a cell library with the RC rules that sign-off uses there.
The SRAMs have a typical view only, which every corner reads.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Corner
     - Cell library
     - RC rules
   * - ss_100C_1v60
     - sky130_fd_sc_hd__ss_100C_1v60
     - maximum
   * - tt_025C_1v80
     - sky130_fd_sc_hd__tt_025C_1v80
     - nominal
   * - ff_n40C_1v95
     - sky130_fd_sc_hd__ff_n40C_1v95
     - minimum

Parasitics
~~~~~~~~~~

Each SPEF is the extraction that sign-off made of the final layout with the
RC rules of its corner, so the views hold exactly the parasitics that the
block was signed off with. ``make handoff`` copies the SPEFs from the
``parasitics`` folder of a sign-off run (``HANDOFF_PARASITICS``, by default
``build/signoff/parasitics``) and never extracts the layout itself. It stops
when a corner's SPEF is missing, and when the DEF that the sign-off run read
differs from the layout that it hands over. Sign-off extracts ss, tt and ff,
so no corner needs an extraction of its own. The timing models are written
on the same SPEFs. For another layout, such as an ECO, you set
``HANDOFF_LAYOUT``, ``HANDOFF_PARASITICS`` and ``HANDOFF_DIR`` to that
layout, its sign-off run and a folder of its own.

The views of release 1.0 were first built on the router's own extraction,
which holds more capacitance than sign-off's. On the 1.0 layout (database
SHA-256 beginning 5549b2f4, the layout of the closure sign-off), the total
net capacitance of the two extractions was:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Sign-off's extraction
     - Router's extraction
     - Difference
   * - ss_100C_1v60
     - 447.2 pF
     - 476.9 pF
     - +6.6%
   * - tt_025C_1v80
     - 408.0 pF
     - 426.3 pF
     - +4.5%
   * - ff_n40C_1v95
     - 362.3 pF
     - 376.5 pF
     - +3.9%

Sign-off's figures come from ``signoff run --only parasitics`` on that
layout, and the router's from the previous hand-off rule on the same
database (see the record *Parasitics and power of release 1.0*).

The flow also writes one SPEF of its own, extracted with the platform's
single RC model. It is not handed over, because it has no corners.

The netlist is written from the final database without the 82 antenna
diodes, which the SPEF still names. A timer that reads both warns about each
diode instance and net that it cannot find (OpenSTA prints STA-1648 and
STA-1650). These warnings are harmless, because a diode is on no timing arc.
The hand-off's own timing sessions accept them and fail on any other warning.

Constraints
~~~~~~~~~~~

Each mode has one SDC a corner, and every file stands alone. It sources no
other file, so you can read it wherever you time the block. The sign-off
constraints count some port budgets from the mean arrival of a clock at the
registers. In the functional mode these are the budgets of ``scan_in`` and
``scan_out`` on clk_core, and in shift mode those of the scan ports and the
functional data ports on ``scan_clk``.
``scripts/handoff_sdc.tcl`` reads the constraints of a mode
(``constraints/func.sdc``, or ``constraints/shift.sdc`` with the
``constraints/shift_ports.sdc`` that it sources) on the hand-off netlist and
the SPEF of one corner. It writes the same text with every such budget
counted from the register clock pin nearest that mean, named with
``-reference_pin``. The pin differs by corner, so each corner gets its own
file. The header of a file names the layout database and the SPEF it was
resolved on, and a comment above each group of budgets gives the pin and
the mean arrival.

Before it passes, ``make handoff`` runs ``make handoff-sdc-check``, which
shows the generated files equal to the sign-off constraints. The final
netlist with the hand-off SPEF is timed once with the sign-off constraints
and once with the hand-off SDC, at ss_100C_1v60 and ff_n40C_1v95 in both
modes. The setup and hold slack of every port must agree to 1 ps, and the
timer must hold the same constraints from both files, as ``write_sdc`` prints
them. On the 1.0 layout with sign-off's parasitics it gave:

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Mode
     - Corner
     - Ports
     - Largest difference
   * - func
     - ss_100C_1v60
     - 272
     - 0.000 ps
   * - func
     - ff_n40C_1v95
     - 272
     - 0.000 ps
   * - shift
     - ss_100C_1v60
     - 272
     - 0.000 ps
   * - shift
     - ff_n40C_1v95
     - 272
     - 0.000 ps

``make handoff-sdc-check-fails`` raises the ``scan_in`` setup budget of the
functional file at ss from 2.0 ns to 2.1 ns and passes only if the comparison
then fails on ``scan_in[0]``. Run on the hand-off views of the same layout,
it moved the setup slack of every ``scan_in`` bit by 100 ps, and the
comparison failed on all eight bits.

Because the hand-off SPEF is sign-off's own extraction, each file counts
its budgets from the register pin that sign-off itself chooses. On the 1.0
layout the pins of all six files were those of the constraints as sign-off
read them (``signoff run --only power,ir,slack``, see the record *Parasitics
and power of release 1.0*). The files that were first built on the router's
extraction named another pin at ss and at ff in both modes. Those pins moved the port
slacks by up to these amounts against sign-off's pins, timed on either
extraction:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Router's extraction
     - Sign-off's extraction
   * - func
     - ss_100C_1v60
     - 7.6 ps
     - 5.0 ps
   * - func
     - ff_n40C_1v95
     - 2.4 ps
     - 4.2 ps
   * - shift
     - ss_100C_1v60
     - 31.5 ps
     - 10.9 ps
   * - shift
     - ff_n40C_1v95
     - 17.1 ps
     - 1.2 ps

With views built by ``make handoff`` from a sign-off run, these differences
are gone. You should still time the block with the SDC and the SPEF of the
same corner, because the pins of each SDC were chosen on that SPEF.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that has only its own corner's libraries
loaded, because with several corners loaded every model takes the slow
clock-to-output. The session reads the functional constraints with the
``set_driving_cell`` lines taken out. A timing model adds the delay of an
input's driving cell into every arc from that input, and your own driver is
timed at the chip level against the pin capacitance in the model.

The models leave out the following, which you must cover at the chip level:

- The shift mode. ``scan_clk``, ``scan_en`` and ``test_mode`` carry only
  their pin capacitance. Time scan shift flat, with the netlist and the SPEF
  and shift SDC of each corner.
- The divided clocks. ``cfg_clk_out`` and ``sym_clk_out`` appear as arcs from
  ``clk_core`` through the clock gates, with no period. You must create them
  on the block's output pins as generated clocks of ``clk_core`` with
  ``-edges {1 2 5}`` and ``-edges {1 2 9}``, as the block's own constraints
  do.
- The paths inside the block, between registers and through the SRAMs. They
  were signed off in the block.
- Power. The models have no internal or leakage power.
- On-chip variation on the arcs. The delays carry no derate, while the setup
  and hold checks at the inputs contain the block's 5% derates. Derate the
  block's arcs as you derate your own cells.

The checks of the TDC inputs count from the ``clk_core`` pin, as the block's
constraints write them. ``rst_n`` keeps its 5 ns bound as a setup check
against ``clk_core`` and has no hold check.

Pins
~~~~

``doc/pin_order.csv`` lists every signal pin with its direction, edge,
position along the edge and layer. The position is given in um from the die's
southwest corner, as x on the north and south edges and as y on the west and
east edges. ``make pin-order`` writes the file again from the final layout,
and ``make handoff`` reports when the layout no longer matches it. The script
fails when a pin lies on another side than the floorplan gives it.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Interface
     - Edge
     - Layer
   * - TDC (``tdc_*``)
     - west
     - met3
   * - Decoder (``sym_*``, ``sym_clk_out``, ``rst_sym_n``)
     - east, below the keep-out
     - met3
   * - AXI4-Lite (``s_axi_*``) and ``cfg_clk_out``
     - south
     - met2
   * - Scan and test (``scan_*``, ``test_mode``)
     - south
     - met2
   * - Chip clock and reset (``clk_core``, ``rst_n``)
     - north, within 100 um west of the keep-out
     - met2
   * - Supplies (``VDD``, ``VSS``)
     - met5 straps across the block
     - met5

Clocks
------

The block's registers see ``clk_core`` late by the insertion delay of its
trunk and tree, and the forwarded clocks leave the block late by the trunk,
a clock gate and the port buffer. Balance your clock tree and the
neighbours' capture clocks against these figures. They are the arrival of
the rising edge after the ``clk_core`` pin's edge, at the registers' clock
pins and at the output ports, timed with sign-off's extraction of the final
layout, once with the constraints' 5% late derate and once without it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Arrival (ns)
     - ss, no derate
     - ss, derated
     - ff, no derate
     - ff, derated
   * - ``clk_core`` registers, mean
     - 2.656
     - 2.788
     - 1.043
     - 1.095
   * - ``clk_core`` registers, latest
     - 2.743
     - 2.880
     - 1.079
     - 1.133
   * - clk_cfg registers, latest
     - 2.714
     - 2.850
     - 1.027
     - 1.079
   * - clk_sym registers, latest
     - 2.580
     - 2.709
     - 0.995
     - 1.044
   * - ``cfg_clk_out`` port
     - 1.884
     - 1.979
     - 0.691
     - 0.725
   * - ``sym_clk_out`` port
     - 2.048
     - 2.150
     - 0.763
     - 0.802

The register figures come from ``make check-clocks`` (the own clock check of
the clean sign-off, see the record *Closure sign-off*) and the port figures
from the same layout and parasitics, read at the output of each port's
buffer. The specification limits the insertion delay to 3.0 ns for
``clk_core`` and 3.5 ns for the divided clocks, and the skew between
``clk_core`` and each divided clock at crossing registers to 0.5 ns. The
check passes both readings at ss and ff.

In shift mode every register is clocked by ``scan_clk`` through the root
mux. ``scan_clk`` reaches the registers 4.17 to 4.55 ns after its pin at ss
and 1.55 to 1.76 ns at ff without derates. Shift timing has no insertion
limit, and the tester's budgets count from the registers' mean arrival (see
Scan access).

Resets
------

The block has three active-low resets. ``rst_n`` resets every register of
the three clock domains except the AXI channel state, and the other two each
reset the state of one domain. The chip must keep to these rules:

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Reset
     - Taken by
     - Rule
   * - ``rst_n``
     - clk_core, through a two-stage synchronizer
     - Low for at least 8 clk_core cycles, with clk_core running.
   * - ``s_axi_aresetn``
     - clk_cfg, at the rising edges of ``cfg_clk_out``
     - After power-up, low for at least two ``cfg_clk_out`` rising edges,
       because ``rst_n`` does not reset the AXI channel state.
   * - ``rst_sym_n``
     - clk_sym, at the rising edges of ``sym_clk_out``
     - Low for at least one ``sym_clk_out`` cycle.

``cfg_clk_out`` is held low while the block is in reset, and rises for the
first time at the third clk_core edge after the synchronizer samples
``rst_n`` high. The two edges that ``s_axi_aresetn`` needs therefore come
only after ``rst_n`` is released, so you must hold ``s_axi_aresetn`` low from
power-up until then. ``rst_sym_n`` can stay at 1 through power-up, because
``rst_n`` also resets the clk_sym domain. A power-up sequence is:

1. Hold ``rst_n`` and ``s_axi_aresetn`` at 0, and ``test_mode`` and
   ``scan_en`` at 0, while the supplies and clk_core come up.
2. Release ``rst_n`` after at least 8 clk_core cycles.
3. Release ``s_axi_aresetn`` after at least two ``cfg_clk_out`` rising edges.

After ``rst_n`` is released the block clears every histogram bin, which
takes 512 clk_core cycles, and drops the photons presented meanwhile. The
interface description gives what each reset does (Interface, What each reset
does).

The own reset check of the record *Closure sign-off* starts every
register at X and runs this sequence on the RTL and the synthesized netlist,
with ``rst_n`` low for 16 clk_core cycles, ``s_axi_aresetn`` low for four
``cfg_clk_out`` edges and ``rst_sym_n`` at 1. Every control output was known
after it. The shortest lengths of the table were not run from X.

Power
-----

The block takes ``VDD`` and ``VSS`` on its met5 straps, which are its supply
pins. They run west to east across the block, 1.6 um wide and 27.2 um apart
on each net, from x 10.12 um to 2,319.78 um. The straps that meet the PLL
keep-out end at x 2,028.4 um.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Straps
     - ``VDD``
     - ``VSS``
   * - First strap (y)
     - 38.08 um
     - 24.48 um
   * - Last strap (y)
     - 1,887.68 um
     - 1,901.28 um
   * - Full width, fed at both ends
     - 59
     - 59
   * - Ending at the keep-out, fed from the west
     - 10
     - 11

Sign-off's static IR drop assumes that your ring joins every met5 strap at
both its west and its east end, and the straps that end at the keep-out at
their west end alone. The sign-off configuration feeds each strap 1 um inside
those ends. ``make power-sources`` writes these points from the power grid
and the floorplan, and ``make check-power-sources`` fails when the committed
points differ from the grid or, on the final DEF, lie off a met5 strap of
their net. If your ring reaches fewer strap ends, the drop is larger than the
figure below, and you must analyse it again with your own feed.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Figure
     - Value
     - Run
   * - Power of the standard cells on the workload at tt_025C_1v80
     - 40.1 mW
     - *Parasitics and power of release 1.0*
   * - Power of the six SRAMs by their typical Liberty
     - 25.3 mW
     - *Parasitics and power of release 1.0*
   * - Macro power that the specification adds, 4 mW to each 2 KB SRAM and
       2 mW to each 1 KB SRAM
     - 18.0 mW
     - *Parasitics and power of release 1.0*
   * - Total power, which the drop is computed at
     - 83.4 mW
     - *Parasitics and power of release 1.0*
   * - Current in each rail at 1.80 V
     - 46.4 mA
     - from the total
   * - Static IR drop in each rail, the specification's limit 3%
     - 0.23% (4.09 mV)
     - *Parasitics and power of release 1.0*

The figures come from ``signoff run --only power,ir,slack`` on the 1.0
layout (database SHA-256 beginning 5549b2f4), with ``VDD`` fed at 128 points
and ``VSS`` at 129 points. They equal those of the closure and release
sign-offs (83.4 mW, 0.23%), which report the total alone. Sign-off adds the
specification's macro power (``macro_mw``) to the power that each SRAM's
Liberty gives, so the SRAMs count 43.3 mW in all, and the split of the
total is read from the run's ``power/instances.tsv``. The SRAMs have
typical views only, so the power and the drop are estimates. The drop is
static, and the current density in the straps was not checked.

Metal fill
----------

The block contains no metal fill, so fill is left to the chip. Every routing
layer lies below the kit's lowest density in every window, so your fill must
cover the block's area too. The block's abstract obstructs li1 to met5 over
the whole block, and a fill step that keeps out of obstructions leaves the
block as it is. Note that fill over the block adds coupling to its wires,
which the signed-off parasitics do not contain.

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Layer
     - Block
     - Lowest window
     - Highest window
     - Kit's bounds
   * - li1
     - 14.2%
     - 8.2%
     - 26.4%
     - 35% to 60%
   * - met1
     - 20.8%
     - 16.8%
     - 31.7%
     - 35% to 60%
   * - met2
     - 9.4%
     - 1.7%
     - 20.4%
     - 35% to 60%
   * - met3
     - 6.1%
     - 2.3%
     - 18.5%
     - 35% to 60%
   * - met4
     - 10.2%
     - 5.1%
     - 18.5%
     - 35% to 60%
   * - met5
     - 11.3%
     - 9.2%
     - 11.9%
     - 45% to 76%

The figures come from ``make metal-density`` on the final GDS of the closure
sign-off (commit 534a8ad), which ``make signoff`` runs after its own checks.
Only the drawing datatypes are read (li1 67/20, met1 to met5 68/20 to 72/20,
as the kit's KLayout layer properties give them), onto which the flow copies
the pins. The SRAM macros are cells of the GDS, and their metal is counted
with the block's. The PLL keep-out has no metal and counts as part of the
block's area.

Each window is 700 x 700 um and steps by 70 um from the block's southwest
corner, which gives 475 windows a layer. The windows at the north and east
edges are cut by the outline and are divided by the area they cover. The
window, the step and the bounds are those of the kit's Magic density script
(check_density.py). The kit's KLayout deck names the window rules of met1 to
met4 (m1.pd.1, m1.pd.2a, m1.pd.2b and the same for met2 to met4) but does not
code them, and its KLayout density deck checks only the whole area (rules
li1.pd.1d to m5.pd.1d, at most 60% metal, 76% on met5). Sign-off's DRC runs
without its density option, so density is not part of the sign-off.

Scan access
-----------

Every register of the block is a scan flop on one of eight chains, except the
nine registers of the clock and reset sequencer, which drive the domain
resets and the clock gate enables. Chain *k* runs from ``scan_in[k]`` to
``scan_out[k]``. The SRAMs are not on the chains. Where a chain passes from
clk_core registers to clk_cfg registers, a lockup latch
(sky130_fd_sc_hd__dlxtn_1) holds the data for half a cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Chains
     - Flops
     - Registers
   * - 0 to 4 and 6
     - 741 each
     - clk_core
   * - 5
     - 706
     - clk_sym
   * - 7
     - 736
     - 299 of clk_core, then the lockup latch, then 437 of clk_cfg

That is 5,888 flops, so a full load or unload takes 741 ``scan_clk`` cycles,
29.6 us at 25 MHz. The lengths are those that the stitching step of the
closure sign-off's layout (commit 534a8ad) printed.

Release 1.1 put its two clk_core registers on chain 3 (743) and its clk_cfg
register on chain 7 (737). Release 1.3 puts ``tdc_loss`` and
``tdc_loss_clear_seen`` on chain 3 and ``tdc_loss_clear`` on chain 7, after
the lockup latch: chain 3 holds 745 and chain 7 738 registers, 5,894 in
all, so a full load or unload takes 745 ``scan_clk`` cycles (29.8 us at
25 MHz), as the chain trace at the end of each release's stage prints it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Signal
     - Shift
     - Functional
     - Effect in shift
   * - ``test_mode``
     - 1
     - 0
     - ``scan_clk`` becomes the root clock, every SRAM is deselected and the
       domain reset is held inactive.
   * - ``scan_en``
     - 1
     - 0
     - The chains shift and every clock gate is held open.
   * - ``scan_clk``
     - 25 MHz
     - unused
     - Clocks every register through the root mux.
   * - ``scan_in``, ``scan_out``
     - chain data
     - unused
     - Chain *k* on bit *k*.

The shift constraints give the tester a quarter of the 40 ns period on each
side. ``scan_in`` may change from 1.0 ns to 10.0 ns after a ``scan_clk``
edge, and ``scan_out`` is valid from 10.0 ns before the next edge until
0.5 ns after it. Both count from the mean arrival of ``scan_clk`` at the
registers, not from the pin. ``scan_clk`` arrives there 4.43 ns after the pin
at ss on the mean, through four clkbuf_16 along its route to the root mux
(see Clocks). The functional ports keep the same budgets on
``scan_clk`` in shift mode, since their registers shift too.

The own scan check of the record *Closure sign-off* shifted a
pattern through every chain of the final netlist and saw it come out at the
stitched length, with ``rst_n``, ``s_axi_aresetn`` and ``rst_sym_n`` at 1.
Only the shift is constrained and timed. A capture cycle (``test_mode`` at 1
and ``scan_en`` at 0) is not timed by the block's constraints, and no test
patterns or fault coverage come with the block.

Spare cells
-----------

Release 1.2 adds 666 spare cells in 15 clusters to release 1.1's layout, so
that a later change to the block can be made in the metal layers alone. The
plan, the mix and the steps that connect a spare are in the release 1.2
section of the ECO document. Release 1.2 keeps every pin, net, clock tree
and scan chain of release 1.1, so the rest of this page holds for it too.
``make eco12-signoff`` (part of ``make signoff``) writes its views into
``build/eco12/handoff`` under the same names, and adds
``gaggenau_trk_spares.csv``, the list of spares that a chip-level metal ECO
needs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``instance``
     - the spare's name (``spare_<cluster>_<cell>_<n>``, or
       ``spare_<cluster>_tie`` for the cluster's tie cell)
   * - ``cell``
     - the sky130_fd_sc_hd cell without its library prefix
   * - ``x_um``, ``y_um``, ``orientation``
     - the placed origin in the block's coordinates, as in the DEF
   * - ``cluster``
     - the cluster, as in the ECO document's cluster table
   * - ``tie_net``
     - the net that holds every input of the cluster's spares low

Every input of a spare sits on its cluster's tie net and every output is
open: inverting gates read 1, buffers, delay cells and multiplexers 0,
reset-type registers 0 (held in reset) and set-type registers 1. The spare
registers are on no scan chain and have no clock, so the block's chains and
tree are those of release 1.1. The spares and their tie nets are
don't-touch in the block's database, and your own repair and fill must also
leave them in place, unsized and connected as they are (``set_dont_touch``
on ``spare_*`` cells and nets). To use a spare, move its pins off the tie
net with metal only, as the ECO document describes.

Release 1.3 uses 22 of the spares, in metal alone, for ``STATUS.tdc_loss``
and the ID 0x7472_6B03 (the release 1.3 section of the ECO document lists
each one with its function): ten of cluster ``input`` (``spare_input_nor2_1_3``
and ``_1_4``, ``nand2_1_0`` and ``_1_5``, ``inv_2_0`` and ``_2_2``,
``o21ai_1_1``, ``buf_8_0``, ``sdfrtp_1_0`` and ``_1_1``) and twelve of
cluster ``regs_axi`` (``nor2_1_1``, ``_1_4`` and ``_1_9``, ``nand2_1_0``,
``_1_1`` and ``_1_5``, ``inv_2_0`` and ``_2_9``, ``o21ai_1_0`` and ``_1_1``,
``buf_8_0``, ``sdfrtp_1_0``). Two release 1.1 gates (``eco_rdata_0``,
``eco_address_low``) and one of release 1.0 (``_35108_``) stay in place with
their outputs left open. The three used registers are on the clk_core and clk_cfg
trees and on scan chains 3 and 7, which grow to 745 and 738 registers. Every
cell stands where release 1.2 put it, so the block's LEF, its pins and its
base layers are release 1.2's; the netlist, the timing views and the metal
layers change. ``make eco13-signoff`` (part of ``make signoff``) writes the
views into ``build/eco13/handoff`` under the same names, with a
``gaggenau_trk_spares.csv`` that leaves the 22 used spares out: 629 spares
and the 15 tie cells are left (644 rows), 81 of the 84 spare registers
among them. The used spares stay don't-touch in the block's database, as
the unused ones do.

Freed gates
~~~~~~~~~~~

Three gates of release 1.3 have their outputs left open but still load live
nets, so they add a small capacitance to those nets and can serve a later
metal-only change as spares of a sort. They are not in
``gaggenau_trk_spares.csv``, because their inputs are not on a tie net. Each
input net, with its driver, as release 1.3's final netlist gives them:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Gate
     - Cell
     - Inputs (pin: net, driver)
   * - ``_35108_`` (release 1.0)
     - o21ai_0
     - A1: ``net4266`` (``rebuffer4274``, inv_8, 13 pins on the net); A2:
       ``net3995`` (``rebuffer4003``, buf_2); B1: ``_02475_``
       (``_35107_``, a21oi_1)
   * - ``eco_rdata_0`` (release 1.1)
     - and2b_1
     - A_N: ``eco_id_word_out`` (``eco_id_word``, and3b_1); B:
       ``_02238_`` (``_34870_``, o21ai_0, release 1.0's next state of
       ``u_regs.rdata_q[0]``)
   * - ``eco_address_low`` (release 1.1)
     - nor4_1
     - A to D: ``u_regs.araddr_q[5]``, ``[4]``, ``[2]`` and ``[1]`` (the
       read address registers)

Release 2.0 is laid out afresh and has none of these gates.

Release 2.0, the 100 MHz grade
------------------------------

Release 2.0 is release 1.3 with ``clk_core`` at 100 MHz, synthesized and laid
out afresh for the shorter period and meant for the same slot of the chip's
floorplan. ``make g20-signoff`` (part of ``make signoff``) writes its views
into ``build/g20/handoff`` under the same names as release 1.3's, with
``gaggenau_trk_spares.csv``: the LEF, GDS, netlist, Liberty at ss, tt and
ff (each written alone in its own session), SPEF from sign-off's extraction,
SDC of both modes at each corner, pin order and spare list. Every
constraints file of the grade sets ``CLK_CORE_PERIOD_NS`` to 10.0.

What stays as in release 1.3:

- The outline (2,330 x 1,920 um), the PLL keep-out, every pin's shape and
  place, and the pin order. Sign-off's frozen check compares ports, pins,
  pin order and outline with release 1.3's final DEF, and the own pin order
  check compares the order with ``doc/pin_order.csv``. Your abstract of the
  block does not change.
- Function, registers, ID (0x7472_6B03) and reset behaviour. The cycle
  behaviour at the ports is release 1.3's with a TDC whose timestamps
  advance by one ``clk_core`` period a cycle (see the plan's *Time base*).
- The port budgets, which are the neighbours' data-sheet figures in ns
  (TDC 5.0/1.2 ns, decoder 17.8/-0.5 ns, AXI4-Lite 10.0/1.0 and 8.9/-0.3
  ns), the drivers and loads of *Port drivers and loads*, and the setup
  uncertainties (0.333, 0.667 and 1.333 ns) and 50 ps of hold.
- The power grid, the macro places, 666 spare cells of the same kinds and
  names in 15 clusters (placed beside the logic that each serves in the
  grade's own placement), and the supply pins on met5.

What differs for the chip:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.3
     - Release 2.0
   * - ``clk_core`` and ``v_tdc``
     - 90 MHz (11.111 ns)
     - 100 MHz (10.000 ns), ``v_tdc`` still 0.4 ns ahead at the pins
   * - clk_cfg (``cfg_clk_out``), clk_sym (``sym_clk_out``)
     - 45 and 22.5 MHz
     - 50 and 25 MHz, from the same dividers
   * - ``scan_clk``
     - 25 MHz
     - 25 MHz
   * - TDC time base
     - 1,111 units of 10 ps a cycle, close guard 17,776
     - 1,000 units a cycle, close guard 16,000 (RTL parameter
       ``CYCLE_TICKS``); the TDC must run on the 100 MHz ``v_tdc``
   * - Netlist, placement, clock tree, wiring
     - release 1.0's with metal-only changes
     - the grade's own (34,790 synthesized cells, 42,552 placed)
   * - Scan chains
     - 745 flops at most, 5,894 in all
     - 742, 742, 742, 705, 742, 742, 742 and 736 flops, 5,893 in all;
       chain 7 has the lockup latch. A full load takes 742 ``scan_clk``
       cycles
   * - Power on the workload at tt
     - 82.2 mW
     - 90.1 mW (18.0 mW of it the fixed SRAM figure)
   * - Setup, hold (both modes, ss to ff)
     - +1.210, +0.154 ns
     - +0.923, +0.158 ns

The grade's register arrivals after the ``clk_core`` pin, from the own clock
check on the grade's sign-off run (record *Release 2.0 layout runs (100 MHz
grade)*):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Arrival (ns)
     - ss, no derate
     - ss, derated
     - ff, no derate
     - ff, derated
   * - ``clk_core`` registers, mean
     - 2.392
     - 2.511
     - 0.939
     - 0.986
   * - ``clk_core`` registers, latest
     - 2.487
     - 2.611
     - 0.971
     - 1.020
   * - clk_cfg registers, latest
     - 2.406
     - 2.527
     - 0.886
     - 0.930
   * - clk_sym registers, latest
     - 2.640
     - 2.772
     - 1.016
     - 1.067

The skew between ``clk_core`` and each divided clock at crossing registers
lies between -0.305 and +0.300 ns at ss and -0.096 and +0.095 ns at ff.
``scan_clk`` reaches the registers 4.08 to 4.45 ns after its pin at ss and
1.56 to 1.70 ns at ff without derates.

The forwarded clocks leave the grade at these times after the ``clk_core``
pin's edge, at the output of each port's buffer (the own clock check, which
prints them since release 2.1's work, on the grade's layout with sign-off's
extraction). The AXI4-Lite budgets (10.0/1.0 ns at the inputs, 8.9/-0.3 ns
at the outputs) count from ``cfg_clk_out`` and the decoder's (17.8/-0.5 ns)
from ``sym_clk_out`` at the block's pins, so these arrivals are the skew
that your neighbours' capture clocks must be balanced against.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Arrival (ns)
     - ss, no derate
     - ss, derated
     - ff, no derate
     - ff, derated
   * - ``cfg_clk_out`` port
     - 1.819
     - 1.910
     - 0.669
     - 0.702
   * - ``sym_clk_out`` port
     - 2.020
     - 2.121
     - 0.752
     - 0.790

The tree differs from release 1.3's (a skew bound of 0.3 ns in place of 0.15
ns, see the plan's *Closing the grade*), so a chip tree balanced to release
1.3's arrivals must be balanced again to these.

Release 1.3's freed gates above do not exist in the grade.

Release 2.1, the grade at lower power
-------------------------------------

Release 2.1 is release 2.0 with the SRAM clocks stopped in the cycles
without an access, and it takes release 2.0's slot in the chip's floorplan.
``make g21-signoff`` (part of ``make signoff``) writes its views into
``build/g21/handoff`` under release 2.0's names, with
``gaggenau_trk_spares.csv``.

What stays as in release 2.0: the outline, keep-out, every pin's shape and
place and the pin order (sign-off's frozen check against release 2.0's final
DEF), function, registers, ID (0x7472_6B03) and reset behaviour, the clocks
and their periods, the port budgets, drivers and loads, the power grid, the
macro places and the 666 spare cells of the same kinds and names.

What differs for the chip:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.0
     - Release 2.1
   * - Power at tt on the workload (18.0 mW of fixed SRAM power in both)
     - 90.09 mW
     - 69.29 mW, of it 7.86 mW in the SRAMs' clocks against 28.15 mW
   * - Static IR drop at that power
     - 0.252%
     - 0.225%
   * - SRAM clocks
     - every clk_core edge
     - only edges with an access on either port, through 12 clock gates
       (sky130_fd_sc_hd__sdlclkp_4) beside the macro pins, with ``scan_en``
       as test enable
   * - Netlist, placement, clock tree, wiring
     - the grade's (34,790 synthesized cells, 42,552 placed)
     - release 2.1's own (34,814 synthesized, 42,405 placed)
   * - Setup at ss, hold at ff (both modes)
     - +0.923, +0.158 ns
     - +1.146, +0.154 ns

The clocks' arrivals after the ``clk_core`` pin's edge, from the own clock
check on release 2.1's sign-off run (record *Release 2.1 power*). The macro
clock pins count among clk_core's sinks.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Arrival (ns)
     - ss, no derate
     - ss, derated
     - ff, no derate
     - ff, derated
   * - ``clk_core`` sinks, mean
     - 2.526
     - 2.652
     - 0.995
     - 1.045
   * - ``clk_core`` sinks, latest
     - 2.666
     - 2.800
     - 1.030
     - 1.082
   * - clk_cfg registers, latest
     - 2.637
     - 2.768
     - 0.993
     - 1.043
   * - clk_sym registers, latest
     - 2.896
     - 3.040
     - 1.101
     - 1.156
   * - ``cfg_clk_out`` port
     - 1.883
     - 1.977
     - 0.691
     - 0.725
   * - ``sym_clk_out`` port
     - 2.045
     - 2.147
     - 0.764
     - 0.802

The forwarded clocks leave 23 to 64 ps later than in release 2.0 and the
registers see their clocks 0.19 to 0.27 ns later, so a chip tree balanced to
release 2.0's arrivals must be checked against these. The skew between
``clk_core`` and each divided clock at crossing registers lies between
-0.391 and +0.393 ns at ss.

Release 3.0, four hypotheses
----------------------------

Release 3.0 is the block with four slot-width hypotheses and seven SRAMs at
90 MHz, in an outline of its own, so the chip gives it a slot of its own.
``make h4-signoff`` (part of ``make signoff``) writes its views into
``build/h4/handoff`` under the names of the sections above, with
``gaggenau_trk_spares.csv`` (666 spare cells in 15 clusters). Ports, their
budgets, drivers and loads, the register map (with hypothesis 3's page,
see the interface page, section "Four hypotheses"), the resets and the scan
access are those of releases 1.0 to 1.3, and the ID reads 0x7472_6B04.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,450 x 2,180 um with the PLL keep-out of 300 x 300 um at its
northeast corner (x 2,150 to 2,450 um, y 1,880 to 2,180 um). The core spans
x 10.12 to 2,439.84 um and y 10.88 to 2,167.84 um. The seven SRAMs stand in
two rows (plan, section *Four-hypothesis derivative*). The pins keep the
edges and layers of the table in Pins above, at these places:

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Interface
     - Pins
     - Edge
     - Span (um)
   * - TDC (``tdc_*``)
     - 37
     - west, met3
     - y 634.1 to 999.9
   * - Decoder (``sym_*``, ``sym_clk_out``, ``rst_sym_n``)
     - 102
     - east, met3
     - y 11.2 to 653.1
   * - AXI4-Lite (``s_axi_*``) and ``cfg_clk_out``
     - 112
     - south, met2
     - x 1,249.6 to 1,703.2
   * - Scan and test (``scan_*``, ``test_mode``)
     - 19
     - south, met2
     - x 708.6 to 1,981.0
   * - ``clk_core``, ``rst_n``
     - 2
     - north, met2
     - x 2,119.9 and 2,099.7

``doc/pin_order_h4.csv`` lists every pin with its position, as
``doc/pin_order.csv`` does for the three-hypothesis block; ``make
h4-pin-order`` writes it from the final layout and the own pin order check
holds the layout to it.

Power
~~~~~

The met5 straps are those of the Power section on this outline: 79 VDD
straps from y 38.08 to 2,159.68 um and 79 VSS straps from y 24.48 to
2,146.08 um, 27.2 um apart on each net. 68 VDD and 69 VSS straps cross the
block and are fed 1 um inside both ends (x 11.12 um, and x 2,438.84 um on
VDD or 2,438.95 um on VSS, whose straps run on over the last met4 stripe
to x 2,439.95 um). The 21 straps above y 1,880 um end at the keep-out
(x 2,148.4 um) and are fed from the west alone. ``make h4-power-sources``
writes these points into ``signoff/gaggenau_trk_h4_sources.toml`` and ``make
h4-check-power-sources`` holds them to the grid and the final DEF.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (tt_025C_1v80, the workload)
     - Release 2.1
     - Release 3.0
   * - Total power, with the specification's macro power
     - 69.29 mW
     - 77.05 mW
   * - Macro power that the specification adds (4 mW a 512 x 32, 2 mW
       each other SRAM)
     - 18.0 mW
     - 22.0 mW
   * - SRAM clock pins behind their gates
     - 7.86 mW
     - 8.96 mW
   * - Static IR drop in each rail (limit 3%)
     - 0.225%
     - 0.247% (4.44 mV on VDD)

The release 3.0 figures come from its sign-off runs (records *Release 3.0
layout runs* and *Release 3.0 sign-off*), which gave the same drop with the
feed points before and after the VSS east points moved 0.11 um onto the
straps' ends. SRAM power and the drop rest on typical views and are
estimates.

Clocks
~~~~~~

The arrivals after the ``clk_core`` pin's edge, from the own clock check on
release 3.0's sign-off extraction. The macro clock pins count among
clk_core's sinks. Beside them stand the port budgets that the chip's
neighbours give, which count from the forwarded clocks' ports (AXI4-Lite
from ``cfg_clk_out``, decoder from ``sym_clk_out``) and, for the TDC, from
the ``clk_core`` pin.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Arrival (ns)
     - ss, no derate
     - ss, derated
     - ff, no derate
     - ff, derated
   * - ``clk_core`` sinks, mean
     - 2.624
     - 2.756
     - 1.032
     - 1.083
   * - ``clk_core`` sinks, latest
     - 2.737
     - 2.874
     - 1.079
     - 1.133
   * - clk_cfg registers, latest
     - 2.934
     - 3.081
     - 1.125
     - 1.181
   * - clk_sym registers, latest
     - 2.908
     - 3.054
     - 1.123
     - 1.179
   * - ``cfg_clk_out`` port
     - 1.927
     - 2.023
     - 0.720
     - 0.756
   * - ``sym_clk_out`` port
     - 2.209
     - 2.319
     - 0.840
     - 0.882

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Interface budget (ns)
     - Input delay, max and min
     - Output delay, max and min
   * - TDC, from the ``clk_core`` pin
     - 4.6, 0.8
     -
   * - AXI4-Lite, from ``cfg_clk_out``
     - 10.0, 1.0
     - 8.9, -0.3
   * - Decoder, from ``sym_clk_out``
     -
     - 17.8, -0.5

The divided clocks reach their registers 0.17 to 0.42 ns after clk_core at
ss, because the gates beside the trunk's end stand one buffer stage later
than in release 2.1. The skew between ``clk_core`` and each divided clock at
crossing registers lies between -0.439 and +0.424 ns at ss and -0.148 and
+0.128 ns at ff. In shift mode ``scan_clk`` reaches the registers 4.49 to
4.94 ns after its pin at ss and 1.73 to 1.88 ns at ff without derates.
