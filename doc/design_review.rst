Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each fault below was shown with its case,
and the plan was changed where a fix is listed. Bench runs are named by their
``+test`` argument. No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - B1
     - serious
     - An asynchronous ``rst_n`` stopped the divider at any point, so a
       forwarded clock could end in a short pulse. It also cleared the AXI
       channel state while the fabric, on ``s_axi_aresetn``, still waited for
       RVALID or BVALID.
     - The divider is reset synchronously and the divided clocks stop low.
       The channel state is reset by ``s_axi_aresetn`` only, and a
       transaction that spans ``rst_n`` completes after release with SLVERR.
     - ``reset_core``: a read between AR and R and a write between W and B
       across ``rst_n``; the bench's clock checker sees no short pulse.
   * - B2
     - serious
     - ``rst_sym_n`` alone at full rate: up to 16 accepted photons reached an
       output stage in reset and were lost.
     - Acceptance stops at once, and the clk_sym domain enters reset only
       when every accepted photon has been output.
     - ``reset_sym``: accepted equals output plus pilot, lost photons 0.
   * - B3
     - serious
     - The histogram SRAMs have no reset. From all ones the first hit wrapped
       to 0, and a block cut by ``rst_n`` left its counts in the bins.
     - Every bin is cleared after each ``rst_n`` release before acceptance
       starts, and photons in that window are dropped.
     - ``reset_core`` (first block after the clear against the model);
       gate-level runs from random and all-ones starts.
   * - B4
     - serious
     - Asynchronous ``s_axi_aresetn`` and ``rst_sym_n`` cleared registers
       that clk_core captures (a pilot write request, a loop result) inside
       their setup window.
     - Both single-domain resets are synchronous in their own domain. Only
       ``rst_n`` reaches registers asynchronously, and only after the clocks
       have stopped.
     - ``reset_axi`` (during a pilot write), ``reset_sym`` (in the NCO load
       cycle); sign-off crossings.
   * - B5
     - serious if five hypotheses are built
     - At five hypotheses a fifth 683 um macro fits neither row within 45%
       utilization and a 1.25 outline.
     - Five hypotheses need a third macro row or a wider outline, reviewed
       before use. The floorplan script takes the macro list from the
       netlist.
     - Floorplan through global placement at the chosen count, and the
       project's floorplan check.
   * - C1
     - serious
     - Insertion delay: trunk 1.0 + tree 1.6 + leaves 0.4 ns reached 3.0 ns
       before the scan mux, and a divider register with its own tree put the
       divided clocks near 4.4 ns and 1.0 ns behind clk_core at crossings
       (limits 3.5 and 0.5 ns).
     - Divided clocks come from integrated clock gates on local clk_core
       branches with a registered enable, the scan mux is counted at the pin,
       and the tree and leaves are held to 1.6 ns.
     - The project's skew and insertion script at ss and ff after the tree
       and on the routed database; sign-off clock latency and skew.
   * - C2
     - serious
     - TDC hold: data 0.8 ns after the clk_core pin edge against about 3.0 ns
       of insertion at the input registers left about -2.2 ns of hold slack
       at ss.
     - The pin reference is kept as the requirements state it, and about
       2.3 ns of minimum delay is placed beside the input registers. Setup
       keeps about 6 ns.
     - Sign-off hold and port budgets of ``tdc_*`` at ss and ff.
   * - A1
     - minor
     - Bank swap: an update read from bank A at edge *k* writes at *k* + 2
       through port 0, which AXI reads of the now readable bank A also use.
     - Each update carries its bank, and AXI reads of the slot counts wait
       the two cycles in which the last updates to the old bank are written.
     - ``bank_swap``: a data photon on slot *k* in the last cycle before a
       close, back-to-back reads across the swap.
   * - A2
     - minor
     - With one valid vector for both banks, a slot hit in interval 1 and
       not in interval 3 read its stale count after the third swap.
     - One valid vector per bank, cleared when the bank starts
       accumulating.
     - ``bank_swap``.
   * - A3
     - minor
     - A clk_cfg gain register launched at clk_core edge 3 is captured by
       clk_sym at edge 5, so the loop filter's multiplies had 22.2 ns, not
       44.4.
     - Gains and the Doppler rate are copied into clk_sym shadow registers
       at a commit, and the discriminator sums are captured in clk_sym before
       any arithmetic.
     - Timing at ss; ``workload`` loop latency within 24 cycles.
   * - A4
     - minor
     - An AXI pilot-sequence write to entry *i* while a photon looks up entry
       *i* is a same-address read and write, undefined in the SRAM.
     - Pilot-sequence writes are refused with SLVERR unless tracking is off
       and no photon is in flight.
     - ``pilot_write``; the SRAM model's collision output stays X and is
       never used.
   * - C3
     - minor
     - The die was sized before scan, tree and repair cells, so 45.2% at the
       floorplan became about 47% placed.
     - The first die is 2,510 x 2,050 um, and the outline is sized again at
       RTL freeze from the placed design with those cells.
     - The project's utilization check on the placed and routed design.
   * - C4
     - minor
     - Macro gaps computed from rounded widths fell under 70 um, hist 2's far
       edge was 53.5 um under the keep-out, and the pilot macro's top
       overlapped the band.
     - Positions from the LEF widths plus 70 um, the north row at y 1,260
       (far edge 73.5 um under the keep-out), read addresses routed to the
       east edges.
     - The project's floorplan check of every gap and far-edge channel.
   * - C5
     - minor
     - The estimate gave 5,200 cells per hypothesis where the requirements
       imply about 3,500.
     - The hypothesis count is set from trial synthesis cell counts by
       module.
     - Synthesis cell counts by module, recorded in runs/.

Second review
-------------

A second pass over the plan raised five cases. Each is kept here with the
outcome for the plan as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - D1
     - serious
     - With 1 ns slots a symbol lasts 23 clk_core cycles. If the last pilot
       photon falls early in the last pilot symbol and the next photon comes
       after the block, a block that closes on a later photon or on a time
       count applies its correction about 41 cycles after that last photon,
       against a limit of 24. A run with a photon in every cycle does not
       show it.
     - The loop filter computes a provisional correction from the running
       sums at every clk_sym edge, and the NCO maps every photon at or past
       the block's end time with it. The close only commits the result, so
       the loop latency no longer depends on when the block closes.
     - ``sparse_latency`` and ``workload``.
   * - D2
     - serious
     - The mapper computes ``(t - epoch) * inverse`` and the epoch was
       re-based once a frame, so a width correction of 1 ppm at 524,288
       slots after the epoch moved every later photon by 0.52 slot at once.
     - Every correction also steps the epoch by ``-Δ·ε`` so that the block
       end keeps its position when the width changes.
     - ``width_step``.
   * - D3
     - serious
     - An asynchronous ``rst_n`` reached the AXI channel logic and the
       divider's enables while clk_cfg could still pulse, so a pending
       response could be lost or repeated and a gate enable could go
       metastable.
     - ``rst_n`` is synchronized to clk_core, the divided clocks stop low,
       and the domain reset follows one cycle later. Release stays
       synchronous.
     - ``reset_core``; the bench's clock checker.
   * - D4
     - serious
     - ``s_axi_aresetn`` cleared ``track_hyp`` and the offsets while about
       seven accepted photons were still in flight, so they were classified
       and tagged under another hypothesis.
     - The photon path uses clk_core copies of its configuration, updated
       only while tracking is off and no photon is in flight. Pilot-sequence
       writes obey the same condition.
     - ``reset_axi`` with ``track_hyp`` not 0 and non-zero offsets.
   * - D5
     - serious
     - Correcting the width and its inverse to first order shrinks their
       product by ε\ :sup:`2` every time. Over an hour of ±1 ppm corrections
       the re-base misplaces the phase by about 38 slots, outside the
       histogram window.
     - After every commit one Newton step refines the inverse from the width
       in the background, and the refined value enters with the next
       correction.
     - The model's long-pass test of the width and inverse product.

