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
