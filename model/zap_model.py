import math

WEDGES = 512
WORDS = 256
MASK32 = (1 << 32) - 1
LIMIT_MASK = (1 << 28) - 1


# NUMBERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat32(x):
    return max(-(1 << 31), min((1 << 31) - 1, x))


def wrap32(x):
    return signed(x, 32)


def half(x):
    # Out of the specification's ranges the 33-bit result would not fit, so it
    # keeps its low 32 bits, as a slice of the sum register would.
    return wrap32((x + 1) >> 1)


def clamp(x, limit):
    return max(-limit, min(limit, x))


def cmul(b, w, n):
    re = b[0] * w[0] - b[1] * w[1]
    im = b[0] * w[1] + b[1] * w[0]
    return (sat32(rnd(re, n)), sat32(rnd(im, n)))


def pmul(b, w, n):
    return (sat32(rnd(b[0] * w[0], n)), sat32(rnd(b[1] * w[1], n)))


def word(re, im):
    # A buffer word holds 32 + 32 bits. Only a negated -2^31 (conj of an
    # out-of-range half) is changed by this.
    return (wrap32(re), wrap32(im))


# TWIDDLES

def twiddle_table():
    """C[k] = floor(16384 cos(2 pi k / 512) + 0.5) for k = 0 to 128."""
    return [math.floor(16384 * math.cos(2 * math.pi * k / 512) + 0.5) for k in range(129)]


C = twiddle_table()


def cos_sin(k):
    if k <= 128:
        return C[k], C[128 - k]
    return -C[256 - k], C[k - 128]


def forward_twiddle(k):
    cos_k, sin_k = cos_sin(k)
    return (cos_k, -sin_k)


def inverse_twiddle(k):
    return cos_sin(k)


def br8(n):
    return int(f"{n:08b}"[::-1], 2)


# UPDATE STEPS

def load(x):
    """Word n = (x[2n], x[2n+1]) * 1024 at address br8(n); x holds the 20-bit sums, 0 for a missed wedge."""
    words = [(0, 0)] * WORDS
    for n in range(WORDS):
        words[br8(n)] = (signed(x[2 * n], 20) * 1024, signed(x[2 * n + 1], 20) * 1024)
    return words


def transform(words, twiddle):
    for s in range(8):
        span = 1 << s
        result = list(words)
        for i0 in range(WORDS):
            if i0 & span:
                continue
            i1 = i0 + span
            w = twiddle((i0 % span) << (8 - s))
            a = words[i0]
            t = cmul(words[i1], w, 14)
            result[i0] = (half(a[0] + t[0]), half(a[1] + t[1]))
            result[i1] = (half(a[0] - t[0]), half(a[1] - t[1]))
        words = result
    return words


def forward_transform(words):
    """Eight DIT stages with Wf, bit-reversed input, natural-order output Z[k] / 256."""
    return transform(words, forward_twiddle)


def inverse_transform(words):
    """The forward stages with Wi, bit-reversed input, output word n = (y[2n], y[2n+1])."""
    return transform(words, inverse_twiddle)


def split(words):
    """Z[k] / 256 to X[k] / 256 for k = 1 to 255, word 0 = (X0, X256) / 256."""
    result = list(words)
    for k in range(129):
        a = words[k]
        b = words[(WORDS - k) % WORDS]

        # a1 = A + conj(B), b1 = -j (A - conj(B))
        a1 = (wrap32(a[0] + b[0]), wrap32(a[1] - b[1]))
        b1 = (wrap32(a[1] + b[1]), wrap32(b[0] - a[0]))
        t = cmul(b1, forward_twiddle(k), 14)
        o0 = word(half(a1[0] + t[0]), half(a1[1] + t[1]))
        o1 = word(half(a1[0] - t[0]), -half(a1[1] - t[1]))

        if k == 0:
            result[0] = (o0[0], o1[0])
        elif k == 128:
            result[128] = o0
        else:
            result[k] = o0
            result[WORDS - k] = o1
    return result


