#!/usr/bin/env python3
"""Self-test of the reference model."""

import copy
import decimal
import math
import os
import random
import sys
import time
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fpe_model as m  # noqa: E402

INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1
ONE = 0x3F800000


class Group:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0
        self.messages = []

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            if len(self.messages) < 5:
                self.messages.append(message)

    def equal(self, got, expected, message):
        self.check(got == expected, "%s: got %s, expected %s" % (message, _show(got), _show(expected)))


def _show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return hex(value)
    return repr(value)


# exact reference arithmetic

def ref_value(word):
    exponent = (word >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) + (word & 0x7FFFFF), 1 << 23) * Fraction(2) ** (exponent - 127)
    return -value if word >> 31 else value


def ref_round(x):
    if x == 0:
        return 0
    sign = 1 if x < 0 else 0
    magnitude = abs(x)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1

    significand = round(magnitude / Fraction(2) ** (exponent - 23))
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent < -126:
        return 0
    if exponent > 128:
        return (sign << 31) | 0x7FFFFFFF
    return (sign << 31) | ((exponent + 127) << 23) | (significand - (1 << 23))


def ref_fmul(a, b):
    return ref_round(ref_value(a) * ref_value(b))


def ref_fadd(a, b):
    return ref_round(ref_value(a) + ref_value(b))


def ref_fsub(a, b):
    return ref_round(ref_value(a) - ref_value(b))


def ref_half(a):
    return ref_round(ref_value(a) / 2)


def ref_neg(a):
    if ref_value(a) == 0:
        return 0
    return a ^ 0x80000000


def ref_itof(n, k):
    return ref_round(Fraction(n, 1 << k))


def ref_ftoi(a, k):
    value = round(ref_value(a) * (1 << k))
    if value > INT64_MAX:
        return INT64_MAX, True
    if value < INT64_MIN:
        return INT64_MIN, True
    return value, False


# operands

EDGE_WORDS = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF, 0x01000000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x3F7FFFFF,
    0x33800000, 0x34000000, 0x4B800000, 0x3FC00000, 0x3F000000,
    0x7F000000, 0x7F7FFFFF, 0x7F800000, 0x7F800001, 0x7FFFFFFF,
    0xFF800000, 0xFFFFFFFF, 0x7EFFFFFF, 0xFF7FFFFF, 0x5F000000,
]


