Design plan
===========

gaggenau_trk is the pilot-aided PPM slot and Doppler tracker of a deep-space
optical ground receiver. It is one flat sky130hd block that runs at 90 MHz at
the slow corner (ss, 1.60 V, 100 C), with clocks divided by 2 and 4 on the
block. The parameter ``HYPOTHESES`` sets the number of slot-width hypotheses
(3 to 5). The block is built with three, which gives six SRAM macros and about
34,000 synthesized cells, because that count came nearest the planned 35,000
placed cells. This page is the specification of its units, pipeline,
arithmetic, clocking, resets, modes and floorplan in release 1.3. Release 1.1
adds the status flag ``pilot_miss`` to release 1.0 (see "Pilot blocks and the
discriminator"), release 1.2 changes no function, and release 1.3 adds the
status flag ``tdc_loss`` (see "Photon path"). The ports and registers are in
doc/interface.rst.

Signal format
-------------

The transmitter sends PPM symbols of 256 slots. A frame is 4,096 symbols, so
2\ :sup:`20` slots. It holds 16 pilot blocks, and block *b* takes symbols
256\ *b* to 256\ *b* + *L* - 1, where *L* (``pilot_len``, at most 64) is set
by software. The expected slot of each pilot symbol comes from a sequence of
1,024 entries, indexed 64\ *b* + (*s* mod 64). The slot width may lie
between 0.25 ns and 4 ns. Below 0.25 ns the data between blocks is shorter
than the 1,024 cycles that a drain needs with margin, and above 4 ns the
28-bit inverse used by the mappers misplaces the end of a frame by more than
a tenth of a slot.

Photon path
-----------

The photon path is one pipeline in clk_core. Stage *k* is the register that a
photon reaches *k* clk_core edges after it is sampled at the pins, so stage 1
is the input register.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Stage
     - Unit
     - Work
   * - 1
     - ``trk_input``
     - Sample ``tdc_ts``, ``tdc_valid`` and ``tdc_drop``.
   * - 2
     - ``trk_slot_mapper``
     - Acceptance. Select current or provisional NCO values by the block end
       time, subtract the epoch, add the hypothesis offset to the inverse.
   * - 3 to 5
     - ``trk_slot_mapper``
     - 32 x 28 unsigned multiply in three stages.
   * - 6
     - ``trk_slot_mapper``
     - Field extraction. This register is the transport to the other units.
   * - 7
     - ``trk_pilot``
     - Classify by the tracked hypothesis, decide a block close. The pilot
       SRAM takes the lookup address at this edge.
   * - 8
     - ``trk_pilot``
     - Capture the expected pilot slot.
   * - 9
     - ``trk_pilot``
     - Window offset and bin of every hypothesis, discriminator class of the
       tracked one, data photon to the packer.
   * - 10
     - engines, discriminator, packer
     - Histogram and slot-count SRAMs take the read address. Discriminator
       sums update. Data photon enters its lane.
   * - 11
     - engines, packer
     - Capture the SRAM read data.
   * - 12
     - engines, packer
     - The incremented count is written (the SRAM takes it at this edge).

Acceptance. A photon in stage 1 is accepted at stage 2 when ``accepting`` is
1. ``accepting`` is a register updated every edge to
``tracking & clear_done & nco_ready & !sym_stop``, where ``tracking`` is the
clk_core copy of ``track_en``, ``nco_ready`` is 1 once ``t_end_valid`` has
been 1 since tracking started, and ``sym_stop`` is 1 while the clk_sym domain
is in reset or has a reset request. A photon is *in flight* from the cycle in which
it is accepted at stage 1 until its last SRAM write at stage 12, or until it
leaves the lanes. A pilot photon that writes no bin is in flight until it
reaches stage 10. ``ACCEPTED`` and ``DROPPED`` count a photon at its stage-2
edge.

Mapping. At stage 2, with *t* the stage-1 timestamp:

- ``past = t_end_valid & ((t - T_end) mod 2^32 < 2^31)``
- ``diff = (t - (past & prov_valid ? Ep_int : E_int)) mod 2^32``
- ``inverse = ((past & prov_valid ? Mp : M) + offset[h] - offset[track_hyp]) mod 2^28``

At stage 5, ``p = diff * inverse`` (60 bits, unsigned). Stage 6 holds
``sym = p[51:40]``, ``slot = p[39:32]``, ``subslot = p[31:28]``, ``past`` and
the accepted flag. ``E_int`` is bits 55 to 24 of the epoch *E*, and *M* is
the inverse *I* rounded to 28 bits, ``(I + 2^15) >> 16`` saturated at
2\ :sup:`28` - 1. ``Ep_int`` and ``Mp`` are the same for the provisional
values. The offsets are relative to the tracked hypothesis, which is
therefore mapped with exactly the NCO's inverse, so ``T_end``, the epoch
step and the re-base all follow the tracked grid.

TDC loss (from release 1.3). The input stage adds the stage-1 register of
``tdc_drop`` to ``tdc_drop_count`` (``TDC_DROPPED``) at every clk_core edge,
and at the same edge sets the sticky flag ``tdc_loss`` when that register is
not 0, whether tracking is on or not. The flag is kept in clk_core beside the
counter. A ``STATUS`` write of 1 to bit 6 clears it at the first clk_core edge
after the clk_cfg edge at which the write takes effect, and a set at that edge
wins, as for ``overrun[h]`` and ``pilot_miss``. Only ``rst_n`` resets it. Its
register view is in the interface page, section "TDC loss".

Classification (stage 7), with the tracked hypothesis's fields:

- pilot symbol: ``sym[7:0] < L``
- in block: pilot symbol, ``sym[11:8]`` equals the open block's index, ``past``
  is 0, and the block is open
- data photon: not a pilot symbol

A pilot photon that is not in block is *late*. It is counted in every
hypothesis's out-of-window count and in ``PILOT_COUNT``, and nothing else.
``PILOT_COUNT``, ``DATA_COUNT`` and ``OUT_OF_WINDOW[h]`` count a photon at its
stage-10 edge.
Classification does not look at tracking, so photons still in flight when
tracking falls are classified against the open block.

Window (stage 9). With *e* the expected slot and *s*, *k* the tracked
hypothesis's symbol and slot, each hypothesis *h* computes the 20-bit offset
``d = ({sym_h, slot_h} - {s, e}) mod 2^20`` read as two's complement. It is in
the window when -16 <= *d* <= 15, and its bin is
``{(d + 16) mod 32, subslot_h}``, so 32 slot offsets by 16 sub-slots. For the
tracked hypothesis, ``d = k - e``, and the photon is *early* when *d* = 0 and
``subslot < 8``, *late-half* when *d* = 0 and ``subslot >= 8``, and
*background* when it is in the window with *d* not 0.

Histogram engine
----------------

Each hypothesis has a 512 x 32 SRAM and one engine, which clears, accumulates
and drains.

Accumulate. An in-block pilot photon inside the window adds 1 to its bin by a
read-modify-write: the read address is taken by port 1 at edge *k* (stage
10), the data is captured at *k*\ +1, and the new count is written through
port 0 at *k*\ +2. The count is forwarded from the write of the photon one
ahead and from the write of the photon two ahead, in that order of priority,
so back-to-back hits are exact. The read is not made when its address equals
the address written at the same edge, because the SRAM leaves that read
undefined. Any other pilot photon goes to ``OUT_OF_WINDOW[h]``.

Drain. When a block closes, the close reaches the engine at stage 10 at edge
*c*. The drain reads bin *i* at edge *c* + 2 + *i* for *i* = 0 to 511, and
writes 0 to bin *i* at edge *c* + 3 + *i*. It records the total of all bins,
the largest count and its bin (the lowest bin on a tie), and at edge
*c* + 515 copies them to ``PEAK``, ``PEAK_COUNT`` and ``TOTAL`` and counts
the drain. That is about 515 cycles of at least 1,024. An in-block pilot
photon in the window that reaches stage 10 at edges *c* to *c* + 514 goes to
``OUT_OF_WINDOW[h]`` and sets ``overrun[h]``. A close that reaches an engine
already draining or clearing is ignored by it.

Clear. After every release of ``rst_n``, and at the edge at which tracking
becomes 1 in clk_core, each engine writes 0 to bins 0 to 511 in 512 cycles,
since the SRAM has no reset and powers up random, and a block cut short by
turning tracking off may have left counts. A clear that is due while the
engine drains starts at the drain's last write (edge *c* + 514). A clear
that starts at edge *s* writes bin *i* at edge *s* + 1 + *i*, and
``clear_done`` is 0 from edge *s* to edge *s* + 512. A hit that reaches an
engine while it clears is refused like one during a drain, but acceptance
waits for ``clear_done``, so none arrives. ``clear_done`` at the top is 1 when
every engine has finished.

Pilot blocks and the discriminator
----------------------------------

The open block has index *b* and end time ``T_end``, computed by the NCO.
While tracking is 1 it closes at the first of:

- a photon with ``past`` = 1 at stage 6, which closes it at stage 7, and
- the time count ``now``, once ``now - T_end`` is at least 17,776 (16,000 in
  releases 2.0 and 2.1; 16 clk_core periods in 10 ps units), checked at
  stage 7.

No block closes while tracking is 0, so the block open when tracking falls
is never drained: the next start clears its bins (see Clear), and the slot
counts of its data photons stay in the accumulating bank.

``now`` is a 32-bit register that takes the timestamp of every photon
presented with ``tdc_valid`` at stage 2, accepted or not, and otherwise grows
by 1,111 per cycle. The time count closes a block only once ``now`` has taken
a timestamp since tracking started, because until then it bears no relation
to the TDC's time. The guard of 16 cycles is longer than the path from stage
2 to stage 7, so no photon that belongs to the block is still in flight when
it closes on time, as long as the delay from each photon's timestamp to the
cycle in which it is presented varies by less than 10 cycles; otherwise a
pilot photon can count as late (interface, "Photon input and output").

A close is marked in the pipeline and travels with the photons, so every
in-block photon reaches stage 10 before it. A photon that reaches stage 7 at
the edge at which the block closes is late. The discriminator keeps the early
sum *E*\ :sub:`s`, the late sum *L*\ :sub:`s` and the background sum
*B*\ :sub:`s` (16 bits each, saturating). When the close mark reaches stage
10 the sums are copied to the final sums and cleared. The block index then
advances modulo 16 and the block stays closed until the NCO has committed
the correction and computed the next ``T_end``.

Pilot miss (from release 1.1). At the edge at which a close mark reaches stage
10, the discriminator sets the sticky flag ``pilot_miss`` when, just before
that edge, tracking is 1, the clk_core copy of ``pilot_len`` is not 0, and the
*E*\ :sub:`s` and *L*\ :sub:`s` being copied are both 0. *B*\ :sub:`s` is
not looked at. Such a block gives *e* = 0 and no information to the loop, and
the flag lets software count these blocks when it reads ``LOOP_SUMS`` less
often than blocks close. The flag is kept in clk_core. A
``STATUS`` write of 1 to bit 5 clears it at the clk_core edge after the write,
and a set at that edge wins, as for ``overrun[h]``. Only ``rst_n`` resets it.
Its register view is in the interface page, section "Pilot miss".

Tracking start. The clk_core copies of the configuration load at every edge
at which tracking is 0 and no photon is in flight. Tracking becomes 1 at an
edge at which ``track_en`` is 1, tracking is 0, no photon is in flight, and
none was in flight at the edge before, so the copies hold the register
file's values. At that edge the open block becomes block 0, the sums are
cleared, the NCO loads the ``*_INIT`` values and every engine starts a clear.
Acceptance waits for the clear and for the first ``T_end``, which the NCO
writes 593 cycles after the start. Tracking becomes 0 at the first edge at which
``track_en`` is 0. While tracking is 0 the loop filter holds its Doppler
accumulator *A* at 0.

The loop filter is offered the final sums while a close is waiting for its
commit, and the running sums otherwise, with a flag for which, and a close
sequence number.

Loop filter
-----------

The loop filter runs in clk_sym. At each clk_sym edge it captures the sums,
the flag and sequence number, and the NCO's base values (*E*, *W*, the refined
inverse *I*\ :sub:`ref` and ``Δ = (T_end - E_int) mod 2^32``) into clk_sym
registers. In the following clk_sym period it computes, all in two's
complement and with ``>>`` an arithmetic shift that rounds down:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Value
     - Definition
   * - *S*, *D*\ :sub:`el`
     - *S* = *E*\ :sub:`s` + *L*\ :sub:`s`, *D*\ :sub:`el` =
       *L*\ :sub:`s` - *E*\ :sub:`s`
   * - phase error *e*
     - 0 when *S* = 0. Otherwise ``(D_el << 12) >> n`` with *n* the position
       of the leading one of *S*. Q3.12 slots, 16 bits.
   * - phase step δφ
     - ``e >> kp_shift``, Q3.12 slots
   * - accumulator *A'*
     - ``(A + D) mod 2^64``
   * - aid
     - ``(A'[63:24] - A[63:24]) mod 2^40``, read as two's complement
   * - width correction ε
     - ``((e << 28) >> ki_shift) + aid``, saturated to 24 bits (±2\
       :sup:`23`), Q.40
   * - *W'*
     - ``W + ((W * ε) >> 40)``
   * - *I'*
     - ``I_ref - ((I_ref * ε) >> 40)``
   * - *E'*
     - ``(E - ((Δ * ε) >> 16) + ((δφ * W) >> 12)) mod 2^56``

The results are registered at the next clk_sym edge together with the flag
and the sequence number. When a final result for a new sequence number is
registered, *A* takes *A'*, and ``LOOP_ERROR``, ``LOOP_SUMS``,
``LOOP_BACKGROUND`` and ``LOOP_RATE`` take *e*, the sums and ε. Gains and
*D* come from clk_sym shadow registers, loaded at the first clk_sym edge at
which the register file's commit toggle differs from the loop filter's copy,
and at every clk_sym edge while the domain is in reset. No path from clk_cfg
ends in this arithmetic, which therefore has a whole clk_sym period.

Sign. Photons late in their slot give *e* > 0. The epoch then moves later by
δφ slots, and the width grows. The width term moves the epoch by ``-Δε`` so
that the position of ``T_end`` does not change when the width does, and a
correction in mid-frame gives no phase step.

Slot NCO
--------

The NCO keeps the epoch *E* (Q32.24, 10 ps units), the width *W* (Q16.24),
the inverse *I* (slots per 10 ps times 2\ :sup:`48`, 44 bits), the refined
inverse *I*\ :sub:`ref`, ``T_end``, the open block index and the provisional
values *E*\ :sub:`p`, *W*\ :sub:`p`, *I*\ :sub:`p`.

Provisional load. At every clk_core edge after a loop filter result is
registered, the provisional values take that result and ``prov_valid``
becomes 1. ``prov_valid`` is cleared at every commit and while the clk_sym
domain is in reset. A result captured before a commit may still load after
it, but ``past`` needs ``t_end_valid``, which comes 118 cycles later, when
results from the new base have replaced it. A
photon whose timestamp is at or past ``T_end`` is mapped with the provisional
values when ``prov_valid`` is 1, so a correction reaches the data after the
block within the loop budget even when the block ends long after its last
pilot photon.

Commit. When a final result with a new sequence number is loaded, *E*, *W*
and *I* take it, ``t_end_valid`` becomes 0 and the block index advances. If
the clk_sym domain is in reset while a close waits, the NCO commits without a
correction: *E* and *W* stay and *I* takes *I*\ :sub:`ref`. In both cases,
when the block that closed was block 0 and it was not the first block after
tracking started, *E* also grows by ``W << 20`` (one frame), with *W* the
width just committed, so that ``t - E_int`` never wraps.

Background. After a commit, and when tracking is enabled (*E*, *W*, *I* then
take the ``*_INIT`` registers), one shared serial multiplier computes:

- ``P = (W * I) >> 32``, then ``I_ref = (I * (2^41 - P)) >> 40``, a Newton
  step that keeps *W* and *I* consistent to within an LSB of *I* whatever
  the history of first-order corrections. After a commit it runs once. At
  tracking start it runs six times, each step from the previous result, so
  an ``INV_INIT`` within 50% of the inverse of ``WIDTH_INIT`` converges;
- ``T_end = ((E + P_end * W) >> 24) mod 2^32``, with ``P_end = 65,536 b +
  256 L``, plus 2\ :sup:`20` for block 0 after the first block;

and then sets ``t_end_valid``. ``T_end`` takes the clk_core copy of
``pilot_len`` as it stands when its step starts, after the Newton steps.
After tracking stops that copy follows ``CONTROL``, so a ``T_end`` step
still running may use a new ``pilot_len``, and ``NCO_T_END`` has no meaning
until the next start computes it again. One Newton step takes 95 cycles on
the serial multiplier, so ``t_end_valid`` is set 118 cycles after a commit and 593
cycles after tracking start, far less than the data between two blocks. *I*\ :sub:`ref`
enters the mapping only through the next correction, so every change to the
current NCO values happens at a commit.

Loop budget
-----------

Counted in clk_core edges from the last pilot photon of a block at stage 1.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Edges
     - Total
   * - Mapper and lookup to the discriminator sums (stage 10)
     - 9
     - 9
   * - Wait for the clk_sym edge that captures the sums
     - 1 to 4
     - 13
   * - Loop filter, one clk_sym period
     - 4
     - 17
   * - Provisional load in the NCO
     - 1
     - 18
   * - First mapper stage with the new values
     - 1
     - 19

A photon sampled at the pins 15 to 18 edges after the last pilot photon is
the first to use the final correction. The limit is 24. A close does not
enter this path. The bench's workload figure is the latest photon that it
sees without the final correction, plus one, and it sees a photon as without
it only where the correction changes that photon's tag, so the figure is a
lower bound on this latency and depends on where the workload's photons fall.

Packer
------

The data photon at stage 9 enters a lane at stage 10. At a clk_core edge that
is also a clk_sym edge the lanes restart, and the photon takes lane 0.
Otherwise it takes the lowest free lane. At each clk_sym edge the output
register takes the lanes as they were before the edge. One photon arrives per
cycle at most and a group lasts four cycles, so every photon gets a lane.

Slot counts use the histogram's read-modify-write, with forwarding, on the
accumulating 256 x 32 bank. Each bank has a valid vector of 256 bits, cleared
when the bank starts accumulating, and a count reads as 0 where its bit was
clear at the edge of its read (stage 10). The accumulating bank swaps at the
edge where a close mark reaches stage 10. A photon at stage 10 at that edge
counts in the new bank, and each update carries its bank to its write.
Forwarding and read suppression compare bank and slot together, so an update
to the old bank is never forwarded into the new one. AXI reads use port 0 of
the readable bank, one at a time, and wait during the two cycles after a swap
in which the last updates to the old bank are written.

Close marks must reach the packer at least three cycles apart. A second swap
within two cycles would return to a bank whose last updates are still in
flight, and a slot count would be lost. The design guarantees far more: a
block closes only while it is open, and it opens again only when the NCO has
committed the previous close and computed the next ``T_end``, 118 cycles after
the commit. Close marks are therefore more than 118 cycles apart. In normal
operation they are about a block apart, and a block of 65,536 slots lasts
some 1,475 clk_core cycles at the narrowest slot of 0.25 ns.

Clocks
------

The divider is in ``trk_clocks``. ``rst_n`` passes a two-stage synchronizer
to give *r*\ :sub:`0`, then *r*\ :sub:`1` and *r*\ :sub:`2` are delayed copies,
and:

- phase counter ``p <= r1 ? p + 1 : 0``
- ``en_cfg <= r1 ? p[0] : r0``
- ``en_sym <= r1 ? (p == 3) : r0``
- ``rst_dom_n <= r0 | r2``

The enables drive sky130_fd_sc_hd__sdlclkp gates, whose latches take the
enable while the clock is low. If the synchronizer's first stage samples
``rst_n`` high at edge *b*, the domains leave reset after edge *b* + 2, and
clk_cfg and clk_sym rise at edge *b* + 3 and then every second and fourth
edge. If it samples ``rst_n`` low at edge *a*, the last divided pulse is at
edge *a* + 3 at the latest and ``rst_dom_n`` falls after edge *a* + 4, so no
domain is reset while its clock pulses and no pulse is short. The domain
reset leaves ``trk_clocks`` as ``rst_dom_n | test_mode``. There is one gate
for each group of registers it clocks (AXI slave, loop filter, decoder output
stage) and one for each forwarded clock. The gates are fed from the clock
trunk's last net by inverters of their own, and each drives its own tree, so
the divided clocks start where the clk_core tree starts (see Floorplan).
Gates hung from leaves of the clk_core tree would put the divided clocks
1.5 to 2 ns behind clk_core. A divider register with its own tree was
not used because its clock-to-output and buffer add about 1.4 ns at ss,
beyond the 3.5 ns insertion and 0.5 ns crossing skew limits.

The root clock mux at the ``clk_core`` pin selects ``scan_clk`` when
``test_mode`` is 1. The gates' test enable is ``scan_en``.

Resets
------

``rst_dom_n`` resets every register of the three domains asynchronously,
except the AXI channel state. While ``test_mode`` is 1 it is held inactive,
so that a scan shift through the reset logic cannot clear the chains, and the
registers that make it are left out of the chains. Because it comes from a clk_core register that
changes only after the divided clocks have stopped, its assertion meets no
clock edge in any domain, and its release is timed as recovery and removal.
``s_axi_aresetn`` is a synchronous reset in clk_cfg and ``rst_sym_n`` a
synchronous request in clk_sym, so both reach the other domains as ordinary
timed paths.

``rst_sym_n`` sets a request at every clk_sym edge at which it is 0. The
request stops acceptance. The clk_sym domain enters reset at the first clk_sym
edge at which the request is set and no photon is in flight, so every photon
already accepted is output first. The request is cleared at a clk_sym edge
at which ``rst_sym_n`` is 1 and the domain is in reset, and the domain leaves
reset at the clk_sym edge after that. A pulse of one clk_sym cycle therefore
still resets the domain. The loop filter is reset, and its gains and Doppler
rate follow the registers, at the clk_sym edge at which the domain enters
reset and at each later edge in reset, but not at the edge at which it
leaves. So a final result due at the entering edge is discarded and its
block commits without a correction, and a ``GAINS`` or ``DOPPLER_*`` write
that takes effect at the last edge in reset or later needs a COMMIT.

The photon path uses clk_core copies of ``track_hyp``, ``pilot_len``, the
offsets and the ``*_INIT`` values, which follow the register file only while
tracking is off in clk_core and no photon is in flight. An AXI reset then
cannot change the mapping of photons already accepted. A ``rst_n`` pulse
discards photons in flight.

Floorplan
---------

At three hypotheses the block is placed on a die of 2,330 x 1,920 um. The PLL
keep-out of 300 x 300 um takes its northeast corner (x 2,030 to 2,330, y 1,620
to 1,920), and no cell, wire or row may enter it. The core is inset 10 um from
every die edge and rounded to the placement sites (0.46 x 2.72 um), so it spans
x 10.12 to 2,319.78 um and y 10.88 to 1,909.44 um. That is 4.385 mm2, of which
the keep-out covers 0.084 mm2, which leaves 4.301 mm2 for cells, taps and
macros.

The six SRAMs stand in two rows with their read-data edges facing the central
band. Every macro keeps a 70 um channel to its neighbours, the die edges and
the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Row
     - Lower edge y (um)
     - Orientation
     - Macros west to east (x of lower-left, um)
   * - south
     - 230
     - R0
     - pilot 70, count bank 0 1,230.44, count bank 1 1,780.22
   * - north
     - 1,120
     - MX
     - hist 0 70, hist 1 823.1, hist 2 1,576.2

The pilot SRAM sits at the west end of the south row, beside the TDC pins and
the mappers whose results address it. The two count banks sit side by side at
the east end, beside the decoder pins that the packer drives. The 705 um
between the pilot SRAM and bank 0 is left open for the AXI slave and the
register file, above their pins. At four hypotheses the fourth histogram SRAM
joins the pilot SRAM in the west, and a fifth hypothesis needs a third row.

The width is set by the north row. Three 683.1 um macros and four channels
make 2,329.3 um, so the die is 2,330 um wide.

The height is set by the utilization. The smallest die that holds both rows is
1,700 um high: the 230 um south band, the rows of 446.46 and 416.54 um, a
central band of 230 um, one channel and the keep-out. From there the height
grows in 10 um steps until cells, taps and macros fill at most 45% of the core
less the keep-out. At 1,920 um the estimate is:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Area (mm2)
   * - Macros
     - 1.438
   * - Standard cells, 34,299 of them, each flop at its scan twin's size
     - 0.402
   * - Timing repair in global placement, a tenth of the cells
     - 0.040
   * - Taps, one for every 28 um of row
     - 0.047
   * - Total, 44.8% of 4.301 mm2
     - 1.927

The outline ratio is then 2,330 / 1,920 = 1.21, inside the allowed 1 to 1.25.
After global placement you should read 44.7%. The floorplan check fails a
placed design whose utilization lies outside 43% to 45%. When the netlist
changes, you regenerate the floorplan from it and the height follows the new
cell area.

The south row stands on the 230 um south band, which carries the SRAM write
ports and the AXI pins. The north row hangs one channel below the keep-out, so
its top may reach 1,550 um and its lower edge would lie at 1,130 um. It is
moved down one 10 um step to 1,120 um, because at 1,130 um a met5 strap of the
power grid runs across the ends of the met4 stripes at the SRAM halo and loses
its vias there. The central band between the rows is then 443.5 um high.

clk_core enters on the north edge at x 2,000 um, 30 um west of the keep-out.
The root mux beside the pin is a mux2i_4 (the RTL's wrapper holds a mux2_4,
which the layout replaces with its inverting twin), and three clkinv_16
repeaters, the first beside the mux and the others 804 um apart, carry the
clock west along the north band, down the channel between hist 1 and hist 2 (x
1,506.2 to 1,576.2 um) and on to the distribution point at (1,400, 898) um in
the middle of the central band. The trunk is 1,608 um long on met3 and met4 at
double width and spacing. Its wire costs a few picoseconds a span and its
cells most of the time, so it has few stages, each a single-stage inverter,
and the mux's inversion and the three inverters keep the pin's polarity. Below
the distribution point the tree builder uses clkinv_16 at the inner levels,
leaf clusters of up to 30 registers and a skew bound of 0.15 ns.

The five clock gates are fed from the trunk's last net, which carries the
inverted clock, through inverters of their own. A gate whose registers or
port lie within 500 um of the distribution point (the loop filter's) stands
beside it. The others stand at the middle of their loads: the AXI register
file's gate among its registers, the ``cfg_clk_out`` gate at its port, and the
decoder output stage's and ``sym_clk_out``'s gates together at the southeast
corner, each group with its own clkinv_8 or clkinv_16 driver at the
distribution point. Their trees are then small, and the divided clocks arrive
within 0.4 ns of clk_core at the crossing registers. The drivers are marked
so that the tree builder does not copy them beside each gate, which would
stretch the trunk's last net across the die.

``scan_clk`` enters the south edge at x 1,744.78 um, below the channel between
the two count banks, runs north through that channel to the central band and
then follows the trunk's channels back to the root mux. Four clkbuf_16, one
beside the pin and three 852 um apart, drive the 2,555 um route on the same
double-width rule.

Modes and constraints
---------------------

``func`` has clk_core, clk_cfg and clk_sym (generated on the gates' outputs),
the forwarded ``cfg_clk_out`` and ``sym_clk_out`` (generated on the output
ports), and the virtual v_tdc, with ``test_mode`` and ``scan_en`` at 0 by case
analysis. ``shift`` has ``scan_clk`` alone with both at 1. The three
functional clocks are timed as synchronous in both directions, and ``func``
has no false or multicycle path. The AXI and decoder budgets count from the
forwarded clock pins. The TDC budget counts from the ``clk_core`` pin: v_tdc
leads clk_core by 0.4 ns, so the TDC's 1.2 and 5.0 ns become 0.8 and 4.6 ns,
and the SDC writes them so with v_tdc in phase with clk_core. With about
3.0 ns of insertion at ss, the TDC inputs need about 2.3 ns of delay for hold,
as delay cells beside the input registers. The single level is timed flat by
sign-off.

SRAM timing rests on typical Liberty derated by 10%, and every figure that
depends on it is an estimate.

100 MHz grade
-------------

Release 2.0 is release 1.3 at clk_core 100 MHz, synthesized and laid out
again for the shorter period and dropped into the same slot of the chip's
floorplan. The function, registers, ID and the cycle behaviour at every port
are release 1.3's, so release 1.3's testbench judges it at
``+period_ns=10.0``. The outline, keep-out, pins and pin order are release
1.3's, and the chip's abstract of the block does not change.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Clock
     - 90 MHz (ns)
     - 100 MHz (ns)
     - Setup uncertainty (ns)
   * - clk_core, v_tdc
     - 11.111
     - 10.000
     - 0.333
   * - clk_cfg, cfg_clk_out
     - 22.222
     - 20.000
     - 0.667
   * - clk_sym, sym_clk_out
     - 44.444
     - 40.000
     - 1.333
   * - scan_clk
     - 40.0
     - 40.0
     - 1.2

The constraints take the period from ``CLK_CORE_PERIOD_NS`` (see Modes and
constraints), and the divided, forwarded and TDC clocks follow it. The
uncertainties stay at the 90 MHz figures, which lie above 3% of the new
periods (0.300, 0.600 and 1.200 ns), and hold keeps 50 ps. The port budgets
are the neighbours' data-sheet figures in ns and do not change, so the AXI
inputs keep 20.0 - 10.0 = 10.0 ns of the clk_cfg period (12.2 ns at 90 MHz)
and the decoder outputs 40.0 - 17.8 = 22.2 ns of the clk_sym period. Every
crossing between clk_core and a divided clock is timed over one clk_core
period, as at 90 MHz, and none is cut.

Release 1.3 at 10 ns
~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layout, timed with the grade's constraints on
sign-off's extraction (``make grade-probe``, both modes, ss, tt and ff),
passes every timing item with +0.099 ns of setup at ss and +0.154 ns of hold
at ff. Its margin is luck: the path that binds at 90 MHz lost the whole
1.111 ns. ``scripts/path_classes.tcl`` lists every setup endpoint at ss, and
the classes that bind first, and every class that crosses clocks or meets a
port, are:

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 46

   * - Class (launch, capture, path)
     - Ends under 2 ns
     - Worst (ns)
     - Cause
   * - clk_core: ``u_pilot.close_seq`` to ``u_nco.inv_cur``
     - 25
     - +0.099
     - The close select fans out to about 150 multiplexer bits of the
       NCO's epoch, width and inverse through a buffer tree of fanout 8
       to 22, which takes about 4 ns, then the 29-bit rounding.
   * - clk_core: ``u_nco.t_end`` to ``g_hyp[*].u_map.diff`` and
       ``inverse``
     - 150
     - +0.119
     - ``t_end`` feeds the subtractors of all three mappers, spread over
       the west half of the die, from one register.
   * - clk_core: ``u_input.in_drop`` to ``tdc_drop_count``
     - 14
     - +0.234
     - 32-bit counter built of a full-adder chain.
   * - clk_core: ``u_nco`` to ``u_nco.accumulator``
     - 43
     - +0.276
     - The NCO's 53-bit accumulator behind the Newton select.
   * - clk_sym to clk_core: ``u_loop`` to ``u_nco.inv_prov``
     - 28
     - +0.416
     - Crossing timed over one clk_core period, which lost 1.111 ns.
   * - clk_core: histogram engines to their SRAMs' data inputs
     - 36
     - +0.419
     - Forwarding multiplexers ahead of ``din0``, set up at the macro.
   * - clk_cfg to clk_core: ``u_regs`` to ``u_input.act_offset`` and
       ``u_packer.count_known``
     - 38
     - +0.588
     - Crossing, as above.
   * - AXI inputs (``cfg_clk_out``) to ``u_regs.rdata_q``
     - 6
     - +0.713
     - The port budget lost 2.2 ns of the clk_cfg period.
   * - clk_core to clk_sym and clk_cfg
     - 24
     - +0.883
     - Crossings, as above.

No path from an SRAM's read data comes within 2 ns, so the reads that give
data after the falling edge do not bind. The loop filter's own paths keep
+2.19 ns of the 40 ns clk_sym period, the TDC inputs +1.82 ns and the decoder
outputs +15.5 ns. 297 of the 27,854 timed endpoints lie under 1 ns. Those
outside the table are of the same kinds, clk_core counters, histogram sums,
mapper fields and the packer's counts between +0.59 and +1.0 ns, and
``make grade-probe`` prints every class. Hold does not depend on the period:
the worst
functional hold endpoints at ff lie at +0.15 ns in clk_core, as at 90 MHz.

Time base
~~~~~~~~~

The time count ``now`` grows by the clk_core period in TDC units between
photons (see Pilot blocks and the discriminator), and the time close waits
16 periods past ``T_end``. Release 1.3 fixes both for 11.111 ns (1,111 and
17,776). At 10 ns such a count runs 11% ahead of the TDC, so after a gap of
more than 1.6 us without photons a block would close before ``T_end`` and
leave its late pilot photons out of the sums. The grade's RTL patch
(``eco/rtl_2_0.patch``) therefore turns the period into the top-level
parameter ``CYCLE_TICKS`` (1,000 at 10 ns), from which ``trk_input`` takes its
step and ``trk_pilot`` its guard of 16 periods (16,000). Nothing else
changes: ``make g20-time-base`` proves that the grade's RTL with
``CYCLE_TICKS`` set back to 1,111 equals release 1.3's synthesized netlist.

The grade keeps release 1.3's behaviour in TDC time: with a TDC whose
timestamps advance by one clk_core period each cycle, as the TDC on the
grade's 100 MHz v_tdc does, every port shows the cycles that release 1.3
shows at 90 MHz. For the same stimulus as release 1.3's cases, whose
timestamps advance by 1,111.1 units a cycle, the time closes come at other
cycles, so the grade's bench runs release 1.3's testbench with cases that the
model writes at 1,000 units a cycle.

Closing the grade
~~~~~~~~~~~~~~~~~

Every class above is a path of ordinary logic or wire that the layout of
release 1.3 sized for 11.1 ns. The grade fixes them where they are made:

- Synthesis runs at the grade's period. At 11.111 ns synthesis traded 3.3 ns
  of estimated spare time for area; at 10.0 ns it trades only 2.6 ns, and
  its layout estimate (FLOW-040) meets 10 ns with a few ps. Its own ideal
  timing, before any repair, still leaves -6.0 ns on the wide fan-outs, so
  repair in the layout closes those paths. The grade's synthesis has 34,796
  cells against 34,305 in release 1.0's, and its floorplan 0.63% more cell
  area (404,214 against 401,674 um2).
- Placement, the tree and repair run at 10 ns, so that the fan-out trees of
  ``close_seq`` and ``t_end`` and the crossings are buffered and placed for
  the shorter period. The repair margin (``SETUP_SLACK_MARGIN``) is 0.2 ns.
  A first margin of 0.3 ns made the sizing step before detailed routing
  upsize 2,777 cells once the worst path came near its aim, and the routed
  design reached 45.65% with spares, over the window. Sign-off's extraction
  reads about 0.7 ns better than the flow's estimate on the grade (+1.036 ns
  against +0.35 ns in the same run), so 0.2 ns still leaves the bar met.
- The tree is built with a skew bound of 0.3 ns (``CTS_MAX_SKEW``) in place
  of release 1.3's 0.15 ns. At 0.15 ns the builder spent its reserve on
  balance, with 390 buffers in six levels, and clk_core's insertion at ss
  came to 3.031 ns derated, over the 3.0 ns limit. At 0.3 ns the latency
  falls from 1.68 to 1.71 ns to about 1.34 to 1.44 ns on the flow's
  estimate, and the skew inside the domain stays far under 0.6 ns.
- The bar is +0.30 ns of setup at ss on sign-off's extraction (3% of the
  period, the clk_core uncertainty a second time) and +0.10 ns of hold at
  ff, in both modes. Both are goals of the grade's sign-off configuration.

The pins are placed before pin placement, at release 1.3's shapes
(``flow/pins_release_1_3.csv``, which ``make pin-shapes`` writes from release
1.3's final DEF), and fixed, so the placer leaves them. The grade's first
full sign-off run showed why: left to the pin placer, 238 pins moved and the
order changed on 196 (see the grade's run record).

No RTL change for timing is made unless a class stays under the bar after
the grade's routed layout. The first candidate is then a copy of the
close-select registers for each half of the NCO's multiplexers, and the
second a copy of ``t_end`` beside each mapper. Either keeps the edge count of
every path and would be proved equal to release 1.3's module by
equivalence. The macro places, the power grid and the clock trunk stay as in
release 1.3, because no class above comes from them: the crossing classes are
set by the divided clocks' insertion, which the trunk already holds within
0.4 ns of clk_core.

Every routed layout of the grade met the bar, so no timing change was made in
the RTL. The first one (run ``g20 route 1``, before the spare cells and with
pins left to the placer) came before this section was written; the grade's
run record gives each run's figures.

Size, power and clocks
~~~~~~~~~~~~~~~~~~~~~~

The middle column is the plan's estimate; the last gives the grade's
sign-off run on its chosen layout and the own checks on it (the grade's run
record, section *Sign-off of the chosen layout*).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.3
     - Grade, estimate
     - Grade, sign-off run
   * - Synthesized cells
     - 34,305 (release 1.0's synthesis)
     - 34,796
     - 34,790
   * - Utilization with spares (window 44.5% to 45.5%)
     - 45.28%
     - 45.22% before spares, 45.36% with the 666 spares (5,846 um2)
     - 45.39%
   * - Power at the workload, at tt
     - 82.22 mW
     - 89.4 mW
     - 90.09 mW
   * - Static IR drop (limit 3%)
     - 0.22%
     - 0.25%
     - 0.252%
   * - clk_core insertion at ss, derated (limit 3.0 ns)
     - 2.881 ns
     - the same trunk and tree, up to 0.2 ns shorter
     - 2.611 ns, with the tree's skew bound at 0.3 ns
   * - Skew in a domain and at crossings (limits 0.6 and 0.5 ns)
     - 0.22 and 0.37 ns
     - the same tree
     - 0.230 and 0.305 ns

Sign-off takes power at tt on the bench's workload. Of release 1.3's
82.22 mW, 18.0 mW is the SRAM power that the specification fixes for each
macro (4.0 mW for each 2-kbyte and 2.0 mW for each 1-kbyte SRAM), which
does not follow the clock. The rest is the cells' power, mostly dynamic, and
grows with the clock: 64.22 x 10/9 + 18.0 = 89.4 mW. The static drop grows
in proportion, to about 0.25%.

If repair for speed grows the area past the window, area is recovered on
paths with slack (downsizing, buffer removal) before a miss is listed. The
loop latency is counted in edges (at most 18, see Loop budget) and the
throughput is one photon per clk_core cycle, so the grade carries 100 M
photons/s with the latency unchanged.

Spare cells
~~~~~~~~~~~

The grade carries release 1.2's spare plan: the same 15 clusters, 666 cells,
kinds and names, added by the same stage to the grade's routed layout. Each
cluster's target is set on the grade's own placement by
``scripts/spare_targets.py``: the point nearest the middle of the registers
that the cluster serves (``eco/spare_logic_2_0.csv``) that lies within 40 um
of one of them, has half of a 40 um square round it free, keeps 45 um from
the keep-out, the macro halos and the placement blockages, and keeps 60 um
from the other targets. In the grade both count banks' registers stand
together beside bank 0, so ``packer_west`` serves them all, and
``packer_east`` serves the symbol output registers beside bank 1 and the
decoder pins.

Release 2.1 power
-----------------

Release 2.1 is release 2.0 at lower power. Function, registers, ID, reset
values, clocks, port budgets and throughput are release 2.0's, and so are the
outline, pins and pin order, so the chip takes it as a drop-in. Its power at
tt on the workload must be at most 81.0 mW, 10% below release 2.0's
90.09 mW, with the 18.0 mW of fixed SRAM power in it and sign-off's power
settings unchanged. Release 2.0's testbench, with its cases at 10 ns, judges
release 2.1 as it stands.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``make g21-power-before`` takes release 2.0's sign-off run (its routed
layout, extraction and workload activity at tt) and splits each instance's
power into what the workload costs and what clocking alone costs, by
timing the power again with every register and macro pin but the clock pins
held still. The simulator runs the workload on release 2.0's RTL with a
dump, from which each register's share of clock edges with a new value and
each SRAM's share of clk_core edges with an access on either port are
counted.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - mW
   * - Clock network (trunk, tree, five gates, root mux)
     - 13.35
   * - Register clock pins
     - 22.67
   * - Register data and outputs
     - 1.94
   * - Combinational logic and signal buffers
     - 5.99
   * - Histogram SRAMs, three, each clk0 and clk1
     - 2.78 and 2.77
   * - Count bank SRAMs, two, each clk0 and clk1
     - 1.93 and 1.94 (bank 0), 1.93 and 1.93 (bank 1)
   * - Pilot SRAM, clk0 and clk1
     - 1.89 and 1.88
   * - SRAM power fixed by the specification
     - 18.00
   * - Total
     - 90.09

The SRAMs' 28.15 mW is charged by the Liberty on every edge of each clock
pin, selected or not, and none of it follows the data. The registers' power
is almost all clock pin power (22.67 of 24.61 mW), and so is most of the
clock network's, whose 396 leaf buffers take 8.55 mW.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Unit
     - Register clock
     - Register data
     - Logic
     - SRAM
     - Total
   * - ``g_hyp[0]``, ``g_hyp[1]``, ``g_hyp[2]``, each
     - 3.70
     - 0.42 to 0.46
     - 0.00
     - 5.55
     - 9.67 to 9.71
   * - ``u_packer``
     - 3.96
     - 0.20
     - 0.00
     - 7.73
     - 11.89
   * - ``u_pilot``
     - 2.01
     - 0.26
     - 0.00
     - 3.77
     - 6.04
   * - ``u_nco``
     - 2.14
     - 0.02
     - 0.00
     - 0.00
     - 2.15
   * - ``u_input``
     - 1.78
     - 0.09
     - 0.00
     - 0.00
     - 1.87
   * - ``u_regs``
     - 1.01
     - 0.00
     - 0.00
     - 0.00
     - 1.02
   * - ``u_loop``
     - 0.64
     - 0.00
     - 0.00
     - 0.00
     - 0.65
   * - ``u_clocks``
     - 0.04
     - 0.03
     - 0.00
     - 0.00
     - 0.06
   * - Clock network
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 13.35
   * - Flat logic
     - 0.00
     - 0.00
     - 5.99
     - 0.00
     - 5.99

Synthesis flattens the logic and names its cells by number, so
combinational power is given for the block as a whole.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Clock
     - Edges with a new value
     - Register bits
     - Clock pin mW
   * - clk_core, 100 MHz
     - under 1%
     - 1,426
     - 6.66
   * - clk_core
     - 1 to 5%
     - 463
     - 2.06
   * - clk_core
     - 5 to 30%
     - 874
     - 4.04
   * - clk_core
     - 30% and more
     - 1,995
     - 8.13
   * - clk_cfg, 50 MHz
     - under 5%
     - 439
     - 1.01
   * - clk_sym, 25 MHz
     - under 5%
     - 608
     - 0.65
   * - clk_sym
     - 30% and more
     - 97
     - 0.11

The registers that hold in most edges are the configuration copies
(``u_input.act_*``, ``u_regs``), the NCO's block values, the histogram
engines' 32-bit counts, the pilot sums and the loop filter, each with its own
enable. Those that load in most edges are the mapper and lookup pipelines
(74% of edges, the share of edges with a photon in the workload) and the
packer's lanes. The power record of release 2.1 lists every register's
share.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - clk_core edges with an access
     - Port 0 alone
     - Port 1 alone
   * - Histogram, ``g_hyp[0]`` to ``[2]``
     - 29.2 to 29.3%
     - 28.5%
     - 26.1%
   * - Count bank 0
     - 36.5%
     - 36.4%
     - 36.4%
   * - Count bank 1
     - 33.0%
     - 32.9%
     - 32.9%
   * - Pilot
     - 5.5%
     - 0.6%
     - 4.9%

Levers
~~~~~~

SRAM clocks stopped between accesses. Each SRAM wrapper puts a clock gate
in front of each clock pin, and both gates open in a cycle in which either
port is enabled. The macro then sees exactly the edges at which it is
selected, plus the other port's edges in those cycles, so reads and writes
are those of release 2.0. The saving is each macro's clock power times the
share of edges without an access:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM
     - Clock power, mW
     - Edges stopped
     - Saving, mW
   * - Histogram, three
     - 5.55 each
     - 70.8%
     - 11.78
   * - Count bank 0
     - 3.87
     - 63.6%
     - 2.46
   * - Count bank 1
     - 3.86
     - 67.0%
     - 2.59
   * - Pilot
     - 3.77
     - 94.5%
     - 3.56
   * - Total
     - 28.15
     -
     - 20.39

The twelve gates are sky130_fd_sc_hd__sdlclkp_4 through the clock gate
wrapper. The five gates of the divided clocks take 7.6 uW each, so the twelve
cost about 0.1 mW, and the OR of the two selects is a few cells. The
estimate is 90.09 - 20.39 + 0.1 = 69.8 mW, 11.2 mW under the target.

A gate for each port with the port's own select would stop 1.3 to 3.4 mW
more on paper, but it breaks the SRAM model of the testbench, which takes a
port's select, write and address at the rising edge and acts on them at the
falling edge: a port that gets no edge keeps its last operation. With such
gates 9 of the 12 bench runs fail on histogram counts and pilot reads
(trial in the power record). The shared enable keeps both ports' edges
together and the model's behaviour that of release 2.0.

Register clock gating is not taken in release 2.1. The table holds 8.72 mW
of clock pin power in clk_core registers that load in under 5% of edges and
1.66 mW in the divided domains, so gating them could save about 9 mW with
the leaf buffers behind the gates. Three things weigh against it here. The
SRAM gates alone reach the target with 11 mW to spare. Synthesis inferred no
gate from release 2.0's RTL in two trials, one with gating asked for and one
with power weighted and the workload's dump read. Both report an enable on
307 register bits only, all without an asynchronous clear, in sets too small
to gate. The other registers' enables keep their multiplexers, because their
asynchronous clear is the domain reset, an internal net that passes the test
mode mux, which synthesis takes neither for a reset nor for a timed input.
Gates written into the RTL would take about 60 enables in nine files, each a
new branch that the tree must hold within 0.6 ns of the rest of clk_core and
0.5 ns at the crossings, and their function would rest on the testbench
alone. Register gating is the next
lever if the layout falls short. Downsizing and a cheaper tree come after
it: the combinational logic takes 6 mW, and the tree's leaf buffers are
sized for slew at ss.

What the gates keep
~~~~~~~~~~~~~~~~~~~

- Scan. No register is gated, so every chain shifts as in release 2.0. Each
  gate's test enable is ``scan_en``, so the macros' clocks run during a
  shift as before. The macros are in no chain, and the wrapper keeps their
  selects off in test mode, so a capture cycle neither reads nor writes
  them.
- Divided clocks. ``trk_clocks`` and its five gates are unchanged, so clk_cfg
  and clk_sym rise with every second and fourth clk_core edge from the first
  cycle after reset.
- Skew and insertion. Each gate stands beside its macro pin and drives it
  alone. The tree is built with the gates set aside, so that it reaches the
  macro pins as release 2.0's does, and each gate then goes on the net that
  feeds its pin's leaf buffer, so that its delay takes the place of the
  leaf's. The tree stage stops with an error if a macro pin is left on the
  trunk's net. The own clock check counts the macros' clock pins among
  clk_core's sinks, so they are held to 3.0 ns of insertion derated at ss
  and 0.6 ns of skew. Hung from the leaves themselves, the macro pins came
  0.30 to 0.36 ns after the registers, up to 3.24 ns on the flow's estimate,
  and with the gates in the tree the builder made every register 0.35 to
  0.45 ns later (power record, layout runs).
- Enable paths. The gate's latch takes the enable while the clock is low, so
  the selects, through one more OR, must set up at the gate's rising edge
  (0.26 to 0.44 ns of GATE setup at ss), a gate delay before the macro's pin
  sees it. In release 2.0 they set up at the macro, with 0.103 ns of csb
  setup, and the worst kept +1.242 ns at ss (count bank 0's csb0 from
  ``count_pending``). They are expected near +0.7 to +0.9 ns. Sign-off
  times the gates' enables as gating checks in every mode at every corner.
- Hold at ff. The macros' address, data and select pins see a clock later by
  the gate's delay unless the tree makes up for it. Their worst hold at ff in
  release 2.0 is +0.349 ns (count bank 0's addr1[3]), which loses 0.07 to
  0.10 ns at most. Sign-off's bar is +0.10 ns at ff.
- Read data. Each macro's read data leaves after the falling edge of its
  gated clock and must be set up at the registers at the next rising edge.
  The worst such paths in release 2.0 kept +1.526 ns at ss (pilot dout1 to
  ``expected_slot[6]``) and +1.572 ns (count bank 1's dout0 to
  ``count_raw[31]``). A later macro clock takes up to the gate's delay from
  them, to about +1.2 ns.
- Resets. No register or reset changes. A gate's enable is 0 in every cycle
  without an access, and every select comes from registers that the domain
  reset clears, so no enable is unknown after reset. The own reset check
  runs the netlist from unknown values and must see every gate's enable
  known after reset.

RTL change
~~~~~~~~~~

``eco/rtl_2_1.patch`` applies to release 2.0's sources:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Change and reason
   * - ``trk_sram_512x32.sv``, ``trk_sram_256x32.sv``, ``trk_sram_1024x8.sv``
     - Input ``scan_en``; gates ``u_gate_port0`` and ``u_gate_port1`` in front
       of ``clk0`` and ``clk1``, both enabled when either port is enabled,
       with ``scan_en`` as test enable. Stops the macro clocks between
       accesses. The enable leaves ``test_mode`` out, because a constant
       enable in shift mode makes the timer hold the gate's output at 0
       although ``scan_en`` opens it. The selects keep ``test_mode``, so the
       macros stay idle in test mode.
   * - ``trk_hist_engine.sv``, ``trk_packer.sv``, ``trk_pilot.sv``
     - Input ``scan_en``, passed to the SRAM wrapper.
   * - ``gaggenau_trk.sv``
     - ``scan_en`` to the histogram engines, the pilot unit and the packer.

Equivalence proves release 2.1's synthesized netlist equal to its own RTL
(sign-off's equivalence check and ``make g21-equiv``). Against release 2.0's
RTL the macros' clock pins differ by design. ``make g21-equiv-2-0`` proves
that the netlist as built differs from release 2.0's RTL at the 12 macro
clock pins alone, and that a copy of it with the 12 SRAM gates taken out and
their clocks passed through equals release 2.0's RTL, so every register and
every other macro pin is proved. What the gates do (open in each cycle with
a select, closed otherwise) rests on the locked testbench and on the power
figure.

Release 2.0's testbench runs on release 2.1's RTL unchanged. Its SRAM model
sets read data unknown 1 ns after every rising edge that it receives, so in
release 2.0 a register that took read data in a cycle without a read took
an unknown value and failed the bench. With the gates closed, the macros
receive no edge between accesses and their read data hold the last value,
so such a fault in release 2.1 shows only where the held value is wrong. The
bench keeps this weakness. A gate held open keeps release 2.0's function and
shows only in power. A test enable held at 0 stops the macro clocks in a
shift, where they do no work, and shows nowhere. The own check of the SRAM
clocks therefore compares each macro clock pin's edges in sign-off's
activity with the workload's accesses (see Layout).

Layout
~~~~~~

Release 2.1 is synthesized and laid out with release 2.0's flow and
settings (``flow/grade_100mhz.mk``), with release 2.0's pins fixed, and
carries release 2.0's spare plan. Each gate is moved onto its macro pin
before detailed placement, which places it beside the pin, and the tree is
built as described under *What the gates keep*. Nothing in the clock trunk
or the divided clocks' gates changes. The own checks are release 2.0's, with two
additions: the reset check watches all 17 gates' enables from the reset on,
and the SRAM clock check requires each macro clock pin to toggle, in
sign-off's activity, twice for each clk_core edge with an access in the
workload (within 1%).

The last column gives release 2.1's signed-off layout, the fifth of its
runs (record *Release 2.1 power*).

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 2.0
     - Release 2.1, estimate
     - Release 2.1, sign-off run
   * - Power at the workload, at tt (target 81.0 mW)
     - 90.09 mW
     - 69.8 mW
     - 69.29 mW
   * - Synthesized cells
     - 34,790
     - about 34,810
     - 34,814
   * - Setup at ss, hold at ff (bars +0.30, +0.10 ns)
     - +0.923, +0.158 ns
     - paths from the selects and read data lose up to 0.3 ns
     - +1.146, +0.154 ns
   * - clk_core insertion at ss, derated (limit 3.0 ns), with the macro pins
     - 2.611 ns
     - under 2.97 ns, macro pins within 0.6 ns of the registers
     - 2.800 ns, skew 0.242 ns
   * - Forwarded clocks at ss, no derate (cfg_clk_out, sym_clk_out)
     - 1.819, 2.020 ns
     - the same, since their gates and trunk do not change
     - 1.883, 2.045 ns
   * - Utilization with spares (window 44.5% to 45.5%)
     - 45.39%
     - about 45.40%, with 0.1% to the top, which a fresh placement can use up
     - 45.31%
   * - Scan chains, reset, pin order, feed points, density
     - pass
     - the same chains and lengths (no register changes), pass
     - pass, chains of up to 742 flops

Four-hypothesis derivative
--------------------------

Release 3.0 is the tracker with four slot-width hypotheses, for links whose
slot width is less certain. It runs clk_core at 90 MHz with release 1.3's
time base and keeps release 2.1's SRAM clock gates, so it has four mappers,
four histogram engines and seven SRAMs (four 512 x 32, one 1024 x 8, two
256 x 32). It is laid out in an outline of its own. Ports, the register map
and the cycle behaviour are those of releases 1.3 to 2.1 with *h* running to
3 (see the interface page, section "Four hypotheses").

RTL
~~~

The derivative's RTL is release 2.1's with ``eco/rtl_3_0.patch``, applied by
make to a copy under ``build/h4/src``. The patch changes three values:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Value
     - Release 2.1
     - Release 3.0
     - Reason
   * - ``HYPOTHESES`` (top)
     - 3
     - 4
     - the derivative's purpose
   * - ``CYCLE_TICKS`` (top)
     - 1,000
     - 1,111
     - the time count steps one clk_core period of 11.111 ns in TDC units,
       as releases 1.0 to 1.3
   * - ``BLOCK_ID`` (register file)
     - 0x7472_6B03
     - 0x7472_6B04
     - software tells the derivative apart

Nothing else is needed. Every unit takes ``HYPOTHESES`` as a parameter: the
mappers and engines are generated for each *h*, the pilot unit selects the
tracked hypothesis among all of them, the input stage's offset copy runs to
``HYPOTHESES - 1``, and the register file decodes the hypothesis pages and
``STATUS.overrun`` from it. The SRAM wrappers and their gates are
instantiated once for each engine, so the fourth histogram SRAM gets its two
gates with the others.

Size
~~~~

Synthesis at 11.111 ns gives 39,520 cells, seven of them the SRAMs and 6,893
registers (``make h4-synth``; the synthesis estimate meets the clock with
0.02 ns to spare). The counting build keeps the units apart (``make
h4-counts``). It builds a repeated unit once for all its places, so each
mapper counts the same:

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

The flat netlist has 39,513 standard cells, 4,513 (13%) above the
requirements' estimate of 35,000 cells at four hypotheses, 1.3% above the
39,000 at the top of the range that the architects accept, and 4,699 above
release 2.1's 34,814. One hypothesis costs a mapper and an engine, about
4,950 cells kept apart. The overrun is the loop filter's: its four
multiplies take 9,802 cells against the first plan's 3,000 (trial synthesis
record). The derivative's hypothesis count is its purpose, so the count
stands as synthesized, neither padded nor cut, and sign-off's size check
holds it to the limit of 70,000 synthesized cells. The placed design will
hold about 46,000 cells without taps and fill (repair and hold buffers, the
clock tree and the 666 spares), and about 45,000 taps.

Floorplan
~~~~~~~~~

The outline follows from the netlist by the rule of the three-hypothesis
plan (section Floorplan), which ``flow/floorplan.py`` applies: macro rows
with 70 um channels, the width of the widest row, and the lowest height at
which SRAMs, cells at their scan size with a tenth for repair, and taps fill
at most 45% of the core less the keep-out. At three hypotheses that estimate
read 0.31 to 0.39 points under the final utilization of releases 1.3, 2.0
and 2.1, which the clock tree and hold buffers take, and the 666 spares add
0.11 points. The derivative's outline therefore holds back 0.46 points
(``FLOORPLAN_ALLOWANCE`` in ``flow/derivative_h4.mk``), so that its final
layout lands near the middle of the 44.5% to 45.5% window and not at its top.
The released outlines are sized without it and do not change.

The fourth histogram SRAM joins the pilot SRAM at the west end of the south
row, so the south row holds four macros and sets the width: 455.3 + 683.1 +
2 x 479.78 um of macros and five channels make 2,447.96 um, so the die is
2,450 um wide. The north row keeps the first three histogram SRAMs (2,329.3
um). The smallest die that holds both rows is again 1,700 um high. The
estimate falls to 45.0% at 2,150 um and to 44.39% at 2,180 um, the first
height at which it and the allowance stay within 45%:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Area (mm2)
   * - Core 2,429.72 x 2,156.96 um less the keep-out's 0.083 mm2
     - 5.157
   * - Macros, seven
     - 1.723
   * - Standard cells, 39,513 of them, each flop at its scan twin's size
     - 0.464
   * - Timing repair in global placement, a tenth of the cells
     - 0.046
   * - Taps, one for every 28 um of row
     - 0.056
   * - Total, 44.39% of 5.157 mm2
     - 2.289
   * - Expected after the clock tree, hold repair and spares, with the
       allowance
     - 44.85%

The die is 2,450 x 2,180 um (5,341,000 um2), an outline ratio of 1.124,
inside 1 to 1.25. This area is the ``die_area_um2`` goal of the derivative's
sign-off configuration until the RTL is frozen. After global placement the
floorplan check holds the placed design to 43% to 45%, and after the spares
the final layout to 44.5% to 45.5%, as at three hypotheses. A four-macro
north row (3,082 um) would need a die at least 2,466 um high for the ratio,
7.6 mm2 at about 30% utilization, so it was not taken.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - Row
     - Lower edge y (um)
     - Orientation
     - Macros west to east (x of lower-left, um)
   * - south
     - 230
     - R0
     - pilot 70, hist 3 595.3, count bank 0 1,350.44, count bank 1 1,900.22
   * - north
     - 1,390
     - MX
     - hist 0 70, hist 1 823.1, hist 2 1,576.2

The rows follow the data flow. The timestamps enter on the west edge and
reach the input stage there. The four mappers feed the pilot unit, whose
SRAM stands at the west end of the south row, and their own engines. Hist 3
stands beside the pilot SRAM, and hists 0 to 2 stand in the north row, so
every histogram SRAM's read-data edge faces the central band, where the
mappers, the pilot unit, the NCO and the loop filter are placed. The count
banks stand together at the east end of the south row, beside the decoder
pins that the packer drives, below the keep-out. The north row hangs one
channel below the keep-out at y 1,390 um, where its edges clear the met5
straps, which leaves a central band of 713.5 um, 270 um more than at three
hypotheses. The distribution point in its middle lies at y 1,033 um, 135 um
north of the three-hypothesis one, so both rows stand about 135 um farther
from it.

The south row is now a wall of macros from x 70 to 2,380 um with three
70 um channels. The AXI slave's channel registers stand in the south band
above their pins, but the register file is not held there: it has about
1,300 nets to the units in the central band, against about 115 to its pins,
so the placer draws it into the central band above the south row. The nets
that must cross the south row are then the AXI channel's, the write ports
of hist 3 and the count banks (about 140, on the macros' south edges),
``scan_clk`` and the scan ports, about 300 in all, against about 1,080
vertical met2 and met4 tracks in the channels and at the row's ends. Global
routing of the first placement must show no overflow there.

Pins
~~~~

The pins keep the edges of the three-hypothesis block: the timestamps,
``tdc_valid`` and ``tdc_drop`` on the west edge on met3, the decoder output,
``sym_clk_out`` and ``rst_sym_n`` on the east edge below the keep-out (y 10.9
to 1,810 um) on met3, AXI4-Lite, ``cfg_clk_out`` and scan on the south edge
on met2, and ``clk_core`` and ``rst_n`` on the north edge at x 2,119.7 and
2,099.7 um, 30 and 50 um west of the keep-out. ``scan_clk`` enters the south
edge at x 1,314.2 um below the channel between hist 3 and bank 0.

Along each edge the pin placer orders the pins by the placed cells that they
meet, as in release 1.0, whose order the chip took. The derivative has an
abstract of its own, so its order is not bound to the three-hypothesis one.
The flow runs with a fixed seed and thread count, so a clean build of the
same inputs places every pin again at the same place, and the pin order
check of ``make signoff`` fails if it does not. The order of the signed-off
layout is written to ``doc/pin_order_h4.csv``, which the chip takes. A
change of the netlist or the floorplan after release must then keep the pins
in place, as release 2.0 did with ``flow/pins_fixed.tcl``.

The edges hold the 272 signal pins easily: 37 on the 2,157 um west edge, 102
on the 1,800 um east stretch, 131 on the 2,430 um south edge and 2 on the
north edge, against a met2 or met3 pitch of 0.46 or 0.68 um.

Clocks
~~~~~~

The clock structure is the three-hypothesis one (section Floorplan): the
mux2i_4 root beside the pin, a trunk of clkinv_16 repeaters west along the
north band, down the channel between hist 1 and hist 2 and on to the
distribution point at (1,400, 1,033) um in the middle of the central band,
the divided clocks' gates fed from the trunk's last net, and the SRAM gates
moved onto their macro pins and put back on the net that feeds each pin's
leaf buffer after the tree is built (section Layout of release 2.1).

The trunk is 1,852 um long, 244 um more than at three hypotheses. With the
850 um span bound the rule that the inversions must come to an even count
would give it five repeaters, about 0.56 ns more at ss (0.28 ns a stage,
clock insertion record). The bound is therefore 950 um, which keeps three
repeaters 926 um apart. A span of double-width met3 and met4 of that length
adds about 0.02 ns of wire delay to its stage. At three hypotheses the bound
gives the same two spans and sites, so the released floorplans do not change.

The tree builder works with release 2.0's skew bound of 0.3 ns, because the
0.15 ns bound of release 1.0 spent latency on balancing (section Closing the
grade). In release 2.1's sign-off run clk_core's registers are clocked 2.558
to 2.76 ns after the pin at ss with the late derate, and its latest pin is a
count bank's macro clock pin behind its gate at 2.800 ns. For the derivative
the trunk adds about 0.03 ns. The count banks stand about 255 um farther
from the distribution point (120 um east, 135 um south of it), about
0.13 ns of buffered wire at 0.5 ns a millimetre, and the rows 135 um. If the
tree also needs one more level, about 0.25 ns at ss:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - clk_core at ss, derated (limit 3.0 ns)
     - Release 2.1
     - Release 3.0, estimate
   * - Registers, earliest to latest
     - 2.558 to 2.76
     - 2.6 to 2.9, or to 3.15 with a level more
   * - Latest pin, a count bank's clock pin behind its gate
     - 2.800
     - 2.96, or 3.21 with a level more

The estimate reaches the limit without a level more and passes it with one,
so clk_core's insertion is the plan's main clock risk. It is judged by the
own clock check at ss with the late derate, with the macro pins and gated
branches included, never by the tree builder's own latency figures. On the
clock tree stage's database the check estimates the wires from placement
and reads later than on the routed layout with sign-off's extraction: 3.02
against 2.880 ns at three hypotheses (clock insertion record, attempt C).
A structure whose latest pin reads up to 3.1 ns at the clock tree stage is
therefore routed, and the routed reading decides. Three structures are
planned, in this order:

A. As above.

B. If the latest pins are the count banks' and the decoder stage's at the
   southeast, a second distribution point for the southeast, fed from the
   trunk's last net by a driver of its own, as the far divided-clock gates
   are.

C. If the latest pins are spread over the die's far corners, the
   distribution point at the middle of the sinks' extent (about x 1,225 um),
   with the trunk's span bound raised so that it keeps three repeaters.

Crossing skew has a budget of its own. In release 2.1 it reached 0.393 ns
of the 0.5 ns limit at ss, with clk_cfg at 2.726 to 2.768 ns and clk_sym at
2.792 to 3.040 ns derated, level with clk_core. The divided clocks' gates
stand beside the distribution point or among their loads, and their trees
are small, so they do not follow a level that the clk_core tree gains. If
clk_core's registers move later by more than the 0.107 ns that remain, the
gates' drivers get a matched stage, so that the divided clocks move with
clk_core. The own clock check reads the skew at every crossing flop at ss
and ff. The divided clocks' insertion limit of 3.5 ns keeps about 0.5 ns.

Timestamp fan-out
~~~~~~~~~~~~~~~~~

The stage-1 timestamp ``u_input.in_ts`` is registered once, beside the TDC
pins. Each mapper registers its own copy at stage 2: the difference from the
epoch (``diff``) and the inverse with its offset (``inverse``), selected by
``t_end``. These stage-2 registers are placed by the placer among the
mapper's adders, between the input stage and its engine, and the mapper's
pipeline carries the position on toward the engine's SRAM. The fan-out of
``in_ts``, ``in_accept`` and the NCO's ``epoch``, ``inv`` and ``t_end`` to
four mappers is thus one register stage. At 90 MHz release 1.3's worst class
of this kind (``u_nco.t_end`` to the mappers' ``diff`` and ``inverse``) had
1.23 ns of slack with three mappers over the west half of the die. The fourth
mapper, toward hist 3, and the longer reach to the rows allow for up to 1 mm
more of buffered wire at the far end, about 0.5 ns at ss, and a clock tree
with a level more can skew the pair by up to 0.25 ns, which leaves 0.5 to
0.7 ns against the bar of 0.30 ns. If global placement shows this class
under 0.6 ns, ``t_end`` and the epoch get a register copy for each mapper,
which keeps the cycle behaviour and is proved by equivalence.

Power grid and IR
~~~~~~~~~~~~~~~~~

The grid is release 1.0's (``flow/pdn.tcl``): met1 rails, met4 stripes at
27.14 um, met5 straps at 27.2 um that are the block's supply pins, and met5
over the SRAMs tied to their met4 supply pins. The chip feeds every met5
strap 1 um inside its west and east ends, and the straps above the keep-out's
lower edge (y 1,850 um) from the west alone. The derivative's feed points are
generated for its outline into ``signoff/gaggenau_trk_h4_sources.toml``
(``make h4-power-sources``).

Sign-off's IR analysis takes 4 mW for each 512 x 32 SRAM and 2 mW for each
other macro, 22 mW for the seven, against 18 mW at three hypotheses. Of
release 2.1's 69.29 mW at tt on the workload, 43.42 mW is cells and clock
network and 7.86 mW the SRAM clock pins behind their gates (power record of
release 2.1). Scaled by 0.9 for the clock and by 1.15 for the registers, the
cells draw about 44.9 mW, and the SRAM clock pins with a fourth histogram
SRAM about 8.5 mW, so the derivative draws about 75.4 mW. The power per area
falls by 8% and the straps are 5% longer, so the static drop is estimated at
about 0.23% (release 2.1: 0.224%, limit 3%).

Scan and spares
~~~~~~~~~~~~~~~

Scan stitching makes eight chains, each domain on chains of its own where
that keeps them balanced, about 860 flops a chain for 6,893 registers,
against 742 at three hypotheses, so a shift takes about 35 us at 25 MHz. The
scan check also requires every macro clock pin (14 of them) to rise once in
each shift cycle with ``scan_en`` high, since the SRAM gates' test enable is
``scan_en``, and it is seen to fail with one gate's test enable tied low.
The checks find the gates, macros and pins in the netlist, so they count 19
gates and 14 macro pins at four hypotheses.

The derivative carries release 2.1's spare plan: the 15 clusters of release
1.2, 666 cells, each at a target beside the registers that it serves in the
derivative's own placement (``eco/spare_logic_2_0.csv``). The plan has a
cluster for each of hypotheses 0 to 2 and none for hypothesis 3, whose
mapper and engine (about 990 registers) are served by the nearest clusters,
those of the input stage and the pilot unit at the west. The spare list of
the hand-off gives each cluster's place, so a metal change to hypothesis 3
can pick its cells. The utilization with spares must stay in the window of
44.5% to 45.5%.

Layout
~~~~~~

The derivative is synthesized and laid out with the flow of releases 1.0
and 2.1 and the settings of ``flow/derivative_h4.mk``: the tree's skew bound
of 0.3 ns, the floorplan's allowance, and one clkbuf_4 in front of the
divided clocks' gates that stand beside the trunk's end. That stage keeps
the loop filter's clk_sym registers, which lie beside the trunk's end at
four hypotheses, level with the decoder output stage's at the southeast
corner, whose gate stands 1.8 mm away. Without it the first layout's
clk_sym skew was 0.699 ns.

After the spare cells, a closure stage (``eco/closure_3_0.tcl``) works on
the routed database. It upsizes the driver of every net whose slew comes
within a tenth of the 1.0 ns limit, and puts a buffer beside every SRAM
input pin that the stock OpenROAD antenna check fails on the routed DEF.
The router's own check credits a driver's diffusion to an SRAM pin that it
reaches through a via under the macro's edge, where sign-off's check does
not. On the signed-off layout the stage upsized one driver and buffered one
pin.

Targets and estimates
~~~~~~~~~~~~~~~~~~~~~

Sign-off (``signoff/gaggenau_trk_h4.toml``) holds the derivative to its own
limits (those of the three-hypothesis block without its outline), the
outline above, setup slack of at least 0.30 ns and hold slack of at least
0.10 ns, in both modes at ss, tt and ff. The last column gives the
derivative's signed-off layout, run 2 with its closure stage (record
*Release 3.0 layout runs*), and the own checks on it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.1 (sign-off run)
     - Release 3.0, estimate
     - Release 3.0, sign-off run
   * - Synthesized standard cells
     - 34,814
     - 39,513
     - 39,513
   * - Outline
     - 2,330 x 1,920 um
     - 2,450 x 2,180 um
     - 2,450 x 2,180 um
   * - Utilization with spares (window 44.5% to 45.5%)
     - 45.31%
     - about 44.85%
     - 44.81%
   * - Power at the workload, at tt
     - 69.29 mW at 100 MHz
     - about 75 mW at 90 MHz
     - 77.05 mW
   * - Static IR drop (limit 3%)
     - 0.224%
     - about 0.23%
     - 0.247%
   * - Setup at ss, hold at ff (bars +0.30, +0.10 ns)
     - +1.146, +0.154 ns at 10 ns
     - about +0.5 to +0.7 ns (the fan-out above), +0.15 ns
     - +1.145 ns (fan-out +1.268), +0.156 ns
   * - clk_core insertion at ss, derated (limit 3.0 ns)
     - 2.800 ns
     - 2.96 ns, 3.21 ns with a tree level more (structures B and C)
     - 2.874 ns, structure A
   * - Crossing skew at ss (limit 0.5 ns)
     - 0.393 ns
     - 0.393 ns unless the clk_core tree gains a level
     - 0.439 ns, with the near gates one stage later
   * - Throughput; loop latency (Loop budget)
     - 100 M photons/s; at most 18 cycles
     - 90 M photons/s; at most 18 cycles
     - 90.0 M photons/s on bench 2.1's workload at 11.111 ns; at most 18
       cycles
