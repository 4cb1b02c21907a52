# gaggenau_trk cycle model

import random

# implementation latencies, to be aligned with the RTL
NEWTON_CYCLES = 95            # one Newton step on the serial multiplier
BLOCK_END_CYCLES = 23         # last Newton step to T_end and t_end_valid
START_NEWTON_STEPS = 6
NCO_COMMIT_CYCLES = NEWTON_CYCLES + BLOCK_END_CYCLES                          # 118
NCO_START_CYCLES = START_NEWTON_STEPS * NEWTON_CYCLES + BLOCK_END_CYCLES      # 593
PILOT_ACCESS_DELAY = 1        # AXI handshake to the pilot-sequence SRAM access, clk_core edges
COUNT_ACCESS_DELAY = 2        # AXI handshake to the earliest slot-count SRAM read
MEM_RESPONSE_DELAY = 2        # SRAM access to the first clk_cfg edge that may answer
SWAP_READ_HOLD = 2            # edges after a bank swap in which slot-count reads wait

# values the specification fixes
HYPOTHESES = 3
CLOSE_GUARD_CYCLES = 16
NOW_STEP = 1111               # 10 ps units in one clk_core cycle, set by set_cycle_ticks
TIME_CLOSE_GUARD = CLOSE_GUARD_CYCLES * NOW_STEP
BINS = 512
DRAIN_LAST_WRITE = 514        # after the close reaches stage 10
DRAIN_RESULT = 515
PILOT_MISS_BIT = 5
TDC_LOSS_BIT = 6

# releases and their ID values; 1.1 adds STATUS.pilot_miss and 1.3 STATUS.tdc_loss.
# Release 1.2 has the logic and ID of release 1.1, so its cases are those of 1.1.
# Release 3.0 has release 1.3's logic with a fourth hypothesis.
RELEASES = ('1.0', '1.1', '1.3', '3.0')
ID_VALUES = {'1.0': 0x74726B01, '1.1': 0x74726B02, '1.3': 0x74726B03, '3.0': 0x74726B04}
ID_VALUE = ID_VALUES['1.0']
LOGIC = {'3.0': '1.3'}
RELEASE_HYPOTHESES = {'3.0': 4}

MASK4 = 0xF
MASK8 = 0xFF
MASK16 = 0xFFFF
MASK28 = (1 << 28) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK44 = (1 << 44) - 1
MASK56 = (1 << 56) - 1
MASK64 = (1 << 64) - 1

OKAY = 0
SLVERR = 2

RESET_CONTROL = 0x00004000
RESET_GAINS = 0x00001602
RESET_WIDTH_INIT = 0x64000000
RESET_INV_INIT = 0x28F5C28F5C2

IDLE, CLEAR, DRAIN = 0, 1, 2


# Set the time count's step and the close guard for a clk_core period. Releases 1.0
# to 1.3 fix 1,111 units (11.111 ns); the 100 MHz grade takes 1,000.
def set_cycle_ticks(ticks):
    global NOW_STEP, TIME_CLOSE_GUARD
    NOW_STEP = int(ticks)
    TIME_CLOSE_GUARD = CLOSE_GUARD_CYCLES * NOW_STEP


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# photon path arithmetic

def round_inverse(inverse):
    return min((inverse + (1 << 15)) >> 16, MASK28)


def is_past(ts, t_end, t_end_valid):
    return bool(t_end_valid) and ((ts - t_end) & MASK32) < (1 << 31)


def time_passed(now, t_end):
    # Read "now passing T_end + guard" as the same at-or-after test that past uses.
    return ((now - t_end - TIME_CLOSE_GUARD) & MASK32) < (1 << 31)


def map_position(ts, epoch_int, inverse):
    return ((ts - epoch_int) & MASK32) * (inverse & MASK28)


def tag_fields(position):
    return (position >> 40) & 0xFFF, (position >> 32) & MASK8, (position >> 28) & MASK4


def tag_word(position):
    return (position >> 28) & 0xFFFFFF


def window_offset(sym_h, slot_h, sym, expected):
    return signed(((sym_h << 8) | slot_h) - ((sym << 8) | expected), 20)


def bin_index(offset, subslot):
    return (((offset + 16) & 31) << 4) | subslot


# loop filter and NCO arithmetic

def phase_error(early, late):
    total = early + late
    if total == 0:
        return 0
    return signed(((late - early) << 12) >> (total.bit_length() - 1), 16)


def loop_filter(early, late, epoch, width, inverse_ref, delta, accumulator,
                kp_shift, ki_shift, doppler):
    error = phase_error(early, late)
    step = error >> kp_shift
    accumulator_next = (accumulator + doppler) & MASK64
    aid = signed((accumulator_next >> 24) - (accumulator >> 24), 40)
    rate = saturate(((error << 28) >> ki_shift) + aid, 24)
    width_next = (width + ((width * rate) >> 40)) & MASK40
    inverse_next = (inverse_ref - ((inverse_ref * rate) >> 40)) & MASK44
    epoch_next = (epoch - ((delta * rate) >> 16) + ((step * width) >> 12)) & MASK56
    return dict(error=error, step=step, rate=rate, accumulator=accumulator_next,
                epoch=epoch_next, width=width_next, inverse=inverse_next)


def refine_inverse(width, inverse):
    product = (width * inverse) >> 32
    # A negative factor only follows an INV_INIT more than twice the inverse of
    # WIDTH_INIT. Wrap it to 42 bits as the datapath would.
    factor = ((1 << 41) - product) & ((1 << 42) - 1)
    return ((inverse * factor) >> 40) & MASK44


def block_end(epoch, width, block, pilot_len, first_block):
    end = (block << 16) + (pilot_len << 8)
    if block == 0 and not first_block:
        end += 1 << 20
    return ((epoch + end * width) >> 24) & MASK32


