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

Release 1.2 spare cells
=======================

Release 1.1 is the base that goes into the chip. Later changes to it should
need new metal masks only, so release 1.2 adds spare cells to release 1.1's
routed layout as a base-layer ECO. Nothing else changes: no function, no
start cell, no clock tree and no scan chain. This section is the plan, set
before the first layout run of the stage; the result is recorded in
``runs/eco_release_1_2.rst``.

How the stage is built
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Role
   * - ``eco/spares.tcl``
     - the spare-cell stage on release 1.1's routed database
   * - ``eco/eco_lib.tcl``
     - the database procedures that the stage shares with later ECOs
       (instances and nets by name, cell creation, legalization with every
       start cell locked, incremental routing of changed nets, chain trace)
   * - ``eco/spares.csv``
     - the clusters: name, target, the logic they serve, and their mix
   * - ``signoff/gaggenau_trk_eco2.toml``
     - the sign-off configuration of release 1.2
   * - ``eco/bench_1_2.patch``, ``eco/tests_1_2.patch``,
       ``eco/design_1_2.json``
     - the completed testbench, its generated cases, and the design as
       sign-off reads it (record *Release 1.2 testbench*)
   * - ``eco/spare_trial.tcl``
     - a metal-only trial of the steps below on a copy of release 1.2's
       database (``make eco12-spare-trial``), which is not part of the
       release

``eco/eco_lib.tcl`` holds the procedures of the release 1.1 script in a form
that a later script can source. The release 1.1 script itself stays as
released, so that release 1.1 still builds from its own files.

The mix
-------

A metal-only change in this block is most likely in control logic: a status
or sticky bit, an enable or a decode term in the register file, a counter, a
reset value, a clear. Each needs a few two-input gates, one or two
complex gates, a multiplexer for a select or a load, a register, and
perhaps a buffer for a long new wire or a delay cell for a hold fix on a new
short path. The datapath units (loop filter, NCO, mappers, engines, packer)
take datapath fixes, which in a metal ECO are limited to a gated term or a
flag, so their clusters are smaller.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Cell (sky130_fd_sc_hd)
     - Control cluster
     - Datapath cluster
     - Area, um2
     - Use in a metal-only change
   * - ``inv_2``
     - 12
     - 6
     - 3.75
     - polarity, counter bits with a multiplexer, a register that comes out
       of reset at 1
   * - ``nand2_1``
     - 10
     - 6
     - 3.75
     - AND-type terms, decode
   * - ``nor2_1``
     - 14
     - 6
     - 3.75
     - zero detect, OR-type terms, decode
   * - ``a21oi_1``
     - 2
     - 2
     - 5.00
     - set/keep terms of sticky bits and enables
   * - ``o21ai_1``
     - 2
     - 2
     - 5.00
     - gated clears, masked terms
   * - ``a22oi_1``
     - 1
     - 1
     - 7.51
     - two-way select without a multiplexer
   * - ``o22ai_1``
     - 1
     - 1
     - 6.26
     - two-way masked terms
   * - ``mux2_1``
     - 4
     - 4
     - 11.26
     - load or select, and counter bits (q or its inverse)
   * - ``buf_2``
     - 2
     - 2
     - 5.00
     - repair of slew on short new wires
   * - ``buf_8``
     - 1
     - 1
     - 15.01
     - repair of long new wires and of fanout
   * - ``dlygate4sd3_1``
     - 2
     - 2
     - 10.01
     - hold padding of a new short path (the cell that release 1.0's hold
       repair used)
   * - ``sdfrtp_1``
     - 8
     - 4
     - 31.28
     - the block's register: scan flip-flop with asynchronous reset; eight
       take an 8-bit counter or eight sticky bits, four a 4-bit counter
   * - ``sdfstp_1``
     - 2
     -
     - 33.78
     - the block's register with asynchronous set, for a bit that comes out
       of reset at 1
   * - ``conb_1``
     - 1
     - 1
     - 3.75
     - the cluster's tie cell
   * - total
     - 62
     - 38
     - 580.56 and 320.31
     -