Review of the revised plan
--------------------------

The fixes for D1 to D5 changed the architecture, so the revised plan was
reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - E1
     - serious
     - ``track_en`` written 0, ``EPOCH_INIT`` changed and ``track_en``
       written 1 within 8 cycles, with photons still in flight: the copies
       never updated, the NCO loaded the old epoch, and old pilot photons
       added into the new block's sums while the clear was writing.
     - Tracking starts only at an edge at which no photon is in flight and
       none was at the edge before, so the copies hold the new values.
     - ``reset_axi`` (tracking off and on again under traffic).
   * - E2
     - serious
     - The time count started from 0 after reset while the TDC's time was
       near 0x9000_0000, so blocks 0 to 2 closed on time before the first
       photon was accepted.
     - ``now`` takes the timestamp of every presented photon, and the time
       count closes a block only after it has taken one since tracking
       started.
     - ``smoke`` (timestamps far from 0 at start).
   * - E3
     - serious
     - With ``track_hyp`` = 1 and an offset of +1e-4, ``T_end``, the epoch
       step and the re-base followed the NCO's width, not the tracked
       hypothesis's, and each re-base moved the tracked grid by about 105
       slots.
     - The offsets act relative to the tracked hypothesis, which is mapped
       with the NCO's own inverse.
     - ``reset_axi`` (``track_hyp`` not 0 with offsets).
   * - E4
     - serious
     - The Newton step kept only 24 fractional bits of ``W * I``. At the
       reset values it moved the inverse by 6e-8, which maps the end of a
       frame 0.07 slot late.
     - The product keeps 40 fractional bits (``>> 32`` and ``2^41``).
     - The model's long-pass test.
   * - E5
     - serious
     - A slot hit at *c* - 2, *c* - 1 and *c*, with the swap at *c*: the read
       at *c* forwarded the old bank's count into the new bank, which got 43
       instead of 1.
     - Forwarding and read suppression compare bank and slot together.
     - ``bank_swap``.
   * - E6
     - serious
     - An AXI read and write of one pilot entry taken at the same clk_cfg
       edge reached the SRAM's two ports at the same clk_core edge.
     - Memory accesses are made one at a time, the write first.
     - ``pilot_write``.
   * - E7
     - serious
     - ``s_axi_aresetn`` while a pilot read was in clk_core: the old
       completion was returned as the next read's data.
     - After an AXI reset the slave takes no new address until the access
       in progress has completed, and discards its result.
     - ``reset_axi`` (during a pilot-sequence access).
   * - E8
     - serious
     - A ``rst_sym_n`` pulse of one clk_sym cycle under full traffic was gone
       before the path was empty, so photons were dropped and the domain
       never reset.
     - The request is held until the domain has entered reset.
     - ``reset_sym`` (short pulse).
   * - E9
     - serious
     - In shift mode a 0 shifted through the reset registers cleared every
       register of the three domains mid-shift.
     - The domain reset is held inactive while ``test_mode`` is 1, and its
       registers stay out of the chains.
     - The project's scan shift simulation.
   * - E10
     - minor
     - ``WIDTH_INIT`` of 2 ns with the reset ``INV_INIT`` made the first
       Newton step give an inverse near 0.
     - Six Newton steps at tracking start converge from any ``INV_INIT``
       within 50%.
     - The model's arithmetic tests.
   * - E11
     - minor
     - The re-base did not say which width it used.
     - The width just committed.
     - ``workload`` (crosses a frame).
   * - E12
     - minor
     - After a clk_sym reset, photons past the next block's end were mapped
       with a provisional correction that the reset had discarded.
     - A provisional-valid flag, cleared at each commit and during the
       reset.
     - ``reset_sym``.
   * - E13
     - minor
     - A synchronized ``rst_n`` pulse of one cycle gave a divided pulse on
       two neighbouring edges.
     - None in the design. ``rst_n`` must be held low for 8 clk_core cycles,
       as the interface states.
     - Not tested: outside the interface's rules.
   * - E14
     - minor
     - The reset cycle counts in the interface were off by one or two edges.
     - Exact edges given from the synchronizer's first sample.
     - The bench's clock checker in every run.
   * - E15
     - minor
     - At 0.25 ns slots a block lasts 16.4 us, and reading the 256 slot counts
       takes at least 17.1 us.
     - None. The interface states it, and ``BANK`` shows a swap during a
       readout.
     - Not tested.
   * - E16
     - minor
     - The plan did not say which registers each reset clears, so after an
       AXI reset ``ACCEPTED`` could differ from ``PILOT_COUNT`` plus
       ``DATA_COUNT``.
     - The counters are reset by ``rst_n`` alone.
     - ``reset_axi`` (conservation check at the end).
   * - E17
     - minor
     - ``rst_n`` does not reset the AXI channel state, so after power-up a
       random ``bvalid`` or ``rvalid`` could appear.
     - ``s_axi_aresetn`` must be 0 for two ``cfg_clk_out`` edges after
       power-up. A write split by ``rst_n`` has no effect.
     - Every bench run starts that way; gate-level runs from random states.
   * - E18
     - serious
     - Each divided clock passes a clock gate (sdlclkp_4, about 0.4 ns at
       ss) and a driver that clk_core's registers do not pass. With the gates
       beside the trunk's end and trees as deep as clk_core's, the divided
       clocks trail clk_core by about the gate delay, most of the 0.5 ns
       crossing skew limit at ss. Once the trunk was shortened, the crossing
       skew to clk_sym reached 0.56 ns on placement parasitics.
     - The gates are fed from the trunk's last net, one stage ahead of the
       distribution point, so the gate takes the place of the trunk's last
       inverter. Gates whose loads lie over 500 um from that point stand
       among their loads with a driver of their own, so their trees are
       small.
     - The project's clock check on the routed layout with sign-off's
       extraction: crossing skew -0.371 to +0.367 ns at ss and -0.198 to
       +0.197 ns at ff (record of the clock insertion runs, and the clean
       sign-off).

Cases raised in verification
----------------------------

Two more cases were found while the bench was extended after the RTL
freeze. They are kept in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - F1
     - minor
     - Two close marks that reach the packer within two cycles swap the banks
       back while the last updates of the first swap are still in flight, so
       a slot count is lost. The plan relied on closes being hundreds of
       cycles apart without saying what keeps them so.
     - None in the design. The plan states the rule: a block opens again only
       118 cycles after the commit of the previous close, so close marks are
       more than 118 cycles apart. A check bound to the packer fails on two
       close marks within two cycles.
     - ``make bench-close`` runs every bench case with the check (the closest
       marks are 927 cycles apart, in ``drain_overrun``). ``make
       bench-close-fails`` puts two closes two cycles apart into ``workload``
       and the check fires.
   * - F2
     - minor
     - The interface said only that an access waiting behind another one
       answers later. A read taken with a pilot-sequence write therefore had
       no bound, and the bench, whose master made one access at a time, never
       made such a read.
     - The interface gives the bound: such a read answers at the fifth
       clk_cfg edge after its handshake at the latest. The model arbitrates
       the memory ports as the RTL does, and the bench can start a read
       together with a write.
     - ``pilot_write``: a pilot-sequence read and a slot-count read taken at
       the edge of a pilot-sequence write answer 5 and 4 edges after the
       handshake.

Release 1.2 spare-cell plan
---------------------------