def inv_entry(entry):
    s_re, s_im, q = entry
    return signed(s_re, 16), signed(s_im, 16), q & 0xFFFF


def learn(words, inv, g, L, q256, lanes=2):
    """Per-bin E * S * gq, each component clamped to L; word 0 in pair mode.

    inv holds 256 tuples (s_re, s_im, q). S is signed Q9.6 (a raw 16-bit
    pattern is sign-extended), q is unsigned Q0.16.
    """
    g &= 0xFFFF
    L &= LIMIT_MASK
    q256 &= 0xFFFF
    s0, s256, q0 = inv_entry(inv[0])
    gq0 = (g * q0) >> 18
    gq256 = (g * q256) >> 18

    def product(k, e):
        if k == 0:
            return pmul(e, (s0, s256), 6)
        s_re, s_im, _ = inv_entry(inv[k])
        return cmul(e, (s_re, s_im), 6)

    def scaled(k, p):
        if k == 0:
            y = pmul(p, (gq0, gq256), 14)
        else:
            gq = (g * inv_entry(inv[k])[2]) >> 18
            y = cmul(p, (gq, 0), 14)
        return (clamp(y[0], L), clamp(y[1], L))

    # One lane keeps P in the other buffer between two passes. P is already
    # saturated to 32 bits, so the result is the same as with two lanes.
    if lanes == 1:
        stored = [product(k, words[k]) for k in range(WORDS)]
        return [scaled(k, stored[k]) for k in range(WORDS)]
    return [scaled(k, product(k, words[k])) for k in range(WORDS)]


def inverse_split(words):
    """X[k] / 256 back to the 256-point spectrum of (y[2n], y[2n+1]), written at br8 addresses."""
    result = [(0, 0)] * WORDS
    for k in range(129):
        if k == 0:
            a = (words[0][0], 0)
            b = (words[0][1], 0)
            w = (16384, 0)
        else:
            a = words[k]
            b = words[WORDS - k]
            w = inverse_twiddle(k)

        a1 = (wrap32(a[0] + b[0]), wrap32(a[1] - b[1]))
        b1 = (wrap32(a[0] - b[0]), wrap32(a[1] + b[1]))
        t = cmul(b1, w, 14)
        jt = (-t[1], t[0])
        o0 = word(half(a1[0] + jt[0]), half(a1[1] + jt[1]))
        o1 = word(half(a1[0] - jt[0]), -half(a1[1] - jt[1]))

        result[br8(k)] = o0
        if 1 <= k <= 127:
            result[br8(WORDS - k)] = o1
    return result


def increments(words):
    """inc[2n] = word n re, inc[2n+1] = word n im."""
    inc = []
    for re, im in words:
        inc.append(re)
        inc.append(im)
    return inc


def update(x, inv, g, L, q256, lanes=2):
    """The whole chain from the 512 loaded sums to inc[w]."""
    words = load(x)
    words = forward_transform(words)
    words = split(words)
    words = learn(words, inv, g, L, q256, lanes)
    words = inverse_split(words)
    words = inverse_transform(words)
    return increments(words)


def store(cor, inc):
    return [sat32(signed(c, 32) + i) for c, i in zip(cor, inc)]


def compress(cor):
    """Smallest shift in 0 to 24 that fits every correction in 8 bits, and the bytes."""
    values = [signed(c, 32) for c in cor]
    for shift in range(25):
        if all(-128 <= (c >> shift) <= 127 for c in values):
            break
    return shift, [(c >> shift) & 0xFF for c in values]


def frame(act, shift, window, bytes):
    """129 beats (data32, first, last): the header, then bytes 4j to 4j+3 in beat j, byte 4j lowest."""
    header = ((act & 1) << 31) | ((shift & 0x1F) << 24) | (window & 0xFFFF)
    beats = [(header, 1, 0)]
    for j in range(128):
        data = 0
        for lane in range(4):
            data |= (bytes[4 * j + lane] & 0xFF) << (8 * lane)
        beats.append((data, 0, 1 if j == 127 else 0))
    return beats