Any two-input gate of the mix can stand in for another with a pin tied
through metal: ``a21oi`` with its A pins joined or with B1 low is a NOR2 or
a NAND2, ``o21ai`` with its A pins joined or with B1 high is a NAND2 or a
NOR2, and ``a22oi`` and ``o22ai`` with one pin of each pair tied serve
likewise. A four-input AND or OR takes three two-input gates.

A metal change cannot turn an ``sdfrtp`` into an ``sdfstp``. Beyond the two
set-type spares of a control cluster, a bit that must come out of reset at 1
takes an ``sdfrtp`` with an inverter at D and one at Q, so that the register
holds and shifts the inverted value: two inverters a bit. A wide change of
reset values in the register file (a new reset slot width flips up to 26
bits) takes the inverters of ``regs_file``, ``regs_axi`` and ``input``.

A control cluster takes an 8-bit counter with enable, clear and read back
(eight registers, eight multiplexers or XOR terms of a multiplexer and an
inverter, seven carry gates and the clear terms), though with little else to
spare. A datapath cluster takes a flag, a gated term, a hold fix or a 4-bit
counter. An 8-bit counter beside a datapath unit takes two clusters:
``hist0`` and ``hist1``, ``hist1`` and ``hist2``, ``map0`` and ``map1``,
``map0`` and ``map2``, ``loop`` and ``nco``, or ``input`` and
``pilot_west``.

Release 1.1's change from these spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 added 33 cells: three ``sdfrtp_1`` registers and 30 gates
(``nor4``, ``nor3``, ``nand4``, ``nand3``, ``and4``, ``and4b``, ``and3b``,
``and2b``, ``nor2``, ``nor2b``, ``nand2``, ``nand2b``, ``or2``, ``a21o`` and
``a41o``). Each maps to spare gates as below, taken from the four clusters
beside ``u_pilot`` and ``u_regs`` (cluster table further down).

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Release 1.1 cells
     - Spare gates
     - Cluster
     - Count
   * - ``eco_early_zero_*``, ``eco_late_zero_*`` (8 ``nor4_1``),
       ``eco_early_any``, ``eco_late_any`` (2 ``nand4_1``)
     - a tree over the 32 sum bits: 16 NOR2, 8 NAND2, 4 NOR2, 2 NAND2
       (20 NOR-type from 14 ``nor2``, 2 ``a21oi``, 2 ``o21ai`` with B1
       high, ``a22oi``, ``o22ai``; 10 ``nand2``)
     - ``pilot_east``
     - 30
   * - ``eco_sums_zero`` (``nor2_1``)
     - ``nor2``
     - ``pilot_west``
     - 1
   * - ``eco_pilot_len_low``, ``eco_pilot_len_high``, ``eco_pilot_len_set``
       (``nor4_1``, ``nor3_1``, ``nand2_1``)
     - OR of seven bits: 4 ``nor2``, 2 ``nand2``, 2 ``inv``
     - ``regs_file`` (beside ``u_input.act_pilot_len``)
     - 8
   * - ``eco_miss_now`` (``and4_1``)
     - 2 ``nand2``, ``nor2``
     - ``pilot_west``
     - 3
   * - ``eco_miss_keep`` (``nand2b_1``), ``eco_miss_next`` (``a21o_1``)
     - ``inv``, ``nand2``; ``a21oi``, ``inv``
     - ``pilot_west``
     - 4
   * - ``u_pilot.pilot_miss``, ``u_pilot.pilot_miss_clear_seen``
     - 2 ``sdfrtp_1``
     - ``pilot_west``
     - 2
   * - ``eco_miss_clear_next`` (``nor2b_1``)
     - ``nor2``, ``inv``
     - ``regs_axi``
     - 2
   * - ``eco_address_high``, ``_middle``, ``_low`` (3 ``nor4_1``),
       ``eco_address_page`` (``and4b_1``)
     - zero detect of 13 address bits: 8 ``nor2``, 4 NAND-type, ``inv``
     - ``regs_axi``
     - 13
   * - ``eco_memory_answer``, ``eco_count_answer`` (2 ``nand3_1``)
     - each ``nand2``, ``inv``, NAND-type
     - ``regs_axi``
     - 6
   * - ``eco_register_answer`` (``and4_1``)
     - 2 NAND-type, ``nor2``
     - ``regs_axi``
     - 3
   * - ``eco_register_word``, ``eco_id_word`` (2 ``and3b_1``)
     - each NAND-type, ``nor2``
     - ``regs_axi``
     - 4
   * - ``eco_rdata_5`` (``a41o_1``)
     - 2 NAND-type, ``inv``, ``o21ai`` (AND4 or B1)
     - ``regs_axi``
     - 4
   * - ``eco_rdata_1`` (``or2_1``), ``eco_rdata_0`` (``and2b_1``)
     - each ``nor2``, ``inv``
     - ``regs_axi``
     - 4
   * - ``u_regs.pilot_miss_clear``
     - ``sdfrtp_1``
     - ``regs_axi``
     - 1
   * - buffers at the drivers of the long new wires (release 1.1's repair
       added seven)
     - 2 ``buf_2`` or ``buf_8`` at the sums' tree, one each at the OR of
       ``pilot_len``, the flag and the clear request
     - ``pilot_east``, ``regs_file``, ``pilot_west``, ``regs_axi``
     - 5

