"""Bit-exact and cycle-exact reference model of jorhat_fre (LANES = 2)."""

import math

LANES = 2
LATENCY = 18
STARTUP_CYCLES = 300
BUILD_START = 20
BUILD_DONE = 1280
CLEAR_CYCLES = 128
PIPE_EMPTY = 19
LINE_BUFFER_BEATS = 3840

# narrow-range base layer (ITU-R BT.2100 narrow range, 10 bits)
LUMA_LOW = 64
LUMA_HIGH = 940
CHROMA_LOW = 64
CHROMA_HIGH = 960

# register map
CTRL = 0x00
STATUS = 0x01
INFO = 0x02
FRAME_HEIGHT = 0x04
BLEND_WEIGHT = 0x05
CB_SCALE = 0x06
CR_SCALE = 0x07
PIVOT = 0x08
LUMA_A0 = 0x10
LUMA_A1 = 0x18
LUMA_A2 = 0x20
CB_C0 = 0x28
CR_C0 = 0x30
RESQ_Y = 0x38
RESQ_CB = 0x39
RESQ_CR = 0x3A

BUSY = 1 << 0
PIX_DEFAULTS = 1 << 1
DISCARDED = 1 << 2
SWAP_SKIPPED = 1 << 3
FRAME_DROPPED = 1 << 4

INFO_VALUE = LATENCY | (LANES << 8)


def _staging_masks():
    masks = {FRAME_HEIGHT: 0x1FFF, BLEND_WEIGHT: 0x1FF,
             CB_SCALE: 0x3FFFFFF, CR_SCALE: 0x3FFFFFF}
    for k in range(7):
        masks[PIVOT + k] = 0x3FF
    for i in range(8):
        masks[LUMA_A0 + i] = 0xFFFFFF
        masks[LUMA_A1 + i] = 0xFFFF
        masks[LUMA_A2 + i] = 0xFFFF
    masks[CB_C0] = 0xFFFFFF
    masks[CR_C0] = 0xFFFFFF
    for k in range(1, 8):
        masks[CB_C0 + k] = 0xFFFF
        masks[CR_C0 + k] = 0xFFFF
    for addr in (RESQ_Y, RESQ_CB, RESQ_CR):
        masks[addr] = 0xFFFFFFFF
    return masks


STAGING_MASK = _staging_masks()


def _shadow_reset():
    values = {FRAME_HEIGHT: 4320, BLEND_WEIGHT: 0, CB_SCALE: 4096, CR_SCALE: 4096}
    for k in range(7):
        values[PIVOT + k] = 128 * (k + 1)
    for i in range(8):
        values[LUMA_A0 + i] = 0
        values[LUMA_A1 + i] = 16384
        values[LUMA_A2 + i] = 0
    for k in range(8):
        values[CB_C0 + k] = 0
        values[CR_C0 + k] = 0
    values[CB_C0 + 2] = 16384
    values[CR_C0 + 3] = 16384
    for addr in (RESQ_Y, RESQ_CB, RESQ_CR):
        values[addr] = (128 << 24) | (256 << 12)
    return values


SHADOW_RESET = _shadow_reset()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return max(low, min(high, value))


# datapath arithmetic

def linear_table():
    return [(e, 1) for e in range(1024)]


def build_table(histogram, weight):
    n = sum(histogram)
    assert n > 0
    k = n.bit_length() - 1
    assert k <= 25
    normalized = n << (25 - k)
    reciprocal = (1 << 51) // normalized
    codes = []
    cumulative = 0
    for b in range(256):
        for j in range(4):
            a = 4 * cumulative + j * histogram[b]
            codes.append(_code(a, k, reciprocal, weight, 4 * b + j))
        cumulative += histogram[b]
    codes.append(_code(4 * n, k, reciprocal, weight, 1024))
    table = []
    for e in range(1024):
        step = codes[e + 1] - codes[e]
        assert step >= 0
        assert 0 <= codes[e] <= 1023
        table.append((codes[e], min(63, step)))
    return table


