#!/usr/bin/env python3
"""Bit-exact reference model of the Ripple-FPE engine."""

import math
import sys
from fractions import Fraction

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK64 = (1 << 64) - 1
INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1

SIGN_BIT = 1 << 31
F32_LARGEST = 0x7FFFFFFF
F32_ONE_HALF = 0x3FC00000

SLOTS = 16
J_RECORDS = 256
J_SETS = 2
I_SETS = 4
J_RECORD_BEATS = 4
I_RECORD_BEATS = 2
LIST_ENTRIES = 128
HITS_LIMIT = (1 << 20) - 1
SWEEP_FILL_BUDGET = 104
SWEEP_CYCLES_LIMIT = 4200

KIND_SUM = 1
KIND_LIST = 2

TARGET_J = {0: 0, 1: 1}
TARGET_I = {8: 0, 9: 1, 10: 2, 11: 3}

# count word fields
COUNT_HITS = 0
COUNT_LIST_OVERFLOW = 24
COUNT_SAT = (29, 34, 39, 44)
COUNT_ACC_OVERFLOW = 49
COUNT_HEADROOM = 54


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


# float words

def _decode(word):
    exponent = (word >> 23) & 0xFF
    if exponent == 0:
        return None
    return (word >> 31) & 1, (1 << 23) | (word & 0x7FFFFF), exponent - 150