# records

class Photon:
    __slots__ = ('index', 'cycle', 'ts', 'accepted', 'past', 'positions', 'tags', 'pilot',
                 'in_block', 'expected', 'windows', 'hyp', 'mapping', 'block_serial', 'cls',
                 'discarded', 'hit')

    def __init__(self, index, cycle, ts):
        self.index = index
        self.cycle = cycle
        self.ts = ts
        self.accepted = False
        self.past = False
        self.positions = None
        self.tags = None
        self.pilot = False
        self.in_block = False
        self.expected = None
        self.windows = None
        self.hyp = 0
        self.mapping = None
        self.block_serial = None
        self.cls = None
        self.discarded = False
        self.hit = False


class MemoryAccess:
    __slots__ = ('write', 'addr', 'data', 'delay', 'earliest', 'granted', 'done_edge',
                 'complete', 'resp', 'rdata', 'aborted', 'performed')

    def __init__(self, write, addr, data, delay):
        self.write = write
        self.addr = addr & 0x3FFC
        self.data = data
        self.delay = delay
        self.earliest = None
        self.granted = None
        self.done_edge = None
        self.complete = None
        self.resp = OKAY
        self.rdata = 0
        self.aborted = False
        self.performed = None

    def port(self):
        return 'count' if self.addr >= 0x2000 else 'pilot'


class Engine:
    def __init__(self):
        # the clear that follows a release of rst_n starts at the first edge
        self.op = CLEAR
        self.index = -1
        self.clear_pending = False
        self.drain_end = 0
        self.result = None
        self.result_edge = None
        self.peak = 0
        self.peak_count = 0
        self.total = 0
        self.drains = 0
        self.out_of_window = 0

    def busy(self):
        return self.op != IDLE or self.clear_pending