def _code(a, k, reciprocal, weight, e):
    cdf = ((a << (25 - k)) * reciprocal) >> 37
    assert 0 <= cdf <= 65536
    return (weight * cdf * 1023 + (256 - weight) * e * 65536 + (1 << 23)) >> 24


def luma_level(table, y):
    """Base-layer luma before the clip."""
    code, slope = table[y >> 2]
    return code + ((slope * (y & 3) + 2) >> 2)


def reshape_luma(table, y):
    return clip(luma_level(table, y), LUMA_LOW, LUMA_HIGH)


def chroma_level(c, gain, offset):
    """Base-layer chroma before the clip."""
    return 512 + offset + (((c - 2048) * gain + 8192) >> 14)


def scale_chroma(c, gain, offset):
    return clip(chroma_level(c, gain, offset), CHROMA_LOW, CHROMA_HIGH)


def predict_luma(coefficients, x):
    piece = sum(1 for pivot in coefficients.pivots if x >= pivot)
    x2 = (x * x) >> 10
    s = (coefficients.a0[piece] + coefficients.a1[piece] * x
         + coefficients.a2[piece] * x2)
    return clip((s + 2048) >> 12, 0, 4095)


def predict_chroma(bank, y, cb, cr):
    t4 = (y * cb) >> 10
    terms = (y, cb, cr, t4, (y * cr) >> 10, (cb * cr) >> 10, (t4 * cr) >> 10)
    s = bank[0] + sum(c * t for c, t in zip(bank[1:], terms))
    return clip((s + 2048) >> 12, 0, 4095)


def quantize(x, prediction, resq):
    deadzone, slope, offset = resq
    r = x - prediction
    if r > deadzone:
        d = r - deadzone
    elif r < -deadzone:
        d = r + deadzone
    else:
        d = 0
    q = (d * slope + 512) >> 10
    return clip(offset + q, 0, 255)


class Coefficients:
    """One shadow set, decoded from register values."""

    def __init__(self, registers):
        self.registers = {a: registers[a] & STAGING_MASK[a] for a in STAGING_MASK}
        r = self.registers
        height = r[FRAME_HEIGHT]
        self.frame_height = height if height else 8192
        self.weight = min(256, r[BLEND_WEIGHT])
        self.cb_gain = r[CB_SCALE] & 0xFFFF
        self.cb_offset = signed(r[CB_SCALE] >> 16, 10)
        self.cr_gain = r[CR_SCALE] & 0xFFFF
        self.cr_offset = signed(r[CR_SCALE] >> 16, 10)
        self.pivots = [r[PIVOT + k] for k in range(7)]
        self.a0 = [signed(r[LUMA_A0 + i], 24) for i in range(8)]
        self.a1 = [signed(r[LUMA_A1 + i], 16) for i in range(8)]
        self.a2 = [signed(r[LUMA_A2 + i], 16) for i in range(8)]
        self.cb_bank = [signed(r[CB_C0], 24)] + [signed(r[CB_C0 + k], 16) for k in range(1, 8)]
        self.cr_bank = [signed(r[CR_C0], 24)] + [signed(r[CR_C0 + k], 16) for k in range(1, 8)]
        self.resq_y = self._resq(r[RESQ_Y])
        self.resq_cb = self._resq(r[RESQ_CB])
        self.resq_cr = self._resq(r[RESQ_CR])

    @staticmethod
    def _resq(value):
        return (value & 0xFFF, (value >> 12) & 0xFFF, (value >> 24) & 0xFF)

    def __eq__(self, other):
        return self.registers == other.registers

    def __hash__(self):
        return hash(tuple(sorted(self.registers.items())))


DEFAULTS = Coefficients(SHADOW_RESET)


