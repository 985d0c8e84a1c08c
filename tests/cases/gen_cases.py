#!/usr/bin/env python3
import copy
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import zap_model as zm  # noqa: E402

MAGIC = 0x5A415001
HEADER_WORDS = 16
REAL_WEDGE = 1871

# COMMANDS
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_READ_EITHER = 0x03
OP_WAIT_MARK = 0x04
OP_SET_MARK = 0x05
OP_WAIT_CLK = 0x06
OP_POLL = 0x07
OP_WAIT_DONE = 0x08
OP_LOAD_INV = 0x09
OP_RESET = 0x0A
OP_RESET_XFER = 0x0B
OP_FMT_MODE = 0x0C
OP_FMT_STALL = 0x0D
OP_CHECK_IRQ = 0x0E
OP_WAIT_IRQ = 0x0F
OP_FIGURES = 0x10
OP_WAIT_FRAMES = 0x11
OP_CHECK_DROP = 0x12
OP_RSTN_AT_BEAT = 0x13
OP_LOOKUP_MODE = 0x14
OP_RSTN_SET = 0x15
OP_UPD_CYCLES = 0x16
OP_IDLE_XFER = 0x17
OP_TEST_MODE = 0x18
OP_PIPELINED = 0x19
OP_LANDING = 0x1A
OP_PRELOAD = 0x1B
OP_PES_REV = 0x21
OP_PES_ONE = 0x22

OKAY, ERROR, EITHER, RETRY = 0, 1, 2, 3
RSTN, HRESETN, BOTH = 1, 2, 3

# REGISTERS
CTRL = 0x000
STATUS = 0x004
IRQ_STATUS = 0x008
IRQ_ENABLE = 0x00C


def reg(act, offset):
    return 0x040 + 0x20 * act + offset


def cfg(act):
    return reg(act, 0x00)


def gain(act):
    return reg(act, 0x04)


def limit(act):
    return reg(act, 0x08)


def q256(act):
    return reg(act, 0x0C)


def windows(act):
    return reg(act, 0x10)


def missed(act):
    return reg(act, 0x14)


def cor(act, wedge):
    return 0x1000 + 0x800 * act + 4 * wedge


def inv_s(act, k):
    return 0x2000 + 0x800 * act + 8 * k


def inv_q(act, k):
    return 0x2004 + 0x800 * act + 8 * k


def u32(value):
    return value & 0xFFFFFFFF


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