class TrkModel:
    def __init__(self, hypotheses=None, seed=1, release='1.0'):
        if release not in RELEASES:
            raise ValueError('unknown release %s' % release)
        self.release = release
        self.logic = LOGIC.get(release, release)
        self.id_value = ID_VALUES[release]
        self.hypotheses = hypotheses or RELEASE_HYPOTHESES.get(release, HYPOTHESES)
        self.cycle = 0
        self.trace = None
        self.memory_edge = 0
        rng = random.Random(seed)

        # keep SRAM contents across resets, None for unknown words
        self.bins = [[None] * BINS for _ in range(self.hypotheses)]
        self.pilot_mem = [None] * 1024
        self.count_mem = [[rng.randrange(1 << 32) for _ in range(256)] for _ in range(2)]

        # clear the divider and synchronizer
        self.sync1 = 0
        self.sync2 = 0
        self.r1 = 0
        self.r2 = 0
        self.phase = 0
        self.en_cfg = 0
        self.en_sym = 0
        self.rst_dom_n = 0

        # record what happens
        self.photon_count = 0
        self.photons = []
        self.commits = []
        self.closes = []
        self.outputs = []
        self.events = []
        self.accesses = []
        self.block_serial = 0

        self._reset_channel()
        self._reset_domains()

    # resets

    def _reset_channel(self):
        self.awready = 0
        self.wready = 0
        self.arready = 0
        self.aw_held = None
        self.w_held = None
        self.write_broken = False
        self.bvalid = 0
        self.bresp = OKAY
        self.rvalid = 0
        self.rdata = 0
        self.rresp = OKAY
        self.read_register = None
        self.write_access = None
        self.read_access = None
        self.orphans = getattr(self, 'orphans', [])

    def _reset_registers(self):
        self.control = RESET_CONTROL
        self.gains = RESET_GAINS
        self.doppler = 0
        self.epoch_init = 0
        self.width_init = RESET_WIDTH_INIT
        self.inv_init = RESET_INV_INIT
        self.offsets = [0] * self.hypotheses

    def _reset_domains(self):
        self._reset_registers()
        self.commit_toggle = 0

        # clear the clk_core copies
        self.tracking = 0
        self.accepting = 0
        self.nco_ready = 0
        self.busy_before = False
        self.copy_hyp = 0
        self.copy_len = 64
        self.copy_offsets = [0] * self.hypotheses
        self.copy_epoch_init = 0
        self.copy_width_init = RESET_WIDTH_INIT
        self.copy_inv_init = RESET_INV_INIT

        # clear the counters and the time count
        self.now = 0
        self.now_synced = False
        self.accepted = 0
        self.dropped = 0
        self.tdc_dropped = 0
        self.pilot_count = 0
        self.data_count = 0

        # discard the photons in flight
        for photon in getattr(self, 'pipe', [None] * 13)[1:]:
            if photon is not None:
                photon.discarded = True
                if photon.cls is None:
                    photon.cls = 'x' if not photon.accepted else ('p' if photon.pilot else 'd')
        self.pipe = [None] * 13
        self.close_marks = [False] * 13
        self.stage1_drop = 0

        # clear the NCO
        self.epoch = 0
        self.width = 0
        self.inverse = 0
        self.inverse_ref = 0
        self.epoch_p = 0
        self.width_p = 0
        self.inverse_p = 0
        self.prov_valid = False
        self.result_serial = 0
        self.result_taken = None
        self.t_end = 0
        self.t_end_valid = 0
        self.block = 0
        self.closed = False
        self.first_block = False
        self.commit_count = 0
        self.background_start = None
        self.background_steps = 0

        # clear the discriminator
        self.sums = [0, 0, 0]
        self.final_sums = [0, 0, 0]
        self.final_pending = False
        self.sequence = 0

        # clear the engines; the bins are cleared after release
        self.engines = [Engine() for _ in range(self.hypotheses)]
        self.overrun = 0
        self.overrun_set = 0
        self.overrun_clear = 0
        self.pilot_miss = 0
        self.pilot_miss_set = 0
        self.pilot_miss_clear = 0
        self.tdc_loss = 0
        self.tdc_loss_clear = 0

        # clear the packer and slot-count state
        self.lanes = []
        self.readable = 0
        self.bank_sequence = 0
        self.valid_logic = [[False] * 256 for _ in range(2)]
        self.valid_mem = [[False] * 256 for _ in range(2)]
        self.count_logic = [[0] * 256 for _ in range(2)]
        self.count_writes = []
        self.last_swap = None

        # lose the memory requests held in clk_core
        for access in (getattr(self, 'write_access', None), getattr(self, 'read_access', None)):
            if access is not None:
                access.aborted = True
        if getattr(self, 'aw_held', None) is not None or getattr(self, 'w_held', None) is not None:
            self.write_broken = True
        self.pending_accesses = []
        self.port_accesses = []
        self.orphans = []

        # clear the clk_sym domain
        self.sym_request = 0
        self.sym_reset = 0
        self._reset_loop()
        self.shadow_gains = RESET_GAINS
        self.shadow_doppler = 0
        self.commit_seen = 0
        self.sym_valid = 0
        self.sym_data = 0

    def _reset_loop(self):
        self.capture = None
        self.result = None
        self.accumulator = 0
        self.last_final = None
        self.loop_error = 0
        self.loop_sums = 0
        self.loop_background = 0
        self.loop_rate = 0

    # views for the register file and the stimulus side

    def busy(self):
        # A photon is in flight up to its stage-12 write, and a pilot photon
        # that no engine took has no write after stage 10.
        if self.pipe[1] is not None and self.accepting:
            return True
        if any(self.pipe[k] is not None for k in range(2, 10)):
            return True
        for photon in self.pipe[10:12]:
            if photon is not None and (not photon.pilot or photon.hit):
                return True
        return bool(self.lanes)

    def clear_done(self):
        return all(engine.op != CLEAR and not engine.clear_pending for engine in self.engines)

    def block_open(self):
        return bool(self.t_end_valid) and not self.closed

    def axi_outputs(self):
        return dict(awready=self.awready, wready=self.wready, arready=self.arready,
                    bvalid=self.bvalid, bresp=self.bresp, rvalid=self.rvalid,
                    rdata=self.rdata, rresp=self.rresp)

    def tracked_hyp(self):
        return self.copy_hyp if self.copy_hyp < self.hypotheses else 0

    def pilot_len(self):
        return min(self.copy_len, 64)

    def mapping_values(self, past):
        if past and self.prov_valid:
            return (self.epoch_p >> 24) & MASK32, round_inverse(self.inverse_p)
        return (self.epoch >> 24) & MASK32, round_inverse(self.inverse)

    def inverses(self, inverse):
        track = self.copy_offsets[self.tracked_hyp()]
        return [(inverse + offset - track) & MASK28 for offset in self.copy_offsets]

    def predict_tags(self, ts):
        past = is_past(ts, self.t_end, self.t_end_valid)
        epoch_int, inverse = self.mapping_values(past)
        return tag_fields(map_position(ts, epoch_int, inverse)) + (past,)

    # one clk_core edge

    # A photon with keep False is not listed in photons, so that long bursts cost no memory.
    def step(self, valid=0, ts=0, drop=0, pins=None, master=None, keep=True):
        pins = pins or {}
        master = master or {}
        edge = self.cycle
        cfg_edge = bool(self.en_cfg)
        sym_edge = bool(self.en_sym)
        active = bool(self.rst_dom_n)

        photon = None
        if valid:
            photon = Photon(self.photon_count, edge, ts & MASK32)
            self.photon_count += 1
            if keep:
                self.photons.append(photon)

        # advance the divider and synchronizer
        r0 = self.sync2
        next_clock = dict(
            sync1=pins.get('rst_n', 1), sync2=self.sync1, r1=r0, r2=self.r1,
            phase=(self.phase + 1) & 3 if self.r1 else 0,
            en_cfg=(self.phase & 1) if self.r1 else r0,
            en_sym=int(self.phase == 3) if self.r1 else r0,
            rst_dom_n=r0 | self.r2)

        if active:
            self._domain_edge(edge, cfg_edge, sym_edge, photon, drop, pins, master)
        elif photon is not None:
            photon.cls = 'x'
            photon.discarded = True

        for name, value in next_clock.items():
            setattr(self, name, value)
        if active and not self.rst_dom_n:
            self.events.append((edge, 'domain reset'))
            self._reset_domains()
        if self.trace is not None:
            self.trace.append(self.debug_line(edge))
        self.cycle += 1
        return cfg_edge, sym_edge

    def debug_line(self, edge):
        # state after the edge, in the fields and order of the RTL trace
        fields = [
            self.tracking, self.accepting, int(self.clear_done()), self.t_end_valid, self.t_end,
            self.block, self.commit_count, int(self.final_pending), self.sequence & 15,
            int(self.prov_valid), (self.epoch >> 24) & MASK32, self.width, self.inverse,
            self.sym_request, self.sym_reset, int(self.busy()), self.now,
            self.accepted, self.dropped, self.tdc_dropped, self.pilot_count, self.data_count,
            self.overrun, self.bank_sequence, self.readable,
            self.awready, self.wready, self.arready, self.bvalid, self.bresp, self.rvalid,
            self.rresp, self.rdata, self.loop_error & MASK16, self.loop_rate & 0xFFFFFF,
            self.loop_sums, self.loop_background, self.sym_valid]
        for engine in self.engines:
            fields += [engine.drains, engine.peak, engine.peak_count, engine.total,
                       engine.out_of_window]
        offer = self.final_sums if self.final_pending else self.sums
        fields += [(self.epoch_p >> 24) & MASK32, round_inverse(self.inverse_p), self.inverse_ref,
                   int(self.now_synced), int(self.closed)] + list(offer) + [
                   int(self.final_pending), self.memory_edge, self.sym_data]
        for engine in self.engines:
            fields += [int(engine.op != CLEAR and not engine.clear_pending),
                       int(engine.op == DRAIN)]
        if self.logic != '1.0':
            fields.append(self.pilot_miss)
        if self.logic == '1.3':
            fields.append(self.tdc_loss)
        return '%d %s' % (edge, ' '.join('%x' % int(value) for value in fields))

    def _domain_edge(self, edge, cfg_edge, sym_edge, photon, drop, pins, master):
        # sample the state before the edge
        old_tracking = self.tracking
        old_accepting = self.accepting
        old_busy = self.busy()
        old_sym_stop = self.sym_request or self.sym_reset
        old_clear_done = self.clear_done()
        old_nco_ready = self.nco_ready
        old_block_open = self.block_open()
        old_lanes = self.lanes
        old_offer = (list(self.final_sums if self.final_pending else self.sums),
                     self.final_pending, self.sequence)
        old_result = self.result
        old_sym_reset = self.sym_reset
        old_nco = (self.epoch, self.width, self.inverse_ref, self.t_end)
        old_registers = (self.gains, self.doppler, self.commit_toggle)
        engine_busy = [engine.busy() for engine in self.engines]
        track_en = self.control & 1
        tracking_rises = (bool(track_en) and not old_tracking and not old_busy
                          and not self.busy_before)

        # serve the AXI slave
        register_writes = []
        channel_reset = False
        if cfg_edge:
            channel_reset = not pins.get('s_axi_aresetn', 1)
            if not channel_reset:
                self._axi_edge(edge, master, register_writes)

        self._memory_accesses(edge, cfg_edge)
        self._count_writes(edge)

        # step the engines
        for h, engine in enumerate(self.engines):
            self._engine_edge(h, engine, edge)

        # stage 10: engines, discriminator and packer
        photon10 = self.pipe[9]
        if self.close_marks[9]:
            self._close_stage10(edge, engine_busy, old_tracking)
        if sym_edge:
            self.lanes = []
        if photon10 is not None:
            if photon10.pilot:
                self._pilot_stage10(photon10, engine_busy)
            else:
                self._data_stage10(photon10, edge)

        # stage 9: windows
        photon9 = self.pipe[8]
        if photon9 is not None and photon9.in_block:
            self._window_stage9(photon9)

        # stage 7: class and block close
        photon7 = self.pipe[6]
        close7 = old_block_open and bool(old_tracking) and (
            (photon7 is not None and photon7.past)
            or (self.now_synced and time_passed(self.now, self.t_end)))
        if photon7 is not None:
            self._classify_stage7(photon7, old_block_open, close7)
        if close7:
            self.closed = True

        # stage 2: acceptance, mapping and the time count
        photon2 = None
        staged = self.pipe[1]
        if staged is not None:
            if old_accepting:
                photon2 = staged
                self._map_stage2(staged)
                self.accepted = (self.accepted + 1) & MASK32
            else:
                staged.cls = 'x'
                self.dropped = (self.dropped + 1) & MASK32
            self.now = staged.ts
            if old_tracking:
                self.now_synced = True
        else:
            self.now = (self.now + NOW_STEP) & MASK32
        self.tdc_dropped = (self.tdc_dropped + self.stage1_drop) & MASK32
        tdc_loss_set = self.logic == '1.3' and self.stage1_drop != 0

        # shift the pipeline
        self.pipe = [None, photon, photon2] + self.pipe[2:6] + [photon7] + self.pipe[7:12]
        self.close_marks = [False] * 7 + [close7] + self.close_marks[7:12]
        self.stage1_drop = drop & MASK4

        # step the clk_sym domain
        if sym_edge:
            self._sym_edge(edge, pins, old_busy, old_tracking, old_lanes, old_offer, old_nco,
                           old_registers)

        # step the NCO
        self._nco_edge(edge, tracking_rises, old_result, old_sym_reset)

        # start tracking: block 0, cleared sums, a clear in every engine
        if tracking_rises:
            self.events.append((edge, 'tracking start'))
            self.now_synced = False
            self.nco_ready = 0
            for engine in self.engines:
                self._request_clear(engine)

        # follow the configuration while idle
        if not old_tracking and not old_busy:
            self.copy_hyp = (self.control >> 4) & 7
            self.copy_len = (self.control >> 8) & 0x7F
            self.copy_offsets = list(self.offsets)
            self.copy_epoch_init = self.epoch_init
            self.copy_width_init = self.width_init
            self.copy_inv_init = self.inv_init
        if tracking_rises:
            self.tracking = 1
        elif not track_en:
            if self.tracking:
                self.events.append((edge, 'tracking stop'))
            self.tracking = 0
        self.accepting = int(bool(old_tracking) and old_clear_done and bool(old_nco_ready)
                             and not old_sym_stop)
        self.busy_before = old_busy

        # clear the overrun flags one edge after the STATUS write, a set winning
        self.overrun = (self.overrun & ~self.overrun_clear) | self.overrun_set
        self.overrun_set = 0
        self.overrun_clear = 0

        # and the pilot miss flag in the same way
        if self.pilot_miss_clear:
            self.events.append((edge, 'pilot miss clear'))
        if self.pilot_miss_set:
            self.events.append((edge, 'pilot miss set'))
        self.pilot_miss = int((self.pilot_miss and not self.pilot_miss_clear)
                              or self.pilot_miss_set)
        self.pilot_miss_set = 0
        self.pilot_miss_clear = 0

        # and the TDC loss flag, set at each edge at which TDC_DROPPED grows
        if self.tdc_loss_clear:
            self.events.append((edge, 'tdc loss clear'))
        self.tdc_loss = int((self.tdc_loss and not self.tdc_loss_clear) or tdc_loss_set)
        self.tdc_loss_clear = 0

        # apply the register writes of this edge
        for addr, data in register_writes:
            self._write_register(addr, data)
        if channel_reset:
            self.events.append((edge, 'axi reset'))
            for access in (self.write_access, self.read_access):
                if access is not None and not access.aborted and access.granted is not None:
                    self.orphans.append(access)
            self.pending_accesses = [access for access in self.pending_accesses
                                     if access.granted is not None]
            self._reset_channel()
            self._reset_registers()

            # take addresses again at once unless an access from before is still open
            self.awready = self.arready = int(not self._memory_busy(edge))
            self.wready = 1

    # pipeline stages

    def _map_stage2(self, photon):
        photon.accepted = True
        photon.past = is_past(photon.ts, self.t_end, self.t_end_valid)
        epoch_int, inverse = self.mapping_values(photon.past)
        photon.positions = [map_position(photon.ts, epoch_int, value)
                            for value in self.inverses(inverse)]
        photon.hyp = self.tracked_hyp()
        photon.tags = tag_fields(photon.positions[photon.hyp])
        photon.pilot = (photon.tags[0] & MASK8) < self.pilot_len()
        photon.mapping = (epoch_int, inverse)

    def _classify_stage7(self, photon, block_open, close):
        sym = photon.tags[0]
        if photon.pilot:
            photon.cls = 'p'
            # A photon that shares its slot with a time close counts as late.
            photon.in_block = (block_open and not close and not photon.past
                               and (sym >> 8) == self.block)
            if photon.in_block:
                address = ((sym >> 8) << 6) | (sym & 63)
                expected = self.pilot_mem[address]
                if expected is None:
                    raise RuntimeError('pilot entry %d used before it was written' % address)
                photon.expected = expected
                photon.block_serial = self.block_serial
        else:
            photon.cls = 'd'

    def _window_stage9(self, photon):
        sym = photon.tags[0]
        windows = []
        for position in photon.positions:
            sym_h, slot_h, sub_h = tag_fields(position)
            offset = window_offset(sym_h, slot_h, sym, photon.expected)
            windows.append(bin_index(offset, sub_h) if -16 <= offset <= 15 else None)
        photon.windows = windows

    def _close_stage10(self, edge, engine_busy, tracking):
        # flag a block without early or late pilot photons
        if (self.logic != '1.0' and tracking and self.pilot_len() != 0
                and self.sums[0] == 0 and self.sums[1] == 0):
            self.pilot_miss_set = 1

        self.final_sums = list(self.sums)
        self.sums = [0, 0, 0]
        self.sequence = (self.sequence + 1) & MASK8
        self.final_pending = True

        # swap banks; a photon at stage 10 counts in the new one
        self.readable ^= 1
        self.bank_sequence = (self.bank_sequence + 1) & MASK8
        accumulating = self.readable ^ 1
        self.valid_logic[accumulating] = [False] * 256
        self.valid_mem[accumulating] = [False] * 256
        self.count_logic[accumulating] = [0] * 256
        self.last_swap = edge

        # start the drains; an engine that drains or clears ignores the close
        for h, engine in enumerate(self.engines):
            if engine_busy[h]:
                continue
            counts = self.bins[h]
            if any(value is None for value in counts):
                raise RuntimeError('drain of an uncleared histogram')
            best = max(range(BINS), key=lambda i: (counts[i], -i))
            engine.result = (best, counts[best], sum(counts) & MASK32)
            engine.result_edge = edge + DRAIN_RESULT
            engine.drain_end = edge + DRAIN_LAST_WRITE
            engine.op = DRAIN
            # Bins are read at c+2+i and zeroed at c+3+i while hits are refused, and the
            # photons at c-2 and c-1 write before c+2, so one snapshot stands for the drain.
            self.bins[h] = [0] * BINS
        self.closes.append(dict(edge=edge, serial=self.block_serial))

    def _pilot_stage10(self, photon, engine_busy):
        self.pilot_count = (self.pilot_count + 1) & MASK32
        if not photon.in_block:
            for engine in self.engines:
                engine.out_of_window = (engine.out_of_window + 1) & MASK32
            return
        for h, engine in enumerate(self.engines):
            where = photon.windows[h]
            if where is None:
                engine.out_of_window = (engine.out_of_window + 1) & MASK32
            elif engine_busy[h]:
                engine.out_of_window = (engine.out_of_window + 1) & MASK32
                self.overrun_set |= 1 << h
            else:
                if self.bins[h][where] is None:
                    raise RuntimeError('histogram bin used before it was cleared')
                self.bins[h][where] = (self.bins[h][where] + 1) & MASK32
                photon.hit = True

        # update the discriminator sums
        sym, slot, subslot = photon.tags
        offset = slot - photon.expected
        if offset == 0:
            which = 0 if subslot < 8 else 1
        elif -16 <= offset <= 15:
            which = 2
        else:
            return
        self.sums[which] = min(self.sums[which] + 1, MASK16)

    def _data_stage10(self, photon, edge):
        self.data_count = (self.data_count + 1) & MASK32
        self.lanes = self.lanes + [tag_word(photon.positions[photon.hyp])]
        bank = self.readable ^ 1
        slot = photon.tags[1]
        count = (self.count_logic[bank][slot] if self.valid_logic[bank][slot] else 0) + 1
        self.count_logic[bank][slot] = count
        self.valid_logic[bank][slot] = True
        self.count_writes.append((edge + 2, bank, slot, count))

    def _request_clear(self, engine):
        if engine.op == DRAIN:
            engine.clear_pending = True
        else:
            engine.op = CLEAR
            engine.index = 0

    def _engine_edge(self, h, engine, edge):
        if engine.result_edge == edge:
            engine.peak, engine.peak_count, engine.total = engine.result
            engine.drains = (engine.drains + 1) & MASK8
            engine.result_edge = None
        if engine.op == CLEAR:
            if engine.index >= 0:
                self.bins[h][engine.index] = 0
            engine.index += 1
            if engine.index == BINS:
                engine.op = IDLE
        elif engine.op == DRAIN and edge == engine.drain_end:
            engine.op = IDLE
            # a clear due during the drain starts at its last write
            if engine.clear_pending:
                engine.clear_pending = False
                engine.op = CLEAR
                engine.index = 0

    # clk_sym domain

    def _sym_edge(self, edge, pins, busy, tracking, lanes_before, offer, nco, registers):
        request = self.sym_request
        pin_low = not pins.get('rst_sym_n', 1)
        entering = False
        if self.sym_reset:
            if not request:
                self.sym_reset = 0
                self.events.append((edge, 'sym reset leave'))
        elif request and not busy:
            entering = True
            self.sym_reset = 1
        if pin_low:
            self.sym_request = 1
        elif self.sym_reset and not entering:
            self.sym_request = 0

        # load the gains at a commit, and follow the registers in reset
        gains, doppler, toggle = registers
        if self.sym_reset or toggle != self.commit_seen:
            self.shadow_gains = gains
            self.shadow_doppler = doppler
            self.commit_seen = toggle

        if self.sym_reset:
            if entering:
                capture = self.capture
                would_load = (capture is not None and capture['final']
                              and offer[1] and capture['sequence'] == offer[2])
                would_correct = would_load and phase_error(capture['early'],
                                                           capture['late']) != 0
                self.events.append((edge, 'sym reset enter', would_load, would_correct))
            self._reset_loop()
            self.sym_valid = 0
            self.sym_data = 0
            return

        # register the result of the last capture
        if self.capture is not None:
            capture = self.capture
            out = loop_filter(capture['early'], capture['late'], capture['epoch'],
                              capture['width'], capture['inverse_ref'], capture['delta'],
                              self.accumulator, capture['kp'], capture['ki'],
                              capture['doppler'])
            out.update(final=capture['final'], sequence=capture['sequence'],
                       sums=capture['sums'], serial=self.result_serial)
            self.result = out
            self.result_serial += 1
            if capture['final'] and capture['sequence'] != self.last_final:
                self.last_final = capture['sequence']
                self.accumulator = out['accumulator']
                self.loop_error = out['error']
                self.loop_sums = (capture['late'] << 16) | capture['early']
                self.loop_background = capture['sums'][2]
                self.loop_rate = out['rate']
        if not tracking:
            self.accumulator = 0

        # capture the sums and the NCO base values
        sums, final, sequence = offer
        epoch, width, inverse_ref, t_end = nco
        self.capture = dict(
            early=sums[0], late=sums[1], sums=sums, final=final, sequence=sequence,
            epoch=epoch, width=width, inverse_ref=inverse_ref,
            delta=(t_end - (epoch >> 24)) & MASK32,
            kp=self.shadow_gains & MASK4, ki=(self.shadow_gains >> 8) & 0x3F,
            doppler=self.shadow_doppler)

        # load the decoder output stage
        self.sym_valid = (1 << len(lanes_before)) - 1
        data = 0
        for n, word in enumerate(lanes_before):
            data |= word << (24 * n)
        self.sym_data = data
        if lanes_before:
            self.outputs.append((edge, self.sym_valid, data))

    # NCO

    def _nco_edge(self, edge, tracking_rises, result, sym_reset):
        # take each loop result once, at the first clk_core edge after it is registered
        fresh = result is not None and result['serial'] != self.result_taken
        if fresh:
            self.result_taken = result['serial']
        if sym_reset:
            self.prov_valid = False
        elif fresh:
            self.epoch_p = result['epoch']
            self.width_p = result['width']
            self.inverse_p = result['inverse']
            self.prov_valid = True

        if tracking_rises:
            self.epoch = (self.copy_epoch_init & MASK32) << 24
            self.width = self.copy_width_init & MASK40
            self.inverse = self.copy_inv_init & MASK44
            self.t_end_valid = 0
            self.background_start = edge
            self.background_steps = START_NEWTON_STEPS
            self.block = 0
            self.closed = False
            self.final_pending = False
            self.sums = [0, 0, 0]
            self.first_block = True
            self.commit_count = 0
            return

        # commit a final result of the waiting close, or none while clk_sym is in reset
        if self.final_pending:
            if fresh and result['final'] and result['sequence'] == self.sequence:
                self._commit(edge, result)
            elif sym_reset:
                self._commit(edge, None)

        # refine the inverse step by step, the first step from I, then write T_end
        if self.background_start is not None:
            elapsed = edge - self.background_start
            step, rest = divmod(elapsed, NEWTON_CYCLES)
            if rest == 0 and 1 <= step <= self.background_steps:
                source = self.inverse if step == 1 else self.inverse_ref
                self.inverse_ref = refine_inverse(self.width, source)
            if elapsed == self.background_steps * NEWTON_CYCLES + BLOCK_END_CYCLES:
                self.background_start = None
                self.t_end = block_end(self.epoch, self.width, self.block, self.pilot_len(),
                                       self.first_block)
                self.t_end_valid = 1
                self.nco_ready = 1

    def _commit(self, edge, result):
        closed_block = self.block
        record = dict(edge=edge, serial=self.block_serial, block=closed_block,
                      t_end=self.t_end, corrected=result is not None, rebased=False)
        if result is not None:
            self.epoch = result['epoch']
            self.width = result['width']
            self.inverse = result['inverse']
            record.update(error=result['error'], rate=result['rate'], step=result['step'],
                          sums=result['sums'], final_epoch_int=(result['epoch'] >> 24) & MASK32,
                          final_inverse28=round_inverse(result['inverse']))
        else:
            self.inverse = self.inverse_ref
        if closed_block == 0 and not self.first_block:
            self.epoch = (self.epoch + (self.width << 20)) & MASK56
            record['rebased'] = True
        record.update(epoch=self.epoch, width=self.width, inverse=self.inverse)
        self.commits.append(record)
        self.first_block = False
        self.block = (self.block + 1) & 15
        self.commit_count = (self.commit_count + 1) & MASK8
        self.block_serial += 1
        self.closed = False
        self.final_pending = False
        self.t_end_valid = 0
        self.prov_valid = False
        self.background_start = edge
        self.background_steps = 1

    # slot-count SRAM writes and AXI memory accesses

    def _count_writes(self, edge):
        keep = []
        for write in self.count_writes:
            when, bank, slot, count = write
            if when == edge:
                self.count_mem[bank][slot] = count
                self.valid_mem[bank][slot] = True
            else:
                keep.append(write)
        self.count_writes = keep

    # Grant the waiting accesses at a clk_cfg edge, one at a time and a write first. A
    # port takes a new access two clk_cfg edges after its last one completed, and the
    # other port as soon as the open one has its data.
    def _grant_accesses(self, edge):
        waiting = [access for access in self.pending_accesses if access.granted is None]
        if not waiting:
            return
        opened = any(access.performed is None or edge < access.performed + MEM_RESPONSE_DELAY
                     for access in self.port_accesses)
        if opened:
            return
        writes = [access for access in waiting if access.write]
        access = writes[0] if writes else waiting[0]
        if any(other.port() == access.port()
               and (other.complete is None or edge < other.complete + 2)
               for other in self.port_accesses):
            return
        access.granted = edge
        access.earliest = edge + access.delay
        self.port_accesses.append(access)

    def _memory_accesses(self, edge, cfg_edge):
        self.memory_edge = 0

        # follow the completions that free the ports
        if cfg_edge:
            for access in self.port_accesses:
                if (access.complete is None and access.performed is not None
                        and edge >= access.performed + MEM_RESPONSE_DELAY):
                    access.complete = edge
            self.port_accesses = [access for access in self.port_accesses
                                  if access.complete is None or edge < access.complete + 2]

        # make the granted access at its SRAM edge
        ready = [access for access in self.pending_accesses
                 if access.granted is not None and edge >= access.earliest]
        if not ready:
            return
        access = ready[0]
        if access.write:
            self.pilot_mem[(access.addr - 0x1000) >> 2] = access.data & MASK8
        elif access.addr < 0x2000:
            value = self.pilot_mem[(access.addr - 0x1000) >> 2]
            if value is None:
                raise RuntimeError('read of an unwritten pilot entry')
            access.rdata = value
        else:
            if self.last_swap is not None and 1 <= edge - self.last_swap <= SWAP_READ_HOLD:
                return
            slot = (access.addr - 0x2000) >> 2
            bank = self.readable
            access.rdata = self.count_mem[bank][slot] if self.valid_mem[bank][slot] else 0
        access.performed = edge
        self.memory_edge = 2 if access.addr >= 0x2000 else 1
        access.done_edge = edge + MEM_RESPONSE_DELAY
        self.accesses.append(access)
        self.pending_accesses.remove(access)

    def _memory_busy(self, edge):
        self.orphans = [access for access in self.orphans
                        if access.done_edge is None or access.done_edge > edge]
        return bool(self.orphans)

    # AXI4-Lite slave

    def _axi_edge(self, edge, master, register_writes):
        aw_hs = master.get('awvalid', 0) and self.awready
        w_hs = master.get('wvalid', 0) and self.wready
        ar_hs = master.get('arvalid', 0) and self.arready
        b_hs = self.bvalid and master.get('bready', 1)
        r_hs = self.rvalid and master.get('rready', 1)

        if b_hs:
            self.bvalid = 0
        if r_hs:
            self.rvalid = 0

        # serve the write channel
        if aw_hs:
            self.aw_held = master['awaddr']
        if w_hs:
            self.w_held = (master['wdata'], master['wstrb'])
        if self.write_access is not None:
            access = self.write_access
            if access.aborted or (access.done_edge is not None and edge >= access.done_edge):
                self.bvalid = 1
                self.bresp = SLVERR if access.aborted else access.resp
                self.write_access = None
        elif self.aw_held is not None and self.w_held is not None and not self.bvalid:
            addr = self.aw_held
            data, strb = self.w_held
            self.aw_held = None
            self.w_held = None
            region = self._decode(addr)
            if self.write_broken:
                # a write split by rst_n has no effect
                self.write_broken = False
                self.bvalid, self.bresp = 1, SLVERR
            elif strb != 0xF or region in ('none', 'counts'):
                self.bvalid, self.bresp = 1, SLVERR
            elif region == 'pilot' and (self.control & 1 or self.tracking or self.busy()):
                # refuse at the handshake while tracking or with photons in flight
                self.bvalid, self.bresp = 1, SLVERR
            elif region == 'pilot':
                self.write_access = MemoryAccess(True, addr, data, PILOT_ACCESS_DELAY)
                self.pending_accesses.append(self.write_access)
            else:
                register_writes.append((addr, data))
                self.bvalid, self.bresp = 1, OKAY

        # serve the read channel
        if self.read_register is not None:
            addr = self.read_register
            self.read_register = None
            self.rvalid = 1
            if self._decode(addr) == 'none':
                self.rdata, self.rresp = 0, SLVERR
            else:
                self.rdata, self.rresp = self._read_register(addr), OKAY
        elif self.read_access is not None:
            access = self.read_access
            if access.aborted or (access.done_edge is not None and edge >= access.done_edge):
                self.rvalid = 1
                self.rdata = 0 if access.aborted else access.rdata
                self.rresp = SLVERR if access.aborted else OKAY
                self.read_access = None
        if ar_hs:
            addr = master['araddr']
            region = self._decode(addr)
            if region in ('pilot', 'counts'):
                delay = PILOT_ACCESS_DELAY if region == 'pilot' else COUNT_ACCESS_DELAY
                self.read_access = MemoryAccess(False, addr, 0, delay)
                self.pending_accesses.append(self.read_access)
            else:
                self.read_register = addr
        self._grant_accesses(edge)

        # take no new address while an access from before an AXI reset completes
        orphan = self._memory_busy(edge)
        self.awready = int(self.aw_held is None and self.write_access is None
                           and not self.bvalid and not orphan)
        self.wready = int(self.w_held is None and self.write_access is None and not self.bvalid)
        self.arready = int(self.read_register is None and self.read_access is None
                           and not self.rvalid and not orphan)

    def _decode(self, addr):
        if addr & 3:
            return 'none'
        addr &= 0x3FFC
        if 0x1000 <= addr <= 0x1FFC:
            return 'pilot'
        if 0x2000 <= addr <= 0x23FC:
            return 'counts'
        if addr in (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x020, 0x024, 0x028,
                    0x02C, 0x030, 0x040, 0x044, 0x048, 0x04C, 0x050, 0x060, 0x064, 0x068,
                    0x06C, 0x070, 0x074, 0x078, 0x07C, 0x080, 0x084, 0x088, 0x08C, 0x090):
            return 'register'
        if 0x100 <= addr < 0x100 + 0x20 * self.hypotheses and (addr & 0x1F) <= 0x10:
            return 'register'
        return 'none'

    def _read_register(self, addr):
        addr &= 0x3FFC
        if addr >= 0x100:
            h, offset = (addr - 0x100) >> 5, addr & 0x1F
            engine = self.engines[h]
            if offset == 0x00:
                return signed(self.offsets[h], 28) & MASK32
            if offset == 0x04:
                return (engine.drains << 16) | engine.peak
            if offset == 0x08:
                return engine.peak_count
            if offset == 0x0C:
                return engine.total
            return engine.out_of_window
        status = (int(self.clear_done()) | (self.tracking << 1)
                  | (int(bool(self.sym_request or self.sym_reset)) << 2)
                  | (int(self.busy()) << 3) | (self.t_end_valid << 4)
                  | (self.pilot_miss << PILOT_MISS_BIT) | (self.tdc_loss << TDC_LOSS_BIT)
                  | (self.overrun << 8))
        values = {
            0x000: self.id_value,
            0x004: self.control,
            0x008: status,
            0x00C: self.gains,
            0x010: self.doppler & MASK32,
            0x014: self.doppler >> 32,
            0x018: 0,
            0x020: self.epoch_init,
            0x024: self.width_init & MASK32,
            0x028: self.width_init >> 32,
            0x02C: self.inv_init & MASK32,
            0x030: self.inv_init >> 32,
            0x040: self.accepted,
            0x044: self.dropped,
            0x048: self.tdc_dropped,
            0x04C: self.pilot_count,
            0x050: self.data_count,
            0x060: (self.epoch >> 24) & MASK32,
            0x064: self.epoch & 0xFFFFFF,
            0x068: self.width & MASK32,
            0x06C: self.width >> 32,
            0x070: self.inverse & MASK32,
            0x074: self.inverse >> 32,
            0x078: self.t_end,
            0x07C: (self.commit_count << 8) | self.block,
            0x080: self.loop_error & MASK32,
            0x084: self.loop_sums,
            0x088: self.loop_background,
            0x08C: self.loop_rate & MASK32,
            0x090: (self.readable << 8) | self.bank_sequence,
        }
        return values[addr]

    def _write_register(self, addr, data):
        addr &= 0x3FFC
        data &= MASK32
        if addr >= 0x100:
            h, offset = (addr - 0x100) >> 5, addr & 0x1F
            if offset == 0:
                self.offsets[h] = signed(data, 28)
            return
        if addr == 0x004:
            self.control = data & 0x7F71
        elif addr == 0x008:
            self.overrun_clear |= (data >> 8) & ((1 << self.hypotheses) - 1)
            if self.logic != '1.0':
                self.pilot_miss_clear |= (data >> PILOT_MISS_BIT) & 1
            if self.logic == '1.3':
                self.tdc_loss_clear |= (data >> TDC_LOSS_BIT) & 1
        elif addr == 0x00C:
            self.gains = data & 0x3F0F
        elif addr == 0x010:
            self.doppler = (self.doppler & ~MASK32) | data
        elif addr == 0x014:
            self.doppler = (self.doppler & MASK32) | (data << 32)
        elif addr == 0x018:
            self.commit_toggle ^= 1
        elif addr == 0x020:
            self.epoch_init = data
        elif addr == 0x024:
            self.width_init = (self.width_init & ~MASK32) | data
        elif addr == 0x028:
            self.width_init = (self.width_init & MASK32) | ((data & MASK8) << 32)
        elif addr == 0x02C:
            self.inv_init = (self.inv_init & ~MASK32) | data
        elif addr == 0x030:
            self.inv_init = (self.inv_init & MASK32) | ((data & 0xFFF) << 32)