By cluster: ``pilot_east`` gives 32 of its 62 cells (every NOR2, NAND2,
``a21oi``, ``o21ai``, ``a22oi`` and ``o22ai``, and two buffers),
``pilot_west`` 11, ``regs_file`` 9 and ``regs_axi`` 38 (14 ``nor2``, 10
``nand2`` and four NAND-type gates from ``a21oi``, ``a22oi`` and an
``o21ai``, the other ``o21ai``, 7 ``inv``, a buffer and one register). The
change thus fits the four clusters with 158 of their 248 cells to spare. Its
longest new wire would
run about 810 um, from the sums' tree in ``pilot_east`` to the set
condition in ``pilot_west``; release 1.1's own cells joined the same two
places (about 700 um) and met timing in one clk_core cycle. The registers
would join the clock tree and scan chains as described under Connections.

The count
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Plan
   * - Clusters
     - 4 control and 11 datapath
   * - Spare cells
     - 4 x 62 + 11 x 38 = 666, 1.61% of release 1.1's 41,415 standard
       cells (41,421 cells with the six SRAMs); 84 of them registers
   * - Area
     - 4 x 580.56 + 11 x 320.31 = 5,846 um2 (Liberty areas)
   * - Utilization of the core less the keep-out (4.301 mm2)
     - 45.14% in release 1.1, 45.28% with the spares; the floorplan
       check's final window is 44.5% to 45.5%
   * - Budget
     - at most 2% of the standard cells (828) and 8,000 um2 (45.33%)

The clusters
------------

Each cluster stands in whitespace beside the logic that it serves: the
target below is within 40 um of a register of that logic, where a 40 um
square round the target has at least half its area free in release 1.1.
The cluster's cells are legalized round the target, and every one must lie
within 40 um of it. Every target lies at least 45 um from the PLL keep-out,
a macro's 10 um halo and the soft placement blockages of the macro
channels, and the floorplan check holds every spare out of all three. The
power grid of this block has no placement blockage (its straps are on met4
and met5).

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 12 48

   * - Cluster
     - Mix
     - Target, um
     - Clock
     - Logic served
   * - ``regs_axi``
     - control
     - 1131, 133
     - clk_cfg
     - AXI channel registers and read data of ``u_regs``
   * - ``regs_file``
     - control
     - 1179, 784
     - clk_cfg
     - the register file of ``u_regs`` and the clk_core copies in
       ``u_input``
   * - ``pilot_west``
     - control
     - 846, 774
     - clk_core
     - ``u_pilot`` discriminator stages and close mark
   * - ``pilot_east``
     - control
     - 1733, 711
     - clk_core
     - ``u_pilot`` early and late sums
   * - ``loop``
     - datapath
     - 1472, 797
     - clk_sym
     - ``u_loop``, the loop filter
   * - ``nco``
     - datapath
     - 1333, 924
     - clk_core
     - ``u_nco``
   * - ``packer_west``
     - datapath
     - 1319, 162
     - clk_core
     - ``u_packer`` lanes and bank 0
   * - ``packer_east``
     - datapath
     - 2249, 136
     - clk_core, clk_sym
     - ``u_packer`` bank 1 and symbol output
   * - ``hist0`` to ``hist2``
     - datapath
     - 785, 1059; 1063, 996; 1493, 1047
     - clk_core
     - the histogram engines of hypotheses 0 to 2
   * - ``map0`` to ``map2``
     - datapath
     - 489, 818; 569, 970; 607, 676
     - clk_core
     - the slot mappers of hypotheses 0 to 2
   * - ``input``
     - datapath
     - 1009, 778
     - clk_core
     - ``u_input``