class Case:
    """One run: PES programs, the AHB program and the tables they use, built
    step by step against the model so that every expectation is the model's."""

    def __init__(self, name, seed, lookup=1, fmt=0, ordered=0, limit_cycles=400000):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.model = zm.ZapModel()
        self.pes = [[], []]
        self.program = []
        self.profiles = []
        self.inv_tables = []
        self.incs = []
        self.frames = []
        self.frames_seen = 0
        self.epoch = 0
        self.next_mark = 1
        self.held = None
        self.lookup = lookup
        self.fmt = fmt
        self.ordered = ordered
        self.limit_cycles = limit_cycles
        self.frame_count = [0, 0]

    # TABLES
    def profile(self, values):
        assert len(values) == 512
        self.profiles.append([v & 0xFFFF for v in values])
        return len(self.profiles) - 1

    def inv_table(self, entries):
        assert len(entries) == 256
        self.inv_tables.append([tuple(e) for e in entries])
        return len(self.inv_tables) - 1

    # MODEL EVENTS
    def collect(self, act):
        """Record the increments and frames that the model produced."""
        unit = self.model.actuators[act]
        window = unit.windows
        self.incs.append((act, self.epoch, window, list(unit.last_increments)))
        while self.frames_seen < len(self.model.frames):
            frame_act, beats = self.model.frames[self.frames_seen]
            self.frames.append((frame_act, self.epoch, beats[0][0] & 0xFFFF, [b[0] for b in beats]))
            assert len(beats) == 129
            assert beats[0][1] == 1 and beats[128][2] == 1
            self.frame_count[frame_act] += 1
            self.frames_seen += 1

    def pes_one(self, act, wedge, data, gap=6, real=False):
        events = self.model.pes(act, wedge, data & 0xFFFF)
        ends = bool(events)
        if ends:
            self.collect(act)
        self.pes[act] += [(OP_PES_ONE << 24) | wedge | (ends << 9) | (real << 10),
                          ((gap & 0xFFFF) << 16) | (data & 0xFFFF)]
        return ends

    def rev(self, act, profile, offset=0, first=0, last=511, skip=(), gap=6, real_from=512):
        """One revolution of PES from the profile, wedges first to last."""
        wedges = [w for w in range(first, last + 1) if w not in skip]
        assert len(skip) <= 2
        end_first = end_last = False
        for index, w in enumerate(wedges):
            data = (self.profiles[profile][w] + offset) & 0xFFFF
            events = self.model.pes(act, w, data)
            if events:
                self.collect(act)
                if index == 0:
                    end_first = True
                elif index == len(wedges) - 1:
                    end_last = True
                else:
                    raise AssertionError("window end inside a revolution command")
        skips = list(skip) + [0x3FF] * (2 - len(skip))
        self.pes[act] += [
            (OP_PES_REV << 24) | first | (last << 9) | (end_first << 18) | (end_last << 19),
            (profile << 16) | (offset & 0xFFFF),
            skips[0] | (skips[1] << 16),
            (gap & 0xFFFF) | (real_from << 16),
        ]
        return end_first or end_last

    # SYNCHRONIZATION
    def mark(self):
        self.next_mark += 1
        assert self.next_mark < 256
        return self.next_mark

    def pes_reached(self):
        """The program waits here until both PES streams have sent everything so far."""
        marks = []
        for act in range(2):
            m = self.mark()
            self.pes[act].append((OP_SET_MARK << 24) | m)
            marks.append(m)
        for m in marks:
            self.program.append((OP_WAIT_MARK << 24) | m)

    def pes_hold(self):
        """Both PES streams stop here until the program calls release()."""
        m = self.mark()
        for act in range(2):
            self.pes[act].append((OP_WAIT_MARK << 24) | m)
        self.held = m

    def release(self):
        self.program.append((OP_SET_MARK << 24) | self.held)

    def barrier(self):
        self.pes_reached()
        self.pes_hold()

    # PROGRAM
    def write(self, addr, data, resp=OKAY, size=2, apply=True, sequential=False):
        self.program += [(OP_WRITE << 24) | size | (resp << 4) | (sequential << 6), addr, u32(data)]
        if apply and size == 2 and resp in (OKAY, RETRY):
            assert self.model.reg_write(addr, u32(data)) == 'OKAY'

    def read(self, addr, expected=None, mask=0xFFFFFFFF, resp=OKAY, size=2, sequential=False, held=0):
        if expected is None:
            status, expected = self.model.reg_read(addr)
            assert status == 'OKAY'
        assert 0 <= held < (1 << 16)
        self.program += [(OP_READ << 24) | size | (resp << 4) | (sequential << 6) | (held << 8), addr, u32(expected), mask]

    def read_cor(self, act, wedge):
        """COR read judged by the bench's own record of the corrections."""
        self.program += [(OP_READ << 24) | 2, cor(act, wedge), 0, 0]

    def read_either(self, addr, first, second):
        self.program += [(OP_READ_EITHER << 24), addr, u32(first), u32(second)]

    def wait_clk(self, cycles):
        self.program.append((OP_WAIT_CLK << 24) | cycles)

    def poll(self, addr, value, mask, tries=400):
        self.program += [(OP_POLL << 24) | tries, addr, value, mask]

    def wait_clear(self):
        self.poll(STATUS, 0, 1)

    def wait_idle(self):
        """Until every window so far has ended and no job is waiting or being learned."""
        for act in range(2):
            self.poll(windows(act), self.model.actuators[act].windows, 0xFFFF, tries=2000)
        self.poll(STATUS, 0, 0x6, tries=2000)

    def wait_done(self, act):
        self.program.append((OP_WAIT_DONE << 24) | act)
        self.model.reg_write(IRQ_STATUS, 1 << act)

    def load_inv(self, act, table, fields=3, skip_zero=True):
        self.program.append((OP_LOAD_INV << 24) | act | (fields << 1) | (skip_zero << 3) | (table << 8))
        for k, (s_re, s_im, q) in enumerate(self.inv_tables[table]):
            s_word = ((s_re & 0xFFFF) << 16) | (s_im & 0xFFFF)
            if fields & 1 and not (skip_zero and s_word == 0):
                self.model.reg_write(inv_s(act, k), s_word)
            if fields & 2 and not (skip_zero and q == 0):
                self.model.reg_write(inv_q(act, k), q)

    def reset(self, which, length_ns):
        self.program.append((OP_RESET << 24) | which | (length_ns << 8))
        if which & RSTN:
            self.clk_reset()

    def clk_reset(self):
        self.model.reset_clk()
        self.epoch += 1

    def reset_in_transfer(self, which, addr, after, length_ns, write=False, data=0, held=False):
        self.program += [(OP_RESET_XFER << 24) | which, addr, write << 31,
                         (after & 0xFF) | (length_ns << 8) | (held << 31), u32(data)]
        if which & RSTN:
            self.clk_reset()

    def rstn_set(self, value):
        self.program.append((OP_RSTN_SET << 24) | value)
        if not value:
            self.clk_reset()

    def fmt_mode(self, mode):
        self.program.append((OP_FMT_MODE << 24) | mode)

    def fmt_stall(self, after_beats, cycles):
        self.program += [(OP_FMT_STALL << 24), after_beats, cycles]

    def check_irq(self, value):
        self.program.append((OP_CHECK_IRQ << 24) | value)

    def wait_irq(self, timeout=4000):
        self.program.append((OP_WAIT_IRQ << 24) | timeout)

    def figures(self):
        self.program.append(OP_FIGURES << 24)

    def wait_frames(self, act, count=None):
        if count is None:
            count = self.frame_count[act]
        self.program.append((OP_WAIT_FRAMES << 24) | act | (count << 8))

    def check_dropped(self, act, expected):
        self.program += [(OP_CHECK_DROP << 24) | act, expected]

    def rstn_at_beat(self, beats, length_ns):
        self.program += [(OP_RSTN_AT_BEAT << 24) | beats, length_ns]
        self.clk_reset()

    def upd_cycles(self, act):
        self.program.append((OP_UPD_CYCLES << 24) | act)

    def landing(self, act):
        """The next frame of the actuator must follow the schedule's exact cycle count."""
        self.program.append((OP_LANDING << 24) | act)

    def preload(self, cycle, values):
        """WINDOWS of both actuators set at the falling clk edge after the given edge, by the preload top."""
        self.program += [(OP_PRELOAD << 24) | cycle, values[0], values[1]]
        for act in range(2):
            self.model.actuators[act].windows = values[act]

    def lookup_mode(self, mode):
        self.program.append((OP_LOOKUP_MODE << 24) | mode)

    def test_mode(self, value):
        self.program.append((OP_TEST_MODE << 24) | value)

    def pipelined(self, write_addr, data, read_addr, mask=0xFFFFFFFF):
        """A write and a read back to back, the read presented during the write's wait."""
        assert self.model.reg_write(write_addr, data) == 'OKAY'
        _, expected = self.model.reg_read(read_addr)
        if 0x1000 <= read_addr < 0x2000:
            expected, mask = 0, 0
        self.program += [OP_PIPELINED << 24, write_addr, u32(data), read_addr, u32(expected), mask]

    def idle_transfers(self, addr):
        self.program += [(OP_IDLE_XFER << 24), addr]

    # COMMON STEPS
    def settings(self, act, nm1, g, lim, q):
        self.write(cfg(act), nm1)
        self.write(gain(act), g)
        self.write(limit(act), lim)
        self.write(q256(act), q)

    def after_clk_reset(self):
        """First access after rst_n: retried until the bridge takes it, then the clear."""
        self.read(STATUS, 1, 1, resp=RETRY)
        self.wait_clear()
        self.write(IRQ_STATUS, 0x3F)

    # OUTPUT
    def words(self):
        pes0 = self.pes[0] + [OP_END << 24]
        pes1 = self.pes[1] + [OP_END << 24]
        program = self.program + [OP_END << 24]
        # two samples a word, even wedge in the low half
        profiles = [p[w] | (p[w + 1] << 16) for p in self.profiles for w in range(0, 512, 2)]
        # sparse tables: entry count, then (k, S word, Q word) for each nonzero entry
        inv = []
        for table in self.inv_tables:
            entries = [(k, ((s_re & 0xFFFF) << 16) | (s_im & 0xFFFF), q & 0xFFFF)
                       for k, (s_re, s_im, q) in enumerate(table) if (s_re, s_im, q) != (0, 0, 0)]
            inv.append(len(entries))
            for entry in entries:
                inv += list(entry)
        # a directory of entry offsets, then each entry; increments that fit
        # in 16 bits go two a word
        directory_size = len(self.incs)
        incs = []
        bodies = []
        for act, epoch, window, values in self.incs:
            packed = all(-32768 <= v <= 32767 for v in values)
            zero = not any(values)
            body = [act | (packed << 1) | (zero << 2) | (epoch << 8) | ((window & 0xFFFF) << 16)]
            if zero:
                pass
            elif packed:
                body += [(values[w] & 0xFFFF) | ((values[w + 1] & 0xFFFF) << 16) for w in range(0, 512, 2)]
            else:
                body += [u32(v) for v in values]
            bodies.append(body)
        frames = []
        for act, epoch, window, beats in self.frames:
            frames += [act | (epoch << 8) | ((window & 0xFFFF) << 16)] + beats

        sections = [pes0, pes1, program, profiles, inv, None, frames]
        offsets = []
        position = HEADER_WORDS
        for index, section in enumerate(sections):
            offsets.append(position)
            if section is None:
                entry_position = position + directory_size
                for body in bodies:
                    incs.append(entry_position)
                    entry_position += len(body)
                for body in bodies:
                    incs += body
                sections[index] = incs
                section = incs
            position += len(section)
        header = [MAGIC] + offsets + [len(self.incs), len(self.frames), self.lookup, self.fmt,
                                      self.seed, self.ordered, self.limit_cycles, position]
        assert len(header) == HEADER_WORDS
        assert position < (1 << 17)
        return header + [w for section in sections for w in section]

    def finish(self):
        """Every job landed and the sequencer and clear idle at the end."""
        self.poll(STATUS, 0, 0xF, tries=2000)

    def save(self):
        path = os.path.join(HERE, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// generated by tests/cases/gen_cases.py from model/zap_model.py\n")
            for w in self.words():
                out.write("%08x\n" % u32(w))
        return path


# STIMULUS SHAPES

def runout_profile(rng, amplitude, harmonics=6, noise=0):
    """Repeatable runout as a few harmonics of the revolution."""
    terms = [(rng.randint(1, 40), rng.uniform(0.2, 1.0), rng.uniform(0, 2 * math.pi)) for _ in range(harmonics)]
    values = []
    for w in range(512):
        v = sum(a * math.cos(2 * math.pi * h * w / 512 + p) for h, a, p in terms)
        v = v * amplitude / sum(a for _, a, _ in terms)
        v += rng.randint(-noise, noise) if noise else 0
        values.append(max(-32768, min(32767, int(round(v)))))
    return values


def sensitivity_table(rng, bins, magnitude=64, q_low=0xFFFF, q_taper=True, s0=None, s256=None, q0=None):
    """Inverse sensitivity and Q weight for the listed bins, zero elsewhere."""
    table = [(0, 0, 0)] * 256
    for k in bins:
        if k == 0:
            continue
        m = magnitude * rng.uniform(0.5, 1.5)
        phase = rng.uniform(-math.pi, math.pi)
        s_re = max(-32768, min(32767, int(round(m * math.cos(phase)))))
        s_im = max(-32768, min(32767, int(round(m * math.sin(phase)))))
        q = q_low if not q_taper else max(0x1000, q_low - 0x300 * k)
        table[k] = (s_re, s_im, min(q, 0xFFFF))
    if 0 in bins:
        table[0] = (magnitude if s0 is None else s0, -magnitude // 2 if s256 is None else s256,
                    q_low if q0 is None else q0)
    return table


def check_increment_nonzero(case, act, wedge=511):
    for inc_act, _, _, values in reversed(case.incs):
        if inc_act == act:
            return values[wedge] != 0
    return False


# RUNS

def workload():
    case = Case("workload", 11, lookup=2, fmt=1, ordered=1, limit_cycles=200000)
    rng = case.rng
    bins = list(range(0, 33)) + [57, 100, 255]
    tables = [case.inv_table(sensitivity_table(rng, bins, 64)), case.inv_table(sensitivity_table(rng, bins, 80))]
    profiles = [case.profile(runout_profile(rng, 900)), case.profile(runout_profile(rng, 700))]

    case.write(IRQ_ENABLE, 0x2)
    for act in range(2):
        case.settings(act, 1, 0x8000, (1 << 27) - 1, 0xA000)
        case.load_inv(act, tables[act])
    case.write(CTRL, 3)
    case.idle_transfers(CTRL)
    case.barrier()
    case.release()

    windows_total = 3
    for window in range(windows_total):
        for revolution in range(2):
            for act in range(2):
                offset = rng.randint(-40, 40)
                if revolution == 0 and window > 0:
                    # the first three wedges of a new window at the real rate
                    for wedge in range(3):
                        case.pes_one(act, wedge, case.profiles[profiles[act]][wedge] + offset, gap=REAL_WEDGE, real=True)
                    case.rev(act, profiles[act], offset, first=3, gap=6)
                else:
                    case.rev(act, profiles[act], offset, gap=6, real_from=509 if revolution == 1 else 512)
        for act in range(2):
            assert check_increment_nonzero(case, act), "wedge 511 must change to measure the landing"
        case.pes_reached()
        if window == 1:
            # both frames of this window wait for the formatter, then go in order
            case.fmt_mode(3)
        case.wait_done(0)
        case.wait_done(1)
        if window == 1:
            case.wait_clk(1500)
            case.fmt_mode(1)
        case.upd_cycles(0)
        case.upd_cycles(1)
        for act in range(2):
            case.read(windows(act))
            case.read(missed(act))
    # the first wedges of the next window at the real rate, so their wait is measured
    for act in range(2):
        for wedge in range(3):
            case.pes_one(act, wedge, case.profiles[profiles[act]][wedge], gap=REAL_WEDGE, real=True)
    case.pes_reached()
    for act in range(2):
        case.wait_frames(act)
        case.check_dropped(act, 0)
    case.figures()
    return case


def nyquist():
    """Bin 0 and bin 256 against separate Q and S (Design review, item 1)."""
    case = Case("nyquist", 21, lookup=1, fmt=0)
    rng = case.rng
    bins = list(range(0, 9))
    table0 = case.inv_table(sensitivity_table(rng, bins, 64, s0=90, s256=-150, q0=0xF000))
    table1 = case.inv_table(sensitivity_table(rng, bins, 64, s0=-70, s256=200, q0=0x3000))
    constant = case.profile([1500] * 512)
    alternating = case.profile([900 if w % 2 == 0 else -900 for w in range(512)])
    both = case.profile([1500 + (900 if w % 2 == 0 else -900) for w in range(512)])

    case.settings(0, 0, 0xC000, (1 << 27) - 1, 0x4000)
    case.settings(1, 0, 0x9000, (1 << 27) - 1, 0xFFFF)
    case.load_inv(0, table0)
    case.load_inv(1, table1)
    case.write(IRQ_ENABLE, 0x3)
    case.write(CTRL, 3)
    case.barrier()
    case.release()

    plan = [(constant, alternating), (constant, alternating), (both, both)]
    for index, (p0, p1) in enumerate(plan):
        case.rev(0, p0, 0, gap=4)
        case.rev(1, p1, 0, gap=4)
        case.barrier()
        # DONE raises irq; the normal end at wedge 511 must start the update
        # with no further PES
        case.wait_irq()
        case.poll(IRQ_STATUS, 0x3, 0x3, tries=2000)
        case.check_irq(1)
        case.write(IRQ_STATUS, 0x0)
        case.read(IRQ_STATUS, 0x3, 0x3)
        case.wait_done(0)
        case.wait_done(1)
        case.read_cor(0, 0)
        case.read_cor(0, 511)
        case.read_cor(1, 1)
        for act in range(2):
            case.read(windows(act))
            case.read(missed(act))
        case.release()
    case.read(IRQ_STATUS, mask=0x33)
    case.check_irq(0)
    for act in range(2):
        case.wait_frames(act)
    return case


def missing():
    """Wedge 77 and then wedge 511 never sent (Design review, item 8)."""
    case = Case("missing", 31, lookup=3, fmt=1)
    rng = case.rng
    bins = list(range(0, 17))
    tables = [case.inv_table(sensitivity_table(rng, bins, 64)), case.inv_table(sensitivity_table(rng, bins, 64))]
    profiles = [case.profile(runout_profile(rng, 1200)), case.profile(runout_profile(rng, 1000))]
    for act in range(2):
        case.settings(act, 1, 0x7000, (1 << 26), 0x8000)
        case.load_inv(act, tables[act])
    case.write(IRQ_ENABLE, 0x30)
    case.write(CTRL, 3)
    case.barrier()
    case.release()

    order = [(77, 511), (511, 77)]
    for phase in range(2):
        for window in range(2):
            for revolution in range(2):
                for act in range(2):
                    drop = order[act][phase]
                    case.rev(act, profiles[act], rng.randint(-30, 30), skip=(drop,), gap=5)
        case.barrier()
        case.wait_idle()
        for act in range(2):
            case.read(windows(act))
            case.read(missed(act))
        case.release()
    # a last revolution with every wedge so the fallback-ended windows close
    for act in range(2):
        case.rev(act, profiles[act], 0, gap=5)
        case.rev(act, profiles[act], 0, gap=5)
        case.pes_one(act, 0, 0, gap=5)
    case.pes_reached()
    case.wait_idle()
    for act in range(2):
        case.read(missed(act))
        case.read(windows(act))
        case.read_cor(act, 77)
        case.read_cor(act, 511)
        case.read_cor(act, 0)
    case.read(IRQ_STATUS, mask=0x30)
    for act in range(2):
        case.wait_frames(act)
    for values in (case.model.actuators[0].cor, case.model.actuators[1].cor):
        assert max(abs(v) for v in values) < (1 << 24), "corrections must stay bounded"
    return case


def windows_case():
    """Windows of 16 and 1 revolutions, one actuator, settings changed in and after a window, and
    the exact schedule of a window alone."""
    case = Case("windows", 41, lookup=3, fmt=0, limit_cycles=300000)
    rng = case.rng
    bins = list(range(0, 12))
    table1 = case.inv_table(sensitivity_table(rng, bins, 64))
    table0 = case.inv_table(sensitivity_table(rng, bins, 50))
    profile = case.profile(runout_profile(rng, 600))
    profile0 = case.profile(runout_profile(rng, 800))

    case.settings(1, 15, 0x0C00, (1 << 27) - 1, 0x8000)
    case.settings(0, 0, 0x6000, (1 << 27) - 1, 0x8000)
    case.load_inv(1, table1)
    case.load_inv(0, table0)
    case.write(CTRL, 2)
    case.barrier()
    case.release()

    # actuator 0 is disabled: its PES are taken and dropped
    case.rev(0, profile0, 0, gap=3)

    # window A, 16 revolutions; N and gain change in its eighth revolution
    for revolution in range(16):
        case.rev(1, profile, rng.randint(-100, 100), gap=1)
        if revolution == 7:
            case.barrier()
            case.write(cfg(1), 0)
            case.write(gain(1), 0xB000)
            case.release()
    # window B, one revolution with the new set
    case.rev(1, profile, 50, gap=2)
    # settings written after B's end: B's update and window C keep the old set
    case.barrier()
    case.poll(windows(1), case.model.actuators[1].windows, 0xFFFF, tries=2000)
    case.write(gain(1), 0x5000)
    case.write(cfg(1), 1)
    case.read(windows(1))
    case.release()
    case.rev(1, profile, -50, gap=2)
    # window D, two revolutions with the set written after B
    case.rev(1, profile, 10, gap=2)
    case.rev(1, profile, 20, gap=2)
    case.pes_reached()
    case.wait_idle()
    case.read(windows(1))
    case.read(windows(0), 0)
    case.read_cor(1, 100)
    case.read_cor(0, 100)

    # actuator 0 enabled: its first window starts at wedge 300
    case.barrier()
    case.write(CTRL, 3)
    case.release()
    case.rev(0, profile0, 0, first=300, gap=3)
    case.rev(0, profile0, 0, gap=3)
    case.pes_reached()
    case.wait_idle()
    case.read(missed(0))
    case.read(windows(0))

    # disabled in mid-window: the window is abandoned without an update
    case.barrier()
    case.release()
    case.rev(0, profile0, 5, first=0, last=255, gap=3)
    case.barrier()
    case.write(CTRL, 2)
    case.release()
    case.rev(0, profile0, 5, first=256, last=300, gap=3)
    case.barrier()
    case.write(CTRL, 3)
    case.release()
    case.rev(0, profile0, 7, first=301, last=511, gap=3)
    case.rev(0, profile0, 9, gap=3)
    case.pes_reached()
    case.wait_idle()
    case.read(windows(0))
    case.read(missed(0))

    # disabled just after a window end: the job already raised completes
    # with its own sums
    case.barrier()
    case.release()
    case.rev(0, profile0, 11, gap=3)
    case.barrier()
    case.write(CTRL, 2)
    case.wait_done(0)
    case.read(windows(0))
    case.read_cor(0, 200)
    case.write(CTRL, 3)
    case.release()
    for act in range(2):
        case.wait_frames(act)

    # Each actuator's window alone, ended by a PES at the real rate, with no
    # lookups and the formatter always ready: the frame header follows the
    # schedule to the cycle.
    case.barrier()
    case.lookup_mode(0)
    for act, source, revolutions in ((0, profile0, 1), (1, profile, 2)):
        case.landing(act)
        case.release()
        for revolution in range(revolutions):
            ends = case.rev(act, source, 30 * revolution, gap=2, real_from=511 if revolution == revolutions - 1 else 512)
        assert ends, "the window must end at the real-rate PES"
        case.barrier()
        case.wait_done(act)
        case.wait_frames(act)
        case.upd_cycles(act)
        case.read(windows(act))
    case.release()
    return case


def saturate():
    """Full-scale PES, clamp and saturation, shift 24."""
    case = Case("saturate", 51, lookup=1, fmt=1, limit_cycles=300000)
    rng = case.rng
    bins = list(range(0, 6)) + [255]
    big = case.inv_table(sensitivity_table(rng, bins, 8000, q_taper=False, s0=8000, s256=-8000, q0=0xFFFF))
    small = case.inv_table(sensitivity_table(rng, bins, 2000, q_taper=False, s0=-3000, s256=3000, q0=0xFFFF))
    square = case.profile([32767 if w < 256 else -32768 for w in range(512)])
    mixed = case.profile([(32767 if w % 2 == 0 else -32768) if w < 300 else 32767 for w in range(512)])

    case.settings(0, 15, 0xFFFF, (1 << 28) - 1, 0xFFFF)
    case.settings(1, 0, 0xFFFF, 5000, 0xFFFF)
    case.load_inv(0, big)
    case.load_inv(1, small)
    for w in range(0, 8):
        case.write(cor(0, w), 0x7FFF0000)
    for w in range(256, 264):
        case.write(cor(0, w), 0x80010000)
    case.write(CTRL, 3)
    case.barrier()
    case.release()

    for revolution in range(16):
        case.rev(0, square, 0, gap=1)
        if revolution % 4 == 0:
            case.rev(1, mixed, 0, gap=1)
    case.pes_reached()
    case.wait_done(0)
    case.read_cor(0, 0)
    case.read_cor(0, 300)
    case.read(windows(0))
    case.read(missed(0))
    case.wait_clk(8000)
    for act in range(2):
        case.wait_frames(act)

    values = case.model.actuators[0].cor
    assert any(v in (-(1 << 31), (1 << 31) - 1) for v in values), "no correction saturated"
    assert any(((f[3][0] >> 24) & 0x1F) == 24 for f in case.frames), "no frame at shift 24"
    # the clamp must act on actuator 1
    unit = case.model.actuators[1]
    assert max(abs(v) for v in unit.last_increments) > 0
    return case


def frames_case():
    """Frame drop under a long stall, unequal windows and rst_n mid-frame (Design review, item 2)."""
    case = Case("frames", 61, lookup=3, fmt=0, limit_cycles=300000)
    rng = case.rng
    bins = list(range(0, 10))
    tables = [case.inv_table(sensitivity_table(rng, bins, 64)), case.inv_table(sensitivity_table(rng, bins, 64))]
    profiles = [case.profile(runout_profile(rng, 3000)), case.profile(runout_profile(rng, 2000))]

    def setup():
        case.settings(0, 0, 0x9000, (1 << 27) - 1, 0x8000)
        case.settings(1, 1, 0x5000, (1 << 27) - 1, 0x8000)
        case.load_inv(0, tables[0])
        case.load_inv(1, tables[1])
        case.write(IRQ_ENABLE, 0xC)

    setup()
    case.write(CTRL, 1)
    case.barrier()
    # the formatter stalls for 1.5 revolutions after ten beats of the first frame
    case.fmt_stall(10, 9200)
    case.release()
    for window in range(3):
        case.rev(0, profiles[0], rng.randint(-20, 20), gap=12)
    case.pes_reached()
    case.wait_irq()
    case.read(IRQ_STATUS, 0x4, 0xC)
    case.write(IRQ_STATUS, 0xC)
    case.wait_frames(0)
    case.check_dropped(0, 1)
    case.check_irq(0)

    # both actuators, N0 = 1 and N1 = 2, frames in the order they complete
    case.barrier()
    case.write(CTRL, 3)
    case.fmt_mode(1)
    case.release()
    for revolution in range(4):
        case.rev(0, profiles[0], rng.randint(-20, 20), gap=6)
        case.rev(1, profiles[1], rng.randint(-20, 20), gap=6)
    case.pes_reached()
    case.wait_frames(0)
    case.wait_frames(1)

    # rst_n after 60 data beats of a frame
    case.fmt_mode(2)
    case.rev(0, profiles[0], 3, gap=6)
    case.rev(1, profiles[1], 3, gap=6)
    case.rev(1, profiles[1], 4, gap=6)
    case.pes_reached()
    case.pes_hold()
    case.rstn_at_beat(60, 60)
    case.after_clk_reset()
    setup()
    case.write(CTRL, 3)
    case.fmt_mode(1)
    case.release()
    for revolution in range(2):
        case.rev(0, profiles[0], rng.randint(-20, 20), gap=6)
        case.rev(1, profiles[1], rng.randint(-20, 20), gap=6)
    case.pes_reached()
    case.wait_frames(0)
    case.wait_frames(1)
    case.check_dropped(0, 0)
    case.check_dropped(1, 0)

    # Actuator 0's frame waits behind a stalled frame of actuator 1 while
    # actuator 1's next store runs, and its header keeps its own shift.
    case.barrier()
    case.write(IRQ_STATUS, 0x3F)
    case.fmt_mode(3)
    case.release()
    for revolution in range(2):
        case.rev(1, profiles[1], 40, gap=2)
    case.barrier()
    case.release()
    case.rev(0, profiles[0], -40, gap=2)
    for revolution in range(2):
        case.rev(1, profiles[1], 12000, gap=2)
    case.pes_reached()
    case.wait_done(1)
    case.wait_done(0)
    case.wait_done(1)
    case.fmt_mode(1)
    for revolution in range(2):
        case.rev(1, profiles[1], 0, gap=2)
    case.pes_reached()
    case.wait_frames(0)
    case.wait_frames(1)
    case.check_dropped(0, 0)
    case.check_dropped(1, 1)
    queued, dropped = case.frames[-3], case.frames[-2]
    assert queued[0] == 0 and dropped[0] == 1
    assert (queued[3][0] >> 24) & 0x1F != (dropped[3][0] >> 24) & 0x1F, "the shifts must differ"
    return case


def tables_case():
    """Register map, narrow and misaligned accesses, partial INV writes (Design review, item 4)."""
    case = Case("tables", 71, lookup=1, fmt=0)
    rng = case.rng

    # COR writes in the first cycle after rst_n wait for the clear and are
    # kept (Design review, item 5)
    case.reset(RSTN, 60)
    case.write(cor(0, 511), 0x5A5A1234, resp=RETRY)
    case.write(cor(1, 0), -424242, resp=RETRY)
    case.read(STATUS, 0, 1)
    case.read_cor(0, 511)
    case.read_cor(1, 0)
    case.lookup_mode(5)
    case.wait_clk(200)
    case.lookup_mode(1)
    case.write(cor(0, 511), 0)
    case.write(cor(1, 0), 0)

    # reset values
    for addr in (CTRL, IRQ_STATUS, IRQ_ENABLE):
        case.read(addr)
    case.read(STATUS, 0, 0xF)
    for act in range(2):
        for offset in range(0, 0x20, 4):
            case.read(reg(act, offset))
    case.read_cor(0, 3)
    case.read(inv_s(1, 9))
    case.read(inv_q(0, 255))

    # field widths and read-only registers
    case.write(cfg(0), 0xFFFFFFFF)
    case.write(gain(0), 0xFFFFFFFF)
    case.write(limit(0), 0xFFFFFFFF)
    case.write(q256(0), 0xFFFFFFFF)
    case.write(CTRL, 0xFFFFFFFC)
    case.write(IRQ_ENABLE, 0xFFFFFFC0)
    for addr in (cfg(0), gain(0), limit(0), q256(0), CTRL, IRQ_ENABLE):
        case.read(addr)
    for offset in (0x10, 0x14, 0x18, 0x1C):
        case.write(reg(1, offset), 0xFFFFFFFF)
        case.read(reg(1, offset))
    case.write(STATUS, 0xFFFFFFFF)
    case.read(STATUS, 0, 0xF)

    # reserved addresses read as zero and ignore writes
    for addr in (0x010, 0x03C, 0x080, 0x0FC, 0x800, 0xFFC, 0x3000, 0x3FFC):
        case.write(addr, 0xA5A5A5A5)
        case.read(addr, 0)

    # narrow and misaligned accesses end with ERROR and change nothing
    case.write(cor(0, 10), 0x11223344)
    case.write(cfg(1), 0x5)
    for size, offset in ((0, 0), (0, 1), (0, 3), (1, 0), (1, 2), (3, 0), (2, 2), (2, 1)):
        case.write(cor(0, 10) + offset, 0xFFFFFFFF, resp=ERROR, size=size, apply=False)
        case.write(cfg(1) + offset, 0xFFFFFFFF, resp=ERROR, size=size, apply=False)
        case.read(cor(0, 10) + offset, 0, 0, resp=ERROR, size=size)
    case.read_cor(0, 10)
    case.read(cfg(1))

    # S table, then Q table alone, then S again for a few bins
    bins = list(range(0, 256, 3)) + [1, 2, 4, 5]
    full = sensitivity_table(rng, sorted(set(bins)), 64)
    s_only = case.inv_table([(s_re, s_im, 0) for s_re, s_im, _ in full])
    q_only = case.inv_table([(0, 0, q) for _, _, q in full])
    retune = case.inv_table([(s_re // 2, -s_im, 0) if k % 7 == 1 else (0, 0, 0)
                             for k, (s_re, s_im, _) in enumerate(full)])
    case.load_inv(0, s_only, fields=1)
    case.load_inv(0, q_only, fields=2)
    case.load_inv(0, retune, fields=1)
    for k in range(0, 256, 1):
        case.read(inv_s(0, k))
        case.read(inv_q(0, k))
    case.load_inv(1, s_only, fields=3, skip_zero=False)
    case.load_inv(1, q_only, fields=2)
    for k in range(0, 256, 5):
        case.read(inv_s(1, k))
        case.read(inv_q(1, k))

    # SEQ transfers are selected like NONSEQ ones
    case.write(q256(1), 0x2468, sequential=True)
    case.read(q256(1), sequential=True)

    # back-to-back transfers
    case.pipelined(gain(1), 0x1234, gain(1))
    case.pipelined(cor(1, 7), 0x7777, cor(1, 7))
    case.pipelined(inv_q(1, 3), 0x4321, inv_s(1, 3))
    case.pipelined(limit(0), 0x0ABCDEF, cfg(1))

    # COR tables written and read back
    for w in (0, 1, 255, 256, 510, 511):
        case.write(cor(0, w), rng.randint(-50000, 50000))
        case.write(cor(1, w), rng.randint(-50000, 50000))
        case.read_cor(0, w)
        case.read_cor(1, w)

    # an update with these tables
    profile = case.profile(runout_profile(rng, 1000))
    case.settings(0, 0, 0x8000, (1 << 27) - 1, 0x8000)
    case.settings(1, 0, 0x8000, (1 << 27) - 1, 0x8000)
    case.write(CTRL, 3)
    case.barrier()
    case.release()
    case.rev(0, profile, 0, gap=4)
    case.rev(1, profile, 0, gap=4)
    case.pes_reached()
    # an INV read during the learning update waits and returns the table
    case.wait_clk(1800)
    case.read(inv_s(0, 4), held=40)
    case.read(inv_q(1, 10))
    case.wait_done(0)
    case.wait_done(1)
    for w in (0, 255, 511):
        case.read_cor(0, w)
        case.read_cor(1, w)
    for act in range(2):
        case.wait_frames(act)

    # With no gain the increments are zero and each frame packs the
    # corrections written here, at the edges of the shift selection.
    case.barrier()
    case.write(CTRL, 0)
    case.write(gain(1), 0)
    case.write(CTRL, 2)
    for w in range(512):
        if case.model.actuators[1].cor[w] != 0:
            case.write(cor(1, w), 0)
    patterns = [
        {5: 127, 6: -128},
        {7: 128},
        {7: 0, 300: -129},
        {9: (1 << 31) - 1, 10: -(1 << 31)},
        {9: 0, 10: 0, 11: 1 << 23, 12: -(1 << 22), 13: 77777, 14: -5},
    ]
    for pattern in patterns:
        for w, value in pattern.items():
            case.write(cor(1, w), value)
        case.release()
        case.rev(1, profile, 0, gap=2)
        case.barrier()
        case.wait_done(1)
        case.wait_frames(1)
    shifts = [(f[3][0] >> 24) & 0x1F for f in case.frames[-len(patterns):]]
    assert shifts == [0, 1, 1, 24, 17], shifts
    case.release()
    return case


def collide():
    """Register access and lookups against the store on the same wedges."""
    case = Case("collide", 81, lookup=4, fmt=0)
    rng = case.rng
    bins = list(range(0, 6))
    table = case.inv_table(sensitivity_table(rng, bins, 32))
    profile = case.profile(runout_profile(rng, 300))
    case.settings(0, 0, 0x2000, 1 << 20, 0x4000)
    case.settings(1, 0, 0x2000, 1 << 20, 0x4000)
    case.load_inv(0, table)
    case.load_inv(1, table)
    # a large correction fixes the frame's shift, so that both orders of the
    # colliding writes pack to the same bytes
    case.write(cor(0, 0), 100000)
    case.write(CTRL, 3)
    case.barrier()
    case.release()

    # find the increments first on a copy of the model
    trial = copy.deepcopy(case.model)
    for w in range(512):
        trial.pes(0, w, (case.profiles[profile][w]) & 0xFFFF)
    inc = trial.actuators[0].last_increments
    old = case.model.actuators[0].cor
    # Each written value packs to the byte of the stored value with or
    # without the increment, so the frame is the same in every order.
    shift = 10
    targets = list(range(40, 512, 36))
    values = {}
    for w in targets:
        bucket = inc[w] >> shift
        low = bucket << shift
        high = low + (1 << shift) - 1
        choices = [v for v in range(low, high + 1, 7)
                   if v != inc[w] and low <= v + inc[w] <= high and v + inc[w] != inc[w]]
        assert choices, "increment too large for the chosen shift"
        values[w] = rng.choice(choices)

    case.rev(0, profile, 0, gap=4)
    case.rev(1, profile, 0, gap=4)
    case.pes_reached()
    case.read(STATUS, 0x6, 0x6)
    case.wait_clk(1200)
    case.read(STATUS, 0xE, 0xF)
    # the writes start as actuator 0's store begins and run past its end
    case.wait_clk(1300)
    for w in targets:
        case.write(cor(0, w), values[w], apply=False)
        case.read_cor(0, (w + 200) % 512)
    case.wait_done(0)
    # the model stored first and took the writes after
    for w in targets:
        case.model.reg_write(cor(0, w), values[w])
    for w in targets:
        case.read_either(cor(0, w), values[w], sat32(values[w] + inc[w]))
    case.wait_done(1)
    case.wait_frames(0)
    case.wait_frames(1)
    case.read(STATUS, 0, 0xF)

    # the frame must not depend on the order
    expected = zm.compress(trial.actuators[0].cor)
    for order in range(2):
        other = copy.deepcopy(trial)
        for w in targets:
            other.actuators[0].cor[w] = sat32(values[w] + order * inc[w])
        assert zm.compress(other.actuators[0].cor) == expected
    return case


def windows_wrap():
    """WINDOWS through the 16-bit wrap (actuator 0) and the bit 11 carry (actuator 1), from a preload."""
    case = Case("windows_wrap", 121, lookup=1, fmt=0, limit_cycles=60000)
    rng = case.rng
    table = case.inv_table(sensitivity_table(rng, list(range(0, 6)), 64))
    profiles = [case.profile(runout_profile(rng, 500)), case.profile(runout_profile(rng, 400))]

    # after the ACC clear, before the first PES
    case.preload(700, (0xFFFE, 0x07FE))
    for act in range(2):
        case.read(windows(act))
        case.settings(act, 0, 0x8000, (1 << 27) - 1, 0x8000)
        case.load_inv(act, table)
    case.write(CTRL, 3)
    case.barrier()

    for window in range(3):
        case.release()
        for act in range(2):
            case.rev(act, profiles[act], rng.randint(-20, 20), gap=2)
        case.barrier()
        for act in range(2):
            case.wait_done(act)
            case.read(windows(act))
    case.release()
    for act in range(2):
        case.wait_frames(act)
    assert [case.model.actuators[act].windows for act in range(2)] == [0x0001, 0x0801]
    return case


def reset_case(name, seed):
    """A case for the reset tests, with its INV table and runout profile."""
    case = Case(name, seed, lookup=1, fmt=1)
    table = case.inv_table(sensitivity_table(case.rng, list(range(0, 8)), 64))
    profile = case.profile(runout_profile(case.rng, 1000))
    return case, table, profile


def reset_settings(case, table):
    for act in range(2):
        case.settings(act, 0, 0x8000, (1 << 27) - 1, 0x8000)
        case.load_inv(act, table)


def reset_clk():
    """rst_n alone during an update, a store, a frame and AHB transfers."""
    case, table, profile = reset_case("reset_clk", 91)
    rng = case.rng

    def setup():
        reset_settings(case, table)
        case.write(CTRL, 3)

    def window():
        case.release()
        case.rev(0, profile, rng.randint(-9, 9), gap=2)
        case.rev(1, profile, rng.randint(-9, 9), gap=2)
        case.pes_reached()
        case.pes_hold()

    setup()
    case.pes_hold()
    # during an update, then during a store
    for delay in (1500, 3100):
        window()
        case.wait_clk(delay)
        case.reset(RSTN, 60)
        # first access after the reset: COR writes wait for the clear
        case.write(cor(0, 511), 0x12345678, resp=RETRY)
        case.write(cor(1, 0), -77777, resp=RETRY)
        case.read(STATUS, 0, 1)
        case.read_cor(0, 511)
        case.read_cor(1, 0)
        case.read(CTRL)
        case.read(windows(0))
        case.read(inv_s(0, 1))
        setup()

    # during a frame, with a PES of each actuator waiting through the reset
    # so that it is taken in the first cycle its port is ready
    window()
    case.rstn_at_beat(40, 60)
    case.release()
    for act in range(2):
        case.pes_one(act, 5, 100, gap=1)
    case.after_clk_reset()
    case.pes_reached()
    case.pes_hold()
    setup()

    # a transfer that starts while rst_n is low ends with ERROR
    case.rstn_set(0)
    case.wait_clk(30)
    case.write(CTRL, 3, resp=ERROR, apply=False)
    case.read(CTRL, 0, 0, resp=ERROR)
    case.rstn_set(1)
    case.after_clk_reset()

    # rst_n at its minimum in each cycle of a bridge transfer, from three
    # cycles before its address phase
    for after in range(-3, 16):
        write = after % 2 == 1
        case.reset_in_transfer(RSTN, CTRL if write else cor(0, 5), after, 60, write=write, data=3)
        case.read(CTRL, 0, resp=RETRY)
        case.wait_clear()
        case.write(cor(0, 5), 1000 + after)

    # traffic after the last reset
    setup()
    window()
    case.wait_done(0)
    case.wait_done(1)
    for act in range(2):
        case.wait_frames(act)
    case.release()
    return case


def reset_hclk():
    """hresetn alone in each phase of the bridge handshake (Design review, item 6)."""
    case, table, profile = reset_case("reset_hclk", 101)
    reset_settings(case, table)
    case.write(cor(0, 5), 0x05050505)
    case.write(cor(0, 6), 0x06060606)
    case.pes_hold()

    # a pending COR read, hresetn in each cycle of it, then a CTRL write in
    # the first cycle after release and a read back
    for after in range(0, 16):
        case.reset_in_transfer(HRESETN, cor(0, 5), after, 40)
        value = after % 4
        case.write(CTRL, value)
        case.read(CTRL)
        case.read_cor(0, 6)
    # writes cut by hresetn may or may not be done
    for after in range(0, 16):
        case.reset_in_transfer(HRESETN, gain(0), after, 40, write=True, data=0x1000 + after)
        case.write(q256(1), 0x8000)
        case.read(q256(1))
        case.read_either(gain(0), 0x8000 if after == 0 else 0x1000 + after - 1, 0x1000 + after)
        case.write(gain(0), 0x8000 if after == 15 else 0x1000 + after, apply=False)
    case.model.reg_write(gain(0), 0x8000)
    case.write(CTRL, 3)

    # hresetn during traffic: the clk domain carries on
    case.release()
    case.rev(0, profile, 0, gap=2)
    case.rev(1, profile, 0, gap=2)
    case.pes_reached()
    # an INV read held by actuator 0's learning update and cut by hresetn
    # completes without effect, although the next transfer is a write
    case.wait_clk(1760)
    case.reset_in_transfer(HRESETN, inv_q(0, 4), 30, 40, held=True)
    case.write(q256(1), 0x8000)
    case.read(inv_q(0, 4))
    case.read(inv_s(0, 4))
    for after in range(0, 24, 3):
        case.reset_in_transfer(HRESETN, gain(1), after, 40)
        case.write(CTRL, 3)
        case.read(gain(1))
    case.wait_done(0)
    case.wait_done(1)
    for act in range(2):
        case.wait_frames(act)
    case.read_cor(0, 5)

    # a COR read held by the clear after rst_n, cut by hresetn mid-wait
    case.pes_hold()
    case.reset(RSTN, 60)
    case.wait_clk(40)
    case.reset_in_transfer(HRESETN, cor(1, 9), 60, 40)
    case.write(CTRL, 1, resp=RETRY)
    case.read(CTRL)
    case.wait_clear()
    case.read_cor(1, 9)
    case.release()
    return case


def reset_both():
    """Both resets together at their minimum lengths."""
    case, table, profile = reset_case("reset_both", 111)

    def setup():
        reset_settings(case, table)
        case.write(CTRL, 3)

    setup()
    case.pes_hold()
    for after in range(0, 16):
        write = after % 3 == 0
        case.reset_in_transfer(BOTH, gain(1) if write else cor(1, 8), after, 60, write=write, data=0x4444)
        case.write(CTRL, 2, resp=RETRY)
        case.read(CTRL)
        case.read(gain(1), 0)
        case.wait_clear()

    # together in mid-traffic, with hresetn at its own minimum
    setup()
    case.release()
    case.rev(0, profile, 0, gap=2)
    case.rev(1, profile, 0, gap=2)
    case.pes_reached()
    case.pes_hold()
    case.wait_clk(2000)
    case.reset(BOTH, 60)
    case.write(CTRL, 0, resp=RETRY)
    case.wait_clear()
    case.reset(HRESETN, 40)
    case.read(CTRL)
    setup()
    case.release()
    case.rev(0, profile, 0, gap=2)
    case.rev(1, profile, 0, gap=2)
    case.pes_reached()
    case.wait_done(0)
    case.wait_done(1)
    for act in range(2):
        case.wait_frames(act)

    # test_mode bypasses both synchronizers
    case.pes_hold()
    case.test_mode(1)
    case.reset(RSTN, 60)
    case.after_clk_reset()
    case.reset(HRESETN, 40)
    case.write(CTRL, 1)
    case.read(CTRL)
    case.test_mode(0)
    case.release()
    return case


def main():
    builders = [workload, reset_clk, reset_hclk, reset_both, windows_case, saturate, frames_case,
                tables_case, nyquist, missing, collide, windows_wrap]
    total = 0
    for build in builders:
        case = build()
        case.finish()
        path = case.save()
        size = os.path.getsize(path)
        total += size
        print("%-12s %6d bytes, %2d windows, %2d frames" % (case.name, size, len(case.incs), len(case.frames)))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