def word(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_word(rnd):
    kind = rnd.random()
    if kind < 0.3:
        return rnd.getrandbits(32)
    if kind < 0.4:
        return rnd.choice(EDGE_WORDS)
    if kind < 0.55:
        return word(rnd.getrandbits(1), rnd.randint(0, 8), rnd.getrandbits(23))
    if kind < 0.7:
        return word(rnd.getrandbits(1), rnd.randint(246, 255), rnd.getrandbits(23))
    if kind < 0.85:
        fraction = rnd.choice([0, 1, 0x7FFFFF, 0x7FFFFE, 0x400000, rnd.getrandbits(23)])
        return word(rnd.getrandbits(1), rnd.randint(100, 154), fraction)
    return word(rnd.getrandbits(1), rnd.randint(1, 255), rnd.getrandbits(23))


def mul_boundary_pair(rnd, target):
    # product exponent near the target (flush at -126, saturation at 129)
    ea = rnd.randint(1, 255)
    eb = target + rnd.randint(-2, 1) + 254 - ea
    if not 1 <= eb <= 255:
        eb = min(max(eb, 1), 255)
    fa = rnd.choice([0x7FFFFF, 0x7FFFF0 | rnd.getrandbits(4), rnd.getrandbits(23), 0])
    fb = rnd.choice([0x7FFFFF, 1, rnd.getrandbits(23), 0])
    return word(rnd.getrandbits(1), ea, fa), word(rnd.getrandbits(1), eb, fb)


def mul_tie_pair(rnd):
    # 1.5 times (1 + odd * 2^-23) lands exactly halfway between two floats
    a = word(rnd.getrandbits(1), rnd.randint(60, 190), 0x400000)
    b = word(rnd.getrandbits(1), rnd.randint(60, 190), rnd.getrandbits(22) << 1 | 1)
    return a, b


def add_tie_pair(rnd):
    # b is an odd multiple of half an ulp of a, or close to it
    exponent = rnd.randint(30, 240)
    fraction = rnd.choice([0x7FFFFF, 0x7FFFFE, rnd.getrandbits(23)])
    a = word(rnd.getrandbits(1), exponent, fraction)
    shift = rnd.randint(24, 26)
    b = word(rnd.getrandbits(1), exponent - shift, rnd.choice([0, 0x400000, rnd.getrandbits(23)]))
    return a, b


def cancel_pair(rnd):
    exponent = rnd.choice([rnd.randint(1, 6), rnd.randint(20, 230), rnd.randint(250, 255)])
    fraction = rnd.getrandbits(23)
    a = word(rnd.getrandbits(1), exponent, fraction)
    other_exponent = min(max(exponent + rnd.randint(-1, 1), 1), 255)
    other_fraction = (fraction + rnd.randint(-3, 3)) & 0x7FFFFF
    b = word((a >> 31) ^ 1, other_exponent, other_fraction)
    return a, b


def saturation_add_pair(rnd):
    sign = rnd.getrandbits(1)
    return (word(sign, rnd.randint(252, 255), rnd.getrandbits(23)),
            word(sign, rnd.randint(240, 255), rnd.getrandbits(23)))


# groups

def group_binary(rnd, name, op, ref):
    group = Group(name)
    pairs = [(a, b) for a in EDGE_WORDS for b in EDGE_WORDS]
    pairs += [(random_word(rnd), random_word(rnd)) for _ in range(3000)]
    pairs += [mul_boundary_pair(rnd, -126) for _ in range(400)]
    pairs += [mul_boundary_pair(rnd, 127) for _ in range(400)]
    pairs += [mul_tie_pair(rnd) for _ in range(300)]
    pairs += [add_tie_pair(rnd) for _ in range(600)]
    pairs += [cancel_pair(rnd) for _ in range(600)]
    pairs += [saturation_add_pair(rnd) for _ in range(300)]
    flushed = saturated = 0
    for a, b in pairs:
        expected = ref(a, b)
        group.equal(op(a, b), expected, "%s(%08x, %08x)" % (name, a, b))
        flushed += expected == 0 and ref_value(a) != 0 and ref_value(b) != 0
        saturated += expected & 0x7FFFFFFF == 0x7FFFFFFF
    group.note = "%d flushed, %d saturated" % (flushed, saturated)
    return group


def group_unary(rnd):
    group = Group("neg, half")
    words = EDGE_WORDS + [random_word(rnd) for _ in range(2000)]
    words += [word(rnd.getrandbits(1), rnd.choice([1, 2, 255]), rnd.getrandbits(23)) for _ in range(200)]
    for a in words:
        group.equal(m.neg(a), ref_neg(a), "neg(%08x)" % a)
        group.equal(m.half(a), ref_half(a), "half(%08x)" % a)
    return group


def group_itof(rnd):
    group = Group("itof")
    cases = [(0, 0), (0, 32), (1, 0), (-1, 0), (1, 150), (1, 126), (1, 127), (-3, 127),
             ((1 << 24) + 1, 0), ((1 << 24) + 3, 0), (-((1 << 24) + 1), 0), ((1 << 25) - 1, 0),
             ((1 << 64) - 1, 32), (-(1 << 64) + 1, 32), (1 << 128, 0), ((1 << 128) - 1, 0),
             ((1 << 129) - 1, 1), (1 << 200, 32), (1 << 159, 32), ((1 << 64) + 1, 32)]
    for _ in range(3000):
        bits = rnd.randint(1, 66)
        n = rnd.getrandbits(bits) * rnd.choice([1, -1])
        k = rnd.choice([0, 20, 32, rnd.randint(0, 220)])
        cases.append((n, k))
    for _ in range(300):
        # exactly halfway below the 24th bit, sometimes with a carry out of all ones
        kept = rnd.choice([(1 << 24) - 1, (1 << 23) | rnd.getrandbits(23)])
        shift = rnd.randint(1, 42)
        n = ((kept << shift) | (1 << (shift - 1))) * rnd.choice([1, -1])
        cases.append((n, rnd.choice([0, 32])))
    for n, k in cases:
        group.equal(m.itof(n, k), ref_itof(n, k), "itof(%d, %d)" % (n, k))
    return group


def group_ftoi(rnd):
    group = Group("ftoi")
    cases = [(a, k) for a in EDGE_WORDS for k in (0, 32, 62, 63, 64)]
    for _ in range(3000):
        cases.append((random_word(rnd), rnd.choice([0, 32, rnd.randint(0, 200)])))
    for _ in range(500):
        k = rnd.choice([0, 32])
        exponent = 127 + 62 - k + rnd.randint(-1, 1)
        fraction = rnd.choice([0x7FFFFF, 0, 1, rnd.getrandbits(23)])
        cases.append((word(rnd.getrandbits(1), exponent, fraction), k))
    for _ in range(500):
        k = rnd.choice([0, 32])
        exponent = 127 - k + rnd.randint(-2, 3)
        cases.append((word(rnd.getrandbits(1), exponent, rnd.getrandbits(23)), k))
    for value in (Fraction(5, 2), Fraction(7, 2), Fraction(-5, 2), Fraction(-7, 2), Fraction(1, 2),
                  Fraction(-1, 2), Fraction(3, 2)):
        cases.append((m.from_real(value), 0))
    for a, k in cases:
        group.equal(m.ftoi(a, k), ref_ftoi(a, k), "ftoi(%08x, %d)" % (a, k))

    # ties to even and the saturation bounds, by hand
    group.equal(m.ftoi(m.from_real(2.5), 0), (2, False), "ftoi(2.5)")
    group.equal(m.ftoi(m.from_real(-3.5), 0), (-4, False), "ftoi(-3.5)")
    group.equal(m.ftoi(word(1, 127 + 63, 0), 0), (INT64_MIN, False), "ftoi(-2^63)")
    group.equal(m.ftoi(word(0, 127 + 63, 0), 0), (INT64_MAX, True), "ftoi(2^63)")
    group.equal(m.ftoi(word(1, 127 + 63, 1), 0), (INT64_MIN, True), "ftoi(-2^63 - 2^40)")
    return group


def group_conversions(rnd):
    group = Group("f24 widening, from_real, to_float_value")
    group.equal(m.f24_to_f32(0x3F8000), 0x3F800000, "f24 1.0")
    group.equal(m.f24_to_f32(0xBFC001), 0xBFC00100, "f24 -1.5")
    for _ in range(1000):
        w = rnd.getrandbits(24)
        exponent = (w >> 15) & 0xFF
        value = Fraction(0)
        if exponent:
            value = Fraction((1 << 15) + (w & 0x7FFF), 1 << 15) * Fraction(2) ** (exponent - 127)
        group.equal(ref_value(m.f24_to_f32(w)), -value if w >> 23 else value, "f24 %06x" % w)
    for _ in range(2000):
        value = Fraction(rnd.getrandbits(rnd.randint(1, 90)) * rnd.choice([1, -1]),
                         1 << rnd.randint(0, 250))
        group.equal(m.from_real(value), ref_round(value), "from_real(%s)" % value)
    for _ in range(1000):
        value = Fraction(rnd.randint(-10 ** 9, 10 ** 9), rnd.randint(1, 10 ** 9))
        group.equal(m.from_real(value), ref_round(value), "from_real(%s)" % value)
    for _ in range(2000):
        w = random_word(rnd)
        group.equal(Fraction(m.to_float_value(w)), ref_value(w), "to_float_value(%08x)" % w)
    return group


def reference_entry(p, t):
    with decimal.localcontext() as context:
        context.prec = 60
        mantissa = (1 + (decimal.Decimal(t) + decimal.Decimal("0.5")) / 256) * (2 ** p)
        x = 4096 * (2 / mantissa.sqrt() - 1)
        u = int(x.to_integral_value(rounding=decimal.ROUND_HALF_UP))
    return min(max(u, 0), 4095), x


def group_seed(rnd):
    group = Group("seed table")
    table = [m.seed_entry(index >> 8, index & 0xFF) for index in range(512)]
    group.equal(list(m.SEED_TABLE), table, "SEED_TABLE against seed_entry")

    closest = 1.0
    for index, u in enumerate(table):
        expected, exact = reference_entry(index >> 8, index & 0xFF)
        closest = min(closest, abs(abs(exact - int(exact)) - decimal.Decimal("0.5")))
        group.equal(u, expected, "u(%d, %d)" % (index >> 8, index & 0xFF))
        group.check(0 <= u <= 4095, "u(%d) out of range" % index)
        if index:
            group.check(u <= table[index - 1], "table not monotonic at %d" % index)
    group.check(closest > 1e-9, "an entry lies within 1e-9 of a rounding half")

    # seed word layout and its accuracy against 1/sqrt
    group.equal(m.seed(ONE), 0x3F7FC000, "seed(1.0)")
    group.equal(m.seed(0x40800000), 0x3EFFC000, "seed(4.0)")
    group.equal(m.seed(0x40000000), (126 << 23) | (table[256] << 11), "seed(2.0)")
    worst_seed = 0.0
    worst_newton = 0.0
    # above 2^124 the square of the seed flushes to zero, outside the pipeline's range of r2
    for _ in range(20000):
        r2 = word(0, rnd.randint(1, 127 + 124), rnd.getrandbits(23))
        exact = 1.0 / math.sqrt(m.to_float_value(r2))
        y0 = m.seed(r2)
        worst_seed = max(worst_seed, abs(m.to_float_value(y0) - exact) / exact)
        y1 = m.fmul(y0, m.fsub(m.F32_ONE_HALF, m.half(m.fmul(r2, m.fmul(y0, y0)))))
        ulp = math.ldexp(1.0, ((y1 >> 23) & 0xFF) - 150)
        worst_newton = max(worst_newton, abs(m.to_float_value(y1) - exact) / ulp)

    # seed error bound: half a table step (2^-10) plus half a step of u (2^-13)
    group.check(worst_seed <= 2 ** -10 + 2 ** -13, "seed error %.3g over bound" % worst_seed)
    # one Newton step squares it: 1.5 * (1.125 * 2^-10)^2 relative, about 32 ulp near 2, plus rounding
    group.check(worst_newton <= 36, "Newton step %.1f ulp from 1/sqrt" % worst_newton)
    group.note = "seed within %.3g relative, Newton step within %.1f ulp" % (worst_seed, worst_newton)
    return group


def jrecord(x=0, y=0, z=0, v=(0, 0, 0), a2=(0, 0, 0), j6=(0, 0, 0), mass=ONE, tj=0):
    return m.unpack_jrecord(m.pack_jrecord(x, y, z, v[0], v[1], v[2], a2[0], a2[1], a2[2],
                                           j6[0], j6[1], j6[2], mass, tj))


def irecord(x=0, y=0, z=0, h2=0, self_index=0, self_valid=0):
    return m.unpack_irecord(m.pack_irecord(x, y, z, h2, self_index, self_valid))


def group_records(rnd):
    group = Group("records and bursts")
    for _ in range(300):
        values = {"x": rnd.randint(INT64_MIN, INT64_MAX), "y": rnd.randint(INT64_MIN, INT64_MAX),
                  "z": rnd.randint(INT64_MIN, INT64_MAX)}
        for name in ("vx", "vy", "vz", "ax2", "ay2", "az2", "mass"):
            values[name] = rnd.getrandbits(32)
        for name in ("jx6", "jy6", "jz6", "tj"):
            values[name] = rnd.getrandbits(24)
        record = m.pack_jrecord(**values)
        group.equal(m.unpack_jrecord(record), values, "j-record round trip")
        group.check(record >> 512 == 0, "j-record wider than 512 bits")
        group.equal((record >> 456) & 0xFFFFFFFF, values["mass"], "mass at 487:456")
        group.equal(record >> 488, values["tj"], "tj at 511:488")
        group.equal((record >> 408) & 0xFFFFFF, values["jy6"], "jy6 at 431:408")
        group.equal(record & ((1 << 64) - 1), values["x"] & ((1 << 64) - 1), "x at 63:0")

    for _ in range(300):
        values = {"x": rnd.randint(INT64_MIN, INT64_MAX), "y": rnd.randint(INT64_MIN, INT64_MAX),
                  "z": rnd.randint(INT64_MIN, INT64_MAX), "h2": rnd.getrandbits(32),
                  "self_index": rnd.getrandbits(16), "self_valid": rnd.getrandbits(1)}
        record = m.pack_irecord(**values)
        group.equal(m.unpack_irecord(record), values, "i-record round trip")
        group.equal(record >> 224, values["self_index"] | values["self_valid"] << 16,
                    "self fields at 240:224")
        group.equal(m.unpack_irecord(record | (0x7FFF << 241)), values, "reserved bits ignored")

    records = [rnd.getrandbits(512) for _ in range(3)]
    beats = m.load_beats(1, 7, records)
    group.equal(len(beats), 13, "j burst length")
    group.equal(beats[0], (0x0701, False), "j burst header")
    group.equal(beats[1], (records[0] & ((1 << 128) - 1), False), "first beat is bits 127:0")
    group.equal(beats[4], (records[0] >> 384, False), "fourth beat is bits 511:384")
    group.equal([last for _, last in beats], [False] * 12 + [True], "only the last beat closes")
    ibeats = m.load_beats(11, 3, [rnd.getrandbits(256)])
    group.equal((len(ibeats), ibeats[0]), (3, (0x030B, False)), "i burst length and header")
    group.equal(m.load_beats(8, 0, []), [(8, True)], "empty burst")
    return group


def group_predict(rnd):
    group = Group("predictor")
    x0 = 0x0123456789ABCDEF

    # no time step leaves the position alone
    for _ in range(50):
        tj = rnd.getrandbits(24)
        record = jrecord(x=x0, y=-x0, z=5, v=(random_word(rnd), random_word(rnd), random_word(rnd)),
                         a2=(random_word(rnd),) * 3, j6=(rnd.getrandbits(24),) * 3, tj=tj)
        result = m.predict(record, tj)
        group.equal((result["x"], result["y"], result["z"], result["sat"]), (x0, -x0, 5, 0), "dt = 0")

    # dt = 1 with unit velocity moves one length unit
    result = m.predict(jrecord(x=x0, v=(ONE, 0, 0)), 1 << 20)
    group.equal(result["x"], x0 + (1 << 32), "dt = 1, v = 1")

    # dt = 2: 2 * 1 + 4 * 0.5 + 8 * 0.25 = 6
    record = jrecord(x=x0, v=(ONE, 0, 0), a2=(0x3F000000, 0, 0), j6=(0x3E8000, 0, 0), tj=100)
    group.equal(m.predict(record, 100 + (2 << 20))["x"], x0 + 6 * (1 << 32), "dt = 2 polynomial")

    # negative dt and the 24-bit wrap of TBLK - tj
    group.equal(m.predict(jrecord(v=(ONE, 0, 0), tj=1 << 20), 0)["x"], -(1 << 32), "dt = -1")
    result = m.predict(jrecord(v=(ONE, 0, 0), tj=(1 << 24) - 3), 5)
    group.equal(result["x"], 8 << 12, "dt wraps modulo 2^24")
    result = m.predict(jrecord(v=(ONE, 0, 0), tj=0), 1 << 23)
    group.equal(result["x"], -(1 << 35), "sdt = -2^23")

    # z and y axes use their own fields
    record = jrecord(y=1, z=2, v=(0, 0x40000000, 0x40400000), a2=(0, 0, 0), tj=0)
    result = m.predict(record, 1 << 20)
    group.equal((result["y"], result["z"]), (1 + (2 << 32), 2 + (3 << 32)), "y and z axes")

    # saturating displacement, and the position add wraps
    record = jrecord(x=10, y=INT64_MAX, v=(word(0, 127 + 40, 0), word(0, 127, 0), 0))
    result = m.predict(record, 4 << 20)
    group.equal(result["x"], m.signed64(10 + INT64_MAX), "saturated displacement")
    group.equal(result["y"], m.signed64(INT64_MAX + (4 << 32)), "position wraps")
    group.equal(result["sat"], 1, "one saturation event")
    record = jrecord(v=(word(1, 127 + 40, 0), word(0, 127 + 40, 0), word(0, 127 + 40, 0)))
    group.equal(m.predict(record, 4 << 20)["sat"], 3, "three saturation events")
    group.equal(m.predict(record, 4 << 20)["x"], INT64_MIN, "negative saturation")
    group.equal(m.predict(record, 0)["mass"], ONE, "mass passes through")

    # against an exact evaluation of each rounded step
    for _ in range(300):
        record = jrecord(x=rnd.randint(INT64_MIN, INT64_MAX),
                         v=(random_word(rnd), 0, 0), a2=(random_word(rnd), 0, 0),
                         j6=(rnd.getrandbits(24), 0, 0), tj=rnd.getrandbits(24))
        tblk = rnd.getrandbits(24)
        sdt = (tblk - record["tj"]) % (1 << 24)
        sdt = sdt - (1 << 24) if sdt >= 1 << 23 else sdt
        dt = ref_itof(sdt, 20)
        p1 = ref_fmul(dt, record["jx6"] << 8)
        p2 = ref_fadd(record["ax2"], p1)
        p3 = ref_fmul(dt, p2)
        p4 = ref_fadd(record["vx"], p3)
        p5 = ref_fmul(dt, p4)
        displacement, saturated = ref_ftoi(p5, 32)
        expected = (record["x"] + displacement + (1 << 63)) % (1 << 64) - (1 << 63)
        result = m.predict(record, tblk)
        group.equal((result["x"], result["sat"]), (expected, int(saturated)), "random predict")
    return group


def group_pair(rnd):
    group = Group("force pipeline")
    origin = irecord(h2=word(0, 127 + 2, 0))
    unit = {"x": 1 << 32, "y": 0, "z": 0, "mass": ONE}

    # distance 1, mass 1, no softening: the seed is 1 - 2^-10, the Newton step gives
    # 1 - 3 * 2^-21 and its cube 1 - 9 * 2^-21, so fx = 2^32 - 18432 and pot = -(2^32 - 6144)
    result = m.pair(origin, unit, 0, 9)
    group.equal((result["fx"], result["fy"], result["fz"], result["pot"]),
                ((1 << 32) - 18432, 0, 0, -((1 << 32) - 6144)), "unit distance")
    group.equal((result["skipped"], result["hit"], result["sat"]),
                (False, True, (False,) * 4), "unit distance flags")
    result = m.pair(origin, {"x": 0, "y": 0, "z": -(1 << 32), "mass": ONE}, 0, 9)
    group.equal(result["fz"], -((1 << 32) - 18432), "unit distance along -z")

    # distance 2: the same steps scaled, fx = (2^32 - 18432) / 4, pot = -(2^32 - 6144) / 2
    result = m.pair(origin, {"x": 0, "y": 2 << 32, "z": 0, "mass": ONE}, 0, 9)
    group.equal((result["fy"], result["pot"]), ((1 << 30) - 4608, -((1 << 31) - 3072)), "distance 2")

    # mass 2^30 scales exactly
    result = m.pair(origin, dict(unit, mass=word(0, 127 + 30, 0)), 0, 9)
    group.equal(result["fx"], ((1 << 32) - 18432) << 30, "mass 2^30")

    # self-pair skipped, and only with self_valid
    me = irecord(x=5, h2=word(0, 200, 0), self_index=0x1234, self_valid=1)
    result = m.pair(me, {"x": 5 + (3 << 32), "y": 0, "z": 0, "mass": ONE}, 0, 0x1234)
    group.equal(result, {"skipped": True, "fx": 0, "fy": 0, "fz": 0, "pot": 0,
                         "sat": (False,) * 4, "hit": False}, "self-pair")
    result = m.pair(me, {"x": 5 + (3 << 32), "y": 0, "z": 0, "mass": ONE}, 0, 0x1235)
    group.equal((result["skipped"], result["hit"]), (False, True), "other index")
    result = m.pair(dict(me, self_valid=0), {"x": 5 + (3 << 32), "y": 0, "z": 0, "mass": ONE}, 0, 0x1234)
    group.equal(result["skipped"], False, "self_valid clear")
    result = m.pair(me, {"x": 5 + (3 << 32), "y": 0, "z": 0, "mass": ONE}, 0, 0x11234)
    group.equal(result["skipped"], True, "index compared on 16 bits")

    # coincident pairs: skipped without softening, -m/eps with it
    same = {"x": 5, "y": 0, "z": 0, "mass": ONE}
    group.equal(m.pair(me, same, 0, 1)["skipped"], True, "zero difference, EPS2 0")
    group.equal(m.pair(me, same, 0x0000ABCD, 1)["skipped"], True, "zero difference, EPS2 exponent 0")
    result = m.pair(me, same, ONE, 1)
    group.equal((result["skipped"], result["fx"], result["fy"], result["fz"], result["pot"]),
                (False, 0, 0, 0, -((1 << 32) - 6144)), "zero difference, EPS2 1")
    group.equal(result["hit"], True, "zero difference is a neighbor when h2 > 0")
    result = m.pair(me, same, ONE | 0x80000000, 1)
    group.equal(result["pot"], -((1 << 32) - 6144), "EPS2 sign ignored")
    result = m.pair(dict(me, h2=0x00001234), same, ONE, 1)
    group.equal(result["hit"], False, "h2 with exponent 0 is zero")

    # close pair saturates: distance 2^-32 gives r^-3 = 2^96
    result = m.pair(origin, {"x": 1, "y": 0, "z": 0, "mass": ONE}, 0, 9)
    group.equal((result["fx"], result["fy"], result["pot"]), (INT64_MAX, 0, INT64_MIN), "close pair")
    group.equal(result["sat"], (True, False, False, True), "close pair flags")
    result = m.pair(origin, {"x": -1, "y": 0, "z": 0, "mass": ONE}, 0, 9)
    group.equal((result["fx"], result["sat"][0]), (INT64_MIN, True), "close pair, negative")

    # neighbor test uses s2, not r2, and is strict
    group.equal(m.pair(irecord(h2=ONE), unit, 0, 9)["hit"], False, "s2 = h2 is no hit")
    group.equal(m.pair(irecord(h2=ONE + 1), unit, 0, 9)["hit"], True, "s2 just below h2")
    group.equal(m.pair(irecord(h2=0xC0000000), unit, 0, 9)["hit"], True, "h2 sign ignored")
    group.equal(m.pair(irecord(h2=0x40000000), unit, m.from_real(100), 9)["hit"], True, "EPS2 not in test")

    # against an exact evaluation of each rounded step
    for _ in range(400):
        scale = rnd.randint(0, 62)
        irec = irecord(x=rnd.randint(INT64_MIN, INT64_MAX) >> rnd.randint(0, 63),
                       y=rnd.getrandbits(scale), z=-rnd.getrandbits(scale), h2=random_word(rnd))
        jpred = {"x": rnd.randint(INT64_MIN, INT64_MAX) >> rnd.randint(0, 63),
                 "y": rnd.getrandbits(scale), "z": rnd.getrandbits(scale), "mass": random_word(rnd)}
        eps2 = rnd.choice([0, random_word(rnd)])
        result = m.pair(irec, jpred, eps2, 3)
        if result["skipped"]:
            group.check(irec["x"] == jpred["x"] and irec["y"] == jpred["y"] and irec["z"] == jpred["z"],
                        "skipped a pair with a difference")
            continue
        fd = [ref_itof(jpred[axis] - irec[axis], 32) for axis in "xyz"]
        s2 = ref_fadd(ref_fadd(ref_fmul(fd[0], fd[0]), ref_fmul(fd[1], fd[1])), ref_fmul(fd[2], fd[2]))
        r2 = ref_fadd(s2, eps2 & 0x7FFFFFFF)
        y0 = m.seed(r2)
        y1 = ref_fmul(y0, ref_fsub(0x3FC00000, ref_half(ref_fmul(r2, ref_fmul(y0, y0)))))
        y3 = ref_fmul(ref_fmul(y1, y1), y1)
        mr3 = ref_fmul(jpred["mass"], y3)
        mr1 = ref_fmul(jpred["mass"], y1)
        forces = [ref_ftoi(ref_fmul(mr3, f), 32) for f in fd]
        pot = ref_ftoi(ref_neg(mr1), 32)
        expected = {"skipped": False, "fx": forces[0][0], "fy": forces[1][0], "fz": forces[2][0],
                    "pot": pot[0], "sat": (forces[0][1], forces[1][1], forces[2][1], pot[1]),
                    "hit": ref_value(s2) < abs(ref_value(irec["h2"]))}
        group.equal(result, expected, "random pair")
    return group


# engine scenarios

def load_set(engine, target, records, first=0):
    events = engine.load(m.load_beats(target, first, records))
    assert events["closed"] == 1
    return events


def line_jset(mass=ONE, x_step=1 << 32):
    # j-particle k sits at distance k + 1 along x from the origin
    return [m.pack_jrecord((k + 1) * x_step, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, mass, 0) for k in range(256)]


def h2_for(hits):
    return m.from_real(Fraction(2 * hits + 1, 2) ** 2)


def list_words(indices):
    entries = list(indices) + [0xFFFF] * (-len(indices) % 4)
    return [entries[i] | entries[i + 1] << 16 | entries[i + 2] << 32 | entries[i + 3] << 48
            for i in range(0, len(entries), 4)]


def group_lists():
    group = Group("lists and readback")
    engine = m.Engine(2)
    load_set(engine, 0, line_jset())
    hit_counts = [0, 1, 3, 4, 5, 127, 128, 129, 130, 255, 256, 2, 7, 8, 9, 16] * 2
    irecords = [m.pack_irecord(0, 0, 0, h2_for(n)) for n in hit_counts]
    jbase = 0xFFF0
    irecords[12] = m.pack_irecord(0, 0, 0, h2_for(7), (jbase + 2) & 0xFFFF, 1)
    load_set(engine, 8, irecords)

    out = engine.sweep(0, 0, True, True, engine=0x5A, jbase0=jbase, jbase1=0x1111)
    group.equal((out["refused"], len(out["packets"])), (False, 2), "sweep ran with readback")
    sums, lists = out["packets"]

    group.equal(sums[0], ((1 << 56) | (0x5A << 48) | (0 << 40) | (2 << 32) | 160, False), "sum header")
    group.equal(len(sums), 161, "sum packet words")
    group.equal([last for _, last in sums], [False] * 160 + [True], "sum packet last")

    expected_lists = []
    stored = []
    for p, n in enumerate(hit_counts):
        indices = [(jbase + k) & 0xFFFF for k in range(n)]
        if p == 12:
            indices.remove((jbase + 2) & 0xFFFF)
        count = sums[1 + 5 * p + 4][0]
        group.equal(count & 0xFFFFFF, len(indices), "hits of particle %d" % p)
        group.equal((count >> 24) & 0x1F, int(len(indices) > 128), "list_overflow of particle %d" % p)
        group.equal(count >> 29, 0, "other count fields of particle %d" % p)
        stored.append(min(len(indices), 128))
        expected_lists += list_words(indices[:128])

    counts = [0] * 4
    for p, number in enumerate(stored):
        counts[p // 8] |= number << (8 * (p % 8))
    length = 4 + len(expected_lists)
    group.equal(lists[0], ((2 << 56) | (0x5A << 48) | (2 << 32) | length, False), "list header")
    group.equal(len(lists), 1 + length, "list packet words")
    group.equal([word for word, _ in lists[1:5]], counts, "stored count words")
    group.equal([word for word, _ in lists[5:]], expected_lists, "list words")
    group.equal([last for _, last in lists], [False] * length + [True], "list packet last")
    group.equal(lists[6], (0xFFFF << 48 | 0xFFF2 << 32 | 0xFFF1 << 16 | 0xFFF0, False),
                "partial word padded")

    # the sums hold the forces of all hits
    for p in (0, 1, 10):
        group.equal(sums[1 + 5 * p][0], sums[1][0], "same i-position, same fx")
    group.check(sums[1][0] > 0 and sums[1][0] >> 63 == 0, "fx positive towards the j-particles")

    group.equal(max(len(entries) for entries in engine.lists), 128, "lists stop at 128 entries")

    # readback changes nothing, a second one is identical
    group.equal(engine.readback(0, 0x5A), out["packets"], "readback repeats")

    # one pipeline
    single = m.Engine(1)
    load_set(single, 1, line_jset())
    load_set(single, 10, irecords[:16])
    out = single.sweep(1, 2, True, True, engine=7)
    sums, lists = out["packets"]
    group.equal(sums[0][0], (1 << 56) | (7 << 48) | (2 << 40) | (1 << 32) | 80, "one-pipe sum header")
    group.equal(len(sums), 81, "one-pipe sum words")
    words = sum(-(-min(n, 128) // 4) for n in hit_counts[:16]) + 2
    group.equal(lists[0][0], (2 << 56) | (7 << 48) | (2 << 40) | (1 << 32) | words, "one-pipe list header")
    group.equal(len(lists), 1 + words, "one-pipe list words")

    # an idle sweep: no hits gives a list packet of the count words only
    quiet = m.Engine(2)
    load_set(quiet, 0, line_jset())
    load_set(quiet, 8, [m.pack_irecord(0, 0, 0, 0)] * 32)
    lists = quiet.sweep(0, 0, True, True)["packets"][1]
    group.equal(lists, [((2 << 56) | (2 << 32) | 4, False)] + [(0, False)] * 3 + [(0, True)],
                "list packet without hits")

    # hits saturate at 2^20 - 1
    engine.count[0][10] = (1 << 20) - 10
    out = engine.sweep(0, 0, False, True, jbase0=jbase)
    count = out["packets"][0][1 + 5 * 10 + 4][0]
    group.equal(count & 0xFFFFFF, (1 << 20) - 1, "hits saturate")
    return group


def state_of(engine):
    return copy.deepcopy((engine.acc, engine.count, engine.lists, engine.lists_iset,
                          engine.jmem, engine.imem, engine.jbursts, engine.ibursts))


def random_particles(rnd, count, spread):
    records = []
    for _ in range(count):
        records.append(m.pack_jrecord(rnd.randint(-spread, spread), rnd.randint(-spread, spread),
                                      rnd.randint(-spread, spread), random_small(rnd), random_small(rnd),
                                      random_small(rnd), random_small(rnd), 0, 0,
                                      rnd.getrandbits(24) & 0x3FFFFF, 0, 0,
                                      m.from_real(rnd.uniform(0.5, 2.0)), rnd.getrandbits(20)))
    return records


def random_small(rnd):
    return m.from_real(rnd.uniform(-1.0, 1.0))


def group_refusal_and_passes(rnd):
    group = Group("refusal and accumulation")
    engine = m.Engine(2)
    spread = 1 << 36
    load_set(engine, 0, random_particles(rnd, 256, spread))
    load_set(engine, 1, random_particles(rnd, 256, spread))
    ipart = [m.pack_irecord(rnd.randint(-spread, spread), rnd.randint(-spread, spread),
                            rnd.randint(-spread, spread), m.from_real(rnd.uniform(0, 300.0)))
             for _ in range(32)]
    load_set(engine, 9, ipart)
    load_set(engine, 10, ipart)

    # before any clearing sweep
    before = state_of(engine)
    out = engine.sweep(0, 1, False, True)
    group.equal((out["refused"], out["packets"], out["events"]["list_iset"]), (True, [], 1),
                "refused before a clearing sweep")
    group.equal(state_of(engine), before, "refused sweep changes nothing")
    group.equal(engine.counters["sweeps"], 0, "refused sweep not counted")
    group.equal(engine.counters["list_iset"], 1, "list_iset event counted")

    settings = {"eps2": m.from_real(0.01), "tblk": 0x123456, "jbase0": 100, "jbase1": 356}
    first = engine.sweep(0, 1, True, True, **settings)["packets"]
    second = engine.sweep(1, 1, True, True, **settings)["packets"]
    group.equal(engine.lists_iset, 1, "lists follow the clearing sweep")

    before = state_of(engine)
    out = engine.sweep(0, 2, False, False, **settings)
    group.equal((out["refused"], out["events"]["list_iset"]), (True, 1), "refused on another i-set")
    group.equal(state_of(engine), before, "refused on another i-set changes nothing")

    engine.sweep(0, 1, True, False, **settings)
    out = engine.sweep(1, 1, False, True, **settings)
    group.equal(out["refused"], False, "second pass runs")
    both = out["packets"]
    group.equal(engine.counters["sweeps"], 4, "sweeps counted")

    for p in range(32):
        for lane in range(4):
            word = 1 + 5 * p + lane
            group.equal(both[0][word][0], (first[0][word][0] + second[0][word][0]) & ((1 << 64) - 1),
                        "two passes add, particle %d word %d" % (p, lane))
        count = [packet[0][1 + 5 * p + 4][0] for packet in (first, second, both)]
        group.equal(count[2] & 0xFFFFFF, (count[0] & 0xFFFFFF) + (count[1] & 0xFFFFFF), "hits add")
        group.equal(count[2] >> 29, (count[0] | count[1]) >> 29, "flags combine")

    # lists append in pass order
    def particle_lists(packet):
        stored = [(packet[1 + p // 8][0] >> (8 * (p % 8))) & 0xFF for p in range(32)]
        words = [word for word, _ in packet[5:]]
        result = []
        for number in stored:
            count = -(-number // 4)
            entries = [(w >> (16 * i)) & 0xFFFF for w in words[:count] for i in range(4)][:number]
            result.append(entries)
            words = words[count:]
        return result

    expected = [(a + b)[:128] for a, b in zip(particle_lists(first[1]), particle_lists(second[1]))]
    group.equal(particle_lists(both[1]), expected, "lists of two passes")
    group.check(any(expected), "some hits in the random passes")
    group.check(all(index >= 356 for entries in particle_lists(second[1]) for index in entries),
                "second set's indices start at JBASE1")

    # a clearing sweep elsewhere moves the lists, a core reset forgets them
    engine.sweep(0, 2, True, False, **settings)
    group.equal(engine.sweep(0, 1, False, False)["refused"], True, "old i-set refused")
    group.equal(engine.sweep(0, 2, False, False)["refused"], False, "new i-set accepted")
    engine.core_reset()
    group.equal(engine.sweep(0, 2, False, False)["refused"], True, "refused after core reset")
    group.equal(engine.counters["list_iset"], 1, "core reset cleared the counters first")
    return group


def group_wrap():
    group = Group("accumulator wrap")
    engine = m.Engine(2)
    mass = word(0, 127 + 30, 0)
    load_set(engine, 1, [m.pack_jrecord(1 << 32, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, mass, 0)] * 256)

    # i-particle at distance 2^k: fx = 2^(62-2k) - 9 * 2^(41-2k), pot = -(2^(62-k) - 3 * 2^(41-k)) a pair
    distances = [0, 5, 10, 12]
    ipart = [m.pack_irecord((1 - (1 << k)) << 32, 0, 0, 0) for k in distances]
    ipart += [m.pack_irecord(1 << 32, 0, 0, 0)] * (32 - len(ipart))
    load_set(engine, 11, ipart)
    out = engine.sweep(1, 3, True, True)
    sums = out["packets"][0]

    for p, k in enumerate(distances):
        fx = 256 * ((1 << (62 - 2 * k)) - 9 * (1 << (41 - 2 * k)))
        pot = -256 * ((1 << (62 - k)) - 3 * (1 << (41 - k)))
        wrapped = [m.signed64(value) for value in (fx, 0, 0, pot)]
        got = [m.signed64(sums[1 + 5 * p + lane][0]) for lane in range(4)]
        group.equal(got, wrapped, "sums at distance 2^%d" % k)
        overflow = int(not (INT64_MIN <= fx <= INT64_MAX and INT64_MIN <= pot <= INT64_MAX))
        headroom = int(any(not -(1 << 59) <= value < (1 << 59) for value in wrapped))
        count = sums[1 + 5 * p + 4][0]
        group.equal((count >> 49) & 0x1F, overflow, "acc_overflow at distance 2^%d" % k)
        group.equal((count >> 54) & 0x1F, headroom, "headroom at distance 2^%d" % k)
        group.equal(engine.count[3][p] >> 54, 0, "headroom not stored at distance 2^%d" % k)
        group.equal(count & 0xFFFFFF, 0, "no hits with h2 = 0")

    # the coincident particles are all skipped
    group.equal([sums[1 + 5 * p + lane][0] for p in range(4, 32) for lane in range(5)], [0] * 140,
                "skipped pairs add nothing")
    flags = {((sums[5 * p + 5][0] >> 49) & 1, (sums[5 * p + 5][0] >> 54) & 1) for p in range(4)}
    group.equal(flags, {(0, 0), (0, 1), (1, 0), (1, 1)}, "every overflow and headroom combination seen")
    return group


def group_load(rnd):
    group = Group("load port")
    engine = m.Engine(2)
    records = [rnd.getrandbits(512) for _ in range(4)]

    events = engine.load(m.load_beats(0, 254, records[:3]))
    group.equal((events["load_overrun"], events["load_target"]), (1, 0), "j overrun event")
    group.equal((m.pack_jrecord(**engine.jrecord(0, 254)), m.pack_jrecord(**engine.jrecord(0, 255))),
                (records[0], records[1]), "records before the overrun written")
    group.equal(engine.jrecord(0, 0)["x"], 0, "overrun does not wrap")
    group.equal(engine.jbursts, [1, 0], "overrun burst counted")

    irecs = [rnd.getrandbits(256) for _ in range(3)]
    events = engine.load(m.load_beats(9, 30, irecs))
    group.equal(events["load_overrun"], 1, "i overrun event")
    group.equal([m.pack_irecord(**engine.irecord(1, p)) & ((1 << 241) - 1) for p in (30, 31)],
                [record & ((1 << 241) - 1) for record in irecs[:2]], "i-records before the overrun")
    group.equal(engine.ibursts, [0, 1, 0, 0], "i overrun counted")

    single = m.Engine(1)
    group.equal(single.load(m.load_beats(8, 15, irecs[:2]))["load_overrun"], 1, "one-pipe i overrun")
    group.equal(single.load(m.load_beats(8, 14, irecs[:2]))["load_overrun"], 0, "one-pipe i fits")

    # unknown targets
    for target in (2, 3, 7, 12, 15):
        before = state_of(engine)
        events = engine.load(m.load_beats(target, 0, records[:2], record_beats=4))
        group.equal((events["load_target"], events["load_overrun"], events["closed"]), (1, 0, 1),
                    "target %d" % target)
        group.equal(state_of(engine), before, "target %d writes and counts nothing" % target)
    group.equal(engine.counters["load_target"], 5, "load_target events counted")

    # header bits 7:4 and 127:16 are not part of the target
    engine.load([(0xF0 | (0x3 << 8) | (0xABC << 16), False)] + m.load_beats(0, 0, records[:1])[1:])
    group.equal(m.pack_jrecord(**engine.jrecord(0, 3)), records[0], "header upper bits ignored")

    # empty bursts count and wrap at 256
    engine = m.Engine(2)
    for _ in range(257):
        engine.load(m.load_beats(1, 0, []))
    group.equal(engine.jbursts, [0, 1], "burst count wraps")
    group.equal(engine.registers()["JBURSTS"], 0x0100, "JBURSTS register")
    engine.load(m.load_beats(11, 0, []))
    group.equal(engine.registers()["IBURSTS"], 0x01000000, "IBURSTS register")

    # an i-record cut after its first beat stays as it was
    cutting = m.Engine(2)
    cutting.load(m.load_beats(10, 2, irecs[:1]))
    cut = m.load_beats(10, 2, irecs[1:2])[:2]
    cut[-1] = (cut[-1][0], True)
    cutting.load(cut)
    group.equal(m.pack_irecord(**cutting.irecord(2, 2)) & ((1 << 241) - 1), irecs[0] & ((1 << 241) - 1),
                "i-record cut after one beat unchanged")

    # partial record, then a burst split across calls
    engine.load(m.load_beats(0, 5, records[:1]))
    beats = m.load_beats(0, 5, records[1:2])
    engine.load(beats[:2] + [(beats[2][0], True)])
    expected = (records[1] & ((1 << 256) - 1)) | (records[0] >> 256 << 256)
    group.equal(m.pack_jrecord(**engine.jrecord(0, 5)), expected, "mid-record close keeps old beats")
    beats = m.load_beats(10, 1, irecs[:2])
    engine.load(beats[:2])
    group.equal(engine.open_sets(), {"i2"}, "burst stays open")
    try:
        engine.sweep(0, 0, True, False)
        group.check(False, "sweep with an i-set open did not stop")
    except RuntimeError:
        group.check(True, "")
    engine.load(beats[2:])
    group.equal((engine.open_sets(), engine.ibursts[2]), (set(), 1), "split burst closes")
    group.equal(m.pack_irecord(**engine.irecord(2, 2)) & ((1 << 241) - 1),
                irecs[1] & ((1 << 241) - 1), "split burst writes")

    # several bursts in one call
    events = engine.load(m.load_beats(1, 0, records[:1]) + m.load_beats(6, 0, []) + m.load_beats(0, 255, records[:2]))
    group.equal(events, {"load_target": 1, "load_overrun": 1, "closed": 3}, "three bursts in one call")

    # a core reset drops the open burst and the counts, and keeps the memories
    engine.load(m.load_beats(0, 9, records[:1])[:3])
    engine.core_reset()
    group.equal((engine.open_sets(), engine.jbursts, engine.ibursts, engine.lists_iset),
                (set(), [0, 0], [0, 0, 0, 0], None), "core reset clears")
    group.equal(m.pack_jrecord(**engine.jrecord(0, 5)), expected, "core reset keeps memories")
    group.equal(engine.load(m.load_beats(0, 200, records[:1]))["closed"], 1, "port parses headers again")
    return group


def group_events():
    group = Group("sweep events")
    engine = m.Engine(2)
    big = word(0, 127 + 40, 0)
    records = line_jset()
    records[7] = m.pack_jrecord(0, 0, 0, big, big, 0, 0, 0, 0, 0, 0, 0, ONE, 0)
    records[9] = m.pack_jrecord(0, 0, 0, 0, 0, big, 0, 0, 0, 0, 0, 0, ONE, 0)
    load_set(engine, 0, records)
    load_set(engine, 8, [m.pack_irecord(0, 0, 0, 0)] * 32)
    out = engine.sweep(0, 0, True, False, tblk=4 << 20)
    group.equal(out["events"], {"predict_sat": 3, "list_iset": 0, "sweep_done": 1, "readback_done": 0},
                "predictor saturation events")
    group.equal((out["packets"], engine.counters["predict_sat"]), ([], 3), "no readback, events kept")
    out = engine.sweep(0, 0, False, True, tblk=4 << 20)
    group.equal(out["events"]["readback_done"], 1, "readback event")
    group.equal(engine.registers()["SWEEPS"], 2, "SWEEPS register")
    return group


def run_group(function, *arguments):
    try:
        return function(*arguments)
    except Exception as error:
        group = Group(function.__name__[len("group_"):].replace("_", " "))
        group.check(False, "crashed: %s: %s" % (type(error).__name__, error))
        return group


def main():
    rnd = random.Random(20240611)
    start = time.time()
    groups = [
        run_group(group_binary, rnd, "fmul", m.fmul, ref_fmul),
        run_group(group_binary, rnd, "fadd", m.fadd, ref_fadd),
        run_group(group_binary, rnd, "fsub", m.fsub, ref_fsub),
        run_group(group_unary, rnd),
        run_group(group_itof, rnd),
        run_group(group_ftoi, rnd),
        run_group(group_conversions, rnd),
        run_group(group_seed, rnd),
        run_group(group_records, rnd),
        run_group(group_predict, rnd),
        run_group(group_pair, rnd),
        run_group(group_lists),
        run_group(group_refusal_and_passes, rnd),
        run_group(group_wrap),
        run_group(group_load, rnd),
        run_group(group_events),
    ]

    passed = failed = 0
    for group in groups:
        status = "FAIL" if group.failed else "ok"
        note = getattr(group, "note", "")
        print("%-4s %-40s %6d passed %4d failed%s" % (status, group.name, group.passed, group.failed,
                                                      "  (" + note + ")" if note else ""))
        for message in group.messages:
            print("     " + message)
        passed += group.passed
        failed += group.failed
    print("time %.1f s" % (time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
