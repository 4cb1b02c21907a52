# gaggenau_trk model checks

import os
import random
import re

import pytest

import trk_model as tm

W_1NS = 100 << 24
EPS_1PPM = 1099512          # 1e-6 * 2^40


def loop(early, late, epoch=0, width=W_1NS, inverse_ref=0, delta=0, accumulator=0,
         kp=0, ki=63, doppler=0):
    return tm.loop_filter(early, late, epoch, width, inverse_ref, delta, accumulator,
                          kp, ki, doppler)


# phase error and phase step

@pytest.mark.parametrize('early, late, error', [
    (0, 0, 0),
    (10, 23, 1664),         # S = 33, n = 5: (13 << 12) >> 5
    (16, 0, -4096),         # S = 16, n = 4
    (0, 9, 4608),           # S = 9, n = 3: (9 << 12) >> 3
    (3, 2, -1024),          # S = 5, n = 2: -4096 >> 2
    (5000, 4999, -1),       # -4096 >> 13 rounds down from -0.5
    (4999, 5000, 0),        # 4096 >> 13 rounds down from 0.5
])
def test_phase_error(early, late, error):
    assert tm.phase_error(early, late) == error


def test_phase_step_rounds_down():
    assert loop(3, 2, kp=3)['step'] == -128
    assert loop(5000, 4999, kp=2)['step'] == -1
    assert loop(10, 23, kp=3)['step'] == 208


# width correction, accumulator and saturation

def test_rate_from_error():
    assert loop(10, 23, ki=22)['rate'] == 1664 * 64


def test_rate_saturates():
    assert loop(0, 16, ki=17)['rate'] == (1 << 23) - 1
    assert loop(16, 0, ki=17)['rate'] == -(1 << 23)
    assert loop(16, 0, ki=10)['rate'] == -(1 << 23)


def test_doppler_aid():
    out = loop(0, 0, accumulator=(1 << 24) - 1, doppler=1)
    assert out['accumulator'] == 1 << 24 and out['rate'] == 1
    out = loop(0, 0, accumulator=tm.MASK64, doppler=1)
    assert out['accumulator'] == 0 and out['rate'] == 1
    out = loop(0, 0, accumulator=0, doppler=(-(1 << 40)) & tm.MASK64)
    assert out['rate'] == -(1 << 16)
    out = loop(0, 4, ki=30, doppler=3 << 24)
    assert out['rate'] == (4096 << 28 >> 30) + 3


# width, inverse and epoch updates

def test_width_and_inverse_update():
    out = tm.loop_filter(0, 0, 0, 1 << 32, 1 << 40, 0, 0, 0, 63, 1 << 44)
    assert out['rate'] == 1 << 20
    assert out['width'] == (1 << 32) + 4096
    assert out['inverse'] == (1 << 40) - (1 << 20)
    out = tm.loop_filter(0, 0, 0, 3, 3, 0, 0, 0, 63, (-(1 << 24)) & tm.MASK64)
    assert out['rate'] == -1
    assert out['width'] == 2           # 3 + floor(-3 / 2^40)
    assert out['inverse'] == 4         # 3 - floor(-3 / 2^40)


def test_epoch_update():
    epoch = 1000 << 24
    out = tm.loop_filter(0, 4, epoch, W_1NS, 0, 1 << 16, 0, 0, 63, 1 << 44)
    assert out['epoch'] == epoch - (1 << 20) + W_1NS
    out = tm.loop_filter(0, 0, 0, W_1NS, 0, 1 << 16, 0, 0, 63, 1 << 44)
    assert out['epoch'] == (1 << 56) - (1 << 20)


def test_block_end_invariance():
    # the width term keeps T_end where it was, to within the rounding of the products
    epoch, width, block, pilot_len = 5000 << 24, 25 << 24, 9, 16
    t_end = tm.block_end(epoch, width, block, pilot_len, False)
    delta = (t_end - (epoch >> 24)) & tm.MASK32
    for rate in (-(1 << 23), -12345, 777, (1 << 23) - 1):
        doppler = (rate << 24) & tm.MASK64
        out = tm.loop_filter(0, 0, epoch, width, 0, delta, 0, 0, 63, doppler)
        moved = tm.block_end(out['epoch'], out['width'], block, pilot_len, False)
        assert abs(moved - t_end) <= 1


# mapping functions

def test_round_inverse_saturates():
    assert tm.round_inverse(0x28F5C28F5C2) == 0x28F5C29
    assert tm.round_inverse(1 << 44) == tm.MASK28


def test_past_and_time_close():
    assert tm.is_past(100, 100, 1) and not tm.is_past(99, 100, 1)
    assert not tm.is_past(100, 100, 0)
    assert tm.is_past(5, tm.MASK32, 1)
    assert tm.time_passed(100 + tm.TIME_CLOSE_GUARD, 100)
    assert not tm.time_passed(99 + tm.TIME_CLOSE_GUARD, 100)


def test_window_offset_wraps():
    assert tm.window_offset(0, 3, 0xFFF, 250) == 9
    assert tm.window_offset(5, 0, 5, 16) == -16
    assert tm.bin_index(-16, 0) == 0 and tm.bin_index(15, 15) == 511
    assert tm.bin_index(0, 8) == (16 << 4) | 8


# the divider follows the reset synchronizer

def test_divided_clocks_after_release():
    model = tm.TrkModel()
    cfg, sym = [], []
    for cycle in range(40):
        cfg_edge, sym_edge = model.step(pins=dict(rst_n=int(cycle >= 10), s_axi_aresetn=0))
        if cfg_edge:
            cfg.append(cycle)
        if sym_edge:
            sym.append(cycle)
    assert cfg[:4] == [13, 15, 17, 19]
    assert sym[:3] == [13, 17, 21]


def test_divided_clocks_stop_before_domain_reset():
    model = tm.TrkModel()
    last = None
    for cycle in range(60):
        cfg_edge, _ = model.step(pins=dict(rst_n=int(10 <= cycle < 40), s_axi_aresetn=0))
        if cfg_edge:
            last = cycle
        if cycle == 43:
            assert model.rst_dom_n == 1
        if cycle == 44:
            assert model.rst_dom_n == 0
    assert last == 43


# the inverse refinement against first-order corrections

# distance of the inverse from 2^72 / width, in LSBs of the inverse
def inverse_error(width, inverse):
    return ((width * inverse) - (1 << 72)) / width


def corrections(steps, seed=7):
    rng = random.Random(seed)
    return [EPS_1PPM if rng.random() < 0.5 else -EPS_1PPM for _ in range(steps)]