def process_beat(coefficients, table, y0, y1, cb, cr, odd, above):
    """Output fields of one accepted beat: (bl, el, luma sum for the line buffer)."""
    bl_y0 = reshape_luma(table, y0)
    bl_y1 = reshape_luma(table, y1)
    current = bl_y0 + bl_y1
    el_y0 = quantize(y0, predict_luma(coefficients, bl_y0), coefficients.resq_y)
    el_y1 = quantize(y1, predict_luma(coefficients, bl_y1), coefficients.resq_y)
    bl_cb = bl_cr = el_cb = el_cr = 0
    if odd:
        if above is None:
            above = current
        y = (above + current + 2) >> 2
        bl_cb = scale_chroma(cb, coefficients.cb_gain, coefficients.cb_offset)
        bl_cr = scale_chroma(cr, coefficients.cr_gain, coefficients.cr_offset)
        el_cb = quantize(cb, predict_chroma(coefficients.cb_bank, y, bl_cb, bl_cr),
                         coefficients.resq_cb)
        el_cr = quantize(cr, predict_chroma(coefficients.cr_bank, y, bl_cb, bl_cr),
                         coefficients.resq_cr)
    bl = bl_y0 | (bl_y1 << 10) | (bl_cb << 20) | (bl_cr << 30)
    el = el_y0 | (el_y1 << 8) | (el_cb << 16) | (el_cr << 24)
    return bl, el, current


def beat_levels(coefficients, table, y0, y1, cb, cr):
    """Base-layer levels of one beat before the clip: Y0, Y1, Cb, Cr."""
    return (luma_level(table, y0), luma_level(table, y1),
            chroma_level(cb, coefficients.cb_gain, coefficients.cb_offset),
            chroma_level(cr, coefficients.cr_gain, coefficients.cr_offset))


# bench timing (ps), as the testbench generates its clocks

PIX_PERIOD_PS = 941
PIX_LOW_PS = PIX_PERIOD_PS - PIX_PERIOD_PS // 2
REG_PERIOD_PS = 4000
REG_PHASE_PS = 1337
REG_START_EDGES = 12

# Bounds on the design's crossing latencies. They hold for two-flop
# synchronizers on both halves of the handshake with registered request and
# acknowledge, and leave room for one more register on each side.
REQUEST_LATE_PS = 16000
BUSY_HOLD_PS = 24000
BUSY_CLEAR_EARLY_PS = 10000
BUSY_CLEAR_LATE_PS = 60000
STATUS_AGE_PS = 13000
RESERVE_WINDOW = 25
# The pixel side holds its acknowledge at least this long after a copy, because the
# request falls only two register edges after the synchronized acknowledge rises.
ACK_HOLD_PS = 8000
# Bound from the restart of a stopped pixel clock until the register side has
# seen the acknowledge fall and may raise its next request.
ACK_RETURN_PS = 24000

WAIT_PIX = 1
WRITE = 2
READ = 3
WAIT_RESET = 4


