Placement at three hypotheses
=============================

The netlist at three hypotheses (34,305 cells, 5,897 registers, six SRAMs)
was taken through the floorplan, scan replacement, global placement, scan
stitching, resizing and detailed placement on 8 threads. The flow now runs on
the flow constraints, which leave ``test_mode`` and ``scan_en`` free, and the
gates and the early sign-off still read the functional ones. The rows
``three_hypotheses`` in ``runs/layout.csv`` hold the figures, and
``runs/layout_placed.png`` shows the placed design. Slack is setup at the slow
corner and hold at the fast corner, on placement parasitics with ideal clocks.
Cell counts and areas leave out the SRAMs and the taps.

Die size
--------

The plan's first die of 2,510 x 2,050 um was sized for four hypotheses. With
one histogram SRAM and about 5,400 cells fewer, the global placement filled
only 38.9% of it, against a band of 43% to 45%. The floorplan generator now
sizes the die from the netlist. The north row of three 512 x 32 SRAMs sets the
width at 2,330 um, and the height grows in 10 um steps from the least that
holds both rows until the estimate (SRAMs, cells at their scan size, a tenth
for repair, taps) is 45% at most. That gave 2,330 x 1,920 um, an outline ratio
of 1.21. The south row keeps the pilot SRAM in the west and puts the two count
banks together at the east end, next to the decoder pins.

::

  check_floorplan: outline ratio: ok (2330 x 1920 um, 1.214, target 1.0 to 1.25)
  check_floorplan: utilization: ok (44.7% of 4.301 mm2, target 43% to 45%)
  check_floorplan: scan chain balance: ok (706 to 741 flops, 4% from the mean, target 25%)

The check now also fails a utilization below 43%. It was shown to fail on the
placed design with the histogram SRAMs swapped for smaller ones (38.1%).

Power straps at the north row
-----------------------------

Hung one channel below the keep-out, the north row first stood at y 1,130 um.
Its top edge and grid halo then ended 0.06 um above a met5 strap, and the
power grid left 53 places along that strap without a via to the cut met4
stripes (PDN-0110 on VSS). The generator now moves a hanging row down in
10 um steps until its edges clear every strap by 1 um. At y 1,120 um no
warning remains. The central band lost 10 um (443.5 um).

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Global placement
     - Detailed placement
   * - clk_core WNS (ns)
     - +1.080
     - +1.157
   * - clk_cfg and clk_sym WNS (ns)
     - +1.37, +2.40
     - +1.88, +2.44
   * - TNS (ns)
     - 0
     - 0
   * - Hold WNS (ns), ideal clocks
     - -0.242
     - -0.240
   * - WNS under the functional constraints (gate, ns)
     - +1.080
     - +1.157

The worst clk_core paths are carry chains inside single units: the mapper's
final product add (``g_hyp[1].u_map.rows5`` to ``fields[23]``, 31 cells), the
NCO's serial multiplier (``u_nco.step`` to ``accumulator[54]``) and the block
close into the epoch (``u_pilot.close_seq`` to ``u_nco.epoch[55]``). None is
stretched by the macro places or the pins. Global placement buffered 7.9% onto
the cell area (402,901 to 435,565 um2), inside the tenth that the floorplan
allows. Hold is not repaired before the clock tree. The misses are the
``sym_data`` outputs and one ``scan_out`` against ideal clocks.

::

  [INFO GPL-1019] Final overflow: 0.0993
  Scan stitching: 8 chains, 5888 flops, 1 lockup latches
  Scan enable tree: 512 nets, 26 buffers added, at most 24 loads a net

Placed netlist in CI
--------------------

CI's flow now writes the netlist of the global placement, with the scan flops,
chains, lockup latch, trunk and repair buffers, and proves it equal to the RTL
with ``scan_en`` held at 0 and ``scan_out`` taken off both sides. The proof
took about 35 seconds, and the whole CI flow step (netlist to global
placement, gates, picture, floorplan check, proof, early sign-off) about 3
minutes, two of them in the early sign-off. The proof failed, as it must, on a
copy of the netlist in which one nand2 was made a nor2.

What failed or went unchecked
-----------------------------

- The global placement's routing estimate puts its top 1% at 1.12 of the
  target, in the central band. Routing was not started.
- The SRAMs' top edges were not aligned to the routing grid.
- Hold against real clock latency and the TDC input delays belong to the
  clock tree stage (see the clock tree record).