def walk(rates, refine):
    width = W_1NS
    inverse = tm.refine_inverse(width, (1 << 72) // width)
    inverse_ref = tm.refine_inverse(width, inverse)
    worst = 0.0
    for rate in rates:
        base = inverse_ref if refine else inverse
        width = width + ((width * rate) >> 40)
        inverse = base - ((base * rate) >> 40)
        inverse_ref = tm.refine_inverse(width, inverse)
        worst = max(worst, abs(inverse_error(width, inverse_ref if refine else inverse)))
    return worst, inverse_error(width, inverse)


def test_refinement_holds_width_and_inverse_together():
    # P keeps 40 fractional bits, so its truncation alone moves I by up to I / 2^40
    # (2.6 LSB at 1 ns); the final shift adds one more.
    worst, _ = walk(corrections(1000000), refine=True)
    bound = ((1 << 72) // W_1NS) / 2.0 ** 40 + 1.0
    print('with the refinement the inverse stays within %.2f LSB (bound %.2f)' % (worst, bound))
    assert worst <= bound


def test_first_order_corrections_alone_drift():
    _, final = walk(corrections(1000000), refine=False)
    print('without the refinement the inverse ends %.0f LSB off' % final)
    assert abs(final) > 1e5


def test_start_refinement_converges_within_half():
    width = 150 << 24
    inverse = tm.RESET_INV_INIT
    for _ in range(tm.START_NEWTON_STEPS):
        inverse = tm.refine_inverse(width, inverse)
    assert abs(inverse_error(width, inverse)) <= 1.0


def test_start_refinement_fails_at_twice_the_inverse():
    inverse = tm.refine_inverse(200 << 24, tm.RESET_INV_INIT)
    assert inverse < 1 << 20


# the generator's checks fail on a broken model

def test_conservation_check_catches_a_lost_photon(monkeypatch):
    import gen_cases
    original = tm.TrkModel._data_stage10
    seen = []

    def lossy(self, photon, edge):
        seen.append(photon)
        if len(seen) != 5:
            original(self, photon, edge)

    monkeypatch.setattr(tm.TrkModel, '_data_stage10', lossy)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.case_pilot_write(1)


def test_response_check_catches_a_split_write_that_lands(monkeypatch):
    import gen_cases
    original = tm.TrkModel._reset_domains

    def forgetful(self):
        original(self)
        self.write_broken = False

    monkeypatch.setattr(tm.TrkModel, '_reset_domains', forgetful)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.case_reset_core(1)


def test_read_check_catches_a_wrong_register(monkeypatch):
    import gen_cases
    original = tm.TrkModel._read_register
    monkeypatch.setattr(tm.TrkModel, '_read_register',
                        lambda self, addr: original(self, addr) ^ (addr == 0))
    run = gen_cases.Run('probe', 1, [])
    run.bring_up()
    run.read(gen_cases.REG['ID'], expect=tm.ID_VALUE)
    with pytest.raises(gen_cases.CaseError):
        run.finish_axi()


def test_read_behind_a_pilot_write_waits_for_the_port():
    import gen_cases
    run = gen_cases.Run('probe', 1, [])
    run.bring_up()
    run.run(600)
    run.write(gen_cases.pilot_addr(9), 0x21)
    run.finish_axi()
    _, behind = run.write_beside_read(gen_cases.pilot_addr(9), 0x42, gen_cases.pilot_addr(9),
                                      expect=0x42)
    run.finish_axi()
    run.read(gen_cases.pilot_addr(9), expect=0x42)
    alone = run.master.queue[-1]
    run.finish_axi()
    assert (behind.finish - behind.handshake) // 2 - 1 == 5
    assert (alone.finish - alone.handshake) // 2 - 1 == 2


def test_contention_check_catches_a_read_that_does_not_wait(monkeypatch):
    import gen_cases

    def eager(self, edge):
        for access in self.pending_accesses:
            if access.granted is None:
                access.granted = edge
                access.earliest = edge + access.delay
                self.port_accesses.append(access)

    monkeypatch.setattr(tm.TrkModel, '_grant_accesses', eager)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.case_pilot_write(1)


def test_limits_check_catches_a_late_sum_that_wraps(monkeypatch):
    import gen_cases
    original = tm.TrkModel._pilot_stage10

    def wrapping(self, photon, engine_busy):
        late = self.sums[1]
        original(self, photon, engine_busy)
        on_late_half = photon.tags[1] == photon.expected and photon.tags[2] >= 8
        if late == tm.MASK16 and photon.in_block and on_late_half:
            self.sums[1] = 0

    monkeypatch.setattr(tm.TrkModel, '_pilot_stage10', wrapping)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.case_limits(1)


# case files

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                     'tests', 'cases')
STIM = re.compile(r'^\d+ (ph [0-9a-f]{8} [0-9a-f] [dpx]|dr [0-9a-f]|pin (rst_n|s_axi_aresetn|'
                  r'rst_sym_n|test_mode|scan_en) [01]|wr [0-9a-f]{4} [0-9a-f]{8} [0-9a-f] '
                  r'[0-3]( -?[1-9][0-9]*)?|rd [0-9a-f]{4} [0-9a-f]{8} [0-3]( with)?|'
                  r'scan (rd [0-9a-f]{4}|wr [0-9a-f]{4} [0-9a-f]{8})|fill hist [0-9a-f]{8}|'
                  r'mark \w+( [0-9a-f]+)*|end)$')
EXPECT = re.compile(r'^\d+ (out [1-9a-f] [0-9a-f]{24}|fig \w+ [0-9a-f]+)$')


def format_errors(path, pattern):
    errors = []
    last = -1
    with open(path) as f:
        lines = f.read().splitlines()
    if not lines or not lines[0].startswith('# generated by model/gen_cases.py'):
        errors.append('%s: no generator line' % path)
    for number, line in enumerate(lines, 1):
        if line.startswith('#'):
            continue
        if not pattern.match(line):
            errors.append('%s:%d: %s' % (path, number, line))
            continue
        cycle = int(line.split()[0])
        if cycle < last:
            errors.append('%s:%d: cycle goes back' % (path, number))
        last = cycle
    return errors


def test_case_files_follow_the_format():
    import gen_cases
    for name in gen_cases.RUN_NAMES:
        for file_name, pattern in (('stim.txt', STIM), ('expect.txt', EXPECT)):
            path = os.path.join(CASES, name, file_name)
            assert os.path.exists(path), path
            assert format_errors(path, pattern) == []


def test_format_check_catches_a_bad_line(tmp_path):
    path = tmp_path / 'stim.txt'
    path.write_text('# generated by model/gen_cases.py\n5 ph 0000abcd 0 d\n4 ph 00001 0 q\n')
    assert len(format_errors(str(path), STIM)) == 1


@pytest.mark.parametrize('name', ['bin_hits', 'pilot_write', 'limits'])
def test_committed_cases_match_the_generator(name, tmp_path):
    import gen_cases
    gen_cases.generate((name, 100 + gen_cases.RUN_NAMES.index(name), str(tmp_path), None))
    for file_name in ('stim.txt', 'expect.txt'):
        with open(os.path.join(CASES, name, file_name)) as f:
            committed = f.read()
        assert (tmp_path / name / file_name).read_text() == committed


# STATUS.pilot_miss, from release 1.1

def tracked(release='1.1', pilot_len=16):
    import gen_cases
    run = gen_cases.Run('probe', 3, [], release=release)
    run.bring_up()
    source = gen_cases.Placed()
    pilots = gen_cases.Session.pilot_table(run.rng, range(8), 16)
    gen_cases.miss_session(run, source, pilot_len, pilots)
    run.finish_axi(source)
    gen_cases.open_block(run, source, 0)
    return run, source, pilots


@pytest.fixture(scope='module')
def started():
    return tracked()


@pytest.fixture
def session(started):
    import copy
    return copy.deepcopy(started)


def flag(run):
    return (run.model._read_register(0x008) >> tm.PILOT_MISS_BIT) & 1


def events(run, kind):
    return [event[0] for event in run.model.events if event[1] == kind]


# place a block's photons, close it by a photon past its end, and stop after the edge
# at which the close mark reaches stage 10
def close(run, source, pilots, kind):
    import gen_cases
    gen_cases.plan_block(run, source, pilots, kind)
    edge = gen_cases.close_block(run, source)
    run.run_until(edge, source)
    before = flag(run)
    run.run(1, source)
    assert run.model.closes[-1]['edge'] == edge
    return edge, before


def next_block(run, source, block):
    import gen_cases
    gen_cases.open_block(run, source, block)


def test_empty_block_sets_the_flag_at_its_close(session):
    run, source, pilots = session
    edge, before = close(run, source, pilots, 'empty')
    print('empty block closes at %d, sums %s' % (edge, run.model.final_sums))
    assert run.model.final_sums == [0, 0, 0]
    assert (before, flag(run)) == (0, 1)
    assert events(run, 'pilot miss set') == [edge]


def test_background_only_block_sets_the_flag(session):
    run, source, pilots = session
    edge, before = close(run, source, pilots, 'background')
    sums = run.model.final_sums
    print('background-only block closes at %d, sums %s' % (edge, sums))
    assert sums[:2] == [0, 0] and sums[2] > 0
    assert (before, flag(run)) == (0, 1)


@pytest.mark.parametrize('kind, sums', [('early', [1, 0, 0]), ('late', [0, 1, 0])])
def test_one_early_or_late_photon_leaves_the_flag(session, kind, sums):
    run, source, pilots = session
    edge, _ = close(run, source, pilots, kind)
    print('%s block closes at %d, sums %s' % (kind, edge, run.model.final_sums))
    assert run.model.final_sums == sums
    assert flag(run) == 0 and not events(run, 'pilot miss set')


def test_pilot_len_0_never_sets_the_flag():
    run, source, pilots = tracked(pilot_len=0)
    for block in range(3):
        next_block(run, source, block)
        close(run, source, pilots, 'empty')
    print('%d blocks closed at pilot_len 0' % len(run.model.closes))
    assert len(run.model.closes) == 3
    assert flag(run) == 0 and not events(run, 'pilot miss set')


# tracking falls lead edges before the close mark reaches stage 10
@pytest.mark.parametrize('lead, expected', [(1, 0), (0, 1)])
def test_tracking_off_at_the_close(session, lead, expected):
    import gen_cases
    run, source, pilots = session
    gen_cases.plan_block(run, source, pilots, 'empty')
    edge = gen_cases.close_block(run, source, after_cfg=not lead)
    run.write(gen_cases.REG['CONTROL'], gen_cases.control(0, 0, 16), cycle=edge - 3 - lead)
    run.run_until(edge + 4, source)
    stop = events(run, 'tracking stop')
    print('close at %d, tracking stops at %s' % (run.model.closes[-1]['edge'], stop))
    assert run.model.closes[-1]['edge'] == edge and stop == [edge - lead]
    assert flag(run) == expected


@pytest.mark.parametrize('first', ['empty', 'good'])
def test_clear_at_the_edge_of_a_set_leaves_it_set(session, first):
    import gen_cases
    run, source, pilots = session
    close(run, source, pilots, first)
    next_block(run, source, 1)
    was = flag(run)
    gen_cases.plan_block(run, source, pilots, 'empty')
    edge = gen_cases.close_block(run, source)
    gen_cases.clear_miss(run, cycle=edge - 3)
    run.run_until(edge + 6, source)
    print('flag %d before, clear and set at %s and %s' % (
        was, events(run, 'pilot miss clear'), events(run, 'pilot miss set')))
    assert edge in events(run, 'pilot miss clear') and edge in events(run, 'pilot miss set')
    assert flag(run) == 1


def test_clear_then_good_block_stays_clear(session):
    import gen_cases
    run, source, pilots = session
    close(run, source, pilots, 'empty')
    write, _ = gen_cases.clear_miss(run)
    run.finish_axi(source)
    assert events(run, 'pilot miss clear') == [write.handshake + 1]
    assert flag(run) == 0
    next_block(run, source, 1)
    close(run, source, pilots, 'good')
    assert run.model.final_sums[0] > 0 and run.model.final_sums[1] > 0
    assert flag(run) == 0


def test_clear_acts_one_edge_after_the_write(session):
    import gen_cases
    run, source, pilots = session
    close(run, source, pilots, 'empty')
    write, beside = gen_cases.clear_miss(run)
    run.run_while(lambda: write.handshake is None, source)
    assert flag(run) == 1
    run.run(1, source)
    assert flag(run) == 0
    run.finish_axi(source)
    assert beside.rdata >> tm.PILOT_MISS_BIT & 1 == 0


def set_flag(session):
    run, source, pilots = session
    close(run, source, pilots, 'empty')
    run.run(200, source)
    assert flag(run) == 1
    return run, source, pilots


def test_rst_n_clears_the_flag(session):
    run, source, pilots = set_flag(session)
    run.set_pin('rst_n', 0)
    run.run(12)
    assert run.model.pilot_miss == 0
    run.set_pin('rst_n', 1)
    run.run(20)
    assert flag(run) == 0


def test_s_axi_aresetn_keeps_the_flag(session):
    run, source, pilots = set_flag(session)
    run.set_pin('s_axi_aresetn', 0)
    run.run(8, source)
    run.set_pin('s_axi_aresetn', 1)
    run.run(20, source)
    assert run.model.control & 1 == 0
    assert flag(run) == 1


def test_rst_sym_n_keeps_the_flag_and_a_close_in_its_reset_sets_it(session):
    import gen_cases
    run, source, pilots = set_flag(session)
    run.set_pin('rst_sym_n', 0)
    run.run(8, source)
    run.set_pin('rst_sym_n', 1)
    run.run(40, source)
    assert flag(run) == 1

    gen_cases.clear_miss(run)
    run.finish_axi(source)
    assert flag(run) == 0
    next_block(run, source, 1)
    run.run_until(run.cycle_at(run.model.t_end) - 40, source)
    run.set_pin('rst_sym_n', 0)
    run.run_while(lambda: run.model.block_open(), source)
    run.run(10, source)
    print('block closes at %d in clk_sym reset' % run.model.closes[-1]['edge'])
    assert run.model.sym_reset and flag(run) == 1


def test_release_1_0_has_no_flag():
    import gen_cases
    run, source, pilots = tracked(release='1.0')
    close(run, source, pilots, 'empty')
    gen_cases.clear_miss(run)
    run.finish_axi(source)
    assert run.model.final_sums == [0, 0, 0] and run.model.pilot_miss == 0
    assert run.model._read_register(0x008) >> tm.PILOT_MISS_BIT & 1 == 0
    assert run.model._read_register(0x000) == 0x74726B01


def test_release_1_1_id():
    assert tm.TrkModel(release='1.1')._read_register(0x000) == 0x74726B02
    with pytest.raises(ValueError):
        tm.TrkModel(release='1.2')


def test_release_1_1_case_follows_the_format(tmp_path, monkeypatch):
    import gen_cases
    monkeypatch.setattr(gen_cases.Run, 'release', '1.0')
    name = 'drain_overrun'
    gen_cases.generate((name, 100 + gen_cases.RUN_NAMES.index(name), str(tmp_path), None, '1.1'))
    for file_name, pattern in (('stim.txt', STIM), ('expect.txt', EXPECT)):
        assert format_errors(str(tmp_path / name / file_name), pattern) == []
    with open(tmp_path / name / 'stim.txt') as f:
        text = f.read()
    print('release 1.1 %s: %d STATUS reads' % (name, text.count(' rd 0008 ')))
    assert 'pilot_miss' in text


# bench 1.2: drawn AXI timing, back-pressure, cuts by an AXI reset and limits

TIMED = re.compile(r'^\d+ (ph [0-9a-f]{8} [0-9a-f] [dpx]|dr [0-9a-f]|pin (rst_n|s_axi_aresetn|'
                   r'rst_sym_n|test_mode|scan_en) [01]|seed \d+|'
                   r'wr [0-9a-f]{4} [0-9a-f]{8} [0-9a-f] [0-3] -?\d+ [0-9a-f]{2} [0-3]( \d+){3} '
                   r'([wfdc]+|-)|rd [0-9a-f]{4} [0-9a-f]{8} [0-3] [0-9a-f]{2} [0-3]( \d+){2} '
                   r'([wfdc]+|-)|scan (rd [0-9a-f]{4}|wr [0-9a-f]{4} [0-9a-f]{8})|'
                   r'fill hist [0-9a-f]{8}|mark \w+( [0-9a-f]+)*|end)$')


def bench_run(seed=5):
    import gen_cases
    run = gen_cases.Run('probe', seed, [], release='1.1')
    run.bench = '1.2'
    run.master = gen_cases.AxiMaster(gen_cases.Draws(seed))
    run.bring_up()
    return run


def test_draws_repeat_the_bench_xorshift():
    import gen_cases
    draws = gen_cases.Draws(100)
    state = (100 * 0x9E3779B9 + 1) & tm.MASK32
    for _ in range(5):
        state ^= (state << 13) & tm.MASK32
        state ^= state >> 17
        state ^= (state << 5) & tm.MASK32
        assert draws() == state
    assert gen_cases.Draws(0)() != 0


def test_released_bench_draws_nothing():
    import gen_cases
    run = gen_cases.Run('probe', 5, [], release='1.1')
    run.bring_up()
    ops = [run.write(gen_cases.REG['EPOCH_INIT'], n) for n in range(6)]
    run.finish_axi()
    assert run.master.draws is None
    assert all((op.gap, op.delay, op.ready) == (0, 0, 0xFF) for op in ops)


def test_bench_draws_gaps_orders_and_patterns():
    import gen_cases
    run = bench_run()
    ops = [run.write(gen_cases.REG['EPOCH_INIT'], n) for n in range(40)]
    ops += [run.read(gen_cases.REG['EPOCH_INIT'], expect=39) for _ in range(20)]
    run.finish_axi()
    delays = {op.delay for op in ops if op.kind == 'wr'}
    print('delays %s, gaps %s' % (sorted(delays), sorted({op.gap for op in ops})))
    assert delays == set(gen_cases.DRAWN_DELAYS)
    assert {op.gap for op in ops} == {0, 1, 2, 3}
    assert any(op.finish > op.presented for op in ops)


def test_bvalid_and_rvalid_wait_for_ready():
    import gen_cases
    run = bench_run()
    write = run.write(gen_cases.REG['GAINS'], 0x1203, fixed=True, ready=0x00)
    read = run.read(gen_cases.REG['GAINS'], fixed=True, ready=0xF8, expect=0x1203)
    run.finish_axi()
    print('write presented %d taken %d, read presented %d taken %d' % (
        write.presented, write.finish, read.presented, read.finish))
    assert write.finish == write.start + 2 * 9
    assert (read.presented, read.finish) == (read.start + 2 * 3, read.start + 2 * 4)


def test_read_at_the_edge_of_a_write_sees_it():
    import gen_cases
    run = bench_run()
    with run.exact():
        together = run.write_beside_read(gen_cases.REG['EPOCH_INIT'], 0x1234,
                                         gen_cases.REG['EPOCH_INIT'])
        later = run.write_beside_read(gen_cases.REG['EPOCH_INIT'], 0x5678,
                                      gen_cases.REG['EPOCH_INIT'], delay=1)
    run.finish_axi()
    assert together[1].handshake == together[0].handshake and together[1].rdata == 0x1234
    assert later[1].handshake < later[0].data_handshake and later[1].rdata == 0x1234


@pytest.mark.parametrize('delay', [-2, 2])
def test_partial_strobes_change_nothing(delay):
    import gen_cases
    run = bench_run()
    run.write(gen_cases.REG['EPOCH_INIT'], 0x0F0F0F0F)
    for strobe in range(15):
        run.write(gen_cases.REG['EPOCH_INIT'], 0xFFFFFFFF, strb=strobe, expect=tm.SLVERR,
                  delay=delay)
        run.read(gen_cases.REG['EPOCH_INIT'], expect=0x0F0F0F0F)
    run.finish_axi()


@pytest.mark.parametrize('kind', ['aw', 'w', 'read'])
def test_axi_reset_cuts_an_open_access(kind):
    import gen_cases
    run = bench_run()
    with run.exact():
        if kind == 'read':
            op = run.read(gen_cases.REG['ID'], expect='cut', ready=0)
        else:
            op = run.write(gen_cases.REG['GAINS'], 0x0101, expect='cut',
                           delay=8 if kind == 'aw' else -8)
    run.run_while(lambda: op.handshake is None and op.data_handshake is None)
    run.run_while(lambda: not run.model.en_cfg)
    run.set_pin('s_axi_aresetn', 0)
    after = run.read(gen_cases.REG['GAINS'], cycle=run.cycle, fixed=True, expect=tm.RESET_GAINS)
    run.run(3)
    run.set_pin('s_axi_aresetn', 1)
    run.finish_axi()
    assert op.cut and op.resp is None
    assert after.start == op.finish


def test_a_cut_without_its_reset_fails():
    import gen_cases
    run = bench_run()
    run.read(gen_cases.REG['ID'], expect='cut')
    with pytest.raises(gen_cases.CaseError):
        run.finish_axi()


def test_memory_access_cut_holds_the_next_address():
    import gen_cases
    run = bench_run()
    run.run(600)
    op = run.write(gen_cases.pilot_addr(40), 0x77, expect='cut', fixed=True)
    run.run_while(lambda: op.handshake is None)
    run.run_while(lambda: not run.model.en_cfg)
    run.set_pin('s_axi_aresetn', 0)
    after = run.read(gen_cases.pilot_addr(40), cycle=run.cycle, fixed=True, expect=0x77)
    run.run(1)
    run.run_while(lambda: not run.model.en_cfg)
    run.set_pin('s_axi_aresetn', 1)
    release = run.cycle
    run.finish_axi()
    print('released at %d, next read taken at %d' % (release, after.handshake))
    assert after.handshake == release + 2


@pytest.mark.parametrize('pilot_len, hyp', [(65, 3), (96, 5), (127, 7)])
def test_pilot_len_and_track_hyp_limits(pilot_len, hyp):
    import gen_cases
    run = bench_run()
    run.run(600)
    run.write(gen_cases.REG['CONTROL'], gen_cases.control(1, hyp, pilot_len))
    run.finish_axi()
    run.run(8)
    run.run_while(lambda: not run.model.t_end_valid)
    assert (run.model.pilot_len(), run.model.tracked_hyp()) == (64, 0)
    assert run.model.t_end == tm.block_end(0, tm.RESET_WIDTH_INIT, 0, 64, True)


def test_bench_1_2_case_follows_the_format(tmp_path):
    import gen_cases
    name = 'reset_axi'
    gen_cases.generate((name, 100 + gen_cases.RUN_NAMES.index(name), str(tmp_path), None, '1.1',
                        '1.2'))
    assert format_errors(str(tmp_path / name / 'stim.txt'), TIMED) == []
    assert format_errors(str(tmp_path / name / 'expect.txt'), EXPECT) == []
    with open(tmp_path / name / 'stim.txt') as f:
        text = f.read()
    cuts = len(re.findall(r' [wfd]*c\n', text))
    print('bench 1.2 %s: %d accesses cut' % (name, cuts))
    assert '0 seed %d\n' % (100 + gen_cases.RUN_NAMES.index(name)) in text
    assert cuts == 14


# STATUS.tdc_loss, from release 1.3

def lossy(release='1.3'):
    import gen_cases
    run = gen_cases.Run('probe', 9, [], release=release)
    run.bring_up()
    run.run(40)
    return run, gen_cases.Drops()


def loss(run):
    return (run.model._read_register(0x008) >> tm.TDC_LOSS_BIT) & 1


def test_release_1_3_id():
    assert tm.TrkModel(release='1.3')._read_register(0x000) == 0x74726B03


@pytest.mark.parametrize('count', range(1, 16))
def test_each_drop_count_sets_the_flag_one_edge_after_the_counter(count):
    run, source = lossy()
    edge = source.add(run.cycle + 2, count)
    run.run_until(edge + 1, source)
    assert (run.model.tdc_dropped, loss(run)) == (0, 0)
    run.run(1, source)
    assert (run.model.tdc_dropped, loss(run)) == (count, 1)


@pytest.mark.parametrize('offset, expected', [(-1, 0), (0, 1), (1, 1)])
def test_a_drop_at_the_edge_of_a_clear_wins(offset, expected):
    import gen_cases
    run, source = lossy()
    source.add(run.cycle + 2, 1)
    run.run(6, source)
    edge = gen_cases.write_edge(run, source, 1 << tm.TDC_LOSS_BIT)
    with run.exact():
        run.write(gen_cases.REG['STATUS'], 1 << tm.TDC_LOSS_BIT)
    source.add(edge + offset, 1)
    run.finish_axi(source)
    run.run(4, source)
    print('clear at %s, drop sampled at %d' % (events(run, 'tdc loss clear'), edge + offset))
    assert events(run, 'tdc loss clear') == [edge + 1]
    assert loss(run) == expected


@pytest.mark.parametrize('data, strobe', [(0, 0xF), (1 << 5, 0xF), (0xFFFFFFBF, 0xF), (0x40, 0x7)])
def test_writes_without_a_1_in_bit_6_leave_the_flag(data, strobe):
    import gen_cases
    run, source = lossy()
    source.add(run.cycle + 2, 3)
    run.run(6, source)
    run.write(gen_cases.REG['STATUS'], data, strb=strobe,
              expect=tm.OKAY if strobe == 0xF else tm.SLVERR)
    run.finish_axi(source)
    run.run(4)
    assert loss(run) == 1 and not events(run, 'tdc loss clear')


@pytest.mark.parametrize('pin, hold, kept', [('rst_n', 12, 0), ('s_axi_aresetn', 7, 1),
                                             ('rst_sym_n', 24, 1)])
def test_only_rst_n_clears_the_flag(pin, hold, kept):
    run, source = lossy()
    source.add(run.cycle + 2, 5)
    run.run(6, source)
    run.set_pin(pin, 0)
    run.run(hold)
    run.set_pin(pin, 1)
    run.run(40)
    assert loss(run) == kept
    assert run.model.tdc_dropped == 5 * kept


def test_release_1_1_has_no_tdc_loss():
    import gen_cases
    run, source = lossy(release='1.1')
    source.add(run.cycle + 2, 7)
    run.run(6, source)
    run.write(gen_cases.REG['STATUS'], 1 << tm.TDC_LOSS_BIT)
    run.finish_axi(source)
    assert run.model.tdc_dropped == 7 and loss(run) == 0
    assert not events(run, 'tdc loss clear')


def test_release_1_3_case_sets_and_clears_the_flag(tmp_path):
    import gen_cases
    name = 'smoke'
    gen_cases.generate((name, 100 + gen_cases.RUN_NAMES.index(name), str(tmp_path), None, '1.3',
                        '1.2'))
    assert format_errors(str(tmp_path / name / 'stim.txt'), TIMED) == []
    with open(tmp_path / name / 'stim.txt') as f:
        text = f.read()
    drops = re.findall(r'^\d+ dr ([0-9a-f])$', text, re.M)
    print('release 1.3 %s: %d drop lines, %d STATUS writes' % (name, len(drops),
                                                               text.count(' wr 0008 ')))
    assert {int(count, 16) for count in drops} == set(range(1, 16))
    assert '0 rd 0000 74726b03' not in text and ' rd 0000 74726b03 ' in text


# bench 1.3: ready held after the pattern, and operations started while others are open

OPEN = re.compile(r'^\d+ (ph [0-9a-f]{8} [0-9a-f] [dpx]|dr [0-9a-f]|pin (rst_n|s_axi_aresetn|'
                  r'rst_sym_n|test_mode|scan_en) [01]|seed \d+|'
                  r'wr [0-9a-f]{4} [0-9a-f]{8} [0-9a-f] [0-3] -?\d+ [0-9a-f]{2} \d+ \d+( \d+){3} '
                  r'([wofdc]+|-)|rd [0-9a-f]{4} [0-9a-f]{8} [0-3] [0-9a-f]{2} \d+ \d+( \d+){2} '
                  r'([wofdc]+|-)|scan (rd [0-9a-f]{4}|wr [0-9a-f]{4} [0-9a-f]{8})|'
                  r'fill hist [0-9a-f]{8}|mark \w+( [0-9a-f]+)*|end)$')


def open_run(seed=5):
    import gen_cases
    run = gen_cases.Run('probe', seed, [], release='1.3')
    run.bench = '1.3'
    run.master = gen_cases.AxiMaster(gen_cases.Draws(seed), holds=True)
    run.bring_up()
    return run


def test_bench_1_3_draws_holds_up_to_64_edges():
    import gen_cases
    run = open_run()
    ops = [run.write(gen_cases.REG['EPOCH_INIT'], n) for n in range(60)]
    ops += [run.read(gen_cases.REG['EPOCH_INIT'], expect=59) for _ in range(60)]
    run.finish_axi()
    holds = [op.hold for op in ops]
    waits = [(op.finish - op.presented) // 2 for op in ops]
    print('%d of %d hold, longest %d, longest wait %d' % (sum(1 for hold in holds if hold),
                                                          len(ops), max(holds), max(waits)))
    assert all(0 <= hold < gen_cases.HOLD_EDGES for hold in holds)
    assert 15 <= sum(1 for hold in holds if hold) <= 45
    assert max(waits) > gen_cases.READY_EDGES


def test_ready_stays_low_through_the_hold():
    import gen_cases
    run = open_run()
    write = run.write(gen_cases.REG['GAINS'], 0x1203, fixed=True, ready=0, hold=20)
    run.finish_axi()
    assert write.finish == write.start + 2 * (9 + 20)


def test_read_while_a_write_is_open_sees_it():
    import gen_cases
    run = open_run()
    write = run.write(gen_cases.REG['EPOCH_INIT'], 0x1234, fixed=True, ready=0, hold=30)
    reads = [run.read(gen_cases.REG['EPOCH_INIT'], overlap=True, expect=0x1234)
             for _ in range(3)]
    run.finish_axi()
    print('write %d to %d, reads %s' % (write.start, write.finish,
                                        [(op.start, op.finish) for op in reads]))
    assert all(write.start < op.start and op.finish < write.finish for op in reads)


def test_write_while_a_read_is_open_leaves_its_data():
    import gen_cases
    run = open_run()
    run.write(gen_cases.REG['EPOCH_INIT'], 0x1111)
    read = run.read(gen_cases.REG['EPOCH_INIT'], fixed=True, ready=0, hold=30, expect=0x1111)
    write = run.write(gen_cases.REG['EPOCH_INIT'], 0x2222, overlap=True)
    after = run.read(gen_cases.REG['EPOCH_INIT'], expect=0x2222)
    run.finish_axi()
    assert read.start < write.start and write.finish < read.finish < after.start


@pytest.mark.parametrize('first', ['rd', 'wr'])
def test_pilot_accesses_taken_apart_keep_their_order(first):
    import gen_cases
    run = open_run()
    run.run(600)
    run.write(gen_cases.pilot_addr(5), 0x11)
    run.finish_axi()
    with run.exact():
        if first == 'rd':
            read = run.read(gen_cases.pilot_addr(5))
            write = run.write(gen_cases.pilot_addr(5), 0x22, overlap=True)
        else:
            write = run.write(gen_cases.pilot_addr(5), 0x22)
            read = run.read(gen_cases.pilot_addr(5), overlap=True)
    run.finish_axi()
    print('read taken at %d returns %x, write taken at %d answered at %d' % (
        read.handshake, read.rdata, write.handshake, write.presented))
    assert read.rdata == (0x11 if first == 'rd' else 0x22)


def test_holds_and_overlaps_need_bench_1_3():
    import gen_cases
    run = bench_run()
    with pytest.raises(gen_cases.CaseError):
        run.read(gen_cases.REG['ID'], overlap=True)
    with pytest.raises(gen_cases.CaseError):
        run.read(gen_cases.REG['ID'], hold=4)


def test_bench_1_3_case_follows_the_format(tmp_path):
    import gen_cases
    name = 'pilot_write'
    gen_cases.generate((name, 100 + gen_cases.RUN_NAMES.index(name), str(tmp_path), None, '1.3',
                        '1.3'))
    assert format_errors(str(tmp_path / name / 'stim.txt'), OPEN) == []
    with open(tmp_path / name / 'stim.txt') as f:
        text = f.read()
    opened = len(re.findall(r' [wfdc]*o[wfdc]*\n', text))
    print('bench 1.3 %s: %d operations started while another is open' % (name, opened))
    assert opened >= 40


# bench 2.0: input stage cases

GRADE = re.compile(OPEN.pattern.replace(r'ph [0-9a-f]{8} [0-9a-f] [dpx]',
                                        r'ph [0-9a-f]{8} [0-9a-f] [dpxl]|'
                                        r'burst [0-9a-f]+ [0-9a-f]{8} [0-9a-f]+ [0-9a-f] [pxl]'))


def grade_run(seed=7):
    import gen_cases
    run = gen_cases.Run('probe', seed, [], release='1.3')
    run.bench = '2.0'
    run.master = gen_cases.AxiMaster(gen_cases.Draws(seed), holds=True)
    run.bring_up()
    return run


# a session that tracks with pilot_len 0, so that every photon is data
def grade_session(run, hyp=1, offsets=(1701, 0, -1698)):
    import gen_cases
    width = gen_cases.width_q24(25.0)
    run.configure(hyp, 0, 4, 21, 0, width, gen_cases.inverse_of(width), offsets)
    run.write(gen_cases.REG['EPOCH_INIT'], 0x40000000)
    run.write(gen_cases.REG['CONTROL'], gen_cases.control(1, hyp, 0))
    run.finish_axi()
    run.run(8)
    run.run_while(lambda: not (run.model.accepting and run.model.block_open()))
    return run


def test_bursts_need_bench_2_0():
    import gen_cases
    run = open_run()
    with pytest.raises(gen_cases.CaseError):
        run.burst(4, 0x1000, 1111)


def test_a_dropped_burst_counts_every_photon_and_drop():
    run = grade_run()
    run.run(600)
    line = run.burst(5000, 0x1000, 1111, 15)
    run.run(20)
    assert (line['verdict'], line['seen']) == ('x', 5000)
    assert (run.model.dropped, run.model.tdc_dropped, run.model.accepted) == (5000, 75000, 0)
    assert run.model.photons == []


def test_a_burst_of_mixed_verdicts_fails():
    import gen_cases
    run = grade_session(grade_run())
    run.write(gen_cases.REG['CONTROL'], gen_cases.control(0, 1, 0))
    with pytest.raises(gen_cases.CaseError):
        run.burst(200, 0x3FFF0000, 0)


@pytest.mark.parametrize('bench, letter', [('1.3', 'x'), ('2.0', 'l')])
def test_a_photon_in_reset_is_lost(bench, letter, tmp_path):
    import gen_cases
    run = grade_run()
    run.bench = bench
    run.set_pin('rst_n', 0)
    run.run(4)
    run.step(0x2000)
    run.run(8)
    run.set_pin('rst_n', 1)
    run.run(12)
    run.step(0x3000)
    run.run(12)
    assert [run.verdict(photon) for photon in run.presented()] == [letter, 'x']
    assert run.model.dropped == 1


def test_configuration_written_while_tracking_waits_for_the_path():
    import gen_cases
    run = grade_session(grade_run())
    model = run.model
    run.write(gen_cases.REG['CONTROL'], gen_cases.control(1, 2, 8))
    run.write(gen_cases.hyp_reg(0, gen_cases.INV_OFFSET), 0x5000)
    run.finish_axi()
    run.run(40)
    assert (model.copy_hyp, model.copy_len, model.copy_offsets[0]) == (1, 0, 1701)
    run.write(gen_cases.REG['CONTROL'], gen_cases.control(0, 2, 8))
    run.finish_axi()
    run.run(4)
    assert (model.copy_hyp, model.copy_len, model.copy_offsets[0]) == (2, 8, 0x5000)


def test_tracking_waits_for_two_idle_edges():
    import gen_cases
    run = grade_session(grade_run())
    model = run.model
    items = {run.cycle + n: (0x40000000 + 1111 * n, ('data', n)) for n in range(40)}
    source = gen_cases.stream(items)
    run.run(30, source)
    with run.exact():
        run.write(gen_cases.REG['CONTROL'], gen_cases.control(0, 1, 0))
        on = run.write(gen_cases.REG['CONTROL'], gen_cases.control(1, 1, 0))
    busy = []
    while not events(run, 'tracking start')[1:]:
        edge = run.cycle
        run.tick(source)
        busy.append((edge, model.busy()))
    start = events(run, 'tracking start')[-1]
    last_busy = max(edge for edge, flag in busy if flag and edge < start)
    enabled = max(on.handshake, on.data_handshake)
    print('enabled at %d, busy after %d, start at %d' % (enabled, last_busy, start))
    assert enabled < last_busy and start == last_busy + 3


@pytest.mark.parametrize('short', [0, 1])
def test_a_time_close_on_the_bound_and_a_tick_short(short):
    import gen_cases
    run = grade_session(grade_run(), hyp=0, offsets=(0, 0, 0))
    model = run.model
    bound = (model.t_end + tm.TIME_CLOSE_GUARD) & tm.MASK32
    cycle = run.cycle + 4
    run.run_until(cycle + 40, gen_cases.stream({cycle: (bound - short - 1111 * 20, ('data', 0))}))
    closes = [close['edge'] for close in model.closes]
    assert closes == [cycle + 25 + short]


def test_guard_close_reads_show_the_swap():
    import gen_cases
    run = grade_run()
    gen_cases.guard_checks(run)
    notes = [text for text in run.comments if text.startswith('a block closed by the time')]
    print('\n'.join(notes))
    assert len(notes) == len(gen_cases.GUARD_CLOSES) + len(gen_cases.GAP_CLOSES)


def test_bench_2_0_case_follows_the_format(tmp_path):
    import gen_cases
    name = 'reset_core'
    gen_cases.generate((name, 100 + gen_cases.RUN_NAMES.index(name), str(tmp_path), None, '1.3',
                        '2.0'))
    assert format_errors(str(tmp_path / name / 'stim.txt'), GRADE) == []
    with open(tmp_path / name / 'stim.txt') as f:
        text = f.read()
    lost = re.findall(r'^\d+ ph [0-9a-f]{8} 0 l$', text, re.M)
    print('bench 2.0 %s: %d photons lost in reset' % (name, len(lost)))
    assert lost and gen_cases.LOST_HEADER in text


@pytest.mark.parametrize('delta', [-1, 1])
def test_edge_photons_cross_the_window_at_one_step_of_an_offset(delta):
    import gen_cases
    offsets = (-0x395A5A5 + 1701, -0x395A5A5, -0x395A5A5 - 1698)
    epoch = 0x12345678
    inverse = tm.round_inverse(gen_cases.inverse_of(gen_cases.width_q24(400.0)))
    photons = gen_cases.edge_photons(epoch, inverse, offsets, 1, 400.0)

    def inside(ts, h, expected, step):
        relative = (offsets[h] - offsets[1] + step) & tm.MASK28
        diff = (ts - epoch) & tm.MASK32
        symbol = ((diff * inverse) >> 40) & 0xFFF
        position = ((diff * ((inverse + relative) & tm.MASK28)) >> 32) & 0xFFFFF
        return -16 <= tm.signed(position - ((symbol << 8) | expected), 20) <= 15

    moved = [(symbol, side) for ts, symbol, h, side, expected in photons
             if inside(ts, h, expected, 0) != inside(ts, h, expected, delta)]
    print('offset step %+d moves %s' % (delta, moved))
    assert sorted(side for _, side in moved) == (['in', 'in'] if delta > 0 else ['out', 'out'])


def test_wrap_checks_pass_256_swaps_commits_and_drains():
    import gen_cases
    run = grade_run()
    gen_cases.wrap_checks(run)
    model = run.model
    print('%d closes, commit count %d, drains %d' % (len(model.closes), model.commit_count,
                                                     model.engines[0].drains))
    assert len(model.closes) >= 256 and model.commit_count < len(model.closes) - 255
    assert model.engines[0].drains == len(model.closes) & tm.MASK8


# time base of the clk_core period

@pytest.fixture
def period():
    import gen_cases
    yield gen_cases.set_period
    gen_cases.set_period(gen_cases.PERIOD_NS)


@pytest.mark.parametrize('period_ns, units, step, guard', [
    (11.111, 1111.1, 1111, 17776),
    (10.0, 1000.0, 1000, 16000),
])
def test_period_sets_the_time_base(period, period_ns, units, step, guard):
    import gen_cases
    period(period_ns)
    assert (gen_cases.PERIOD_UNITS, tm.NOW_STEP, tm.TIME_CLOSE_GUARD) == (units, step, guard)
    run = gen_cases.Run('probe', 7, [])
    assert run.clock_time(100) - run.clock_time(0) == pytest.approx(100 * units)


def test_released_period_is_the_default():
    import gen_cases
    assert gen_cases.PERIOD_NS == 11.111 and gen_cases.PERIOD_UNITS == 1111.1
    assert tm.NOW_STEP == 1111 and tm.TIME_CLOSE_GUARD == 17776


@pytest.mark.parametrize('period_ns', [11.111, 10.0])
def test_time_count_steps_by_the_period_between_photons(period, period_ns):
    import gen_cases
    period(period_ns)
    run = grade_run()
    cycle = run.cycle + 2
    run.run_until(cycle + 12, gen_cases.stream({cycle: (0x50000000, ('data', 0))}))
    now = run.model.now
    run.run(10)
    assert (run.model.now - now) & tm.MASK32 == 10 * tm.NOW_STEP


# The gap blocks close 2 us after their last photon plus the guard and the path to
# stage 7. A count stepping 1,111 on a TDC of 1,000 a cycle closes them about 20
# cycles early, as release 1.3's RTL at 10 ns would.
def gap_closes(period_ns, ticks=None):
    import gen_cases
    gen_cases.set_period(period_ns)
    if ticks:
        tm.set_cycle_ticks(ticks)
    run = grade_run()
    gen_cases.guard_checks(run)
    notes = [text for text in run.comments if text.startswith('block ')]
    return [int(re.search(r'closed (\d+) cycles later', text).group(1)) for text in notes]


def test_gap_blocks_close_by_the_time_count_at_each_period(period):
    grade = gap_closes(10.0)
    released = gap_closes(11.111)
    print('closes after the last photon: %s at 10 ns, %s at 11.111 ns' % (grade, released))
    assert grade == [222, 221] and released == [202, 201]


def test_released_time_count_closes_early_at_10ns(period):
    early = gap_closes(10.0, ticks=1111)
    print('closes after the last photon with 1,111 a cycle at 10 ns: %s' % early)
    assert all(cycles < 222 - 15 for cycles in early)


# Bench 2.1

def quiet_run():
    run = grade_run()
    run.bench = '2.1'
    run.run(600)
    return run


def test_a_quiet_burst_ends_as_the_stepped_burst():
    import copy
    import gen_cases
    stepped = quiet_run()
    quiet = copy.deepcopy(stepped)
    line = stepped.burst(5000, 0x1000, 0, 15)
    assert quiet.quiet_burst(5000, 0x1000, 15) == line
    assert gen_cases.quiet_state(quiet) == gen_cases.quiet_state(stepped)
    for run in (stepped, quiet):
        run.read(gen_cases.REG['DROPPED'])
        run.finish_axi()
    assert [(op.start, op.rdata) for op in quiet.master.done] == [
        (op.start, op.rdata) for op in stepped.master.done]


def test_a_quiet_burst_needs_the_path_idle():
    import gen_cases
    run = grade_session(quiet_run())
    with pytest.raises(gen_cases.CaseError):
        run.quiet_burst(400, 0x1000, 0)


def test_a_quiet_burst_needs_bench_2_1():
    import gen_cases
    run = grade_run()
    run.run(600)
    with pytest.raises(gen_cases.CaseError):
        run.quiet_burst(400, 0x1000, 0)


@pytest.mark.parametrize('period_ns', [10.0, 11.111])
def test_block_edge_photons(period, period_ns):
    import gen_cases
    period(period_ns)
    run = quiet_run()
    gen_cases.block_edge_checks(run)
    late = [photon for photon in run.presented() if run.info.get(photon.index) == ('late', 0)]
    edges = [photon for photon in run.presented()
             if run.info.get(photon.index, ('',))[0] == 'edge']
    print('late photon %08x, symbol %x; %d edge photons from %08x' % (
        late[0].ts, late[0].tags[0], len(edges), edges[0].ts))
    assert [(photon.cls, photon.in_block, photon.hit) for photon in late] == [('p', False, False)]
    assert len(edges) == 32
    assert {(photon.cls, photon.tags[0], photon.tags[1], photon.past) for photon in edges} == {
        ('d', 0x308, 0, False)}
    early = [photon for photon in run.presented()
             if run.info.get(photon.index, ('',))[0] == 'early']
    slots = {photon.tags[1] for photon in early}
    assert all(any((slot - expected + 16) & 0xFF < 32 for slot in slots) for expected in range(256))
    assert all(photon.tags[0] >> 8 == 0 and not photon.past for photon in early)
    assert [engine.total for engine in run.model.engines] == [0, 0, 0]


# Release 3.0: four hypotheses

def four_run(seed=7):
    import gen_cases
    run = gen_cases.Run('probe', seed, [], release='3.0')
    run.bench = '2.1'
    run.master = gen_cases.AxiMaster(gen_cases.Draws(seed), holds=True)
    run.bring_up()
    return run


def test_release_3_0_has_four_hypotheses_and_its_id():
    model = tm.TrkModel(release='3.0')
    assert (model.hypotheses, model.logic, len(model.engines)) == (4, '1.3', 4)
    assert model._read_register(0x000) == 0x74726B04
    assert tm.TrkModel(release='1.3').hypotheses == 3


@pytest.mark.parametrize('release', ['1.3', '3.0'])
def test_only_the_built_hypothesis_pages_decode(release):
    model = tm.TrkModel(release=release)
    pages = [h for h in range(8) if model._decode(0x100 + 0x20 * h) == 'register']
    assert pages == list(range(model.hypotheses))
    assert all(model._decode(0x100 + 0x20 * h + 0x14) == 'none' for h in range(8))


def test_unused_addresses_leave_out_the_page_of_hypothesis_3():
    import gen_cases
    assert 0x160 in gen_cases.unused_addresses(3) and 0x180 in gen_cases.unused_addresses(3)
    assert 0x160 not in gen_cases.unused_addresses(4) and 0x180 in gen_cases.unused_addresses(4)
    assert 0x17C in gen_cases.unused_addresses(4)


@pytest.mark.parametrize('release, tracked', [('1.3', 0), ('3.0', 3)])
def test_track_hyp_3_is_taken_as_0_unless_built(release, tracked):
    import gen_cases
    run = gen_cases.Run('probe', 3, [], release=release)
    run.bring_up()
    run.write(gen_cases.REG['CONTROL'], gen_cases.control(0, 3, 16))
    run.finish_axi()
    run.run(4)
    assert run.model.copy_hyp == 3 and run.model.tracked_hyp() == tracked


@pytest.mark.parametrize('release', ['1.3', '3.0'])
def test_bit_11_of_a_status_write_clears_only_the_overrun_of_hypothesis_3(release):
    model = tm.TrkModel(release=release)
    every = (1 << model.hypotheses) - 1
    model.overrun = every
    model._write_register(0x008, 0x800)
    model.overrun = (model.overrun & ~model.overrun_clear) | model.overrun_set
    assert model.overrun == 0x7


def test_hypothesis_3_tracks_through_a_close_and_a_width_step():
    import gen_cases
    run = four_run()
    run.run(600)
    gen_cases.track_3_checks(run)
    notes = [text for text in run.comments if text.startswith('from release 3.0: TOTAL')]
    print('\n'.join(run.comments))
    assert len(notes) == 2
    assert [commit['block'] for commit in run.model.commits[-2:]] == [0, 1]
    assert any(commit.get('rate') == (1 << 23) - 1 for commit in run.model.commits)


def test_the_page_of_hypothesis_4_answers_slverr():
    import gen_cases
    run = four_run()
    run.run(600)
    gen_cases.page_4_checks(run)
    answers = [(op.kind, op.addr, op.resp) for op in run.master.done if 0x180 <= op.addr < 0x1A0]
    assert len(answers) == 10 and {resp for _, _, resp in answers} == {tm.SLVERR}


def test_track_hyp_switches_between_2_and_3_at_the_restarts():
    import gen_cases
    run = four_run()
    run.run(600)
    gen_cases.switch_checks(run)
    starts = [line for line in run.comments if line.startswith('tracking enabled again')]
    print('\n'.join(run.comments))
    assert len(starts) == 2 and run.model.copy_hyp == 0


def test_switch_check_catches_a_path_that_takes_track_hyp_while_tracking(monkeypatch):
    import gen_cases
    monkeypatch.setattr(tm.TrkModel, 'tracked_hyp', lambda self: (self.control >> 4) & 7)
    run = four_run()
    run.run(600)
    with pytest.raises(gen_cases.CaseError):
        gen_cases.switch_checks(run)


def test_release_3_0_case_follows_the_format(tmp_path):
    import gen_cases
    name = 'pilot_write'
    gen_cases.generate((name, 100 + gen_cases.RUN_NAMES.index(name), str(tmp_path), None, '3.0',
                        '2.1'))
    assert format_errors(str(tmp_path / name / 'stim.txt'), GRADE) == []
    with open(tmp_path / name / 'stim.txt') as f:
        text = f.read()
    assert re.search(r'^\d+ rd 0000 74726b04 0 ', text, re.M)
    pages = re.findall(r'^\d+ (wr|rd) 01[89][0-9a-f] [0-9a-f]{8} (?:[0-9a-f] )?2 ', text, re.M)
    print('release 3.0 %s: %d SLVERR accesses to the page of hypothesis 4' % (name, len(pages)))
    assert len(pages) >= 10