# REGISTER MAP

CTRL = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C
ACTUATOR_BASE = 0x040
ACTUATOR_STRIDE = 0x20
CFG = 0x00
GAIN = 0x04
LIMIT = 0x08
Q256 = 0x0C
WINDOWS = 0x10
MISSED = 0x14
DROPPED = 0x18
UPD_CYCLES = 0x1C
COR_BASE = 0x1000
INV_BASE = 0x2000
TABLE_STRIDE = 0x800

IRQ_DONE = 0
IRQ_DROP = 2
IRQ_MISS = 4


# ENGINE

class Actuator:
    def __init__(self):
        self.nm1 = 0
        self.gain = 0
        self.limit = 0
        self.q256 = 0
        self.windows = 0
        self.missed = 0
        self.acc = [[0, 0] for _ in range(WEDGES)]
        self.cor = [0] * WEDGES
        self.inv = [[0, 0, 0] for _ in range(WORDS)]
        self.last_increments = [0] * WEDGES
        self.idle()

    def idle(self):
        self.active = None
        self.revolution = 0
        self.previous = None

    def abandon(self):
        # The partial sums of an abandoned window are cleared. Left in ACC
        # they would add to the next window and could match N by chance.
        if self.active is not None:
            self.acc = [[0, 0] for _ in range(WEDGES)]
        self.idle()

    def settings(self):
        return (self.nm1 + 1, self.gain, self.limit, self.q256)

    def start_window(self):
        self.active = self.settings()
        self.revolution = 0
        self.previous = None


