Parasitics and power of release 1.0
===================================

The hand-off views of release 1.0 were built on the router's own extraction,
which gave 6.6% more capacitance at ss than the extraction that sign-off
timed the block with, and their port budgets counted from register pins
chosen on that extraction. The hand-off rule now copies sign-off's SPEFs and
builds the timing models and SDCs on them. These runs measure what that
changes, and split sign-off's power into its parts. All of them read the 1.0
layout in ``build/layout``: database SHA-256 beginning 5549b2f4, the database
of the closure and release sign-offs.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Run
     - Result
     - Time
   * - ``signoff run --only parasitics -j 4``
     - PASS, 3 of 3 items
     - 192 s
   * - ``make handoff`` on those parasitics
     - ``handoff: PASS, 16 views``
     - about 4 minutes
   * - ``signoff run --only power,ir,slack -j 4``
     - PASS, 47 of 47 items
     - 222 s, IR 436 s
   * - The previous hand-off rule on the same database (router's extraction
       and the SDCs of ss and ff)
     - built
     - about 3 minutes

The hand-off SDC check passed on the new views::

  compare_port_slacks: shift_ss_100C_1v60: 272 ports (121 in, 151 out), 271 setup and 270 hold slacks, largest difference 0.000 ps: PASS
  handoff-sdc-check: PASS, the timer holds the same constraints from both sets in 4 runs
  handoff: PASS, 16 views in build/handoff

``make handoff-sdc-check-fails`` on the same views moved the setup slack of
all eight ``scan_in`` bits by 100 ps and failed, as it must. ``make
handoff`` also stopped, as it must, with a parasitics folder that does not
exist and with one whose ``layout/final.def`` is a cut copy of the DEF.

Parasitics
----------

Total net capacitance over the 45,866 nets of each SPEF:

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

Sign-off extracts all three corners, tt included, so every hand-off SPEF is
now sign-off's. The ss figures equal those recorded for the closure
sign-off.

Register pins of the port budgets
---------------------------------

The hand-off SDCs resolved on sign-off's SPEFs name, in all six files, the
register pin that the constraints as sign-off read them (``effective.sdc`` of
the slack run) name. The previous rule chose other pins:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Run
     - Sign-off's pin, now also the hand-off's
     - Pin on the router's extraction
   * - func ss
     - ``u_pilot.symbols_looked_up[32]``
     - ``u_pilot.subslot_looked_up[1]``
   * - func ff
     - ``g_hyp[2].u_map.rows4[1][43]``
     - ``u_nco.commit_count[2]``
   * - shift ss
     - ``u_pilot.sum_early[9]``
     - ``g_hyp[1].u_map.rows4[4][37]``
   * - shift ff
     - ``u_regs.inv_offset[10]``
     - ``g_hyp[0].u_map.rows4[2][49]``

The largest port slack difference between the two sets of pins, timed by
``scripts/compare_port_slacks.tcl`` on the hand-off netlist with each SPEF:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - On the router's SPEF
     - On sign-off's SPEF
   * - func ss
     - 7.645 ps
     - 4.976 ps (``scan_in[0]``)
   * - func ff
     - 2.445 ps
     - 4.216 ps (``scan_in[0]``)
   * - shift ss
     - 31.504 ps
     - 10.930 ps (``rst_sym_n``)
   * - shift ff
     - 17.094 ps
     - 1.215 ps (``rst_sym_n``)

The first column repeats the figures recorded before (7.6, 2.4, 31.5 and
17.1 ps), which confirms the setup. The new views remove both columns.

Power
-----

Sign-off's power check (``power_mw`` 83.45) with the instances of
``power/instances.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power
   * - Standard cells
     - 40.1 mW
   * - Six SRAMs by their typical Liberty (5.0 mW each of the three 2 KB,
       3.5, 3.5 and 3.4 mW the three 1 KB)
     - 25.3 mW
   * - The specification's ``macro_mw``, added to each instance (3 x 4 mW
       and 3 x 2 mW)
     - 18.0 mW
   * - ``macro_power_mw``, the SRAMs in all
     - 43.3 mW
   * - ``power_mw``, the total
     - 83.4 mW
   * - ``ir_drop_pct``, ``ir_drop_mv``
     - 0.23%, 4.09 mV

The setup and hold slacks of the same run are +1.229 ns and +0.154 ns, as in
the release sign-off.

What was not checked
--------------------

- Only the groups named above were run, so none of these runs is a sign-off.
- The views were compared at ss and ff. The tt SDCs were checked against
  ``effective.sdc`` only.