def _encode(sign, mantissa, exp2):
    if mantissa == 0:
        return 0

    # round once to 24 bits, ties to even
    length = mantissa.bit_length()
    if length > 24:
        shift = length - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        halfway = 1 << (shift - 1)
        if rest > halfway or (rest == halfway and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
        exp2 += shift
    else:
        kept = mantissa << (24 - length)
        exp2 -= 24 - length

    # limit
    biased = exp2 + 150
    if biased < 1:
        return 0
    if biased > 255:
        return (sign << 31) | F32_LARGEST
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fmul(a, b):
    da = _decode(a)
    db = _decode(b)
    if da is None or db is None:
        return 0
    return _encode(da[0] ^ db[0], da[1] * db[1], da[2] + db[2])


def fadd(a, b):
    da = _decode(a)
    db = _decode(b)
    if da is None and db is None:
        return 0
    if db is None:
        return _encode(*da)
    if da is None:
        return _encode(*db)
    if da[2] < db[2]:
        da, db = db, da
    high = da[1] << (da[2] - db[2])
    low = db[1]
    total = (-high if da[0] else high) + (-low if db[0] else low)
    if total < 0:
        return _encode(1, -total, db[2])
    return _encode(0, total, db[2])


def fsub(a, b):
    if (b >> 23) & 0xFF:
        b ^= SIGN_BIT
    return fadd(a, b)


def neg(a):
    if (a >> 23) & 0xFF == 0:
        return 0
    return a ^ SIGN_BIT


def half(a):
    da = _decode(a)
    if da is None:
        return 0
    return _encode(da[0], da[1], da[2] - 1)


def itof(n, k):
    if n < 0:
        return _encode(1, -n, -k)
    return _encode(0, n, -k)


def ftoi(a, k):
    da = _decode(a)
    if da is None:
        return 0, False
    sign, mantissa, exp2 = da
    shift = exp2 + k
    if shift >= 0:
        value = mantissa << shift
    else:
        shift = -shift
        value = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        halfway = 1 << (shift - 1)
        if rest > halfway or (rest == halfway and value & 1):
            value += 1
    if sign:
        value = -value
    if value > INT64_MAX:
        return INT64_MAX, True
    if value < INT64_MIN:
        return INT64_MIN, True
    return value, False


def f24_to_f32(word):
    return (word & MASK24) << 8


def to_float_value(word):
    """Exact value of an f32 word as a Python float (every f32 value fits a double)."""
    da = _decode(word)
    if da is None:
        return 0.0
    value = math.ldexp(da[1], da[2])
    return -value if da[0] else value


def from_real(x):
    """Nearest f32 word to x (int, float or Fraction), rounded and limited like an operation."""
    value = Fraction(x)
    numerator, denominator = abs(value.numerator), value.denominator
    if numerator == 0:
        return 0
    sign = 1 if value < 0 else 0

    # at least 26 quotient bits, then a sticky bit for the remainder
    scale = 27 + denominator.bit_length() - numerator.bit_length()
    if scale >= 0:
        quotient, remainder = divmod(numerator << scale, denominator)
    else:
        quotient, remainder = divmod(numerator, denominator << -scale)
    return _encode(sign, (quotient << 1) | (1 if remainder else 0), -scale - 1)


# seed table

def seed_entry(p, t):
    m = (1.0 + (t + 0.5) / 256.0) * (2.0 ** p)
    x = 4096.0 * (2.0 / math.sqrt(m) - 1.0)
    u = math.floor(abs(x))
    if abs(x) - u >= 0.5:
        u += 1
    if x < 0:
        u = -u
    return min(max(u, 0), 4095)


SEED_TABLE = tuple(seed_entry(index >> 8, index & 0xFF) for index in range(512))


def seed(r2):
    exponent = (r2 >> 23) & 0xFF
    unbiased = exponent - 127
    q = unbiased // 2
    p = unbiased - 2 * q
    u = SEED_TABLE[(p << 8) | ((r2 >> 15) & 0xFF)]
    return ((126 - q) << 23) | (u << 11)


# records

J_FIELDS = (
    ("x", 0, 64, True),
    ("y", 64, 64, True),
    ("z", 128, 64, True),
    ("vx", 192, 32, False),
    ("vy", 224, 32, False),
    ("vz", 256, 32, False),
    ("ax2", 288, 32, False),
    ("ay2", 320, 32, False),
    ("az2", 352, 32, False),
    ("jx6", 384, 24, False),
    ("jy6", 408, 24, False),
    ("jz6", 432, 24, False),
    ("mass", 456, 32, False),
    ("tj", 488, 24, False),
)

I_FIELDS = (
    ("x", 0, 64, True),
    ("y", 64, 64, True),
    ("z", 128, 64, True),
    ("h2", 192, 32, False),
    ("self_index", 224, 16, False),
    ("self_valid", 240, 1, False),
)


def _pack(fields, values):
    record = 0
    for name, lsb, width, _ in fields:
        record |= (values[name] & ((1 << width) - 1)) << lsb
    return record


def _unpack(fields, record):
    values = {}
    for name, lsb, width, is_signed in fields:
        value = (record >> lsb) & ((1 << width) - 1)
        if is_signed and value >> (width - 1):
            value -= 1 << width
        values[name] = value
    return values


def pack_jrecord(x, y, z, vx, vy, vz, ax2, ay2, az2, jx6, jy6, jz6, mass, tj):
    return _pack(J_FIELDS, locals())


def unpack_jrecord(record):
    return _unpack(J_FIELDS, record)


def pack_irecord(x, y, z, h2, self_index=0, self_valid=0):
    return _pack(I_FIELDS, locals())


def unpack_irecord(record):
    return _unpack(I_FIELDS, record)


# predictor

def predict(jrec, tblk, trace=False):
    sdt = (tblk - jrec["tj"]) & MASK24
    if sdt >> 23:
        sdt -= 1 << 24
    dt = itof(sdt, 20)
    result = {"mass": jrec["mass"], "sat": 0}
    steps = {"dt": dt}

    for axis in "xyz":
        j6 = f24_to_f32(jrec["j" + axis + "6"])
        p1 = fmul(dt, j6)
        p2 = fadd(jrec["a" + axis + "2"], p1)
        p3 = fmul(dt, p2)
        p4 = fadd(jrec["v" + axis], p3)
        p5 = fmul(dt, p4)
        displacement, saturated = ftoi(p5, 32)
        result[axis] = signed64(jrec[axis] + displacement)
        result["sat"] += saturated
        if trace:
            steps[axis] = {"p1": p1, "p2": p2, "p3": p3, "p4": p4, "p5": p5,
                           "d": displacement, "sat": saturated}

    if trace:
        result["trace"] = steps
    return result


# force pipeline

def pair(irec, jpred, eps2, jindex, trace=False):
    eps2 &= F32_LARGEST
    jindex &= MASK16
    dx = jpred["x"] - irec["x"]
    dy = jpred["y"] - irec["y"]
    dz = jpred["z"] - irec["z"]

    self_pair = irec["self_valid"] and irec["self_index"] == jindex
    coincident = dx == 0 and dy == 0 and dz == 0 and (eps2 >> 23) == 0
    if self_pair or coincident:
        return {"skipped": True, "fx": 0, "fy": 0, "fz": 0, "pot": 0,
                "sat": (False, False, False, False), "hit": False}

    fdx = itof(dx, 32)
    fdy = itof(dy, 32)
    fdz = itof(dz, 32)
    s2 = fadd(fadd(fmul(fdx, fdx), fmul(fdy, fdy)), fmul(fdz, fdz))
    r2 = fadd(s2, eps2)

    # inverse square root, one Newton step
    y0 = seed(r2)
    y1 = fmul(y0, fsub(F32_ONE_HALF, half(fmul(r2, fmul(y0, y0)))))
    y3 = fmul(fmul(y1, y1), y1)
    mr3 = fmul(jpred["mass"], y3)
    mr1 = fmul(jpred["mass"], y1)

    fx, sat_fx = ftoi(fmul(mr3, fdx), 32)
    fy, sat_fy = ftoi(fmul(mr3, fdy), 32)
    fz, sat_fz = ftoi(fmul(mr3, fdz), 32)
    pot, sat_pot = ftoi(neg(mr1), 32)

    # neighbor test on the unsoftened s2, both as values
    radius = to_float_value(irec["h2"] & F32_LARGEST)
    hit = to_float_value(s2) < radius

    result = {"skipped": False, "fx": fx, "fy": fy, "fz": fz, "pot": pot,
              "sat": (sat_fx, sat_fy, sat_fz, sat_pot), "hit": hit}
    if trace:
        result["trace"] = {"dx": dx, "dy": dy, "dz": dz, "fdx": fdx, "fdy": fdy,
                           "fdz": fdz, "s2": s2, "r2": r2, "y0": y0, "y1": y1,
                           "y3": y3, "mr3": mr3, "mr1": mr1}
    return result


# load port bursts

def load_beats(target, first, records, record_beats=None):
    if record_beats is None:
        record_beats = I_RECORD_BEATS if target in TARGET_I else J_RECORD_BEATS
    beats = [((target & 0xF) | ((first & 0xFF) << 8), not records)]
    for record in records:
        for beat in range(record_beats):
            beats.append(((record >> (128 * beat)) & ((1 << 128) - 1), False))
    if records:
        beats[-1] = (beats[-1][0], True)
    return beats


# count words

def count_hits(word):
    return word & MASK24


def count_stored(word):
    return min(count_hits(word), LIST_ENTRIES)


def _flag(word, lsb):
    return (word >> lsb) & 1


class Engine:
    """Untimed state of one engine: memories, lists, burst counts and event counters."""

    def __init__(self, pipes=2):
        if pipes not in (1, 2):
            raise ValueError("PIPES must be 1 or 2")
        self.pipes = pipes
        self.particles = SLOTS * pipes
        self.jmem = [[[0] * J_RECORD_BEATS for _ in range(J_RECORDS)] for _ in range(J_SETS)]
        self.imem = [[[0] * I_RECORD_BEATS for _ in range(self.particles)] for _ in range(I_SETS)]
        self.acc = [[[0, 0, 0, 0] for _ in range(self.particles)] for _ in range(I_SETS)]
        self.count = [[0] * self.particles for _ in range(I_SETS)]
        self.lists = [[] for _ in range(self.particles)]
        self.core_reset()

    # reset

    def core_reset(self):
        self.lists_iset = None
        self.jbursts = [0] * J_SETS
        self.ibursts = [0] * I_SETS
        self.burst = None
        self.counters = {"sweeps": 0, "readbacks": 0, "predict_sat": 0, "list_iset": 0,
                         "load_target": 0, "load_overrun": 0}

    # registers seen over APB

    def registers(self):
        return {
            "JBURSTS": self.jbursts[0] | (self.jbursts[1] << 8),
            "IBURSTS": sum(count << (8 * index) for index, count in enumerate(self.ibursts)),
            "SWEEPS": self.counters["sweeps"] & MASK16,
            "CAPS": self.pipes | (self.particles << 8),
        }

    def open_sets(self):
        if self.burst is None:
            return set()
        return {self.burst["name"]} if self.burst["name"] else set()

    # load port

    def load(self, beats):
        events = {"load_target": 0, "load_overrun": 0, "closed": 0}
        for data, last in beats:
            if self.burst is None:
                self._open(data, events)
            else:
                self._write(data, events)
            if last:
                self._close(events)
        return events

    def _open(self, header, events):
        target = header & 0xF
        first = (header >> 8) & 0xFF
        burst = {"target": target, "first": first, "beat": 0, "overrun": False}
        if target in TARGET_J:
            burst.update(kind="j", set=TARGET_J[target], name="j%d" % TARGET_J[target])
        elif target in TARGET_I:
            burst.update(kind="i", set=TARGET_I[target], name="i%d" % TARGET_I[target])
        else:
            burst.update(kind=None, set=None, name=None)
            events["load_target"] += 1
            self.counters["load_target"] += 1
        self.burst = burst

    def _write(self, data, events):
        burst = self.burst
        beat = burst["beat"]
        burst["beat"] += 1
        if burst["kind"] is None:
            return
        if burst["kind"] == "j":
            record_beats, memory, size = J_RECORD_BEATS, self.jmem, J_RECORDS
        else:
            record_beats, memory, size = I_RECORD_BEATS, self.imem, self.particles
        record = burst["first"] + beat // record_beats
        if record >= size:
            if not burst["overrun"]:
                burst["overrun"] = True
                events["load_overrun"] += 1
                self.counters["load_overrun"] += 1
            return
        data &= (1 << 128) - 1

        # i-data has no write mask, so an i-record is written whole on its second beat
        if burst["kind"] == "i":
            if beat % record_beats == 0:
                burst["pending"] = data
                return
            memory[burst["set"]][record][0] = burst.pop("pending")
        memory[burst["set"]][record][beat % record_beats] = data

    def _close(self, events):
        burst = self.burst
        if burst["kind"] == "j":
            self.jbursts[burst["set"]] = (self.jbursts[burst["set"]] + 1) & 0xFF
        elif burst["kind"] == "i":
            self.ibursts[burst["set"]] = (self.ibursts[burst["set"]] + 1) & 0xFF
        events["closed"] += 1
        self.burst = None

    # stored records

    def jrecord(self, jset, j):
        beats = self.jmem[jset][j]
        return unpack_jrecord(sum(beat << (128 * index) for index, beat in enumerate(beats)))

    def irecord(self, iset, p):
        beats = self.imem[iset][p]
        return unpack_irecord(beats[0] | (beats[1] << 128))

    # sweep

    def sweep(self, jset, iset, clear, readback, engine=0, eps2=0, tblk=0, jbase0=0, jbase1=0):
        if self.burst is not None and self.burst["name"] in ("j%d" % jset, "i0", "i1", "i2", "i3"):
            raise RuntimeError("a burst is open into the sweep's sets, the sweep would wait")
        events = {"predict_sat": 0, "list_iset": 0, "sweep_done": 0, "readback_done": 0}

        if not clear and self.lists_iset != iset:
            events["list_iset"] = 1
            self.counters["list_iset"] += 1
            return {"refused": True, "packets": [], "events": events}

        if clear:
            self.lists_iset = iset
            for p in range(self.particles):
                self.acc[iset][p] = [0, 0, 0, 0]
                self.count[iset][p] = 0
                self.lists[p] = []

        jbase = jbase1 if jset else jbase0
        irecords = [self.irecord(iset, p) for p in range(self.particles)]
        for j in range(J_RECORDS):
            jpred = predict(self.jrecord(jset, j), tblk & MASK24)
            events["predict_sat"] += jpred["sat"]
            jindex = (jbase + j) & MASK16
            for p in range(self.particles):
                result = pair(irecords[p], jpred, eps2, jindex)
                if not result["skipped"]:
                    self._accumulate(iset, p, result, jindex)

        self.counters["predict_sat"] += events["predict_sat"]
        self.counters["sweeps"] = (self.counters["sweeps"] + 1) & MASK16
        events["sweep_done"] = 1
        packets = []
        if readback:
            packets = self.readback(iset, engine)
            self.counters["readbacks"] += 1
            events["readback_done"] = 1
        return {"refused": False, "packets": packets, "events": events}

    def _accumulate(self, iset, p, result, jindex):
        sums = self.acc[iset][p]
        word = self.count[iset][p]

        for lane, name in enumerate(("fx", "fy", "fz", "pot")):
            before = sums[lane]
            value = result[name]
            total = signed64(before + value)
            if (before < 0) == (value < 0) and (total < 0) != (before < 0):
                word |= 1 << COUNT_ACC_OVERFLOW
            sums[lane] = total
            if result["sat"][lane]:
                word |= 1 << COUNT_SAT[lane]

        if result["hit"]:
            hits = count_hits(word)
            if len(self.lists[p]) < LIST_ENTRIES:
                self.lists[p].append(jindex)
            if hits < HITS_LIMIT:
                hits += 1
            if hits > LIST_ENTRIES:
                word |= 1 << COUNT_LIST_OVERFLOW
            word = (word & ~MASK24) | hits

        self.count[iset][p] = word

    # readback

    def readback(self, iset, engine):
        engine &= 0xFF
        sum_words = []
        for p in range(self.particles):
            sums = [value & MASK64 for value in self.acc[iset][p]]
            word = self.count[iset][p]
            if any((value >> 59) not in (0, 0x1F) for value in sums):
                word |= 1 << COUNT_HEADROOM
            sum_words.extend(sums + [word])

        stored = [count_stored(self.count[iset][p]) for p in range(self.particles)]
        count_words = [0] * (2 * self.pipes)
        for p, number in enumerate(stored):
            count_words[p // 8] |= number << (8 * (p % 8))
        list_words = []
        for p, number in enumerate(stored):
            entries = self.lists[p][:number]
            entries += [MASK16] * (-(-number // 4) * 4 - len(entries))
            for start in range(0, len(entries), 4):
                list_words.append(sum(entry << (16 * index)
                                      for index, entry in enumerate(entries[start:start + 4])))

        return [self._packet(KIND_SUM, engine, iset, sum_words),
                self._packet(KIND_LIST, engine, iset, count_words + list_words)]

    def _packet(self, kind, engine, iset, words):
        header = (kind << 56) | (engine << 48) | (iset << 40) | (self.pipes << 32) | len(words)
        packet = [(header, False)] + [(word, False) for word in words]
        packet[-1] = (packet[-1][0], True)
        return packet


def main(argv):
    if argv == ["--seed-table"]:
        for index, u in enumerate(SEED_TABLE):
            print("%03x %03x" % (index, u))
        return 0
    print("usage: fpe_model.py --seed-table", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
