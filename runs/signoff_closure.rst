Closure sign-off
================

``make signoff`` ran once from an empty build folder on commit 534a8ad,
after the last change to the layout's inputs. It synthesized the RTL, proved
the netlist equal to it, built the layout to GDS, wrote and checked the
hand-off views, ran the whole sign-off with ``-j 8`` and then the own checks.
It took 37.5 minutes (14:14 to 14:52), 28 of them in the DRC deck, and exited
with 0. The committed record and the empty pending list were made consistent
before it: the figures of ``runs/signoff.csv`` were renewed with ``--record``
from the routed layout that this build reproduced (its DEF is identical).

Verdict
-------

::

  PASS  slack        42 of 42 items passed, 223 s
  PASS  clocks       16 of 16 items passed, 374 s
  PASS  ir           2 of 2 items passed, 701 s
  PASS  lvs          12 of 12 items passed, 1046 s
  PASS  drc          3 of 3 items passed, 1671 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gaggenau_trk: 30 passed; not applicable: frozen, rebuilt, levels, faults

The four checks that had nothing to judge have no ``[frozen]`` table, no
committed view to compare, no hardened block and no planted fault. The goal
``die_area_um2`` of the specification's limits read 4,473,600 um2.

Own checks
----------

::

  check_chains: PASS, every chain shifted its pattern through at its stitched length
  reset_x: PASS, 1720 samples with every control output known
  check_clocks: PASS at ss func, ss shift, ff func, ff shift
  check_floorplan: utilization: ok (45.14% of 4.301 mm2, target 44.5% to 45.5% at the final stage)
  pin_order: PASS, 272 signal pins written to build/checks/pin_order.csv
  power_sources: PASS
  metal_density: wrote build/checks/metal_density.txt
  own checks: 7 passed, 0 failed

The five checks of the scan shift, the reset from X, the clock tree, the
floorplan and the pin order passed, with the feed point check and the metal
density measurement beside them. The clock check read:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Latest register (ns)
     - ss, derated
     - ss
     - ff, derated
     - ff
   * - clk_core
     - 2.880
     - 2.743
     - 1.133
     - 1.079
   * - clk_cfg
     - 2.850
     - 2.714
     - 1.079
     - 1.027
   * - clk_sym
     - 2.709
     - 2.580
     - 1.044
     - 0.995
   * - scan_clk (shift)
     - 4.774
     - 4.546
     - 1.845
     - 1.757

The crossing skew was -0.371 to +0.367 ns at ss and -0.198 to +0.197 ns at
ff, the skew within clk_core 0.221 ns at ss, and the largest slew on the
``scan_clk`` route 0.238 ns at ss.

Hand-off
--------

``make handoff`` wrote 16 views and passed, and the hand-off constraints gave
the same slack as the sign-off constraints at every port::

  compare_port_slacks: func_ss_100C_1v60: 272 ports (121 in, 151 out), 271 setup and 270 hold slacks, largest difference 0.000 ps: PASS
  compare_port_slacks: shift_ff_n40C_1v95: 272 ports (121 in, 151 out), 271 setup and 270 hold slacks, largest difference 0.000 ps: PASS
  handoff: PASS, 16 views in build/handoff

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Sign-off from a clean build
     - This run
   * - Setup slack, worst of both modes and three corners
     - +1.157 ns
     - +1.229 ns
   * - Hold slack, the same
     - +0.139 ns
     - +0.154 ns
   * - Latest clk_core register at ss, derated
     - 3.10 ns
     - 2.880 ns
   * - Power on the workload (estimate), IR drop
     - 83.5 mW, 0.23%
     - 83.4 mW, 0.23% (4.09 mV)
   * - Cell area, wire length
     - 451,682 um2, 2,265,510 um
     - 455,553 um2, 2,296,839 um
   * - Synthesized, placed and routed cells
     - 34,299, 39,904, 40,999
     - 34,299, 39,762, 41,381
   * - Routed shift-mode hold buffers
     - 15
     - 6

Worst paths
-----------

The worst setup and hold path of each mode at ss and ff, from sign-off's own
timing reports (``build/signoff/timing/MODE/CORNER/``), shortened to the
launch, the last cells and the slack.