The plan in *Release 1.2 spare cells* was reviewed before the stage's first
layout run, by working five metal-only changes through it: a new sticky
status bit, a changed reset value, an 8-bit counter with enable, clear and
read back, a hold fix on a new short path, and a fix in clk_cfg logic beside
the register file. Placement, clock, reset and scan facts were read from
release 1.1's routed layout, areas and pin data from the sky130_fd_sc_hd
Liberty and LEF, and the release 1.1 figures from its run record. No layout
or sign-off run was made for the review. The hold fix raised no fault: the
two delay cells of a cluster cover a new short path, and release 1.1's new
endpoints needed none.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - S1
     - serious
     - Every spare register has CLK on its cluster's LO net, so none of the
       76 has a clock. The timer's check_setup counts every register clock
       pin without a clock as unclocked and makes no exception for a
       constant one, and sign-off's constrained check wants check_setup
       clean. Release 1.2 then fails that check, and sign-off has no list
       that excuses such pins.
     - None needed: sign-off's constrained and clocks checks passed on the
       stage's layout with the spare registers unclocked, so they stay off
       the tree, which stays release 1.1's. The own clock check counts them
       apart (see the record *Release 1.2 spare cells*).
     - Release 1.2 sign-off, timing group (constrained and clocks).
   * - S2
     - minor
     - Steps 2 to 4 move pins of a spare that is don't-touch, off a tie net
       that is don't-touch. The database refuses to connect or disconnect a
       pin of a don't-touch instance and a pin on a don't-touch net, so a
       later change stops at its first connection.
     - Done: the plan's steps now clear don't-touch first and set it again
       last, and a trial followed them (``make eco12-spare-trial``).
     - ``make eco12-spare-trial``: a sticky bit from ``pilot_west``'s
       register, NOR2 and inverter joined to its leaf, reset and chain 2 on a
       copy of release 1.2's database; no cell moved or was added, and
       sign-off's frozen (with base layers), routing and antenna checks
       passed (record *Release 1.2 spare cells*).
   * - S3
     - minor
     - Step 1 takes the nearest register with a direct scan successor, and
       step 2 its reset net. In 8 of the 15 clusters that register has no
       reset pin (sdfxtp or sedfxtp): ``regs_axi``
       (``u_regs.araddr_q[12]``), ``pilot_west``
       (``u_pilot.subslot_classified[3]``), ``loop``, ``nco``,
       ``packer_east`` and ``map0`` to ``map2``. The mapping of release
       1.1's registers into ``pilot_west`` and ``regs_axi`` meets this. The
       nearest register of the same unit with a reset lies 56 um away for
       ``regs_axi``, 118 um for ``pilot_west`` and 408 to 509 um for the
       mappers.
     - Done: the plan takes RESET_B or SET_B from the nearest register that
       has a reset, in any unit, or HI for a register without one.
     - Equivalence (resets) and the reset-from-X check of the later change.
   * - S4
     - minor
     - The mix has only ``sdfrtp_1``, while the block also uses 39
       ``sdfstp`` registers (29 in ``u_regs``), and a metal change cannot
       swap the type. A register that must come out of reset at 1, new or
       existing, needs an inverter at D and one at Q for every such bit. The
       plan gives neither the method nor its cost. A reset slot width of 2 ns
       in place of 1 ns flips 4 bits of ``WIDTH_INIT`` and 22 of
       ``INV_INIT``, which is 52 inverters beside ``u_regs``. ``regs_file``
       has 8 ``inv_2`` and 42 cells in all that can invert.
     - Done: each control cluster has two ``sdfstp_1`` and 12 ``inv_2``, and
       the plan states the inverter method and its cost.
     - A mapping of this case in the plan, and equivalence and the bench of
       the later change.
   * - S5
     - minor
     - An 8-bit counter with enable and clear takes eight registers, eight
       XOR or XNOR terms, seven carry gates and eight clear gates. It fits a
       control cluster with 42 of its 56 cells, but uses every register,
       ``mux2``, ``a21oi`` and ``o21ai`` and seven of eight inverters, and
       its read back takes about 27 more cells in ``regs_axi`` or
       ``regs_file``. A datapath cluster has four registers and six NOR2, so
       such a counter beside a histogram engine, a mapper, the packer, the
       loop or the NCO takes two clusters (``hist1`` and ``hist0`` lie 294 um
       apart).
     - Done: the plan states what a datapath cluster takes and which pairs
       of clusters serve an 8-bit counter.
     - A mapping of this case in the plan.
   * - S6
     - minor
     - From the Liberty, the mixes take 497.98 um2 (control) and 320.31 um2
       (datapath), not 497.7 and 320.1, so the spares take 5,515 um2, not
       5,512. Release 1.1's 41,421 cells include its six SRAMs, so it has
       41,415 standard cells. The utilization (45.14% to 45.27% of 4.301
       mm2), the 1.55% share, the 2% budget (828) and 45.33% at 8,000 um2
       recompute as stated.
     - Done: the plan gives Liberty areas and 41,415 standard cells (with
       the mix of S4, 666 cells and 5,846 um2).
     - The floorplan check's utilization on release 1.2's layout.
   * - S7
     - minor
     - Release 1.1 rerouted 151 nets for 40 new cells, and 118 of those nets
       touch a new cell (its own nets and the released nets that gained a
       pin). That leaves 33 neighbours, 0.8 for each new cell, not two, so
       the reason given for ``nets_rerouted`` does not follow from the
       record.
     - Done: the reason now follows the record (about 550); the bound stays
       1,500 for the denser clusters.
     - Release 1.2 sign-off, goals.
   * - S8
     - minor
     - ``cells_added`` is bounded at exactly the 642 spares because no repair
       runs. The stage routes with the shared procedures, which repeat
       antenna repair while violations remain, and each diode that it adds
       is a cell. Release 1.0's routing needed 71 diodes for 45,964 nets,
       which at the plan's 1,300 rerouted nets is about two, and one fails
       the goal.
     - Done: the ``cells_added`` bound is 676, ten above the spares, for
       antenna diodes.
     - Release 1.2 sign-off, goals and antenna.
   * - S9
     - minor
     - The target of ``hist2`` (1413, 1047) has 43.4% of its 40 um square
       free in release 1.1 (45.1% with taps), less than the half that the
       plan requires. The target of ``map2`` (602, 656) is 28.5 um from the
       soft blockage in the channel between the pilot SRAM and packer bank
       0, so a spare 40 um from it, which the plan allows, can lie in that
       blockage, and the floorplan check rejects it.
     - Done: every target has a half-free square and lies at least 45 um
       from each zone, and the floorplan check holds every cell clear.
     - The floorplan check's spare items on release 1.2's layout.
   * - S10
     - minor
     - Release 1.1 needed a buffer at the driver of seven new nets, 72 to
       561 um long, among them the flag to the register file and the clear
       back. The mapping of that change onto spares has no buffer, though
       its wires are longer: two of about 810 um from ``pilot_east`` to
       ``pilot_west``, about 780 um each way between ``pilot_west`` and
       ``regs_axi``, and 290 um from ``regs_file``.
     - Done: five buffers in the mapping.
     - The mapping in the plan.

Release 1.3 metal-only change
-----------------------------

The plan in *Release 1.3 metal-only change* was reviewed after the stage's
first run, whose database and log were read as that run left them. No layout
or sign-off run was made for the review. The boolean function of each spare
as wired was written down, composed and compared with the next-state and read
data functions of release 1.3's RTL. Nets, pins, places, wire lengths and the
eight scan chains were read from the routed DEFs of releases 1.2 and 1.3,
wire capacitance from the stage's extraction, and drive limits and output
transition tables from the sky130_fd_sc_hd Liberty at ss_100C_1v60 and
ff_n40C_1v95.

