"""Bit-exact reference model of Apolda-SIC at sample level."""

from collections import deque

TAP_COUNTS = (12, 16, 20)
ROWS = 512
MAX_FLAGGED_ROWS = 64
FRAME_CYCLES = 4
RELEASES = ("1.0", "1.1", "1.4")
FIXED_HANGOVER = 4
AGE_LIMIT = 15

# Latency is at most 8 cycles, so a core reset this long after the last beat loses no output
DRAIN_CYCLES = 16

# A solve reads every used row of its set before it can write a tap or abort, one row an
# edge, so beats this close to the closing beat still meet the old taps and leave the
# pending flag to be served after the solve
SOLVE_QUIET_CYCLES = 256

# The status copies cross in a few pclk cycles, so we take them as current only
# after this many idle core cycles
STATUS_SETTLE_CYCLES = 256

CTRL = 0x000
GUARD = 0x004
STEP = 0x008
SWEEPS = 0x00C
STATUS = 0x010
COUNTS = 0x014
SOLVE_CYCLES = 0x018
ID = 0x01C

LMS_EN = 1 << 0
REACQ_EN = 1 << 1
SOLVE = 1 << 8

FILLING = 1 << 0
SOLVING = 1 << 1
PENDING = 1 << 2
SET_B = 1 << 3
CFG_PENDING = 1 << 4

SETTINGS = (CTRL, GUARD, STEP, SWEEPS)

GUARD_BITS = 0x7FF
HANGOVER_SHIFT = 16
HANGOVER_BITS = 0xF << HANGOVER_SHIFT

# From release 1.4 a write takes HANGOVER only with this bit set, and it reads 0
HANGOVER_WRITE = 1 << 23

RESET_IMAGES = {
    "1.0": {CTRL: REACQ_EN, GUARD: 16, STEP: 14, SWEEPS: 8},
    "1.1": {CTRL: REACQ_EN, GUARD: 16 | FIXED_HANGOVER << HANGOVER_SHIFT, STEP: 14, SWEEPS: 8},
    "1.4": {CTRL: REACQ_EN, GUARD: 16 | FIXED_HANGOVER << HANGOVER_SHIFT, STEP: 14, SWEEPS: 8},
}


class UnpredictableError(Exception):
    """The outcome depends on something the model does not know.

    That is the ratio of the clocks, the length of a solve or a crossing, or a value
    the specification leaves open. We raise rather than guess, so that no case can
    carry a guess.
    """


# Fixed-point helpers

def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def ssat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top, min(top, value))