Functional mode, setup at ss::

  Startpoint: u_pilot.close_seq[1]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_nco.inv_cur[26]$_DFF_PP0_
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
    ...
                      0.1426    0.0021    2.7935 ^ u_pilot.close_seq[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
    ...
       1    1.9925    0.0746    0.3359   11.6877 v _58244_/X (sky130_fd_sc_hd__o22a_1)
                      0.0746    0.0001   11.6878 v u_nco.inv_cur[26]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                         11.6878   data arrival time
                                         12.9167   data required time
                                          1.2289   slack (MET)

Limits: the pilot's close flag selects the NCO's next inverse through a buffer
tree of fanout 8 to 22, which takes about 4 ns of the path. Next: a copy of
the select register for each half of ``inv_cur``, an RTL change that would
need this report as its reason.

Functional mode, hold at ss::

  Startpoint: tdc_drop[3] (input port clocked by v_tdc)
  Endpoint: u_input.in_drop[3]$_DFF_PP0_
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
    ...
       1   31.8673    0.1549    0.1102    0.9102 ^ tdc_drop[3] (in)
    ...
       1    2.0256    0.0831    1.0885    3.2153 ^ tdc_hold7307/X (sky130_fd_sc_hd__dlygate4sd3_1)
                      0.0831    0.0001    3.2154 ^ u_input.in_drop[3]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                          3.2154   data arrival time
                                          2.6496   data required time
                                          0.5657   slack (MET)

Limits: the TDC's minimum input delay of 0.8 ns against about 2.7 ns of clock
insertion, made up by the delay cells before the input registers. Next:
nothing; the margin is 0.57 ns.

Functional mode, setup at ff::

  Startpoint: u_packer.g_bank[1].u_ram.u_macro
              (falling edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_packer.capture_count[1]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
    ...
       1    7.4612    0.0053    0.4083    7.2270 ^ u_packer.g_bank[1].u_ram.u_macro/dout1[1] (sky130_sram_1kbyte_1rw1r_32x256_8)
    ...
       1   52.2232    0.1915    0.2271    7.8626 ^ rebuffer7688/X (sky130_fd_sc_hd__buf_2)
                      0.1916    0.0043    7.8669 ^ u_packer.capture_count[1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          7.8669   data arrival time
                                         11.7585   data required time
                                          3.8916   slack (MET)

Limits: the count SRAM's read, which gives data after the falling edge
(typical view only). Next: nothing; the margin is 3.9 ns.

Functional mode, hold at ff::

  Startpoint: g_hyp[0].u_map.map_symbol[7]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk_core)
  Endpoint: u_pilot.symbols_classified[7]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Group: clk_core
    ...
                      0.0729    0.0029    0.9824 ^ g_hyp[0].u_map.map_symbol[7]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    ...
       3    7.9471    0.0633    0.2110    1.1933 ^ g_hyp[0].u_map.map_symbol[7]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      0.0633    0.0002    1.1936 ^ u_pilot.symbols_classified[7]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          1.1936   data arrival time
                                          1.0393   data required time
                                          0.1543   slack (MET)

Limits: a direct register-to-register wire between the mapper and the pilot
discriminator, with the repair's 0.15 ns margin. Next: nothing; it is the
repair margin itself.

Shift mode, setup at ss::

  Startpoint: u_loop.late_held[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
  Endpoint: u_loop.loop_epoch[55]$_DFF_P_
            (rising edge-triggered flip-flop clocked by scan_clk)
  Path Group: scan_clk
    ...
                      0.1413    0.0019    4.3926 ^ u_loop.late_held[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
    ...
       1    2.1816    0.0932    0.2848   40.3895 v _47927_/X (sky130_fd_sc_hd__xor2_1)
                      0.0932    0.0001   40.3896 v u_loop.loop_epoch[55]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                         40.3896   data arrival time
                                         42.7139   data required time
                                          2.3243   slack (MET)

Limits: the loop filter's arithmetic, sized for the 44.4 ns clk_sym period,
timed at its functional inputs against the 40 ns shift period. Next: nothing;
the shift path proper goes through the scan input and has far more slack.

Shift mode, hold at ss::

  Startpoint: u_clocks.u_reset_sync.stage1$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
  Endpoint: u_clocks.u_reset_sync.stage2$_DFF_P_
            (rising edge-triggered flip-flop clocked by scan_clk)
  Path Group: scan_clk
    ...
                      0.1602    0.0029    4.2057 ^ u_clocks.u_reset_sync.stage1$_DFF_P_/CLK (sky130_fd_sc_hd__dfxtp_2)
    ...
       1    2.0370    0.0429    0.1410    4.9747 v hold9995/X (sky130_fd_sc_hd__clkbuf_1)
                      0.0429    0.0000    4.9748 v u_clocks.u_reset_sync.stage2$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)
                                          4.9748   data arrival time
                                          4.3247   data required time
                                          0.6500   slack (MET)

Limits: the reset synchronizer's two stages, padded by one hold buffer. Next:
nothing.

Shift mode, setup at ff::

  Startpoint: rst_n (input port)
  Endpoint: u_clocks.u_reset_sync.stage1$_DFF_P_
            (rising edge-triggered flip-flop clocked by scan_clk)
  Path Group: path delay
    ...
       1   13.0225    0.0353    0.0242    0.0242 ^ rst_n (in)
    ...
       1    2.2009    0.0211    0.0975    0.8753 ^ antbuf10489/X (sky130_fd_sc_hd__buf_4)
                      0.0211    0.0001    0.8754 ^ u_clocks.u_reset_sync.stage1$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_2)
                                          0.8754   data arrival time
                                          4.9709   data required time
                                          4.0955   slack (MET)

Limits: the 5 ns bound on ``rst_n`` to its synchronizer. Next: nothing; the
margin is 4.1 ns.

Shift mode, hold at ff::

  Startpoint: g_hyp[0].u_map.map_symbol[7]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
  Endpoint: u_pilot.symbols_classified[7]$_DFF_P_
            (rising edge-triggered flip-flop clocked by scan_clk)
  Path Group: scan_clk
    ...
                      0.0729    0.0029    1.6262 ^ g_hyp[0].u_map.map_symbol[7]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    ...
       3    7.9471    0.0633    0.2110    1.8372 ^ g_hyp[0].u_map.map_symbol[7]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                      0.0633    0.0002    1.8374 ^ u_pilot.symbols_classified[7]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          1.8374   data arrival time
                                          1.6831   data required time
                                          0.1543   slack (MET)

Limits: the same mapper to pilot wire as in the functional mode. Next:
nothing.

What failed or went unchecked
-----------------------------

- The run was made in an empty build folder of the working copy, not in a
  new clone. Its inputs were the committed files of 534a8ad.
- The figures of ``runs/signoff.csv`` were renewed by a separate run with
  ``--record`` (size, placement, routing, timing and power) on the same
  layout built in another folder, before this run compared its figures with
  them.
- Cell counts leave out taps, fillers and decaps, and count the 71 antenna
  diodes and the six SRAMs with the routed cells.
- The metal density is measured and reported, not judged (see the
  integration notes).