Every gate computes the RTL's function. The sticky bit is set where
``in_drop`` is not 0, cleared once for each clear request, and a set at the
clear edge wins. The clear request takes ``net4033``, the STATUS write strobe
(low) that release 1.1's clear request already reads, and ``_05831_``, which
the ``a22oi_1`` select of ``w_held`` drives with ``!write_data[6]``. Read
data bits 0 and 6 change only for an answered ID or STATUS read. The reset
nets ``net5867`` and ``net5949`` both come from the synchronized ``rst_n``
tree, leaf 91 is clk_core and leaf 10 is clk_cfg, and each chain traces
whole from ``scan_in`` to ``scan_out``, with the spares between the
neighbours that the plan names and chain 7's spare after its lockup latch.
The 19 new nets, the 41 nets whose pins change and the chain lengths (745 and
738, the others unchanged) recompute as the plan states. Not checked:
equivalence with the spare registers under their own names, the gate-level
bench, and the skew of the two leaves.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - T1
     - serious
     - ``_02476_`` is driven by ``_35108_``, an ``o21ai_0`` 11 um from
       ``rdata_q[6]``. Wiring it to ``spare_regs_axi_inv_2_0`` lengthens it
       from 12 to 111 um. Its load at ss is 21.2 fF of wire and 4.5 fF of
       ``inv_2`` input, 25.7 fF against the cell's 26.6 fF limit, and the
       cell's ss table gives a rising transition of about 1.43 ns, over the 1.0
       ns that the constraints allow. Sign-off's electrical check fails. The
       write data select is also close, since ``_05831_`` (``a22oi_1``, 25.3
       fF) reaches about 0.93 ns.
     - Applied: the cluster's gates take the old gate's three inputs
       (next_6 = !((A1 | A2) & B1 & !set_6)), ``_35108_``/Y is left open and
       ``_02476_`` removed. A partial sign-off run had failed on this pin
       (1.578 ns at ss); with the fix, its electrical check passed, ``_02475_``
       included.
     - Sign-off's electrical check on the release 1.3 layout, and the stage's
       own check of T2.
   * - T2
     - minor
     - The stage times setup and hold of the new endpoints only. Nothing checks
       slew, capacitance or fanout of the nets that it changes, so T1 passed
       it. Each endpoint gets one setup and one hold figure, not one for each
       corner, and the ff hold is taken on the stage's single extraction, whose
       capacitance equals sign-off's max-RC extraction (median ratio 1.00 over
       5,039 nets) rather than the min RC that sign-off uses at ff.
     - Applied in part: the stage lists slew and capacitance violators on its
       extraction before and after and stops on a new one. Not applied: figures
       for each corner and a min-RC extraction in the stage; sign-off times
       each corner on its own extraction, and its slack and electrical checks
       judge.
     - The stage's log, and sign-off's timing group.
   * - T3
     - minor
     - The ``nets_rerouted`` bound of 300 does not follow from its reason. The
       41 nets whose pins change already hold both clock leaves, both reset
       nets and both scan enables, so the reason sums to at most 41 + 8 + 50 =
       99. The first run removed and rerouted 22 existing nets, and one
       neighbour (``u_input.act_offset[78]``) changed length, besides the 19
       new nets.
     - Applied: bound 100, with the sum (52 changed nets after T1, T5 and the
       ``eco_address_low`` takeover, eight for pads, 40 neighbours) as its
       reason.
     - Release 1.3 sign-off, goals.
   * - T4
     - minor
     - Both clk_core spares join chain 3, which release 1.1's pilot registers
       had already made the longest (743), so a full scan load grows from 743
       to 745 cycles. On chain 2, at 741, ``u_input.act_offset[80]`` has a
       direct scan successor and lies 48 um from ``spare_input_sdfrtp_1_0``.
       The plan gives the new lengths but not the longer load.
     - The second: the integration page's scan access section gives 745
       cycles and 5,894 flops for release 1.3. The nearest neighbour keeps the
       scan and clock wires short; the load grows by 0.3%.
     - The own scan check on the release 1.3 layout.
   * - T5
     - minor
     - Bit 0 is wired as ``eco_rdata_0_out`` OR ``eco_id_word_out``, which is
       ``_02238_`` OR the ID word. ``_02238_`` is release 1.0's next state of
       ``rdata_q[0]`` and already reads 1 for the ID word (0x7472_6B01), so the
       OR equals ``_02238_``. Two spares, two new nets and about 140 um of wire
       buy nothing.
     - Applied: ``rdata_q[0]``/D moves back to ``_02238_``, ``eco_rdata_0``'s
       output is left open, and ``spare_regs_axi_nor2_1_0`` and ``inv_2_1``
       stay spare.
     - Equivalence and the ID read of the release 1.3 bench on the layout
       netlist.
   * - T6
     - minor
     - Several plan figures differ from the routed layout. The clear wire
       ``eco13_clear_far`` is 798 um, not about 650. The ``in_drop`` nets grow
       to 185 to 212 um, not 80 to 120. The write data select is 129 um from
       its ``nor2``, not 90. The scan successor ``u_input.act_offset[78]`` is
       about 64 um from ``tdc_loss_clear_seen`` and on leaf 53, not a few um
       away on the same leaf. Each used leaf is rerouted whole rather than
       grown by a branch (leaf 91 from 247 to 262 um, leaf 10 from 137 to 133
       um).
     - Applied: the plan states the routed lengths, the successor's leaf and
       the whole-leaf rerouting; the record gives the clock check's figures
       before and after.
     - The own clock check on the release 1.3 layout, and the run record.

100 MHz grade
-------------

The plan in *100 MHz grade* was reviewed after the grade's first layout runs,
which were read as they had been left. No layout or sign-off run was made for
the review. Timing was read from the probe of release 1.3 at 10 ns (``make
grade-probe`` and its endpoint table), from sign-off's timing of ``g20 route
1``, and from the timing, power and IR folders of the first full sign-off run
on the final layout with spares, which had given no verdict when it was read.
The own clock check was run on that final DEF with the run's extraction, and
the own floorplan check on the same DEF. Pins, pin order, outline and the met4
and met5 stripes were compared with release 1.3's final DEF, each spare
target with the registers its cluster serves, and the RTL and the case
generator were read for figures that follow the clock period.

No ratio path is cut or eased, because the only exceptions in ``func`` are
the ``rst_n`` bound and its hold false path. On the final layout at 10 ns the
worst setup is +0.951 ns at ss and the worst hold +0.151 ns at ff in ``func``
(+4.32 and +0.151 ns in ``shift``). The TDC inputs keep +2.18 ns, the AXI
inputs +3.75 ns, the AXI outputs +5.42 ns, the decoder outputs +15.3 ns,
``rst_sym_n`` +27.7 ns, and the domain reset +2.13 ns of recovery at ss and
+0.73 ns of removal at ff. The own clock check passes at ss and ff in both
modes (clk_core insertion 2.752 ns derated at ss, skew 0.194 ns, crossings
-0.367 to +0.312 ns). Utilization with spares reads 45.35%, the met4 and
met5 stripes equal release 1.3's, and the bench's workload run gives a loop
latency figure of 16 cycles (a lower bound, plan, Loop budget) with no photon
dropped or lost. These raised no fault.

