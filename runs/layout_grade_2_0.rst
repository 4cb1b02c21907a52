Release 2.0 layout runs (100 MHz grade)
=======================================

The grade is release 1.3's RTL with ``eco/rtl_2_0.patch`` (time base of 1,000
TDC units a cycle), synthesized at 10 ns and laid out with
``flow/grade_100mhz.mk``. Figures are at ss unless said.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Result
   * - probe (release 1.3's layout timed at 10 ns, ``make grade-probe``)
     - none
     - setup +0.099 ns (``close_seq`` to ``u_nco.inv_cur``), +0.119 ns
       (``t_end`` to the mappers), hold +0.154 ns, 297 endpoints under 1 ns
   * - g20 route 1
     - pins left to the pin placer, no RTL patch
     - sign-off's extraction +0.951 ns setup, +0.151 ns hold
   * - dev 1 (first full sign-off run)
     - as route 1
     - frozen failed: 238 pins moved, order changed on 196; pins then fixed
       at release 1.3's shapes (``flow/pins_fixed.tcl``)
   * - run 3
     - pins fixed, RTL patch, repair margin 0.3 ns, tree skew bound 0.15 ns
     - setup +1.036 ns, hold +0.151 ns, 90.54 mW, IR 0.254%, frozen passed;
       own clock check failed (clk_core insertion 3.031 ns derated, limit
       3.0; 390 tree buffers in 6 levels, latency 1,682 to 1,708 ps), own
       floorplan check failed (45.65% with spares, limit 45.5%, after the
       sizing step before detailed routing upsized 2,777 cells)
   * - tree trials on run 3's placement
     - skew bound 0.3 ns; cluster diameter 80, 120, 160 um
     - 0.3 ns: latency 1,331 to 1,505 ps, 383 buffers; diameter 120: 1,384
       to 1,487 ps, 308 buffers; 80 and 160 gave over 600 buffers
   * - v1
     - skew bound 0.3 ns, margin 0.3 ns, area recovery after global routing
       (margin 0.5 ns)
     - 45.34% before spares; flow slack +0.93 ns at global route
   * - v2 (chosen, committed settings)
     - skew bound 0.3 ns, margin 0.2 ns
     - 45.25% before spares, 45.39% with spares on the final layout (own
       floorplan check passes); latency 1,341 to 1,441 ps, skew 100 ps on
       the flow's estimate. The routed DEF came out identical in three runs
       (SHA-256 c92193341a6bf6d3...)

The sign-off run on the chosen layout and the own clock check at sign-off's
extraction had not finished when this record was written; they are not
recorded here.

Sign-off run on the chosen layout (``signoff run
signoff/gaggenau_trk_100mhz.toml``, bench on the grade's cases at 10 ns from
the working tree of 9a4bfdb): 29 groups passed, among them slack, clocks,
power, ir, drc, lvs, bench, mutants, gatesim and goals::

  SIGNOFF FAIL gaggenau_trk_100mhz (not signed off): 29 passed; failed: frozen, record
  ERROR frozen  frozen.start: there is no file build/eco13/layout/6_final.def

frozen could not run, because release 1.3's layout was not built in that
build folder, and record has no row for the grade yet. The own checks were
not run on this layout. The grade is not signed off.
