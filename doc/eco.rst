Release 1.1 ECO
===============

Release 1.1 adds the sticky status bit ``pilot_miss`` (STATUS bit 5) and
changes the block ID to 0x7472_6B02. The change is made as a logic ECO on the
routed layout of release 1.0, so that the frozen RTL, scripts and database of
1.0 stay as they are and ``make`` still rebuilds them.

How the ECO is built
--------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Role
   * - ``eco/rtl.patch``
     - the RTL change, applied to a copy of ``rtl/`` under ``build/eco/src``
   * - ``eco/tests.patch``
     - the new bench cases and the 1.1 expectations of the existing ones
   * - ``eco/design.json``
     - the patched design, as sign-off reads it
   * - ``eco/pilot_miss.tcl``
     - the layout ECO on release 1.0's routed database
   * - ``signoff/gaggenau_trk_eco1.toml``
     - the sign-off configuration of release 1.1, with the same limits and
       settings as 1.0, a ``[frozen]`` table and the goals below

The patched RTL is synthesized on its own (``make eco-synth``), with its
operators built as release 1.0's synthesis built them. That netlist is the
reference that equivalence compares the ECO's layout with. It is not laid
out: the layout is release 1.0's, with the new cells added by the ECO script.
The result of the ECO and what failed on the way are recorded in
``runs/eco_release_1_1.rst``.

The logic change
----------------

The new logic is written cell by cell in the ECO script, and each signal
that it reads is found by query in the released database:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Function
     - Cells
     - Inputs found in the database
   * - early and late sums both zero
     - 11
     - ``u_pilot.early_running`` and ``u_pilot.late_running`` registers
   * - ``pilot_len`` not zero
     - 3
     - ``u_input.act_pilot_len`` registers
   * - set condition
     - 1
     - ``u_pilot.close_mark``, ``u_input.tracking``
   * - ``pilot_miss``, its clear edge detector and keep logic
     - 4
     - the clear request below
   * - clear request (clk_cfg)
     - 2
     - the STATUS write strobe that the ``overrun_clear`` gates share, and
       the write data select of bit 5
   * - register word select
     - 8
     - ``u_regs.araddr_q``, ``read_register``, ``read_error``,
       ``domain_running``, the memory and count answer registers, the AXI
       reset after its input buffer
   * - read data bits 0, 1 and 5
     - 4
     - the D nets of ``u_regs.rdata_q[0]``, ``[1]`` and ``[5]``

``tracking`` stands for ``tracking && !tracking_start`` in the set condition,
because ``tracking_start`` needs ``tracking`` low. The register word select
leaves out the grants that the RTL checks beside a memory or count answer,
because a grant needs an idle port, and an idle port has no answer.

The three registers (``u_pilot.pilot_miss``,
``u_pilot.pilot_miss_clear_seen`` and ``u_regs.pilot_miss_clear``) keep the
names that synthesis gives them, so that equivalence can match them. Each is
a scan flip-flop with an asynchronous reset (``sdfrtp_1``). It takes the
reset net of its unit's registers, and the clock and scan enable of the
nearest register of its unit that has a direct scan successor. It goes into
the chain between that register and its successor, so the two pilot
registers lengthen one clk_core chain by two and the clear request lengthens
the clk_cfg part of chain 7 by one.

Placement and routing
---------------------

Each new cell is put at the middle of the released cells that it connects
to, and then legalized with every released cell locked, so only new cells
move. Filler cells are taken out for that and put back at the end. The
pilot's cells go beside the pilot's stage 10 registers, and the register
file's beside its read data and address registers.

Only the nets whose pins changed lose their wires. They are routed again
incrementally, with antenna repair and detailed routing repeated while
antenna violations remain. Timing is then extracted, and repair may add
buffers on the new and changed nets only, since every released cell is held.
Each repair round is legalized and routed the same way. Last, shift-mode hold
is timed on the routed wires as in release 1.0, the fillers are placed, and
the supplies are connected.

Expected changes
----------------

These bounds were set before the first run of the ECO and are the goals of
the release 1.1 configuration. They are not widened after a run.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 45
     - 30 gates and three registers, and up to 12 buffers from repair on
       the long nets between the pilot and the register file and on the
       new scan links
   * - ``cells_removed``
     - 0
     - no released cell is removed (fillers are not counted)
   * - ``cells_resized``
     - 0
     - released cells are held during repair
   * - ``cells_moved``
     - 0
     - released cells are locked while the new ones are legalized
   * - ``nets_rerouted``
     - 400
     - about 85 released nets gain or lose a pin (32 sum bits, seven
       ``pilot_len`` bits, 14 address bits, the read and answer registers,
       the three read data nets, clocks, resets, scan enables and scan
       links), and up to 45 nets are new. The bound leaves as much again
       twice over for neighbours that the detailed router moves.

The ``[frozen]`` table keeps ports, pins, pin order, outline and placement.
It does not keep logic or netlist, which the ECO changes, nor the clock tree,
which gains three registers as sinks.