Not checked: equivalence, the gate-level bench, DRC, LVS and antennas, the
hand-off views (the grade had none yet), and SRAM timing beyond the typical
views. During the review the grade's layout was rebuilt with the pins held at
release 1.3's shapes, from changes not yet committed. Only the floorplan check
was run on the rebuilt layout (45.33%, every item passing), and the figures
above and below are of the layout before it.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - serious
     - The drop-in does not hold. On the final layout that the first full
       sign-off run judges, 238 of the 274 pins stand elsewhere than in
       release 1.3 (``cfg_clk_out`` at x 1,095.95 um against 1,086.75,
       ``rst_sym_n`` at y 110.50 um against 79.22, every TDC, ``scan_in`` and
       ``scan_out`` pin, 110 of the 111 AXI pins and 70 of the 96
       ``sym_data`` pins), and the order differs along the west, south and
       east edges. ``flow/pins.tcl`` only holds each group to its edge, and
       ``flow/grade_100mhz.mk`` fixes no pin.
     - Give every signal pin release 1.3's shape and place and fix it before
       pin placement, then time, check and sign off the rebuilt layout. The
       figures of ``g20 route 1`` do not carry over, because the AXI and
       decoder wiring moves.
     - Sign-off's frozen check (pins, pin_order), ``make
       g20-check-pin-order``.
   * - G2
     - serious
     - ``now`` grows by 1,111 (10 ps units) per clk_core cycle and the close
       guard is 17,776, both fixed in the RTL for 11.111 ns
       (``TICKS_PER_CYCLE`` in ``trk_input``, ``CLOSE_GUARD`` in
       ``trk_pilot``). At 10 ns ``now`` runs 11% ahead of the TDC between
       photons, so after a gap *G* without photons the time close falls at
       ``T_end`` + 160 ns - 0.1 *G*, before ``T_end`` for any gap over 1.6 us.
       Case: the last photon comes 2.0 us before ``T_end``. The guard passes
       after 197 cycles, at about ``T_end`` - 30 ns (``T_end`` + 189 ns at
       11.111 ns), and a pilot photon stamped in those 30 ns is counted late
       and left out of the sums. The claim in *Pilot blocks and the
       discriminator* that no photon of the block is in flight at a time
       close fails, and the grade does not keep release 1.3's function.
     - Make both figures parameters set from the period (1,000 and 16,000 at
       10 ns), with a report giving the reason. The time close then moves by
       some cycles against release 1.3 for the same cycle stimulus, so the
       release request must say which behaviour the grade keeps. The plan's
       "no RTL patch" no longer holds.
     - A bench 2.0 case with a pilot block whose photons stop 2 us before its
       end, at 1,000 units a cycle (G3), and equivalence against the changed
       RTL.
   * - G3
     - serious
     - The bench cannot see G2. The case generator draws TDC time at 1,111.1
       units a cycle whatever the period (``PERIOD_UNITS`` in
       ``model/gen_cases.py``), so at ``+period_ns=10.0`` the TDC still runs
       on an 11.111 ns clock. The workload run of the first full sign-off run
       closes blocks 1,475 cycles apart (last pilot photons at cycles 8,923,
       10,398 and 11,873), a block of 0.25 ns slots at 11.111 ns, where at
       10 ns it lasts 1,638 cycles. The plan's "release 1.3's testbench
       judges it" therefore does not test the grade in TDC time, and its
       throughput figure of 100.000 counts photons per cycle.
     - Take the units per cycle from the bench's period for bench 2.0 (1,000
       at 10 ns), and add the case of G2. The released cases stay as they
       are.
     - ``make g20-bench`` and sign-off's bench group on the grade.
   * - G4
     - minor
     - The bar that decides an RTL change (+0.30 ns setup at ss, +0.10 ns
       hold at ff, both modes) stands in the plan only. The grade's sign-off
       configuration has goals for ``period_ns`` and the throughput but none
       for ``setup_slack_ns`` or ``hold_slack_ns``, so a layout at +0.05 ns
       would pass sign-off with the plan's condition unchecked.
     - Add goals ``setup_slack_ns`` >= 0.30 and ``hold_slack_ns`` >= 0.10 to
       the grade's configuration.
     - Sign-off's goals on the grade.
   * - G5
     - minor
     - The power estimate of 91.4 mW scales all of release 1.3's 82.22 mW by
       10/9. Of that, 18.0 mW is the specification's fixed SRAM power (4.0 mW
       for each 2-kbyte macro and 2.0 mW for each 1-kbyte one, added per
       instance), which does not follow the clock, so the estimate is 64.22 x
       10/9 + 18.0 = 89.4 mW. The first full sign-off run's power folder sums
       to 71.93 mW of Liberty power, 89.9 mW with the fixed part, and its IR
       drop is 0.25%. The power is taken at tt, since the configuration sets
       no corner, and the plan does not say so.
     - State the dynamic and fixed parts, the tt corner and the sign-off
       run's figures. The IR result stands.
     - Sign-off's power and ir checks on the grade.
   * - G6
     - minor
     - ``packer_east`` is said to serve bank 1 and the symbol output, but
       ``eco/spare_logic_2_0.csv`` gives it only ``u_packer.sym_*``. Bank
       1's own registers (its 256 ``slot_known`` bits) sit with bank 0's
       around (1,363, 106) um, at least 731 um from the target (2,249, 137),
       beside ``packer_west``. A metal fix in bank 1 would take
       ``packer_west``'s cells.
     - Say that ``packer_east`` serves the symbol output and ``packer_west``
       both banks, or list the bank-1 registers under ``packer_east`` and
       let the script place it.
     - ``scripts/spare_targets.py`` on the grade's placement.
   * - G7
     - minor
     - Figures in *Closing the grade* and *Size, power and clocks* differ
       from the grade's runs. The grade's floorplan has 34,786 cells of
       404,214 um2 against release 1.0's 34,299 of 401,674 um2, 0.63% more
       area, not 0.14%. Synthesis at 10 ns leaves -5.80 ns on its own
       estimate, so repair in the layout, not synthesis, closes the paths.
       clk_core insertion is 2.752 ns derated at ss against 2.881, 0.13 ns
       less, not within 0.1 ns.
     - Replace the statements by the runs' figures and name the runs.
     - The grade's run record.

Status of the grade's findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each finding's fix landed before the runs named here, which were made on
the grade's chosen layout (``make g20-layout`` on 89f7487, the routed DEF
equal to the one in the grade's run record). "Sign-off run" is
``signoff run signoff/gaggenau_trk_100mhz.toml`` on that build, which ended
in SIGNOFF PASS with 30 checks (runs/signoff.csv holds its figures).

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Change
     - Run that covers it, and its result
   * - G1
     - Commit 2788fa2: every signal pin is placed and fixed at release 1.3's
       shape before pin placement (``flow/pins_release_1_3.csv``, written by
       ``make pin-shapes`` from release 1.3's final DEF).
     - Sign-off run, frozen check against release 1.3's final DEF (ports,
       pins, pin order, outline): 4 of 4 items pass. ``make
       g20-check-pin-order``: the order is release 1.3's.
   * - G2
     - Commit ecf73bf: ``eco/rtl_2_0.patch`` sets the time count's step and
       the close guard from the top parameter ``CYCLE_TICKS`` (1,000 and
       16,000 at 10 ns). The plan's *Time base* states which behaviour the
       grade keeps.
     - ``make g20-time-base``: eqcheck proves the grade's RTL with
       ``CYCLE_TICKS`` at 1,111 equal to release 1.3's netlist (exit 0).
       ``make g20-time-base-bench-fails`` (b03939c): release 1.3's RTL at
       10 ns fails ``sparse_latency`` at block 6's ``BANK`` read. Sign-off
       run, equiv and rtl: pass.
   * - G3
     - Commit b03939c: ``model/gen_cases.py --period-ns`` writes the grade's
       cases at 1,000 units a cycle, with the case of G2 in
       ``sparse_latency``; the released cases stay at 11.111 ns.
     - ``make g20-bench`` (b03939c): 12 of 12. Sign-off run, bench: 15 of
       15 items, 100 M photons/s, loop latency figure 12 cycles (a lower
       bound, plan, Loop budget), none dropped or lost.
   * - G4
     - Commit 2788fa2: goals ``setup_slack_ns`` >= 0.30 and
       ``hold_slack_ns`` >= 0.10 in the grade's configuration.
     - Sign-off run, goals: 9 of 9, setup +0.923 ns (ss, func) and hold
       +0.158 ns (ff).
   * - G5
     - Commit acf8f2b: the plan states the dynamic and fixed parts (64.22 x
       10/9 + 18.0 = 89.4 mW) and the tt corner.
     - Sign-off run, power: 90.09 mW at tt; ir: 0.252% (4.53 mV).
   * - G6
     - Commit acf8f2b: the plan says that ``packer_west`` serves both count
       banks and ``packer_east`` the symbol output and the decoder pins.
     - ``scripts/spare_targets.py`` on the grade's routed layout (part of
       ``make g20-layout``) and ``make g20-check-floorplan``: every spare
       item passes.
   * - G7
     - Commit acf8f2b: *Closing the grade* and *Size, power and clocks*
       give the runs' figures and name the runs.
     - The grade's run record (*Release 2.0 layout runs (100 MHz grade)*), which gives each
       run's figures.