Connections
-----------

- Names: ``spare_<cluster>_<cell>_<n>`` for cells, ``spare_<cluster>_tie``
  for the tie cell, ``spare_<cluster>_lo`` for its net.
- Every input of every spare is on the cluster's ``LO`` net, so each output
  sits at a known level: 1 for the inverting gates, 0 for the buffers,
  delay cells and multiplexers, 0 for the ``sdfrtp`` registers, whose
  ``RESET_B`` is held low (in reset), and 1 for the ``sdfstp`` registers,
  whose ``SET_B`` is held low, with ``CLK``, ``D``, ``SCD`` and ``SCE`` low
  too.
  The ``HI`` pin is left open for a later change.
- Outputs are left open. The registers are on no scan chain and no clock
  tree, so the chains and the tree are those of release 1.1.
- Every spare and every tie net is don't-touch in the database, so that
  repair in a later ECO neither sizes, buffers nor removes them. The chip's
  own repair must hold them too (integration notes).

To use a spare register in a metal-only change:

1. Clear don't-touch on the spares to be used and on their cluster's tie
   net, since the database refuses to change the pins of a don't-touch cell
   or net.
2. Take the nearest register of the same clock domain in the unit that the
   cluster serves, which has a direct scan successor.
3. Move ``CLK`` from the tie net to that register's clock net (a leaf of
   the tree), and ``SCE`` to its scan enable. Move ``RESET_B`` (or
   ``SET_B``) to the reset net of the nearest register that has one, in
   any unit, since every asynchronous reset and set of the block hangs on
   one tree, or to the cluster's ``HI`` where the new register needs no
   reset.
4. Put the spare into the chain between that register and its successor:
   ``SCD`` from the register's ``Q``, and the successor's ``SCD`` from the
   spare's ``Q``. The chain gets one register longer.
5. Connect ``D`` to the new logic, built from the cluster's gates; an
   unused gate input stays on the tie net.
6. Time both modes with the routed wires: the leaf gains one sink (a few
   ps), and a short scan link or a new short path may need a
   ``dlygate4sd3_1`` of the cluster for hold.
7. Set don't-touch again on the tie net and on every spare left unused.

Expected changes
----------------

These bounds are set before the first run of the stage and are the goals of
the release 1.2 configuration.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 676
     - the 666 spares and tie cells, and up to ten antenna diodes, which
       the routing step adds where a tie net breaks the antenna rule (no
       repair runs)
   * - ``cells_removed``
     - 0
     - no start cell is removed (fillers are not counted)
   * - ``cells_resized``
     - 0
     - no start cell is sized
   * - ``cells_moved``
     - 0
     - every start cell is locked while the spares are legalized
   * - ``nets_rerouted``
     - 1,500
     - 15 new tie nets, and the neighbours that the detailed router moves
       round the new pins. Release 1.1's ECO rerouted 33 nets that touch no
       new cell, 0.8 for each of its 40 new cells, which gives about 550
       here. The bound leaves more than twice that, because the clusters
       put about 50 new pins in a 40 um square, far denser than release
       1.1's cells.

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement,
clock tree, netlist and logic, with the spares (``spare_*``) excepted,
because they are new cells by design. It leaves out the base layers, which
the spares change where they stand in place of fillers.