class Scenario:
    """A timed sequence of beats, resets and register accesses."""

    def __init__(self, name, pix_start_ns=0.0):
        self.name = name
        self.pix_start_ps = int(round(pix_start_ns * 1000))
        self.beats = []
        self.pix_reset = set()
        self.pix_hold = set()
        self.reg_reset = set()
        self.window = set()
        self.ops = []
        self.reg_lo = self.reg_hi = REG_PHASE_PS + REG_START_EDGES * REG_PERIOD_PS

    # pixel side

    @property
    def now(self):
        return len(self.beats)

    def idle(self, cycles, noise=None):
        for _ in range(cycles):
            self.beats.append(noise() if noise else None)

    def beat(self, y0, y1, cb=2048, cr=2048, sof=False, eol=False):
        data = (y0 & 0xFFF) | ((y1 & 0xFFF) << 12) | ((cb & 0xFFF) << 24) | ((cr & 0xFFF) << 36)
        self.beats.append((1, int(sof), int(eol), data))

    def extend_to(self, cycle):
        if cycle > self.now:
            self.idle(cycle - self.now)

    def assert_pix_reset(self, start, cycles):
        assert cycles >= 3
        self.pix_reset.update(range(start, start + cycles))

    def hold_pix_clock(self, start, cycles):
        """Stops pix_clk: no rising edge ends cycles `start` to `start + cycles - 1`."""
        self.extend_to(start + cycles)
        self.pix_hold.update(range(start, start + cycles))

    def resume_time(self, cycle):
        """Time at which pix_clk runs again after the hold that covers `cycle`."""
        while cycle in self.pix_hold:
            cycle += 1
        return self.drive_time(cycle)

    def assert_reg_reset(self, start, cycles, in_flight=False):
        """Holds reg_rst_n low; `in_flight` allows the next access to meet the reset."""
        assert cycles * PIX_PERIOD_PS >= 3 * REG_PERIOD_PS
        assert in_flight or self.reg_hi - REG_PERIOD_PS < self.drive_time(start), (
            self.name, 'access in flight at a register reset')
        self.reg_reset.update(range(start, start + cycles))

    def mark_window(self, first, last):
        self.window.update(range(first, last + 1))

    # time conversions

    def pix_edge(self, cycle):
        return self.pix_start_ps + PIX_LOW_PS + cycle * PIX_PERIOD_PS

    def drive_time(self, cycle):
        return self.pix_start_ps + cycle * PIX_PERIOD_PS if cycle > 0 else 0

    def cycle_of(self, time_ps):
        return math.ceil((time_ps - self.pix_start_ps - PIX_LOW_PS) / PIX_PERIOD_PS)

    @staticmethod
    def reg_edge_from(time_ps):
        m = math.ceil((time_ps - REG_PHASE_PS) / REG_PERIOD_PS)
        edge = REG_PHASE_PS + m * REG_PERIOD_PS
        return edge, edge == time_ps

    def _release_after(self, time_ps):
        for c in sorted(self.reg_reset):
            if c + 1 not in self.reg_reset and self.drive_time(c + 1) >= time_ps:
                return self.drive_time(c + 1)
        return None

    # register side

    def _append(self, kind, addr=0, data=0, arg=0, **extra):
        op = dict(kind=kind, addr=addr, data=data, arg=arg, lo=self.reg_lo, hi=self.reg_hi)
        op.update(extra)
        self.ops.append(op)
        return op

    def _advance(self, ps):
        self.reg_lo += ps
        self.reg_hi += ps

    def at(self, cycle):
        """Start the next access once pixel cycle `cycle` has begun."""
        if cycle <= 0:
            return
        t = self.pix_edge(cycle - 1)
        assert self.reg_hi <= t, (self.name, 'register sequence behind cycle', cycle, self.cycle_of(self.reg_hi))
        self._append(WAIT_PIX, arg=cycle)
        edge, tie = self.reg_edge_from(t)
        self.reg_lo = edge
        self.reg_hi = edge + (REG_PERIOD_PS if tie else 0)

    def write(self, addr, value, discard=False, ambiguous=False, hold=0):
        """Write; `hold` keeps reg_req high for that many cycles after the acknowledge."""
        self._append(WRITE, addr, value & 0xFFFFFFFF, discard=discard, ambiguous=ambiguous, hold=hold)
        self._advance((4 + hold) * REG_PERIOD_PS)

    def commit(self, discard=False, ambiguous=False, hold=0):
        """Write COMMIT; `ambiguous` allows frames to use either set after a register reset."""
        self.write(CTRL, 1, discard, ambiguous, hold)

    def read(self, addr, require=0, hold=0):
        """Read and check every bit the model can predict; `require` bits must be predictable."""
        self._append(READ, addr, require=require, hold=hold)
        self._advance((4 + hold) * REG_PERIOD_PS)

    def wait_reg_release(self):
        """Wait until reg_rst_n is seen low and then high again."""
        self._append(WAIT_RESET)
        release = self._release_after(self.reg_hi)
        assert release is not None, (self.name, 'no register reset release ahead')
        edge, tie = self.reg_edge_from(release)
        self.reg_lo = edge
        self.reg_hi = edge + REG_PERIOD_PS

    def read_relaxed(self, addr, bound=8):
        """Read with the acknowledge allowed up to `bound` cycles after a register reset ends."""
        self._append(READ, addr, arg=bound, relaxed=True, require=0xFFFFFFFF)
        release = self._release_after(self.reg_lo - REG_PERIOD_PS * (bound + 4))
        start = max(self.reg_hi, release or 0)
        self.reg_lo += 4 * REG_PERIOD_PS
        self.reg_hi = start + (bound + 3) * REG_PERIOD_PS

    def schedule_end(self):
        """First pixel cycle by which every access so far has surely ended."""
        return self.cycle_of(self.reg_hi) + 1