def sat_pair(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def ssat_pair(value, bits):
    return (ssat(value[0], bits), ssat(value[1], bits))


def shift_pair(value, amount):
    return (value[0] >> amount, value[1] >> amount)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj_mul(a, b):
    """conj(a) times b."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# Port words

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    """Complex (I, Q) to a 24-bit stream word, Q in 23:12 and I in 11:0."""
    return ((sample[1] & 0xFFF) << 12) | (sample[0] & 0xFFF)


def unpack_sample(word):
    return (to_signed(word, 12), to_signed(word >> 12, 12))


def pack_output(flag, sample):
    """{out_tuser, out_tdata}, Q in 31:16 and I in 15:0."""
    return (int(flag) << 32) | ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_output(word):
    return (word >> 32) & 1, (to_signed(word, 16), to_signed(word >> 16, 16))


# Sample arithmetic

def clip_raw(sample, guard):
    return any(v >= 2047 - guard or v <= -2048 + guard for v in sample)


def estimate(taps, history):
    """Exact sum of w[k] x[n-1-k], with history[k] = x[n-1-k]."""
    real = 0
    imag = 0
    for tap, sample in zip(taps, history):
        real += tap[0] * sample[0] - tap[1] * sample[1]
        imag += tap[0] * sample[1] + tap[1] * sample[0]
    return (real, imag)


def cancel(receive, accumulator):
    y = shift_pair((accumulator[0] + 4096, accumulator[1] + 4096), 13)
    return sat_pair((16 * receive[0] - y[0], 16 * receive[1] - y[1]), 16)


def lms_delta(error, sample, step):
    """((o conj(x)) + h) >>> STEP for one tap."""
    product = conj_mul(sample, error)
    half = (1 << (step - 1)) if step else 0
    return shift_pair((product[0] + half, product[1] + half), step)


# Solver arithmetic

def normal_equations(rows, taps):
    """R (upper triangle, R[i][j] for j >= i) and p over the used rows, exact."""
    size = len(rows)
    R = [[(0, 0)] * taps for _ in range(taps)]
    p = [(0, 0)] * taps
    for m in range(taps, size):
        if rows[m][2]:
            continue
        window = [rows[m - 1 - i][0] for i in range(taps)]
        receive = rows[m][1]
        for i in range(taps):
            xi = window[i]
            row = R[i]
            for j in range(i, taps):
                term = conj_mul(xi, window[j])
                row[j] = (row[j][0] + term[0], row[j][1] + term[1])
            term = conj_mul(xi, receive)
            p[i] = (p[i][0] + term[0], p[i][1] + term[1])
    return R, p


def scale_equations(R, p):
    """Steps 2 to 7: the 18-bit matrix A, the 24-bit b and the reciprocals Q.

    Returns None where the solve aborts.
    """
    taps = len(p)
    Rs = [[sat_pair(shift_pair(R[i][j], 2), 32) if j >= i else None for j in range(taps)]
          for i in range(taps)]
    ps = [sat_pair(shift_pair(value, 2), 32) for value in p]
    diagonal = [Rs[i][i][0] for i in range(taps)]
    if any(value == 0 for value in diagonal):
        return None

    largest = max(diagonal)
    shift = 0
    while (largest >> shift) >= (1 << 17):
        shift += 1

    A = [[None] * taps for _ in range(taps)]
    for i in range(taps):
        for j in range(i, taps):
            A[i][j] = ssat_pair(shift_pair(Rs[i][j], shift), 18)
    for i in range(taps):
        for j in range(i):
            A[i][j] = conj(A[j][i])
    b = [ssat_pair(shift_pair(value, shift), 24) for value in ps]

    D = [A[i][i][0] for i in range(taps)]
    if any(value == 0 for value in D):
        return None
    Q = [min((1 << 34) // value, (1 << 21) - 1) for value in D]
    return A, b, Q


def gauss_seidel(A, b, Q, start, sweeps):
    taps = len(b)
    u = list(start)
    for _ in range(sweeps):
        for i in range(taps):
            real = b[i][0] << 17
            imag = b[i][1] << 17
            for j in range(taps):
                if j == i:
                    continue
                term = cmul(A[i][j], u[j])
                real -= term[0]
                imag -= term[1]
            u[i] = (sat((real * Q[i] + (1 << 33)) >> 34, 18),
                    sat((imag * Q[i] + (1 << 33)) >> 34, 18))
    return u


def solve(rows, start, sweeps):
    """New taps from a closed set of (x, r, flag) rows, or None on an abort."""
    R, p = normal_equations(rows, len(start))
    scaled = scale_equations(R, p)
    if scaled is None:
        return None
    A, b, Q = scaled
    return gauss_seidel(A, b, Q, start, sweeps)


def clamp_sweeps(value):
    value &= 0xF
    return min(max(value, 1), 12)


def lane_mask(strobe):
    return sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)


def register_bits(offset, release):
    if offset == CTRL:
        return LMS_EN | REACQ_EN
    if offset == GUARD:
        return GUARD_BITS | (HANGOVER_BITS if release != "1.0" else 0)
    if offset == STEP:
        return 0x1F
    return 0xF


def store_register(offset, data, old=0, strobe=0xF, release="1.0"):
    """The image word after a write, lane by lane."""
    if offset == SWEEPS:
        return clamp_sweeps(data) if strobe & 1 else old
    written = register_bits(offset, release) & lane_mask(strobe)
    if offset == GUARD and release == "1.4" and not data & HANGOVER_WRITE:
        written &= ~HANGOVER_BITS
    return (old & ~written) | (data & written)


def hangover_word(value, release):
    """GUARD bits that set HANGOVER to value in a write with pstrb[2] at 1."""
    return value << HANGOVER_SHIFT | (HANGOVER_WRITE if release == "1.4" else 0)


class ApoldaModel:
    """Core and register file state, driven one testbench command at a time."""

    def __init__(self, taps=16, release="1.1"):
        if taps not in TAP_COUNTS:
            raise ValueError(f"TAPS must be one of {TAP_COUNTS}, not {taps}")
        if release not in RELEASES:
            raise ValueError(f"release must be one of {RELEASES}, not {release}")
        self.taps_count = taps
        self.groups = taps // 4
        self.release = release
        self.reset_image = RESET_IMAGES[release]
        self.image = dict(self.reset_image)
        self.solve_command = False
        self._reset_core()
        self.status_stale = False

    # Core state

    def _reset_core(self):
        self.core = dict(self.reset_image)
        self.cfg_in_flight = True
        self.core_reset_recent = True

        self.taps = [(0, 0)] * self.taps_count
        self.history = [(0, 0)] * self.taps_count
        self.age = AGE_LIMIT
        self.last_flag = False
        self.updates = deque()
        self.beat_index = 0

        self.state = "idle"
        self.closed_cycles = None
        self.armed = False
        self.pending = False
        self.next_set = 0
        self.last_set = 0
        self.fill_set = 0
        self.rows = []
        self.solve_rows = None
        self.solve_sweeps = None

        self.solves = 0
        self.aborts = 0
        self.discards = 0
        self.drops = 0
        self.solve_cycles_known = True

        self.last_beat_seen = False
        self.cycles_since_beat = 0
        self.cycles_exact = True
        self.status_stale = True

    # Stream commands

    def _beat_accepted(self):
        if not self.last_beat_seen or self.cycles_since_beat >= FRAME_CYCLES:
            return True
        if self.cycles_exact:
            return False
        raise UnpredictableError("a beat follows a non-stream command too closely to "
                                 "know whether it is inside the last frame")

    def _drop(self, gap):
        self.drops = (self.drops + 1) & 0xFF
        self._count_cycles(1 + gap)
        self.status_stale = True

    def _count_cycles(self, cycles):
        self.cycles_since_beat += cycles
        if self.closed_cycles is not None:
            self.closed_cycles += cycles

    def _lose_cycle_count(self):
        self.cycles_exact = False
        if self.closed_cycles is not None:
            self.closed_cycles = SOLVE_QUIET_CYCLES

    def beat(self, tx_tdata, rx_tdata, gap=3):
        """BEAT. Returns {out_tuser, out_tdata} of the accepted beat, or None."""
        if not self._beat_accepted():
            self._drop(gap)
            return None
        if self.cfg_in_flight:
            raise UnpredictableError("a beat before the settings have reached the core")
        if self.state == "solving" and not self._solve_surely_running():
            raise UnpredictableError("a beat when the solve may have ended")

        transmit = unpack_sample(tx_tdata)
        receive = unpack_sample(rx_tdata)
        n = self.beat_index
        guard = self.core[GUARD] & GUARD_BITS
        step = self.core[STEP]

        # Clip flag with hangover
        raw = clip_raw(receive, guard)
        flag = raw or (self.last_flag and self.age < self.hangover())
        self.age = 0 if raw else min(self.age + 1, AGE_LIMIT)

        # Estimate and output, from taps that hold the updates up to beat n-4
        output = cancel(receive, estimate(self.taps, self.history))

        # Update of beat n-3
        if len(self.updates) == 3:
            update = self.updates.popleft()
            if update is not None:
                for k, delta in update:
                    w = self.taps[k]
                    self.taps[k] = (sat(w[0] + delta[0], 18), sat(w[1] + delta[1], 18))

        # Update of beat n, held until beat n+3
        update = None
        if self.core[CTRL] & LMS_EN and not flag:
            group = n % self.groups
            update = [(k, lms_delta(output, self.history[k], step))
                      for k in range(4 * group, 4 * group + 4)]
        self.updates.append(update)

        self.history = [transmit] + self.history[:-1]
        self._sequence(transmit, receive, flag)

        self.last_flag = flag
        self.beat_index += 1
        self.last_beat_seen = True
        self.cycles_since_beat = 1 + gap
        self.cycles_exact = True
        if self.closed_cycles is not None:
            self.closed_cycles += 1 + gap
        self.status_stale = True
        return pack_output(flag, output)

    def hangover(self):
        if self.release == "1.0":
            return FIXED_HANGOVER
        return self.core[GUARD] >> HANGOVER_SHIFT & 0xF

    def _solve_surely_running(self):
        return self.closed_cycles is not None and self.closed_cycles < SOLVE_QUIET_CYCLES

    def tx_only(self, tx_tdata, gap=3):
        self._drop(gap)

    def rx_only(self, rx_tdata, gap=3):
        self._drop(gap)

    # Snapshot sequencer

    def _start_fill(self, which, refill=False):
        self.state = "filling"
        self.fill_set = which
        self.last_set = which
        if not refill:
            self.pending = False
        self.armed = False
        self.rows = []

    def _sequence(self, transmit, receive, flag):
        burst_end = self.last_flag and not flag
        request = burst_end and bool(self.core[CTRL] & REACQ_EN)

        if self.state == "idle":
            if (request or self.armed or self.pending) and not flag:
                self._start_fill(self.next_set)
        elif self.state == "refill":
            if not flag:
                self._start_fill(self.fill_set, refill=True)
        elif request:
            self.pending = True

        if self.state != "filling":
            return
        self.rows.append((transmit, receive, flag))
        if len(self.rows) < ROWS:
            return

        # A burst end on the closing beat has set the pending flag above, and the refill leaves
        # it set, so a second fill serves it after the refill's solve
        flagged = sum(1 for row in self.rows if row[2])
        if flagged > MAX_FLAGGED_ROWS:
            self.discards = (self.discards + 1) & 0xFF
            self.state = "refill"
        else:
            self.state = "solving"
            self.closed_cycles = 0
            self.solve_rows = self.rows
            self.solve_sweeps = self.core[SWEEPS]
        self.rows = []

    def _request(self):
        # A refill waiting for its first unflagged beat serves the request, so it is dropped
        if self.state == "idle":
            if not self.pending:
                self.armed = True
        elif self.state == "filling":
            self.pending = True
        elif self.state == "solving":
            raise UnpredictableError("SOLVE reaches the core during a solve")

    def _finish_solve(self):
        # The solver copies the taps one a cycle, thousands of cycles after the close. Taking
        # them at one moment gives the same start, because beat() refuses a beat later than
        # SOLVE_QUIET_CYCLES after the close, so the copy sees every update applied so far.
        result = solve(self.solve_rows, self.taps, self.solve_sweeps)
        if result is None:
            self.aborts = (self.aborts + 1) & 0xFF
        else:
            self.taps = result
            self.solves = (self.solves + 1) & 0xFF
            self.solve_cycles_known = False
        self.next_set = self.fill_set ^ 1
        self.state = "idle"
        self.closed_cycles = None
        self.solve_rows = None
        self.status_stale = True

    # Waits

    def settle(self):
        """SETTLE: the core has taken the settings and finished any solve."""
        if self.cfg_in_flight:
            self.core = dict(self.image)
            self.cfg_in_flight = False
            if self.solve_command:
                self.solve_command = False
                self._request()
        if self.state == "solving":
            if self.status_stale:
                raise UnpredictableError("SETTLE may poll STATUS before SOLVING has crossed")
            self._finish_solve()
        self.core_reset_recent = False
        self.cycles_since_beat += 16
        self.cycles_exact = False

    def idle(self, cycles):
        self._count_cycles(cycles)
        if cycles >= STATUS_SETTLE_CYCLES:
            self.status_stale = False

    # Resets

    def core_reset(self):
        if self.last_beat_seen and self.cycles_since_beat < DRAIN_CYCLES:
            raise UnpredictableError("a core reset while the last output may be in flight")
        self.solve_command = False
        self._reset_core()

    def apb_reset(self):
        if self.cfg_in_flight and self.solve_command:
            raise UnpredictableError("SOLVE in flight at an APB reset may or may not arrive")
        if self.state == "solving":
            raise UnpredictableError("an APB reset during a solve resets the SOLVING copy")
        self.image = dict(self.reset_image)
        self.solve_command = False
        self.cfg_in_flight = True
        self.status_stale = True
        self._lose_cycle_count()

    # APB

    def write(self, address, data, strobe=0xF):
        """WRITE with pstrb at 0xF, WRITE_STROBE with any other. Returns the expected pslverr."""
        self._lose_cycle_count()
        offset = address & 0xFFC
        if offset not in SETTINGS:
            return 1
        if self.core_reset_recent:
            raise UnpredictableError("a write to a core register just after a core reset")
        self.image[offset] = store_register(offset, data, self.image[offset], strobe, self.release)
        if offset == CTRL and strobe & 2 and data & SOLVE:
            self.solve_command = True
        self.cfg_in_flight = True
        return 0

    def read(self, address):
        """READ. Returns (prdata, pslverr)."""
        self._lose_cycle_count()
        offset = address & 0xFFC
        if offset in SETTINGS:
            return self.image[offset], 0
        if offset == ID:
            return self.taps_count, 0
        if offset == STATUS:
            return self.status(), 0
        if offset == COUNTS:
            self._require_fresh("COUNTS")
            return self.counts(), 0
        if offset == SOLVE_CYCLES:
            self._require_fresh("SOLVE_CYCLES")
            if not self.solve_cycles_known:
                raise UnpredictableError("SOLVE_CYCLES depends on the solver's schedule")
            return 0, 0
        raise UnpredictableError("read data of an unmapped offset")

    def _require_fresh(self, name):
        if self.status_stale:
            raise UnpredictableError(f"{name} read before its copy has crossed")

    def counts(self):
        return self.solves | self.aborts << 8 | self.discards << 16 | self.drops << 24

    def status(self):
        self._require_fresh("STATUS")
        if self.cfg_in_flight:
            raise UnpredictableError("CFG_PENDING while a transfer may be in flight")
        if self.state == "solving":
            raise UnpredictableError("SOLVING depends on the solve time")
        if self.armed or self.state == "refill":
            raise UnpredictableError("STATUS while a fill waits for its first beat")
        value = FILLING if self.state == "filling" else 0
        if self.pending:
            value |= PENDING
        if self.last_set:
            value |= SET_B
        return value
