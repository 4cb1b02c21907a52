Interface
=========

gaggenau_trk sits between the time-to-digital converter (TDC) and the SCPPM
decoder. It takes one photon timestamp per clk_core cycle, maps it onto the
transmitter's slot grid, histograms the pilot photons under every slot-width
hypothesis, tracks slot phase and width with a second-order loop, and passes
every data photon to the decoder tagged with its symbol, slot and sub-slot.
This page gives what you can see at the ports and registers of release 1.3.
Releases 1.0 to 1.2 differ only in ``ID``, ``STATUS.pilot_miss`` and
``STATUS.tdc_loss``, as their rows say (release 1.2 has the function of
release 1.1). The units inside are described in the plan (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - 90 MHz (11.111 ns) from the chip PLL. Every other clock is derived
       from it or from ``scan_clk``.
   * - ``rst_n``
     - in
     - 1
     - none
     - Block reset, active low, asynchronous at the pin. It passes a
       two-stage synchronizer on clk_core before it acts (see "What each
       reset does"). Hold it low for at least 8 clk_core cycles.
   * - ``tdc_ts``
     - in
     - 32
     - v_tdc
     - Photon timestamp in units of 10 ps, modulo 2\ :sup:`32`.
   * - ``tdc_valid``
     - in
     - 1
     - v_tdc
     - ``tdc_ts`` holds a photon in this cycle. There is no backpressure.
   * - ``tdc_drop``
     - in
     - 4
     - v_tdc
     - Number of photons the TDC itself dropped in this cycle. Only counted.
   * - ``sym_data``
     - out
     - 96
     - sym_clk_out
     - Four data-photon lanes. Lane *n* is bits 24\ *n*\ +23 to 24\ *n*:
       symbol (12 bits), slot (8 bits), sub-slot (4 bits), most significant
       first.
   * - ``sym_valid``
     - out
     - 4
     - sym_clk_out
     - Bit *n* qualifies lane *n*.
   * - ``sym_clk_out``
     - out
     - 1
     -
     - Forwarded clk_sym, 22.5 MHz. ``sym_data`` and ``sym_valid`` change
       after each of its rising edges.
   * - ``rst_sym_n``
     - in
     - 1
     - sym_clk_out
     - Reset of the clk_sym domain alone, active low, from the decoder.
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - Forwarded clk_cfg, 45 MHz. The AXI4-Lite fabric is clocked by it.
   * - ``s_axi_aresetn``
     - in
     - 1
     - cfg_clk_out
     - Reset of the clk_cfg domain alone, active low, from the fabric.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - cfg_clk_out
     - AXI4-Lite slave: 14-bit ``awaddr`` and ``araddr``, 32-bit data, 4-bit
       ``wstrb``, 2-bit ``bresp`` and ``rresp``, and the valid and ready
       signals of the five channels. There are no PROT signals.
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz shift clock, used only while ``test_mode`` is 1.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` as the root clock and holds every SRAM
       deselected. Must be 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 shifts the scan chains and holds every clock gate open.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - Serial data of the eight scan chains.

Clocks
------

clk_cfg and clk_sym are pulses of clk_core, high for half a clk_core period.
After ``rst_n`` is released they first rise together at the third clk_core
rising edge after the first one that samples ``rst_n`` high (the fourth
rising edge after the release), and then on every second (clk_cfg) or every
fourth (clk_sym) clk_core rising edge.
While the block is in reset both are held low. ``cfg_clk_out`` and
``sym_clk_out`` carry the same pulses to the fabric and the decoder, so a
receiver samples on their rising edges and the block launches on the same
edges.

Photon input and output
-----------------------

A photon is *accepted* when ``tdc_valid`` is 1 and all of the following hold:
tracking is enabled, the post-reset histogram clear has finished, and the
clk_sym domain is neither in reset nor waiting to enter it. Every other photon
presented with ``tdc_valid`` is counted in ``DROPPED``, except one sampled while
``rst_n`` holds the domains in reset, up to the edge after which they leave it
(*b* + 2 in "What each reset does"). Such a photon is counted nowhere, as a
``tdc_drop`` value there is. Every accepted photon
is either output once on ``sym_data`` (a data photon) or counted once in every
hypothesis's histogram or out-of-window count (a pilot photon). None is lost.

Mapping. For every hypothesis *h* the timestamp is mapped to a 60-bit position
``p = ((tdc_ts - E) mod 2^32) * ((M + offset[h] - offset[track_hyp]) mod 2^28)``,
where *E* is the integer part of the tracked epoch and *M* the rounded tracked
inverse slot width (see the plan). The offsets act relative to the tracked
hypothesis, so the tracked hypothesis is mapped with *M* itself. The fields are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits of p
     - Meaning
   * - sub-slot
     - 31 to 28
     - sixteenths of a slot
   * - slot
     - 39 to 32
     - 256 slots per symbol
   * - symbol
     - 51 to 40
     - 4,096 symbols per frame

The tracked hypothesis (``CONTROL.track_hyp``) classifies the photon. Its
symbol *s* is a pilot symbol when ``s[7:0] < pilot_len``. A frame has 16
pilot blocks, block *b* holding symbols 256\ *b* to 256\ *b* +
``pilot_len`` - 1. Pilot photons go to the histograms and the discriminator.
All others are data photons, tagged with the tracked hypothesis's symbol,
slot and sub-slot.

Block close. A pilot block closes at the first photon stamped at or after its
end time ``T_end`` (``NCO_T_END``). If none arrives, a time count *now* closes
it once ``now - T_end`` is at least 17,776 (16,000 in releases 2.0 and 2.1),
the guard of 16 clk_core periods. The count takes the timestamp of every
photon presented with ``tdc_valid`` and advances by one period in 10 ps units
in every cycle without one. No block closes while tracking is 0. The step and
the guard are fixed for each clock grade:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grade
     - clk_core
     - Step per cycle
     - Guard
   * - Releases 1.0 to 1.3 and 3.0
     - 90 MHz (11.111 ns)
     - 1,111
     - 17,776
   * - Releases 2.0 and 2.1
     - 100 MHz (10.0 ns)
     - 1,000
     - 16,000

The count keeps to the TDC's time only when clk_core runs at the grade's own
period. A 90 MHz release clocked at 10 ns runs 11% ahead of the TDC between
photons, so after a gap of more than about 1.6 us it closes a block before
``T_end`` and counts that block's last pilot photons as late.

The guard keeps a block's pilot photons in the block if the delay from
each photon's timestamp to the cycle in which the TDC presents it varies by
less than 10 clk_core cycles (the guard, less the five cycles by which a
photon must precede the one that closes the block, less one). A pilot photon
presented less than five cycles before a photon stamped past the guard, or
after it, counts as late: it goes to ``OUT_OF_WINDOW[h]`` and
``PILOT_COUNT`` and not into the block's sums. A photon that reaches stage 7
(plan, "Photon path") at the edge at which the block closes is late too.

Decoder output. Data photons are placed in lanes 0 to 3 in arrival order.
The photons that reach the packer during the four clk_core cycles that start
with one clk_sym rising edge form one group, which appears on ``sym_data``
and ``sym_valid`` after the next clk_sym rising edge and stays for one clk_sym
period. Lanes fill from 0 upward, so ``sym_valid`` is always 0000, 0001,
0011, 0111 or 1111. A data photon reaches the output 10 to 13 clk_core cycles
after it is sampled at the pins.

Register map
------------

All registers are 32 bits wide at word-aligned addresses. Writes must have
``wstrb`` = 1111; any other strobe gives SLVERR and changes nothing. Fields
not listed read as 0 and ignore writes. RW fields read back what was written.
The photon counters count at a photon's stage-*k* edge, the clk_core edge
*k* - 1 edges after the one that samples it at the pins (plan, "Photon path").

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x7472_6B03
     - Block identifier and version: 0x7472_6B03 from release 1.3,
       0x7472_6B02 in releases 1.1 and 1.2, 0x7472_6B01 in release 1.0.
       The four-hypothesis derivative (release 3.0) reads 0x7472_6B04 (see
       "Four hypotheses").
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_4000
     - [0] ``track_en``. [6:4] ``track_hyp``, 0 to HYPOTHESES-1 (larger
       values are taken as 0). [14:8] ``pilot_len``, pilot symbols per block,
       0 to 64 (larger values are taken as 64).
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``clear_done``: the post-reset histogram clear has finished.
       [1] ``tracking``: the photon path runs with tracking enabled. [2]
       ``sym_reset``: the clk_sym domain is in reset or waiting to enter it.
       [3] ``busy``: accepted photons are in flight. [4] ``t_end_valid``: the
       block end time is computed. [5] ``pilot_miss``, sticky, from release
       1.1: a pilot block closed without an early or a late pilot photon
       (see "Pilot miss"). It reads 0 in release 1.0. [6] ``tdc_loss``,
       sticky, from release 1.3: the TDC dropped photons since the bit was
       last cleared (see "TDC loss"). It reads 0 in releases 1.0 to 1.2.
       [8+\ *h*]
       ``overrun[h]``, sticky. Writing 1 to a sticky bit clears it at the
       clk_core edge after the write, where a new set at that edge wins.
   * - 0x00C
     - ``GAINS``
     - RW
     - 0x0000_1602
     - [3:0] ``kp_shift``. [13:8] ``ki_shift``. Taken by the loop filter at a
       commit.
   * - 0x010
     - ``DOPPLER_LO``
     - RW
     - 0
     - Bits 31 to 0 of the predicted Doppler rate *D*, taken at a commit.
   * - 0x014
     - ``DOPPLER_HI``
     - RW
     - 0
     - Bits 63 to 32 of *D* (two's complement).
   * - 0x018
     - ``COMMIT``
     - WO
     -
     - Any write copies ``GAINS`` and *D* into the loop filter at the next
       clk_sym edge. Reads 0.
   * - 0x020
     - ``EPOCH_INIT``
     - RW
     - 0
     - Epoch (10 ps units) loaded when tracking is enabled.
   * - 0x024, 0x028
     - ``WIDTH_INIT_LO``, ``_HI``
     - RW
     - 0x6400_0000, 0
     - Slot width *W* loaded when tracking is enabled, unsigned Q16.24 in
       10 ps units, 40 bits (HI holds bits 39 to 32 in [7:0]). Reset is 1 ns.
   * - 0x02C, 0x030
     - ``INV_INIT_LO``, ``_HI``
     - RW
     - 0x5C28_F5C2, 0x28F
     - Inverse width *I* loaded when tracking is enabled, unsigned, slots per
       10 ps times 2\ :sup:`48`, 44 bits (HI holds bits 43 to 32 in [11:0]).
       Reset is the inverse of 1 ns.
   * - 0x040
     - ``ACCEPTED``
     - RO
     - 0
     - Accepted photons, counted at stage 2.
   * - 0x044
     - ``DROPPED``
     - RO
     - 0
     - Photons presented with ``tdc_valid`` and not accepted, counted at
       stage 2.
   * - 0x048
     - ``TDC_DROPPED``
     - RO
     - 0
     - Sum of ``tdc_drop``.
   * - 0x04C
     - ``PILOT_COUNT``
     - RO
     - 0
     - Accepted photons classified as pilot, counted at stage 10.
   * - 0x050
     - ``DATA_COUNT``
     - RO
     - 0
     - Accepted photons classified as data, counted at stage 10.
   * - 0x060
     - ``NCO_EPOCH``
     - RO
     - 0
     - Bits 55 to 24 of the tracked epoch *E* (Q32.24).
   * - 0x064
     - ``NCO_EPOCH_FRAC``
     - RO
     - 0
     - Bits 23 to 0 of *E*.
   * - 0x068, 0x06C
     - ``NCO_WIDTH_LO``, ``_HI``
     - RO
     - 0
     - Tracked slot width *W*.
   * - 0x070, 0x074
     - ``NCO_INV_LO``, ``_HI``
     - RO
     - 0
     - Tracked inverse width *I*.
   * - 0x078
     - ``NCO_T_END``
     - RO
     - 0
     - End time of the open pilot block (10 ps units).
   * - 0x07C
     - ``NCO_BLOCK``
     - RO
     - 0
     - [3:0] index of the open block. [15:8] NCO commits (one per closed
       block) since tracking was enabled, modulo 256.
   * - 0x080
     - ``LOOP_ERROR``
     - RO
     - 0
     - Phase error *e* of the last closed block, Q3.12 slots, sign-extended.
   * - 0x084
     - ``LOOP_SUMS``
     - RO
     - 0
     - [15:0] early sum, [31:16] late sum of the last closed block.
   * - 0x088
     - ``LOOP_BACKGROUND``
     - RO
     - 0
     - [15:0] background sum of the last closed block.
   * - 0x08C
     - ``LOOP_RATE``
     - RO
     - 0
     - Width correction ε of the last closed block, Q.40, sign-extended.
   * - 0x090
     - ``BANK``
     - RO
     - 0
     - [7:0] bank sequence number, incremented at each swap. [8] index of
       the readable bank.
   * - 0x100 + 0x20\ *h*
     - ``INV_OFFSET[h]``
     - RW
     - 0
     - [27:0] two's-complement offset of the inverse width of hypothesis
       *h*. The mapping uses its difference from the tracked hypothesis's
       offset. Reads sign-extended.
   * - 0x104 + 0x20\ *h*
     - ``PEAK[h]``
     - RO
     - 0
     - [8:0] peak bin of the last drain. [23:16] drains since reset, modulo
       256.
   * - 0x108 + 0x20\ *h*
     - ``PEAK_COUNT[h]``
     - RO
     - 0
     - Count in the peak bin of the last drain.
   * - 0x10C + 0x20\ *h*
     - ``TOTAL[h]``
     - RO
     - 0
     - Sum of all 512 bins of the last drain.
   * - 0x110 + 0x20\ *h*
     - ``OUT_OF_WINDOW[h]``
     - RO
     - 0
     - Pilot photons of hypothesis *h* not counted in a bin, counted at
       stage 10.
   * - 0x1000 to 0x1FFC
     - pilot sequence
     - RW
     - undefined
     - Entry *i* = (address - 0x1000) / 4, expected pilot slot in [7:0] for
       pilot symbol index *i* = 64 *b* + (*s* mod 64).
   * - 0x2000 to 0x23FC
     - slot counts
     - RO
     - see below
     - Data photons per slot *k* = (address - 0x2000) / 4 in the readable
       bank.

Addresses of hypotheses not built (``h >= HYPOTHESES``) and every address not
listed give SLVERR, and reads from them return 0. Writes to read-only
registers are ignored and return OKAY. Writes to the slot counts give SLVERR.

Four hypotheses
~~~~~~~~~~~~~~~

Release 3.0 is the same block built with four hypotheses. Everything on this
page holds for it with *h* from 0 to 3, and it differs from releases 1.0 to
2.1 only in these rows:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Releases 1.0 to 2.1
     - Release 3.0
   * - ``HYPOTHESES``
     - 3
     - 4
   * - ``ID`` reset value
     - 0x7472_6B01 to 0x7472_6B03
     - 0x7472_6B04
   * - ``CONTROL.track_hyp``
     - 0 to 2 are tracked, 3 to 7 are taken as 0
     - 0 to 3 are tracked, 4 to 7 are taken as 0
   * - ``STATUS.overrun``
     - [10:8], [11] reads 0
     - [11:8]
   * - Addresses 0x160 to 0x170 (hypothesis 3)
     - SLVERR, reads return 0
     - ``INV_OFFSET[3]``, ``PEAK[3]``, ``PEAK_COUNT[3]``, ``TOTAL[3]``,
       ``OUT_OF_WINDOW[3]``
   * - Addresses 0x180 to 0x1FC (hypotheses 4 to 7)
     - SLVERR, reads return 0
     - SLVERR, reads return 0, writes change nothing
   * - clk_core, time count step and guard
     - 90 MHz, 1,111 and 17,776 (releases 2.0 and 2.1: 100 MHz, 1,000 and
       16,000)
     - 90 MHz, 1,111 and 17,776

Configuration that the photon path uses (``track_hyp``, ``pilot_len``,
``INV_OFFSET``, the three ``*_INIT`` values) is copied into the clk_core
domain only while tracking is off in the photon path and no accepted photon is
in flight. Changing it while tracking has no effect until tracking is turned
off. Loop gains and the Doppler rate take effect only at a commit.

Tracking starts at the first clk_core edge at which ``track_en`` is 1 and no
accepted photon was in flight at that edge or at the edge before. An enable
written while photons are still in flight, for example at once after tracking
was turned off, therefore waits for the path to empty. The new session takes
the configuration written before the enable, whether it was written while
tracking or after tracking was turned off and in whatever order, because each
such write takes effect at least two clk_core edges before the start.
The block open when tracking falls never closes, so it is never drained: its
bins are cleared at the next start, and the slot counts of its data photons
stay in the accumulating bank and are read with the next session's first
block.

Pilot miss
----------

A pilot block whose early sum and late sum are both 0 gives the loop no phase
information (its phase error is 0). Software that reads the loop registers
less often than blocks close cannot see a single such block, so from release
1.1 the block sets ``STATUS.pilot_miss`` (bit 5), and you can count such blocks
by reading the bit and clearing it.

The bit is set at the clk_core edge at which the close mark of a block reaches
stage 10, where the final sums are taken (see the plan), when the following
hold just before that edge:

- tracking (``STATUS.tracking``) is 1,
- the pilot length that the pilot logic uses is not 0, and
- the early sum and the late sum of that block are both 0.

The pilot length here is the clk_core copy of ``CONTROL.pilot_len``, with
values above 64 taken as 64. It follows the register only while tracking is
off and no photon is in flight, so a write of ``pilot_len`` while tracking
does not change it. The background sum does not take part, so a block with
only background photons sets the bit. A block that closes while the clk_sym
domain is in reset sets it by the same rule. Tracking is taken as it stands
before the edge, so a close mark that reaches stage 10 at the edge at which
tracking falls still sets the bit, and one that reaches it later does not.

A write of 1 to bit 5 of ``STATUS`` clears the bit at the first clk_core edge
after the clk_cfg edge at which the write takes effect. If a block sets the
bit at that same edge, the set wins and the bit stays 1. A write of 0 leaves
it as it is. The resets act on it as on ``overrun[h]`` (see "What each reset
does"). In release 1.0 the bit reads 0 and a write to it has no effect.

TDC loss
--------

``TDC_DROPPED`` counts the photons that the TDC reports as dropped on
``tdc_drop``. Software that wants to know only whether photons were lost
would have to read the counter and compare it with its last reading, so from
release 1.3 the block also keeps the sticky bit ``STATUS.tdc_loss`` (bit 6).

The bit is set at each clk_core edge at which ``TDC_DROPPED`` grows, and at
no other edge. ``tdc_drop`` passes one register in the input stage, so if the
clk_core edge *n* samples ``tdc_drop`` not 0, ``TDC_DROPPED`` grows by that
number and ``tdc_loss`` is 1 after edge *n* + 1. This holds whether or not
tracking is on, while the histogram bins are cleared, and while the clk_sym
domain is in reset, as the counter does. A value of ``tdc_drop`` sampled at
the edge at which ``rst_n`` resets the input stage is lost, as it is for the
counter.

A write of 1 to bit 6 of ``STATUS`` clears the bit at the first clk_core edge
after the clk_cfg edge at which the write takes effect. If ``TDC_DROPPED``
grows at that same edge, the set wins and the bit stays 1. A write of 0
leaves it as it is, and so does a write with any strobe other than 1111,
which is refused with SLVERR. Bits 5 and 6 are cleared independently, each
by its own 1 in the same write. The resets act on it as on ``overrun[h]``
(see "What each reset does"). In releases 1.0 to 1.2 the bit reads 0 and a
write to it has no effect.

AXI4-Lite transfers
-------------------

The slave takes one write and one read at a time, and its ready outputs come
from registers. ``awready`` is 1 while no write address is held and no write
response is pending, and ``wready`` likewise for write data. The two channels
may complete their handshakes at the same edge or at different edges. A
register write takes effect at the edge at which the later of the two
handshakes completes, and ``bvalid`` is 1 from that edge until the response
handshake. ``arready`` is 1 while no read is pending. For a register, the
address is taken at edge *n*, and ``rvalid`` and ``rdata`` are presented from
edge *n* + 1 with the register's value just before that edge, so a write that
took effect at edge *n* is seen. Pilot-sequence and slot-count accesses use
the memory in the clk_core domain. A pilot-sequence access reaches the SRAM
one clk_core edge after the handshake and a slot-count read two edges after
it, and the response comes at the second clk_cfg edge after the handshake,
or the third when a slot-count read waits for a swap. An access that waits
behind another one, or behind one left open by an AXI reset, answers later.
A read taken at the same edge as a pilot-sequence write, or while that
write's access is in progress, waits for the write and answers at the fifth
clk_cfg edge after its handshake at the latest. A refused pilot-sequence
write answers SLVERR at once. Reads and writes proceed independently.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two pilot photons hit one histogram bin in consecutive cycles, or two
       cycles apart
     - Both are counted. The second photon's increment uses the first one's
       result, forwarded inside the engine, so the bin gains exactly 2.
   * - A pilot photon arrives while its engine drains or clears
     - The photon is counted in ``OUT_OF_WINDOW[h]`` and ``overrun[h]`` is
       set. The bin is not changed. The discriminator still counts it.
   * - A pilot photon of a block that has already closed
     - Counted in ``OUT_OF_WINDOW[h]`` of every hypothesis, and in
       ``PILOT_COUNT``. Not used by the discriminator.
   * - A data photon on slot *k* in the last cycle before a bank swap, and
       AXI reads of slot *k* across the swap
     - The update goes to the bank that was accumulating when the photon
       reached the packer. AXI reads of the slot counts wait until the last
       update to that bank has been written (two clk_core cycles) and then
       read it. Software detects a swap during its readout by reading
       ``BANK`` before and after.
   * - A slot that was not hit since its bank started accumulating
     - Reads 0 once that bank is readable, whatever the SRAM holds.
   * - A pilot-sequence write while ``CONTROL.track_en`` or
       ``STATUS.tracking`` is 1, or photons are in flight
     - SLVERR, and the entry is unchanged. The two bits differ while an
       enable waits for the path to empty and for one edge after a disable.
       With both at 0 and the path empty the write is made, and the lookup
       port is idle.
   * - A pilot-sequence read while tracking
     - Allowed. It uses the memory's other port.
   * - A pilot-sequence read and write pending together, of any entries
     - Memory accesses are made one at a time in clk_core, the write first,
       so a read of the written entry returns the new value.
   * - A pilot-sequence write taken while a memory read is open, the read's
       address taken at an earlier edge and its access waiting behind no
       other
     - The read's access is made first, so a read of the written entry
       returns the old value. The write's access follows it, and the write
       answers later.
   * - ``s_axi_aresetn`` while a memory access is in progress in clk_core
     - The access completes in clk_core and its result is discarded. The
       slave takes no new address (``awready`` and ``arready`` stay 0) until
       it has completed.
   * - ``s_axi_aresetn`` while tracking
     - The register file and AXI channel state return to reset, so
       ``track_en`` becomes 0 and acceptance stops at the next clk_core
       edge. Photons already accepted finish with the configuration under
       which they were accepted. A memory access already taken by the
       clk_core domain completes.
   * - ``rst_n`` while an AXI transaction is accepted and not yet answered
     - The clocks stop, and the transaction completes after release with
       SLVERR (read data 0). A write of which only the address or only the
       data was taken before ``rst_n`` takes its other half after release,
       has no effect and completes with SLVERR. A response already presented
       before ``rst_n`` is kept and completes normally.
   * - ``rst_sym_n`` while photons are in flight
     - The request is taken at a clk_sym edge and acceptance stops at the
       next clk_core edge. Every photon already accepted is output. Then the
       clk_sym domain enters reset: ``sym_valid`` becomes 0 and the loop
       filter is cleared. The request is held until the domain has entered
       reset, so a pulse of one clk_sym cycle is enough. Acceptance resumes
       after the second clk_sym edge at which ``rst_sym_n`` is 1 and the
       domain is in reset.
   * - A pilot block closes while the clk_sym domain is in reset
     - The block closes without a correction. The epoch is re-based if due.
   * - An access in the first cycle after a reset ends
     - Accepted and answered normally, for each of the three resets.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n``
     - Synchronized to clk_core (two stages). If the first stage samples it
       low at edge *a*, the divided clocks pulse for the last time at edge
       *a* + 3 at the latest, and after edge *a* + 4 every register of the
       three domains is reset, except the AXI channel state. If the first
       stage samples it high at edge *b*, the domains leave reset after edge
       *b* + 2 and the divided clocks rise at edge *b* + 3. Photons in flight
       are discarded. The counters and the sticky ``STATUS`` bits
       (``pilot_miss``, ``tdc_loss``, ``overrun[h]``) are reset by ``rst_n``
       alone. The SRAM contents are kept,
       except that every histogram bin is cleared after release (512 clk_core
       cycles). Photons presented during the clear are dropped. The slot
       counts read 0 until written, and the pilot sequence must be written
       again only if the SRAM lost power. Until the first COMMIT, or clk_sym
       reset, after ``rst_n`` the loop filter uses the reset values of
       ``GAINS`` and ``DOPPLER_*`` (kp_shift 2, ki_shift 22, *D* 0).
   * - ``s_axi_aresetn``
     - Synchronous in clk_cfg. Resets the AXI channel state and the register
       file, but not the counters or status kept in the other domains, so
       ``pilot_miss``, ``tdc_loss`` and ``overrun[h]`` keep their values.
       Tracking stops as described above. The loop filter keeps the gains and
       Doppler rate of the last commit. After power-up it must be 0 for at
       least two ``cfg_clk_out`` rising edges, since ``rst_n`` does not reset
       the channel state.
   * - ``rst_sym_n``
     - Synchronous in clk_sym, delayed until the photons in flight have been
       output. Resets the loop filter (including its Doppler accumulator,
       ``LOOP_ERROR``, ``LOOP_SUMS``, ``LOOP_BACKGROUND`` and ``LOOP_RATE``)
       and the decoder output stage, and leaves ``pilot_miss``, ``tdc_loss``
       and ``overrun[h]`` as they are. At the clk_sym edge at which the domain
       enters reset and at each later edge in reset, but not at the edge at
       which it leaves, the loop filter is reset and its gains and Doppler
       rate take ``GAINS`` and ``DOPPLER_*`` as they stand before the edge.
       So a final result due at the entering edge is discarded and its block
       commits without a correction, and a ``GAINS`` or ``DOPPLER_*`` write
       that takes effect at the last edge in reset (the first edge in reset
       that samples ``rst_sym_n`` at 1) or later needs a COMMIT.

Slot counts
-----------

Every data photon adds 1 to the count of its slot in the accumulating bank.
The banks swap when a pilot block closes. The bank that stops accumulating
becomes readable at 0x2000 to 0x23FC, and the other one starts accumulating
from zero. Reading all 256 counts takes at least 1,024 clk_cfg cycles (four
per read), so below a slot width of about 0.35 ns (0.31 ns in releases 2.0
and 2.1) a whole bank cannot be read between two swaps, and software reads a
part of it.