Release 1.3 metal-only change
=============================

Release 1.3 adds the sticky status bit ``tdc_loss`` (STATUS bit 6) and
changes the block ID to 0x7472_6B03 (interface page, sections "Registers"
and "TDC loss"). The change is made in metal alone on release 1.2's routed
layout: every cell of release 1.2, fill included, keeps its master, place and
orientation, and the new logic is wired from release 1.2's spare cells. This
section is the plan; the result is recorded in ``runs/eco_release_1_3.rst``.
The plan was written after the stage's first runs, which found the existing
nets by query, and after a first partial sign-off run of such a layout (which
failed the capacitance limit with the clear request in ``regs_file``). It was
then revised after its review (findings T1 to T6 in the design review) and
after the first full sign-off run, as the record tells.

How the change is built
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Role
   * - ``eco/rtl_1_3.patch``
     - the RTL change on release 1.2's sources (``make eco13-source`` builds
       ``build/eco13/src``)
   * - ``make eco13-synth``
     - the reference synthesis of the patched RTL, built with release 1.0's
       operator choices as release 1.1's was, which equivalence compares the
       layout with; it is not laid out
   * - ``eco/tdc_loss.tcl``
     - the metal-only stage on release 1.2's routed database
       (``make eco13-layout``), with the procedures of ``eco/eco_lib.tcl``
   * - ``signoff/gaggenau_trk_eco3.toml``
     - the sign-off configuration of release 1.3
   * - ``eco/bench_1_3.patch``, ``eco/tests_1_3.patch``,
       ``eco/design_1_3.json``
     - the testbench change, the generated release 1.3 cases, and the design
       as sign-off reads it (record *Release 1.3 testbench*)

The RTL
-------

``trk_input`` gains two clk_core registers, ``tdc_loss`` and
``tdc_loss_clear_seen``, beside the ``TDC_DROPPED`` counter: ``tdc_loss`` is
set when the stage-1 register ``in_drop`` is not 0, which is the edge at which
the counter grows, and is cleared at the first edge of a clear request that
``tdc_loss_clear_seen`` has not yet seen. ``trk_axi_regs`` gains the clk_cfg
register ``tdc_loss_clear``, loaded from bit 6 of a STATUS write exactly as
``pilot_miss_clear`` is from bit 5, returns ``tdc_loss`` in bit 6 of STATUS,
and returns 0x7472_6B03 for ID. The structure is that of ``pilot_miss``
(release 1.1), so the clear has the same timing and the same reset rules.

The gates
---------