Release 2.1 power
-----------------

The plan in *Release 2.1 power* (commit 8522c21) and ``eco/rtl_2_1.patch``
were reviewed against the customer's requirements for release 2.1 and
against release 2.0's figures in *Release 2.0 layout runs (100 MHz grade)*,
*Release 2.0 sign-off* and the plan's *100 MHz grade*, *Clocks*, *Resets*
and *Floorplan*. Read were the patched and the release 2.0 sources, the
power data of ``make g21-power-before`` (the per-instance split, the
register load shares and the tables), the synthesis trials with clock
gating asked for and the per-port gate trial in release 2.1's build folder,
release 2.0's sign-off run folder (power, activity, timing at ss, tt and
ff in both modes, report), the clock trunk and tree scripts, the func and
shift constraints, the SRAM wrappers, the testbench's SRAM model, the
SRAM and cell Liberty, the own reset and clock checks and their make rules.
The savings were recomputed from the tables, and the select, read data and
hold margins from release 2.0's endpoint slacks and the Liberty. No
synthesis, layout, equivalence, bench or sign-off run was made for the
review. Changes in the working tree that are not committed were not
reviewed.

The power split matches sign-off's figure (90.09 mW, of which 28.15 mW are
SRAM clock pin power and 18.0 mW fixed), the access shares agree with the
select duty cycles in sign-off's activity (histogram csb0 low 28.5%, csb1
26.1%, count bank 0 36.4%, bank 1 32.9%, pilot csb1 4.9%), and the saving
of 20.39 mW and the estimate of 69.8 mW follow from them. Sign-off annotates
every pin from a run of the netlist on the workload (its list of pins
without annotation is empty), so the gated clock pins are charged by their
own edges. The SRAM Liberty charges 9.39 pJ on each clk0 edge in every
state of csb0 and web0, so the saving is linear in the stopped edges. Every
term of the twelve enables comes from a register with the domain reset or
is ANDed with one (``capture_hit``, ``read_drain``, ``clear_active``,
``capture_valid``, ``count_issue``, ``data_valid``, ``mem_request``,
``mem_done``, ``memory_issued``, ``map_valid`` through ``act_track_hyp``),
and the common enable keeps the model's collision check on fresh flags, the
cause of the per-port trial's failures. The bench's histogram fill is taken
at the next access edge instead of the next edge, with no access between,
so its result is unchanged. These raised no fault.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - P1
     - serious
     - The clock tree has no step for the twelve new gates. The tree script
       moves only the five divided-clock gates to the trunk's end and builds
       trees on ``clk_distribution`` and those five outputs. The new gates'
       CLK pins stay on ``clk_distribution`` and their outputs are not
       roots. The sdlclkp_4 Liberty describes the cell by a state table and
       not as a register. If the builder hangs each
       gate from a leaf, as the script says it does with the divided gates,
       each macro pin arrives a gate delay after the leaf (0.23 to 0.34 ns
       at ss in the Liberty at small loads). On release 2.0's tree, 2.611 ns
       derated at ss, that is about 2.85 to 2.97 ns against the 3.0 ns
       limit, and release 2.0's run 3 reached 3.031 ns with a deeper tree.
       If the builder leaves pins that are not register clocks on the root
       net, twelve unbuffered branches hang on the trunk's last net, which
       the script keeps lightly loaded for clk_core's registers, and the
       gates see the clock a tree depth early. The select paths, +1.242 ns
       at ss today, then lose that depth. The plan says that the builder
       balances the branches behind the gates, which no script does. The
       own clock check collects register clock pins only, so it reports
       neither the gates nor the 12 macro pins behind them, and "gated
       branches included" is not checked.
     - Drive the twelve gates explicitly in the tree script (as sinks of
       clk_core's tree beside their macros) and stop the stage with an
       error when a gate's CLK pin is left on ``clk_distribution``. State
       the expected macro pin insertion. Extend the own clock check to
       report the gates' CLK pins and the macro clock pins of clk_core
       (insertion against 3.0 ns derated at ss, skew to the registers that
       feed them), with a failing case on a DEF in which one gate is moved
       to ``clk_distribution``.
     - Own clock check at ss and ff on release 2.1's layout with the macro
       pins listed. Sign-off timing at ss and ff.
   * - P2
     - moderate
     - The plan says that the own reset check must see every gate's enable
       known after reset. At the reviewed commit the reset bench samples the
       block's control outputs only and watches none of the 17 gate
       enables, neither the five of release 2.0 nor the twelve new ones. The enables' data terms (``hit_in_block``,
       ``capture_bin``, ``symbol_in``, ``capture_slot``) have no reset and
       are masked by reset valids only, which a restructured netlist need
       not keep.
     - Let the reset bench watch the enable of each of the 17 gates from
       the reset on, in the RTL and the netlist, and add a failing case (a
       copy of ``trk_hist_engine.sv`` without the ``clear_active`` reset
       must fail on the histogram gates).
     - Own reset check on release 2.1's RTL and layout netlist, and its
       failing case.
   * - P3
     - moderate
     - Register clock gating, which the requirements expect, is left out on
       a reason that the trial does not show. The plan says that synthesis
       built no gate because every register has the domain reset as its
       clear. The three trials' synthesis note reports 0 gates, "307 with a
       late or untimed enable", and gives no reset as a cause. Many enabled
       registers have no reset at all (``capture_data``, ``read_bin``,
       ``count_raw``, ``lane_tag``, ``mem_read_data``). The trials gave
       power no weight, read no activity, and did not try
       ``-shut_in_reset`` or ``-not_by_async_resets``. The table holds
       8.72 mW of clock pin power in clk_core registers under 5% load and
       1.66 mW in the divided domains, besides their leaf buffers.
     - State the cause that synthesis gives, and run a trial with power
       weighted and the workload's activity read. Report the gated bits,
       the saving and the setup cost, or give the reason from that run's
       log. Keep register gating as the lever that is ready if the layout
       falls short.
     - The synthesis trial's gating note and equivalence of its netlist to
       release 2.0's RTL.
   * - P4
     - moderate
     - Equivalence against release 2.0's RTL proves nothing at present. An
       equivalence run of release 2.1's netlist against release 2.0's RTL,
       in release 2.1's build folder, compared 491 points and ended
       NOT-EQUIVALENT at the twelve macro clock pins. It left 164 points
       that rest on registers without a partner not compared in full. The
       plan
       says that the equality of everything else rests on the registers and
       logic being the same, which is a claim and not a proof. The
       requirement asks equivalence to prove what it can.
     - Run equivalence against release 2.0's RTL on a copy of release
       2.1's netlist in which each new gate's GCLK is its CLK (or with the
       twelve clock pins let off as compare points), so every register and
       every other macro pin is proved. State that the gates' function (open
       in each cycle with a select, closed otherwise) rests on the locked
       bench and the power figure.
     - That equivalence run with exit 0, sign-off's equiv and rtl checks.
   * - P5
     - moderate
     - The plan says that the common enable keeps the model's behaviour
       that of release 2.0, and cites no run of the locked bench on the
       patched RTL (only the per-port trial, 3 of 12 passing). The model
       sets read data to X 1 ns after each rising edge. With the gates
       closed in 70.8% of edges (histograms), 63.6% and 67.0% (count
       banks) and 94.5% (pilot), the read data keep their last value
       instead. A fault that takes read data in a cycle without a read,
       caught in release 2.0 by the X, passes release 2.1's bench.
     - Cite the 12 runs of the locked bench at 10 ns on the patched RTL and
       sign-off's gate-level runs. State the change of the X windows. Add an
       own check, outside the locked bench, that fails when a register
       takes ``p0_rdata`` or ``p1_rdata`` other than in the cycle after a
       read of that port.
     - Bench on release 2.1's RTL (12 of 12), sign-off bench and gatesim,
       the own read data check.
   * - P6
     - minor
     - Figures in *What the gates keep* differ from the data. The macro's
       csb setup is 0.103 ns in the Liberty, not 0.98 ns (0.978 ns is
       clk0's minimum low pulse). Read data paths do come within 2 ns at
       ss, from the pilot's dout1 to ``expected_slot[6]`` at +1.526 ns and
       from count bank 1's dout0 to ``count_raw[31]`` at +1.572 ns. The
       selects lose more than 0.3 ns. They now set up at the gate (GATE
       setup 0.26 to 0.44 ns at ss) after an OR, so the worst select path
       (+1.242 ns at bank 0's csb0 from ``count_pending``) lands at about
       +0.7 to +0.9 ns. Read data lose the gate delay, to about +1.2 ns. Hold at the
       macro inputs, worst +0.349 ns at ff (bank 0's addr1[3]), loses 0.07
       to 0.10 ns and needs no padding. All stay within the bars.
     - Replace the statements by these figures.
     - Sign-off timing at ss and ff, with the paths to the gates' GATE pins
       and from the macros' outputs listed.
   * - P7
     - minor
     - A gate that is held open keeps release 2.0's function, and a test
       enable held at 0 stops the macro clocks only in shift, where the
       macros do no work. Neither the bench (it counts selects in test mode
       only) nor the scan check sees either fault, and sign-off's 20
       control mutants (at least 70% caught) may draw one of the six new
       ``access`` nets.
     - Check each macro clock pin's edge count in sign-off's activity
       against twice the access count of the workload, and let the scan
       check see the macro clock pins toggle in shift. State in the plan
       that these faults show only in power.
     - Sign-off power and activity on release 2.1, the own scan check.
   * - P8
     - minor
     - The plan's *Layout* table gives no expected figure for the own
       checks that the requirements list (floorplan, scan shift, reset,
       pin order, feed points, density), and gives clk_core's insertion as
       "the same tree" although twelve sinks change. Utilization with
       spares was 45.39% in release 2.0 against the 45.5% top of the
       window. The twelve gates and six small enable cells add about
       300 um2 (0.007% of the core), while a fresh layout moved
       utilization by up to 0.26% in release 2.0's runs (45.65% in run 3
       against 45.39%).
     - Add the expected figure and margin of each own check, and the
       macro pin insertion from P1.
     - Own checks on release 2.1's layout.

Status of the release 2.1 findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fix below landed before release 2.1's fifth layout, which is the one
signed off (``make g21-layout`` on the build inputs of commit c4e79ac, see
the record *Release 2.1 power*). "Own checks" are ``make
g21-signoff-checks`` and ``make g21-check-sram-clocks`` on that layout with
its sign-off run's extraction and activity.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Change
     - Run that covers it, and its result
   * - P1
     - The gates are moved onto their macro pins before detailed placement
       (985f715). The tree is built with the gates set aside, so that it
       reaches the macro pins as in release 2.0, and each gate is then put
       on the net that feeds its pin's leaf buffer (9e2b4ac). The tree
       stage stops if a macro pin is left on ``clk_distribution``. The own
       clock check counts the macro pins among clk_core's sinks, and lists
       each pin's insertion in its table.
     - First layout: 1.143 ns of slew at count bank 0's clk1 (sign-off
       electrical FAIL). Second: gates on their pins, but every register
       0.35 to 0.45 ns later (3.125 ns derated at ss, crossings 0.517 ns,
       own clock check FAIL). Fifth: own clock check PASS at ss and ff in
       both modes, clk_core 2.558 to 2.800 ns derated at ss with the macro
       pins among them, skew 0.242 ns, crossings -0.391 to +0.393 ns.
   * - P2
     - The reset bench watches the enables of all 17 gates in the RTL and
       the netlist (dbd8cbb, fc6ab5c, 3ba728e).
     - Own reset check on the fifth layout's netlist and the RTL: PASS, 17
       enables known in 1,720 samples each. ``make
       g21-check-reset-x-fails`` (the histogram clear without its reset)
       fails on the histogram SRAMs' gates, as it must.
   * - P3
     - A second synthesis trial with power weighted and the workload's dump
       read gates nothing either; both report enables on 307 bits only. The
       plan states that cause and keeps register gating as the next lever
       (4b757a2).
     - The trials' gating notes (0 gates). Register gating was not needed:
       the fifth layout draws 69.29 mW.
   * - P4
     - ``make g21-equiv-2-0`` proves a copy of release 2.1's netlist with
       the 12 SRAM gates taken out equal to release 2.0's RTL, and the
       netlist as built different at the 12 macro clock pins alone
       (f94651b).
     - Equivalent (exit 0) with the gates taken out; 12 points that differ,
       all macro clock pins, as built.
   * - P5
     - The plan cites the bench runs and states the lost unknown read data.
       ``make g21-sram-poison`` runs the locked bench with the read data
       unknown after every edge that the gates hold back (81db56d).
     - 12 of 12 bench runs in the simulator on release 2.1's RTL, and
       sign-off's bench (15 of 15 items) and gate-level runs (24 of 24).
       The read data check passes 12 of 12, and fails 5 runs on a pilot
       unit that takes read data after its read, which the plain bench
       passes on release 2.1 and fails on release 2.0.
   * - P6
     - The plan's figures are those of release 2.0's timing and the Liberty
       (4b757a2).
     - Sign-off slack on the fifth layout (see the record).
   * - P7
     - ``make g21-check-sram-clocks`` compares each macro clock pin's edges
       in sign-off's activity with the workload's accesses (adff2d1,
       b656c09). The plan states which faults show in power only.
     - PASS on the fifth layout, all 12 pins within 1%; fails on release
       2.0's activity at all 12 pins, as it must. Not done: a scan check
       that sees the macro clocks toggle in a shift.
   * - P8
     - The plan's *Layout* table gives the expected own-check figures.
     - Own checks on the fifth layout (see the record).

Four-hypothesis derivative review
---------------------------------

The plan in *Four-hypothesis derivative* was reviewed before the
derivative's first layout run, by a reviewer with no part in it who read
only the requirements, the plan, the interface page and the derivative's
limits and sign-off configuration. The findings below were shown with their
cases. The fixes listed as plan changes landed before the first layout run.
The covering runs are the derivative's layout runs and sign-off run
(record *Release 3.0 layout*).

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - D1
     - serious
     - clk_core's insertion does not close. The plan's own range (2.82 to
       3.07 ns) passes the 3.0 ns limit, and it left out that the count
       banks, whose gated clock pin is release 2.1's latest, stand about
       235 um farther from the distribution point (0.12 ns). It also
       counted the rows 230 um farther, where each moves half as much.
       Tree builder figures are no trigger: release 2.0's 1.34 to 1.44 ns
       signed off at 2.611 ns.
     - The estimate now counts the banks' distance (2.96 ns, 3.21 ns with a
       tree level more) and both rows' moves. The trigger is the own clock
       check at ss with the late derate and the macro pins, read at the
       clock tree stage (which reads about 0.14 ns late) and decided on the
       routed layout. Structures B (a southeast distribution point) and C
       (the point at the sinks' middle) follow in order.
     - The clock tree stage of each layout run and the own clock check on
       the routed layout with sign-off's extraction.
   * - D2
     - serious
     - Crossing skew was not estimated. Release 2.1 used 0.393 of the
       0.5 ns, and the divided clocks' small gated trees do not follow a
       level that the clk_core tree gains, so 0.25 ns more on clk_core
       would take it to about 0.64 ns.
     - A budget of its own in the plan, with the 0.107 ns that remain, and
       a matched driver stage for the divided clocks' gates if clk_core's
       registers move later by more.
     - Own clock check at every crossing flop, ss and ff, at the clock tree
       stage and on the routed layout.
   * - D3
     - moderate
     - The floorplan's estimate read 0.31 to 0.39 points under the final
       utilization of releases 1.3, 2.0 and 2.1. At 2,150 um the
       derivative would land at 45.42 to 45.50% with its spares, at the
       top of the 44.5% to 45.5% window.
     - The outline holds back 0.46 points (the estimate's measured shortfall
       and the spares), which gives 2,450 x 2,180 um (estimate 44.39%,
       expected 44.85%), the ``die_area_um2`` goal 5,341,000 um2 and the
       feed points regenerated. One window each for placement (43% to 45%)
       and the final layout (44.5% to 45.5%) is stated. The reviewer's
       reading of 45.003% at 2,150 um came from rounded figures; the
       generator gives 44.998%.
     - Floorplan check after global placement and on the final layout.
   * - D4
     - moderate
     - With hist 3 in the south row, the row is macros from x 70 to
       2,380 um with three 70 um channels. A register file held in the
       south band would cross it with about 1,300 nets against about
       1,080 vertical tracks.
     - The register file is not held in the south band: only the AXI
       channel registers stand there, and the placer draws the register
       file into the central band. About 300 nets cross the row. There
       are no fences in the flow.
     - Global route of the first placement, overflow at the row's
       channels.
   * - D5
     - moderate
     - The plan did not give the pin order, and one taken from the final
       layout could change on a rebuild (release 2.0's placer moved 238
       pins when left free).
     - The order is the pin placer's, by the cells that the pins meet, as
       release 1.0's. Release 2.0's pins moved because its netlist and
       floorplan changed. The flow runs with a fixed seed and thread count,
       so a clean build of the same inputs repeats it, and ``make
       signoff`` checks the order against ``doc/pin_order_h4.csv``. After
       release the pins are held by ``flow/pins_fixed.tcl``.
     - Pin order check in ``make signoff`` on a fresh clone.
   * - D6
     - minor
     - The plan counted 274 pins. The edges hold 37 + 102 + 131 + 2 = 272.
     - Corrected to 272 signal pins.
     - Pin order check.
   * - D7
     - minor
     - The plan's "about 47,000 instances with taps" contradicts its own
       tap area (about 45,000 taps).
     - The plan gives about 46,000 cells without taps and fill and about
       45,000 taps, and that the size limit of 70,000 counts synthesized
       cells.
     - Sign-off's size and placement checks.
   * - D8
     - minor
     - 39,513 cells lie above the architects' range of about 32,000 to
       39,000, and the plan wrongly said the 35,000 estimate was near the
       three-hypothesis build.
     - The plan states the overrun (1.3% over 39,000, 13% over 35,000), its
       cause (the loop filter's 9,802 cells against a planned 3,000) and
       that the four hypotheses are the derivative's purpose, so no logic
       is cut or added to meet a number.
     - Trial synthesis record; sign-off's size check.
   * - D9
     - minor
     - The interface page's time count table had no row for release 3.0.
     - Rows for releases 1.0 to 1.3 and 3.0 (1,111 and 17,776) and 2.0 and
       2.1 (1,000 and 16,000), and the *Four hypotheses* table gives them.
     - The derivative's bench at 11.111 ns (block close by the time count
       in ``sparse_latency`` and the drain runs).
   * - D10
     - minor
     - The spare plan has no cluster for hypothesis 3 (about 990
       registers), and release 2.1's checks name 17 gates and 12 macro
       pins where the derivative has 19 and 14.
     - The spares are carried as in release 2.1, as the plan requires, and
       hypothesis 3 is served by the nearest clusters, which the plan now
       says. The checks find gates, macros and pins in the netlist.
     - Spare list of the hand-off; own scan, reset and SRAM clock checks on
       the derivative's layout.

The reviewer also worked through the outline, the pins against the edges,
the trunk, the divided clocks' 3.5 ns insertion (about 2.3 ns), the
timestamp fan-out (about 0.48 ns left against the bar, inside the plan's
range), the IR drop with seven macros (about 0.229%), the scan chains and
the limits, and found no fault there.

Status of the derivative findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plan change landed before the derivative's first layout run (commit
5824a7d). The covering runs are those of the record *Release 3.0 layout
runs*: run 2 with its closure stage, signed off by ``signoff run
signoff/gaggenau_trk_h4.toml --record`` (SIGNOFF PASS, 29 checks), and the
own checks of ``make h4-signoff-checks`` on that layout.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Change
     - Run that covers it, and its result
   * - D1
     - Insertion estimate with the banks' distance, the own clock check as
       the trigger, structures B and C in order.
     - Clock tree stage of run 1: clk_core 2.835 to 3.019 ns derated on
       placement wires, latest a count bank's gated pin. Routed, sign-off's
       extraction: 2.607 to 2.874 ns at ss, skew 0.267 ns. Structure A
       sufficed.
   * - D2
     - Crossing skew budget and a driver stage for the divided clocks.
     - Run 1 failed the clk_sym skew (0.699 ns), not a crossing. Run 2 put
       one clkbuf_4 in front of the gates beside the trunk's end (the
       plan's matched stage): clk_sym skew 0.325 ns, crossings -0.439 to
       +0.424 ns at ss and -0.148 to +0.128 ns at ff on the routed layout.
   * - D3
     - Outline with 0.46 points held back (2,450 x 2,180 um).
     - Global placement 44.25% (43% to 45%), final with spares 44.81%
       (44.5% to 45.5%); the plan expected 44.85%.
   * - D4
     - Register file left to the central band.
     - The AXI channel registers stand at (1,292, 714) um above the channel
       between hist 3 and bank 0, the register file's at (1,272, 970) um.
       Global routing: 38 tracks over on met2 at its end, most at that
       channel's mouth; detailed routing 0 violations. One AXI write data
       net through that channel needed a larger driver in the closure
       stage (1.142 ns of slew).
   * - D5
     - Pin order rule stated.
     - ``doc/pin_order_h4.csv`` written from the signed-off layout; the own
       pin order check passes on it. The repeat on a clean build is checked
       by ``make signoff``.
   * - D6
     - 272 signal pins.
     - Pin order check: 272 pins.
   * - D7
     - Cell counts separated from taps.
     - 48,017 placed cells without taps and fill; sign-off's size check on
       39,513 synthesized cells passes.
   * - D8
     - The overrun is stated with its cause.
     - Trial synthesis record.
   * - D9
     - Time count rows for every release.
     - The derivative's bench at 11.111 ns, 15 of 15 items.
   * - D10
     - Spares carried as in release 2.1, hypothesis 3 served by the
       nearest clusters.
     - Own checks: 19 gate enables known after reset, 14 macro clock pins
       rising in each of 1,830 shift cycles, the check failing with one
       gate's test enable at 0; the spare list of the hand-off.