class ZapModel:
    """Event-level model of zap_engine with no timing.

    Every update runs at once at its window end. INV is read there, so an
    INV write between a window end and that window's learning update is
    not seen by it. STATUS, DROPPED and UPD_CYCLES depend on timing and
    read as zero here. Frame drops are not modelled.
    """

    def __init__(self):
        self.frames = []
        self.reset_clk()

    def reset_clk(self):
        """rst_n with its clear: registers at reset values and every table zero. frames keeps its history."""
        self.ctrl = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.actuators = [Actuator(), Actuator()]

    def irq(self):
        return (self.irq_status & self.irq_enable) != 0

    # WEDGE INTERFACE

    def pes(self, act, wedge, data):
        """One PES taken at port act. Returns the events it caused, [('window_end', act, window)] or []."""
        unit = self.actuators[act]
        wedge &= WEDGES - 1
        data = signed(data, 16)
        events = []

        if not (self.ctrl >> act) & 1:
            return events

        if unit.active is None:
            unit.start_window()
        elif unit.previous is not None and wedge <= unit.previous:
            if unit.revolution == unit.active[0] - 1:
                events.append(self.end_window(act))
            else:
                unit.revolution += 1

        entry = unit.acc[wedge]
        entry[0] = signed(entry[0] + data, 20)
        entry[1] = (entry[1] + 1) & 0x1F
        unit.previous = wedge

        if wedge == WEDGES - 1 and unit.revolution == unit.active[0] - 1:
            events.append(self.end_window(act))
        return events

    def end_window(self, act):
        unit = self.actuators[act]
        update_set = unit.active
        unit.start_window()
        # The header carries WINDOWS after this window's increment, so the
        # first window after reset is window 1.
        unit.windows = (unit.windows + 1) & 0xFFFF
        self.run_update(act, update_set, unit.windows)
        return ('window_end', act, unit.windows)

    # SEQUENCER, STORE AND COMPRESSOR

    def run_update(self, act, update_set, window):
        unit = self.actuators[act]
        n, g, limit, q256 = update_set

        sums = []
        missed = 0
        for entry in unit.acc:
            if entry[1] == n:
                sums.append(entry[0])
            else:
                sums.append(0)
                missed += 1
            entry[0] = 0
            entry[1] = 0
        unit.missed = missed
        if missed:
            self.irq_status |= 1 << (IRQ_MISS + act)

        inv = [tuple(entry) for entry in unit.inv]
        inc = update(sums, inv, g, limit, q256)
        unit.last_increments = inc
        unit.cor = store(unit.cor, inc)
        self.irq_status |= 1 << (IRQ_DONE + act)

        # Shift and bytes come from the same corrections. A register write to
        # CORa between the landing and the compressor's read pass is not
        # modelled, since the hardware then packs a word the shift never saw.
        shift, wedge_bytes = compress(unit.cor)
        self.frames.append((act, frame(act, shift, window, wedge_bytes)))

    def lookup(self, act, wedge):
        """Current correction of the wedge, signed."""
        return self.actuators[act].cor[wedge & (WEDGES - 1)]

    # REGISTERS

    def decode(self, addr):
        if addr >= INV_BASE and addr < INV_BASE + 2 * TABLE_STRIDE:
            offset = addr - INV_BASE
            return ('inv', offset // TABLE_STRIDE, (offset % TABLE_STRIDE) >> 3, (offset >> 2) & 1)
        if addr >= COR_BASE and addr < COR_BASE + 2 * TABLE_STRIDE:
            offset = addr - COR_BASE
            return ('cor', offset // TABLE_STRIDE, (offset % TABLE_STRIDE) >> 2, 0)
        if addr >= ACTUATOR_BASE and addr < ACTUATOR_BASE + 2 * ACTUATOR_STRIDE:
            offset = addr - ACTUATOR_BASE
            return ('actuator', offset // ACTUATOR_STRIDE, offset % ACTUATOR_STRIDE, 0)
        return ('common', 0, addr, 0)

    def reg_write(self, addr, data):
        """Word write. Returns 'OKAY', or 'ERROR' for an unaligned address.

        Writes to read-only and reserved addresses are ignored with OKAY.
        """
        addr &= 0x3FFF
        if addr & 3:
            return 'ERROR'
        data &= MASK32
        kind, act, index, field = self.decode(addr)
        unit = self.actuators[act]

        if kind == 'inv':
            entry = unit.inv[index]
            if field == 0:
                entry[0] = signed(data >> 16, 16)
                entry[1] = signed(data, 16)
            else:
                entry[2] = data & 0xFFFF
        elif kind == 'cor':
            unit.cor[index] = signed(data, 32)
        elif kind == 'actuator':
            if index == CFG:
                unit.nm1 = data & 0xF
            elif index == GAIN:
                unit.gain = data & 0xFFFF
            elif index == LIMIT:
                unit.limit = data & LIMIT_MASK
            elif index == Q256:
                unit.q256 = data & 0xFFFF
        elif index == CTRL:
            # Clearing EN abandons the window at once, so a disable and enable
            # between two PES starts a new window at the next PES.
            self.ctrl = data & 3
            for number, each in enumerate(self.actuators):
                if not (self.ctrl >> number) & 1:
                    each.abandon()
        elif index == IRQ_STATUS:
            self.irq_status &= ~data & 0x3F
        elif index == IRQ_ENABLE:
            self.irq_enable = data & 0x3F
        return 'OKAY'

    def reg_read(self, addr):
        """Word read. Returns ('OKAY', data32) or ('ERROR', 0)."""
        addr &= 0x3FFF
        if addr & 3:
            return ('ERROR', 0)
        kind, act, index, field = self.decode(addr)
        unit = self.actuators[act]

        data = 0
        if kind == 'inv':
            entry = unit.inv[index]
            if field == 0:
                data = ((entry[0] & 0xFFFF) << 16) | (entry[1] & 0xFFFF)
            else:
                data = entry[2]
        elif kind == 'cor':
            data = unit.cor[index] & MASK32
        elif kind == 'actuator':
            data = {CFG: unit.nm1, GAIN: unit.gain, LIMIT: unit.limit, Q256: unit.q256,
                    WINDOWS: unit.windows, MISSED: unit.missed}.get(index, 0)
        elif index == CTRL:
            data = self.ctrl
        elif index == IRQ_STATUS:
            data = self.irq_status
        elif index == IRQ_ENABLE:
            data = self.irq_enable
        return ('OKAY', data)