The change takes 22 spares: three registers, two buffers and 17 gates, four
of which take over a gate of release 1.1 (below). Each maps onto one named
spare, from the two clusters that stand beside the logic it joins:
``input`` (target 1009, 778 um) beside ``u_input.in_drop`` and the clk_core
copies of ``u_input``, and ``regs_axi`` (target 1131, 133 um) beside the AXI
write data select, the STATUS write strobe and the read data registers of
``u_regs``. The cluster ``regs_file`` is not used: the write data select of
bit 6 stands at (1151, 45) um, about 130 um of wire from its NOR2 in
``regs_axi`` and 740 um from ``regs_file``, and its ``a22oi_1`` could not
drive the longer wire (a first run that used ``regs_file`` failed sign-off's
capacitance limit there).

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Function
     - Spare
     - Inputs (existing nets by name), output net
   * - no drop in bits 0, 1
     - ``spare_input_nor2_1_3``
     - ``u_input.in_drop[0]``, ``[1]``; ``eco13_drop_01_n``
   * - no drop in bits 2, 3
     - ``spare_input_nor2_1_4``
     - ``u_input.in_drop[2]``, ``[3]``; ``eco13_drop_23_n``
   * - any drop (OR of the four bits)
     - ``spare_input_nand2_1_5``
     - the two above; ``eco13_drop_any``
   * - no drop
     - ``spare_input_inv_2_2``
     - ``eco13_drop_any``; ``eco13_drop_none``
   * - clear request, low
     - ``spare_input_inv_2_0``
     - ``eco13_clear_far``; ``eco13_clear_n``
   * - keep, low: !(tdc_loss and (no request or request seen))
     - ``spare_input_o21ai_1_1``
     - A1 ``eco13_clear_n``, A2 ``u_input.tdc_loss_clear_seen``, B1
       ``u_input.tdc_loss``; ``eco13_keep_n``
   * - next state: any drop or keep
     - ``spare_input_nand2_1_0``
     - ``eco13_drop_none``, ``eco13_keep_n``; ``eco13_loss_next``
   * - ``u_input.tdc_loss``
     - ``spare_input_sdfrtp_1_0``
     - D ``eco13_loss_next``; Q net ``u_input.tdc_loss``
   * - ``u_input.tdc_loss_clear_seen``
     - ``spare_input_sdfrtp_1_1``
     - D ``eco13_clear_far``; Q net ``u_input.tdc_loss_clear_seen``
   * - drive of the 800 um wire to the read data
     - ``spare_input_buf_8_0``
     - ``u_input.tdc_loss``; ``eco13_loss_far``
   * - clear request next state: STATUS write and data bit 6
     - ``spare_regs_axi_nor2_1_1``
     - ``net4033`` (the STATUS write strobe, low, which the
       ``overrun_clear`` gates and release 1.1's clear request share),
       ``_05831_`` (the selected write data bit 6, low: the output of the
       ``a22oi`` select ``_38237_``); ``eco13_clear_next``
   * - ``u_regs.tdc_loss_clear``
     - ``spare_regs_axi_sdfrtp_1_0``
     - D ``eco13_clear_next``; Q net ``u_regs.tdc_loss_clear``
   * - drive of the 650 um wire to the clk_core registers
     - ``spare_regs_axi_buf_8_0``
     - ``u_regs.tdc_loss_clear``; ``eco13_clear_far``
   * - register word of a read, low
     - ``spare_regs_axi_nand2_1_0``
     - ``eco_register_word_out``, ``eco_address_page_out`` (release 1.1's
       read select); ``eco13_word_page_n``
   * - STATUS bit 6 set, low
     - ``spare_regs_axi_nand2_1_1``
     - ``u_regs.araddr_q[3]``, ``eco13_loss_far``; ``eco13_status_set_n``
   * - old term's B1 unless STATUS bit 6 is set, low
     - ``spare_regs_axi_o21ai_1_1``
     - A1 ``eco13_word_page_n``, A2 ``eco13_status_set_n``, B1 ``_02475_``;
       ``eco13_keep_6_n``
   * - the same, high
     - ``spare_regs_axi_inv_2_0``
     - ``eco13_keep_6_n``; ``eco13_keep_6``
   * - read data bit 6: the old term or STATUS and tdc_loss
     - ``spare_regs_axi_o21ai_1_0``
     - A1 ``net4266``, A2 ``net3995`` (the old gate's A1 and A2), B1
       ``eco13_keep_6``; ``eco13_next_6`` to ``u_regs.rdata_q[6]/D``
   * - no address bit 5 or 4
     - ``spare_regs_axi_nor2_1_4``
     - ``eco_address_low``'s A and B (``araddr_q[5]``, ``[4]``);
       ``eco13_address_ab_n``
   * - no address bit 2 or 1
     - ``spare_regs_axi_nor2_1_9``
     - ``eco_address_low``'s C and D (``araddr_q[2]``, ``[1]``);
       ``eco13_address_cd_n``
   * - any of the four, and none
     - ``spare_regs_axi_nand2_1_5``, ``spare_regs_axi_inv_2_9``
     - the two above; ``eco13_address_any``, then ``eco13_address_low`` to
       ``eco_address_page/D``
   * - read data bit 0
     - none
     - ``u_regs.rdata_q[0]/D`` moves back onto ``_02238_``, release 1.0's
       next state, which is ``eco_rdata_0``'s B input

The old next state of ``rdata_q[6]`` comes from ``_35108_``, an
``o21ai_0`` at (1143, 216) um whose output ``_02476_`` reads
!((A1 | A2) & B1). An ``o21ai_0`` cannot drive the 75 um to the cluster
within the slew and capacitance limits, so the new gates take its three
inputs instead: ``eco13_next_6`` = !((A1 | A2) & B1 & !set) is the old term
OR the STATUS set term, where set is register word and page and address bit
3 and ``tdc_loss``. ``_35108_`` stays in place with its output left open, and
the net ``_02476_`` is removed.

Release 1.1's ``eco_rdata_0`` clears bit 0 of release 1.0's next state
``_02238_`` for the ID word (0x7472_6B02). Release 1.0's ID had bit 0 set, so
``_02238_`` is already release 1.3's next state of bit 0, and
``rdata_q[0]/D`` moves back onto it, a pin moved by metal alone;
``eco_rdata_0`` stays with its output open. Bit 1 stays set by
``eco_rdata_1``, which gives 0x7472_6B03.

Release 1.1's ``eco_address_low``, a ``nor4_1`` that detects address bits 5,
4, 2 and 1 low for the read select, drives a wire through the ``regs_axi``
cluster. In the stage's first full sign-off run, with the new wires beside it,
its output slew at ss was 1.028 ns against the limit of 1.0 (0.980 ns in
release 1.2). Four spares of the cluster take over its function with an
``inv_2`` output, and the ``nor4_1`` stays with its output open. The read select needs no new decode: release 1.1's
``eco_register_word``, ``eco_address_page`` and address bit 3 give the
STATUS word as they do for ``pilot_miss``. The stage finds each existing net
by query (the registers by name, the STATUS write strobe as the one input
that the ``overrun_clear`` gates share, the write data select as the one
gate besides registers that reads ``wdata_q[6]``) and stops if the database
differs from what this table says, or if a named spare is not as release
1.2 left it (inputs on its tie net, outputs open).

Nets: 22 new (three register outputs and 19 gate and buffer outputs), three
removed (``_02476_``, ``eco_rdata_0_out`` and ``eco_address_low_out``, whose
drivers are left open). Existing nets cut and rejoined: ``rdata_q[6]/D``
moves to the new gate, which takes the old gate's inputs;
``eco_address_page/D`` moves to the new zero detect, which takes the old
one's inputs; ``rdata_q[0]/D`` moves back to ``_02238_``; each scan
successor's ``SCD`` moves to the new register's ``Q``. Existing nets that
gain or lose pins: the four ``in_drop`` bits, ``net4033``, ``_05831_``,
``eco_register_word_out``, ``eco_address_page_out``, ``araddr_q[3]``, the
old bit 6 gate's three input nets, the four address bits 5, 4, 2 and 1,
``_02238_``, two clock leaves, two scan enables, two reset nets and the two
neighbours' ``Q``, and the two tie nets, which lose the used pins. That is
27 existing nets whose pins change, 52 with the new and the removed ones.

Rules of the stage:

- No cell is added, removed, resized or moved, fill included; the stage
  stops if any start cell's master, place or orientation differs at its end,
  or if the count of cells changed.
- Don't-touch is cleared on the used spares and their clusters' tie nets
  only, and set again on all of them at the end, so that no later repair
  sizes a used spare either.
- Only the nets whose pins changed lose their wires, and are routed again
  incrementally. Antenna repair may only bridge layers (``repair_antennas
  -jumper_only``), since diodes are base-layer cells; the stage stops if a
  violation remains.
- The stage lists the pins over a slew or capacitance limit, on its own
  extraction, before and after the change, and stops on any new one.
  Sign-off's extraction is the judge; the stage's list is a screen (it did
  not see the slew of ``eco_address_low``).
- A new endpoint whose hold slack is under 0.1 ns on the routed wires, in
  functional or shift mode, takes a ``dlygate4sd3_1`` of the nearest of the
  ``input``, ``regs_file`` and ``regs_axi`` clusters, wired in front of it,
  and the changed nets are routed again (two rounds at most).

Registers, clock, reset and scan
--------------------------------

Each spare register takes the clock leaf and scan enable of the nearest
register of its unit and clock domain that has a direct scan successor, and
joins the chain between that register and its successor. It takes the reset
net of the nearest register of its unit and domain that has one.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - Register
     - Neighbour
     - Clock leaf, scan enable, reset
     - Chain
   * - ``tdc_loss``, then ``tdc_loss_clear_seen``
     - ``u_input.act_offset[22]`` (9 um), then ``act_offset[78]`` (64 um,
       on leaf 53)
     - ``clknet_leaf_91_clk_distribution`` (clk_core), ``net5590``,
       ``net5867``
     - chain 3, 743 to 745 registers
   * - ``tdc_loss_clear``
     - ``u_regs.read_register`` (3 um), then ``read_memory_pending``
     - ``clknet_leaf_10__00337_`` (clk_cfg), ``net5571``, ``net5949``
       (from ``u_regs.domain_running``)
     - chain 7 (clk_cfg part), 737 to 738 registers

The other six chains keep their lengths (741, 741, 741, 741, 706, 741); a
full scan load grows from 743 to 745 ``scan_clk`` cycles. Each leaf gains
one or two sinks beside registers that it already clocks, within 10 um of
the neighbour. Since only whole nets are routed again, each used leaf is
routed again whole (leaf 91 from 247 to 262 um of wire, leaf 10 from 137 to
133 um in the stage's first run). The expected effect is a few picoseconds
of insertion on those leaves and none elsewhere; the own clock check
measures skew and insertion of each clock at ss and ff (record).

Timing of the new paths
-----------------------

No path is cut: every crossing is timed at its ratio like every other.

- ``in_drop`` to ``tdc_loss`` (clk_core to clk_core): four gates within the
  ``input`` cluster, with the ``in_drop`` nets grown to 185 to 212 um of
  wire; a full clk_core cycle (11.111 ns).
- ``tdc_loss`` to ``rdata_q[6]`` (clk_core to clk_cfg): ``buf_8``, about
  800 um of wire and two gates; the capture is the clk_cfg edge after the
  launch, 11.111 ns later, as for ``pilot_miss``.
- ``tdc_loss_clear`` to ``tdc_loss_clear_seen`` and to ``tdc_loss`` (clk_cfg
  to clk_core): ``buf_8`` and about 800 um of wire, captured at the next
  clk_core edge (11.111 ns). Hold is taken at the same edge; the path
  holds a register's clock-to-output, a buffer and 800 um of wire, so its
  hold margin at ff is expected well above 0.1 ns, unless the clk_cfg leaf
  arrives far earlier than the clk_core leaf (timed by the stage and by
  sign-off).
- STATUS write to ``tdc_loss_clear`` and the read select to ``rdata_q[0]``
  and ``[6]`` (clk_cfg to clk_cfg): one or two gates more than release 1.1's
  paths into the same registers, which had several ns to spare.
- Scan links: the new registers stand 3 to 9 um from their neighbours on the
  same leaf; hold in shift mode rests on the flip-flop's clock-to-output and
  is timed by the stage, which pads it if short.

Expected changes
----------------

These bounds are the goals of release 1.3's configuration. They were set
after the stage's first runs and a first partial sign-off run (see the top
of this section), and the bound on ``nets_rerouted`` was tightened from 300
to 100 after the review (finding T3).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 0
     - a metal-only change adds no cell
   * - ``cells_removed``
     - 0
     - nor removes one (fill included)
   * - ``cells_resized``
     - 0
     - nor sizes one
   * - ``cells_moved``
     - 0
     - nor moves one
   * - ``nets_rerouted``
     - 100
     - 52 nets whose pins change (the clock leaves, reset nets and scan
       enables among them), up to eight more for hold pads, and up to 40
       neighbours that the detailed router moves: release 1.1's ECO moved
       0.8 nets for each new cell and release 1.2's stage 0.5, which for 22
       used spares gives some 11 to 18. The bound was 300 at first; the
       review (finding T3) showed that its reason summed to about 100.

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement and
base layers. It does not keep the netlist or the logic, which the change
rewires by design, nor the clock tree, whose two leaves gain the spare
registers as sinks.