class _Commit:
    def __init__(self, index, values, op, arrive_lo, arrive_hi, ambiguous):
        self.index = index
        self.values = values
        self.op = op
        self.arrive_lo = arrive_lo
        self.arrive_hi = arrive_hi
        self.ambiguous = ambiguous
        self.withdraw_lo = None
        self.withdraw_hi = None
        self.state = 'waiting'
        self.copy_lo = None
        self.copy_hi = None
        self.reserve = False
        self.reserve_until = None


class Result:
    def __init__(self, cycles):
        self.accepted = [False] * cycles
        self.bl = [0] * cycles
        self.el = [0] * cycles
        self.alt = {}
        self.dont_care = set()
        self.status = [None] * cycles
        self.events = []
        # line parity, beat index and pre-clip levels of each accepted beat, main set
        self.levels = {}


class Model:
    """Runs a scenario and fills in the expected outputs and read data."""

    def __init__(self, scenario):
        self.sc = scenario

    def run(self):
        self.result = Result(self.sc.now)
        self.reg_resets = self._spans(self.sc.reg_reset)
        self.pix_holds = self._spans(self.sc.pix_hold)
        self._plan_commits()
        self._pixels()
        self._registers()
        return self.result

    @staticmethod
    def _spans(cycles):
        spans = []
        for c in sorted(cycles):
            if spans and spans[-1][1] == c:
                spans[-1][1] = c + 1
            else:
                spans.append([c, c + 1])
        return [tuple(s) for s in spans]

    # commits, from the declared outcome of each write

    def _plan_commits(self):
        sc = self.sc
        staging = {}
        self.commits = []
        for index, op in enumerate(sc.ops):
            if op['kind'] != WRITE or op['discard']:
                continue
            if op['addr'] == CTRL and op['data'] & 1:
                missing = [hex(a) for a in STAGING_MASK if a not in staging]
                assert not missing, (sc.name, 'commit of unwritten staging registers', missing)
                arrive_lo = sc.cycle_of(op['lo'] + REG_PERIOD_PS) + 1
                arrive_hi = max(40, sc.cycle_of(op['hi'] + REQUEST_LATE_PS) + 4)
                # a request can't cross while pix_clk is stopped, nor rise before an
                # acknowledge that the stop left high has fallen
                for first, _ in self.pix_holds:
                    resume = sc.resume_time(first)
                    if sc.drive_time(first) <= op['hi'] + REQUEST_LATE_PS and op['lo'] < resume + ACK_RETURN_PS:
                        arrive_hi = max(arrive_hi, sc.cycle_of(resume + ACK_RETURN_PS + REQUEST_LATE_PS) + 4)
                commit = _Commit(index, Coefficients(staging), op, arrive_lo, arrive_hi, op['ambiguous'])
                for start, _ in self.reg_resets:
                    t = sc.drive_time(start)
                    if t >= op['hi']:
                        commit.withdraw_lo = start
                        commit.withdraw_hi = sc.cycle_of(t + 4 * REG_PERIOD_PS) + 4
                        break
                self.commits.append(commit)
            elif op['addr'] in STAGING_MASK:
                staging[op['addr']] = op['data']

    # pixel domain, cycle by cycle

    def _pixels(self):
        sc = self.sc
        res = self.result
        assert 0 in sc.pix_reset
        waiting = list(self.commits)
        active = []
        worlds = [DEFAULTS]
        in_reset = False
        release = 0
        frame = None
        last_accept = -10 ** 9
        hist = [0] * 256
        hist_state = 'clear'
        hist_event = 0
        pending = None
        table = linear_table()
        weight = None
        even_line = []
        above_line = []
        status = None
        for t in range(sc.now):
            while waiting and waiting[0].arrive_lo <= t:
                c = waiting.pop(0)
                c.state = 'pending'
                active.append(c)
            beat = sc.beats[t]
            sof_here = beat is not None and beat[0] and beat[1]

            if t in sc.pix_hold:
                assert t not in sc.pix_reset and beat is None, (sc.name, t, 'beat or pixel reset while pix_clk is held')
                assert t > release + STARTUP_CYCLES and frame is None and hist_state == 'clear', (
                    sc.name, t, 'pix_clk held while the pixel domain has work')
                assert t - last_accept > LATENCY + 1, (sc.name, t, 'pix_clk held with beats in the pipeline')
                res.status[t] = self._freeze(status)
                continue

            if t in sc.pix_reset:
                if not in_reset:
                    in_reset = True
                    res.events.append((t, 'pixel reset'))
                    res.dont_care.update(range(t, t + 3))
                    for c in range(max(0, t - LATENCY), t):
                        res.accepted[c] = False
                        res.alt.pop(c, None)
                    for c in active:
                        if c.state in ('maybe', 'done') and not (c.copy_hi is not None and t > c.copy_hi + RESERVE_WINDOW):
                            c.reserve = True
                            c.state = 'pending'
                    frame = None
                    last_accept = -10 ** 9
                    hist = [0] * 256
                    hist_state = 'clear'
                    pending = None
                    table = linear_table()
                    even_line = []
                    above_line = []
                    worlds = [DEFAULTS]
                    status = {'pd': {1}, 'ss': {0}, 'fd': {0}}
                res.status[t] = self._freeze(status)
                continue
            if in_reset:
                in_reset = False
                release = t
                for c in active:
                    if c.reserve and c.reserve_until is None:
                        c.reserve_until = t + STARTUP_CYCLES + 1
            ready_possible = t > release + 2
            ready_sure = t > release + STARTUP_CYCLES

            # shadow copy: with the pipeline empty, at no frame in progress or at an accepted
            # start of frame, which ends the frame in progress
            idle = (frame is None or (sof_here and ready_sure)) and t - last_accept >= PIPE_EMPTY
            for c in active:
                if c.state in ('done', 'dead'):
                    continue
                live = c.withdraw_hi is None or t <= c.withdraw_hi
                if c.reserve and c.reserve_until is not None and t > c.reserve_until:
                    live = False
                possible = live and idle and ready_possible
                sure = (possible and ready_sure and t >= c.arrive_hi and not c.reserve
                        and (c.withdraw_lo is None or t < c.withdraw_lo))
                if c.state == 'pending' and possible:
                    c.state = 'maybe'
                    if c.copy_lo is None:
                        c.copy_lo = t
                    if c.values not in worlds:
                        worlds = worlds + [c.values]
                    for key in status:
                        status[key] = status[key] | {0}
                if c.state == 'maybe' and sure:
                    c.state = 'done'
                    c.copy_hi = t
                    worlds = [c.values]
                    status = {'pd': {0}, 'ss': {0}, 'fd': {0}}
                    res.events.append((t, 'copy of op %d' % c.index))
                if c.state in ('pending', 'maybe') and not live:
                    c.state = 'dead'
            assert len(worlds) <= 2, (sc.name, t, 'more than two possible shadow sets')

            # histogram passes
            if hist_state == 'wait' and t == hist_event + BUILD_START:
                weights = {w.weight for w in worlds}
                assert len(weights) == 1, (sc.name, t, 'blend weight uncertain at build start')
                weight = weights.pop()
                hist_state = 'build'
                res.events.append((t, 'build start, weight %d' % weight))
            if hist_state == 'build' and t == hist_event + BUILD_DONE:
                pending = (build_table(hist, weight), t)
                hist = [0] * 256
                hist_state = 'clear'
            if hist_state == 'clearing':
                end = hist_event + CLEAR_CYCLES
                assert not (sof_here and end - 8 <= t < end + 8), (sc.name, t, 'start of frame at the end of a clearing pass')
                if t >= end + 8:
                    hist_state = 'clear'

            if beat is not None and beat[0]:
                _, sof, eol, data = beat
                if not ready_possible:
                    accepted = False
                elif not ready_sure:
                    assert not sof, (sc.name, t, 'start of frame while the start-up may still run')
                    accepted = False
                else:
                    accepted = bool(sof) or frame is not None
                if accepted and sof:
                    early = frame is not None
                    heights = {w.frame_height for w in worlds}
                    assert len(heights) == 1, (sc.name, t, 'frame height uncertain')
                    if len(worlds) > 1:
                        assert any(c.ambiguous for c in active if c.state in ('maybe', 'dead')), (
                            sc.name, t, 'frame starts with an uncertain shadow set')
                    if early and frame['counted']:
                        hist = [0] * 256
                        hist_state = 'clearing'
                        hist_event = t
                        counted = False
                    else:
                        assert not (early and hist_state == 'clear'), (sc.name, t, 'early start of an uncounted frame with clear bins')
                        counted = hist_state == 'clear'
                    if pending is not None and t >= pending[1]:
                        table = pending[0]
                        pending = None
                        res.events.append((t, 'swap'))
                    elif pending is not None or hist_state in ('wait', 'build'):
                        status['ss'] = {1}
                    if not counted:
                        status['fd'] = {1}
                    frame = dict(sets=list(worlds), height=heights.pop(), counted=counted, line=0, beat=0)
                    even_line = []
                    above_line = []
                    res.events.append((t, 'start of frame, %s%s' % ('counted' if counted else 'not counted', ', early' if early else '')))
                if accepted:
                    y0 = data & 0xFFF
                    y1 = (data >> 12) & 0xFFF
                    cb = (data >> 24) & 0xFFF
                    cr = (data >> 36) & 0xFFF
                    odd = frame['line'] & 1
                    b = frame['beat']
                    above = above_line[b] if odd and b < len(above_line) and b < LINE_BUFFER_BEATS else None
                    outputs = [process_beat(w, table, y0, y1, cb, cr, odd, above) for w in frame['sets']]
                    bl, el, current = outputs[0]
                    if not odd:
                        even_line.append(current)
                    res.accepted[t] = True
                    res.levels[t] = (odd, b) + beat_levels(frame['sets'][0], table, y0, y1, cb, cr)
                    res.bl[t] = bl
                    res.el[t] = el
                    if len(outputs) > 1:
                        res.alt[t] = outputs[1][:2]
                    if frame['counted']:
                        hist[y0 >> 4] += 1
                        hist[y1 >> 4] += 1
                    last_accept = t
                    frame['beat'] += 1
                    if eol:
                        if not odd:
                            above_line = even_line
                            even_line = []
                        frame['line'] += 1
                        frame['beat'] = 0
                        if frame['line'] == frame['height']:
                            if frame['counted']:
                                hist_state = 'wait'
                                hist_event = t
                            res.events.append((t, 'end of frame'))
                            frame = None
            res.status[t] = self._freeze(status)

    @staticmethod
    def _freeze(status):
        if status is None:
            return None
        return (frozenset(status['pd']), frozenset(status['ss']), frozenset(status['fd']))

    # register domain, op by op

    def _registers(self):
        sc = self.sc
        res = self.result
        windows = {}
        for c in self.commits:
            op = c.op
            set_lo = op['lo'] + REG_PERIOD_PS
            set_hi = op['hi'] + 3 * REG_PERIOD_PS
            clear_lo = float('inf')
            clear_hi = float('inf')
            if c.copy_lo is not None:
                clear_lo = max(op['lo'] + BUSY_HOLD_PS, sc.pix_edge(c.copy_lo) + BUSY_CLEAR_EARLY_PS)
            if c.copy_hi is not None:
                clear_hi = sc.pix_edge(c.copy_hi) + BUSY_CLEAR_LATE_PS
            # a stopped pix_clk holds the acknowledge, and BUSY with it
            for first, _ in self.pix_holds:
                stop = sc.drive_time(first)
                resume = sc.resume_time(first)
                if c.copy_hi is not None and c.copy_hi < first and stop <= sc.pix_edge(c.copy_lo) + ACK_HOLD_PS:
                    clear_lo = max(clear_lo, resume)
                if stop <= clear_hi:
                    clear_hi = max(clear_hi, resume + BUSY_CLEAR_LATE_PS)
            if c.reserve:
                clear_hi = float('inf')
                if c.reserve_until is not None:
                    clear_hi = sc.pix_edge(c.reserve_until) + BUSY_CLEAR_LATE_PS
            if c.withdraw_lo is not None:
                t = sc.drive_time(c.withdraw_lo)
                clear_lo = min(clear_lo, t)
                clear_hi = min(clear_hi, t + 4 * REG_PERIOD_PS)
            windows[c.index] = (set_lo, set_hi, clear_lo, clear_hi)

        def busy(lo, hi, exclude=None):
            values = set()
            sure = False
            for index, (set_lo, set_hi, clear_lo, clear_hi) in windows.items():
                if index == exclude:
                    continue
                if hi >= set_lo and lo <= clear_hi:
                    values.add(1)
                if lo >= set_hi and hi <= clear_lo:
                    sure = True
            if not sure:
                values.add(0)
            return values

        def pixel_bits(lo, hi):
            sets = [set(), set(), set()]
            for t in range(sc.cycle_of(lo), sc.cycle_of(hi) + 1):
                state = res.status[t] if 0 <= t < len(res.status) else None
                for s, v in zip(sets, state or ({0, 1},) * 3):
                    s.update(v)
            return sets

        staging = {}
        discarded = 0
        resets = [sc.drive_time(s) for s, _ in self.reg_resets]
        for index, op in enumerate(sc.ops):
            while resets and resets[0] <= op['lo']:
                discarded = 0
                resets.pop(0)
            sample = (op['lo'] + REG_PERIOD_PS, op['hi'] + 2 * REG_PERIOD_PS)
            if op['kind'] == WRITE:
                addr = op['addr']
                is_commit = addr == CTRL and op['data'] & 1
                if addr in STAGING_MASK or is_commit:
                    found = busy(*sample, exclude=index)
                    if op['discard']:
                        assert found == {1}, (sc.name, index, 'discarded write may find BUSY clear')
                        discarded = DISCARDED
                    else:
                        assert found == {0}, (sc.name, index, 'write may find BUSY set')
                        if addr in STAGING_MASK:
                            staging[addr] = op['data']
                elif addr == STATUS and op['data'] & DISCARDED:
                    discarded = 0
                continue
            if op['kind'] != READ:
                continue
            addr = op['addr']
            mask = 0xFFFFFFFF
            if addr in STAGING_MASK:
                assert addr in staging, (sc.name, index, 'read of an unwritten staging register')
                expect = staging[addr] & STAGING_MASK[addr]
            elif addr == INFO:
                expect = INFO_VALUE
            elif addr == STATUS:
                expect = discarded
                pd, ss, fd = pixel_bits(sample[0] - STATUS_AGE_PS, sample[1])
                for bit, values in ((BUSY, busy(*sample)), (PIX_DEFAULTS, pd),
                                    (SWAP_SKIPPED, ss), (FRAME_DROPPED, fd)):
                    if len(values) > 1:
                        mask &= ~bit
                    elif 1 in values:
                        expect |= bit
            else:
                expect = 0
            assert op['require'] & ~mask == 0, (
                sc.name, index, 'read of 0x%02x: bits 0x%x not predictable' % (addr, op['require'] & ~mask))
            op['expect'] = expect & mask
            op['mask'] = mask
