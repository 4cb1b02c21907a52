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
writes them into ``build/handoff`` in about a minute. It reads the layout as
it stands and never starts the flow, so it stops with the name of any view of
the layout that is missing. Each file that it writes is checked to exist and
to be non-empty.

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
     - The final netlist of the flow, without tap and fill cells and without
       supply pins.
   * - Timing models
     - ``gaggenau_trk_<corner>.lib``
     - One Liberty cell a corner, written by the router from the final
       database with that corner's parasitics.
   * - Parasitics
     - ``gaggenau_trk_<corner>.spef``
     - Extracted from the final layout at each corner with the kit's RC rules.
   * - Constraints
     - ``gaggenau_trk_func.sdc``, ``gaggenau_trk_shift.sdc``
     - The constraints of both modes as the sign-off configuration lists them,
       unchanged.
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

The flow writes one SPEF of its own, extracted with the platform's single RC
model. It is not handed over, because the per-corner files match the
parasitics that the block was signed off with.

The constraints source sign-off's helper (``/opt/signoff/sdc.tcl``), which
sets the port budgets from the mean clock arrival at the registers, so you
must read them where that helper is installed.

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
  their pin capacitance. Time scan shift flat, with the netlist, the SPEF and
  the shift constraints.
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
