Trial synthesis and the hypothesis count
========================================

The requirements accept three to five slot-width hypotheses and ask for the
count whose placed design comes nearest 35,000 cells. The first full
synthesis of the complete RTL, flat at ss_100C_1v60 with the SRAMs' run-time
views, gave 39,677 cells at four hypotheses, and the flat placement of that
netlist held 45,708 instances with taps and repair buffers
(``runs/layout.csv``, first row). One hypothesis costs a slot mapper, a
histogram engine and its SRAM wrapper, about 4,530 cells. Three hypotheses
therefore come nearest 35,000, and the top's default is 3.

The counting build keeps the units apart and counts their cells. These
figures are from the RTL at the commit that tightened the bench (after the
integration fixes), at three hypotheses.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Unit
     - Cells
     - Instances
   * - ``trk_slot_mapper``
     - 3,264 to 3,300
     - 3
   * - ``trk_hist_engine`` with its SRAM wrapper
     - 1,247 to 1,256
     - 3
   * - ``trk_loop_filter``
     - 9,386
     - 1
   * - ``trk_packer`` with two SRAM wrappers
     - 3,102
     - 1
   * - ``trk_nco``
     - 2,446
     - 1
   * - ``trk_axi_regs``
     - 2,232
     - 1
   * - ``trk_input``
     - 1,499
     - 1
   * - ``trk_pilot`` with its SRAM wrapper
     - 1,441
     - 1
   * - ``trk_clocks``, gates and top-level glue
     - 612
     - 1
   * - Total
     - 34,305
     -

The plan estimated 3,000 cells for the loop filter. Its four multiplies
(width, inverse, elapsed time and phase step against the 24-bit width
correction) are combinational within one clk_sym period and take 9,386 cells,
the largest single unit. The mappers came in below the plan's 3,600 each.

What was not done: the five-hypothesis build was not synthesized, since its
per-hypothesis cost puts it near 44,000 cells, and its third macro row was
not drawn.

Four hypotheses, release 3.0
----------------------------

The derivative's RTL (release 2.1's with ``eco/rtl_3_0.patch``) was
synthesized at 11.111 ns by ``make h4-synth`` and counted by unit by ``make
h4-counts`` on commit f9e0960. From the synthesis log::

  [FLOW-040] 39520 cells, 6893 of them registers, area 2143220.4; the clock
  of 11.11 ns is met with 0.02 ns to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Unit
     - Cells
     - Instances
   * - ``trk_slot_mapper``
     - 3,691
     - 4
   * - ``trk_hist_engine`` with its SRAM wrapper and gates
     - 1,242 to 1,274
     - 4
   * - ``trk_loop_filter``
     - 9,802
     - 1
   * - ``trk_packer`` with two SRAM wrappers
     - 3,137
     - 1
   * - ``trk_nco``
     - 2,484
     - 1
   * - ``trk_axi_regs``
     - 2,426
     - 1
   * - ``trk_input``
     - 1,885
     - 1
   * - ``trk_pilot`` with its SRAM wrapper
     - 1,652
     - 1
   * - ``trk_clocks`` and top-level glue
     - 224
     - 1
   * - Total, units kept apart
     - 41,393
     -

The flat netlist holds 39,513 standard cells and the seven SRAMs, 13% above
the requirements' estimate of 35,000 cells at four hypotheses and inside
their ceiling of 70,000. The counting build, which keeps the units apart and
builds the mapper once for its four places, counts 1,873 more. One hypothesis
costs a mapper and an engine, 4,933 to 4,965 cells kept apart. eqcheck
proved the flat netlist equal to the derivative's RTL (``make h4-equiv``,
verdict EQUIVALENT, seven SRAMs compared at their pins).
