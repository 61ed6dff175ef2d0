#!/usr/bin/env python3
"""Write unit test vectors for the arithmetic units from the reference model.

Each file holds one vector a line, inputs then expected outputs, in hex.
With --inject, one expected word in each file has its lowest bit flipped,
so that the bench must report failures.
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fpe_model as model  # noqa: E402

MASK64 = (1 << 64) - 1


def word(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def fields(w):
    return (w >> 31) & 1, (w >> 23) & 0xFF, w & 0x7FFFFF


# operand sources

def random_word(rnd, exponents=None):
    choice = rnd.random()
    if exponents is not None:
        exponent = rnd.choice(exponents)
    elif choice < 0.05:
        exponent = 0
    elif choice < 0.15:
        exponent = rnd.choice([1, 2, 3, 125, 126, 127, 128, 129, 253, 254, 255])
    else:
        exponent = rnd.randrange(1, 256)
    r = rnd.random()
    if r < 0.1:
        fraction = 0
    elif r < 0.2:
        fraction = 0x7FFFFF
    elif r < 0.3:
        fraction = rnd.getrandbits(4) << rnd.randrange(0, 20)
    else:
        fraction = rnd.getrandbits(23)
    return word(rnd.getrandbits(1), exponent, fraction)


def narrow(w, bits):
    """Clear all but the top bits of the fraction, for narrow significands."""
    return w & ~((1 << (24 - bits)) - 1)


def sig_with_low_zeros(rnd, zeros):
    """A 24-bit significand whose lowest set bit is at place `zeros`."""
    high = rnd.getrandbits(23 - zeros) | (1 << (23 - zeros))
    return ((high << 1) | 1) << zeros if zeros < 23 else 1 << 23


def mul_tie(rnd, abits=24, bbits=24):
    # a = A * 2^s and b = B * 2^t with A and B odd put the product's lowest set bit
    # at s + t, which is the round bit when it sits just below the kept 24 bits
    while True:
        s = rnd.randrange(24 - abits, 24)
        t = rnd.randrange(24 - bbits, 24)
        ma = (rnd.getrandbits(23 - s) << (s + 1)) | (1 << s) | (1 << 23) if s < 23 else 1 << 23
        mb = (rnd.getrandbits(23 - t) << (t + 1)) | (1 << t) | (1 << 23) if t < 23 else 1 << 23
        product = ma * mb
        place = 23 if product >> 47 else 22
        if (product & ((1 << (place + 1)) - 1)) == 1 << place:
            ea = rnd.randrange(100, 150)
            eb = rnd.randrange(100, 150)
            return word(rnd.getrandbits(1), ea, ma), word(rnd.getrandbits(1), eb, mb)


def mul_carry(rnd, abits=24, bbits=24):
    # products just under a power of two, so that rounding carries out
    while True:
        ma = (1 << 23) | (rnd.getrandbits(23) & ~((1 << (24 - abits)) - 1))
        target = 1 << rnd.choice([47, 48])
        mb = -(-target // ma) - rnd.randrange(0, 2)
        mb &= ~((1 << (24 - bbits)) - 1)
        if (1 << 23) <= mb < (1 << 24):
            return (word(rnd.getrandbits(1), rnd.randrange(1, 256), ma),
                    word(rnd.getrandbits(1), rnd.randrange(1, 256), mb))


def mul_pair(rnd, abits=24, bbits=24):
    r = rnd.random()
    if r < 0.15:
        a, b = mul_tie(rnd, abits, bbits)
    elif r < 0.25:
        a, b = mul_carry(rnd, abits, bbits)
    elif r < 0.45:
        # exponent sums at the flush and saturation limits
        total = rnd.choice([126, 127, 128, 129, 380, 381, 382, 383])
        ea = rnd.randrange(max(1, total - 255), min(255, total - 1) + 1)
        a = random_word(rnd, [ea])
        b = random_word(rnd, [total - ea])
    else:
        a, b = random_word(rnd), random_word(rnd)
    return narrow(a, abits), narrow(b, bbits)


def add_pair(rnd, nonnegative=False):
    r = rnd.random()
    a = random_word(rnd)
    if r < 0.25:
        # close exponents, cancellation
        _, ea, _ = fields(a)
        eb = min(255, max(0, ea + rnd.choice([-2, -1, 0, 0, 1, 2])))
        b = random_word(rnd, [eb])
        if rnd.random() < 0.2:
            b = (a & 0x7FFFFFFF) | (b & 0x80000000)
    elif r < 0.4:
        # the smaller operand shifted out at exactly half, or just around it
        _, ea, _ = fields(a)
        distance = rnd.randrange(1, 28)
        eb = max(0, ea - distance)
        b = word(rnd.getrandbits(1), eb, rnd.choice([0, 1, 0x400000, 0x7FFFFF, rnd.getrandbits(23)]))
    elif r < 0.5:
        # sums near the saturation limit and differences near the flush limit
        a = random_word(rnd, [rnd.choice([1, 2, 3, 253, 254, 255])])
        b = random_word(rnd, [rnd.choice([1, 2, 3, 253, 254, 255])])
    else:
        b = random_word(rnd)
    if rnd.random() < 0.5:
        a, b = b, a
    if nonnegative:
        a &= 0x7FFFFFFF
        b &= 0x7FFFFFFF
    return a, b


def random_int(rnd, bits):
    """Signed integer of up to `bits` bits with a spread of magnitudes and patterns."""
    r = rnd.random()
    size = rnd.randrange(1, bits)
    if r < 0.1:
        n = (1 << size) - 1
    elif r < 0.2:
        n = 1 << size
    elif r < 0.35:
        # tie: the bits below the kept 24 are exactly half
        if size > 25:
            n = (rnd.getrandbits(24) | (1 << 23)) << (size - 24) | (1 << (size - 25))
            n >>= 0
        else:
            n = rnd.getrandbits(size)
    elif r < 0.4:
        n = 0
    else:
        n = rnd.getrandbits(size)
    n = min(n, (1 << (bits - 1)) - 1)
    return -n if rnd.getrandbits(1) else n


def h(value, bits):
    return value & ((1 << bits) - 1), bits


def pack(items):
    """Fields from the most significant down, as one hex word."""
    value = 0
    width = 0
    for field, bits in items:
        value = (value << bits) | field
        width += bits
    return "%0*x" % ((width + 3) // 4, value)


# vector sets

def vectors_fmul(rnd, count, abits, bbits, half=False, negate=False):
    lines = []
    for _ in range(count):
        a, b = mul_pair(rnd, abits, bbits)
        p = model.fmul(a, b)
        if half:
            p = model.half(p)
        if negate:
            p = model.neg(p)
        lines.append(([h(a >> (24 - abits), abits + 8), h(b >> (24 - bbits), bbits + 8)], [h(p, 32)]))
    return lines


def vectors_fsquare(rnd, count, bits):
    lines = []
    for _ in range(count):
        a = narrow(random_word(rnd) & 0x7FFFFFFF, bits)
        if rnd.random() < 0.2:
            a = narrow(mul_carry(rnd, bits, bits)[0] & 0x7FFFFFFF, bits)
        p = model.fmul(a, a)
        lines.append(([h(a >> (24 - bits), bits + 7)], [h(p, 31)]))
    return lines


def vectors_fadd(rnd, count):
    lines = []
    for _ in range(count):
        a, b = add_pair(rnd)
        lines.append(([h(a, 32), h(b, 32)], [h(model.fadd(a, b), 32)]))
    return lines


def vectors_fsum(rnd, count):
    lines = []
    for _ in range(count):
        a, b = add_pair(rnd, nonnegative=True)
        lines.append(([h(a, 31), h(b, 31)], [h(model.fadd(a, b), 31)]))
    return lines


def vectors_itof(rnd, count, bits, k):
    lines = []
    edges = [0, 1, -1, (1 << (bits - 1)) - 1, -((1 << (bits - 1)) - 1)]
    for i in range(count):
        n = edges[i] if i < len(edges) else random_int(rnd, bits)
        lines.append(([h(abs(n), bits - 1), h(1 if n < 0 else 0, 1)], [h(model.itof(n, k), 32)]))
    return lines


def vectors_ftoi(rnd, count):
    lines = []
    edges = [word(1, 158, 0), word(0, 158, 0), word(1, 158, 1), word(0, 157, 0x7FFFFF),
             word(1, 157, 0x7FFFFF), word(0, 255, 0x7FFFFF), word(1, 94, 0), word(0, 94, 1),
             word(0, 93, 0x7FFFFF), word(0, 0, 5), word(1, 0, 0)]
    for i in range(count):
        if i < len(edges):
            a = edges[i]
        elif rnd.random() < 0.5:
            a = random_word(rnd, [rnd.randrange(90, 160)])
        else:
            a = random_word(rnd)
        clear = 1 if rnd.random() < 0.05 else 0
        value, saturated = (0, False) if clear else model.ftoi(a, 32)
        lines.append(([h(a, 32), h(clear, 1)], [h(value, 64), h(int(saturated), 1)]))
    return lines


def vectors_diff(rnd, count):
    lines = []
    extremes = [-(1 << 63), (1 << 63) - 1, 0, 1, -1]
    for _ in range(count):
        r = rnd.random()
        if r < 0.1:
            a = b = random_int(rnd, 64)
        elif r < 0.3:
            a, b = rnd.choice(extremes), rnd.choice(extremes)
        else:
            a, b = random_int(rnd, 64), random_int(rnd, 64)
        d = a - b
        lines.append(([h(a, 64), h(b, 64)], [h(abs(d), 64), h(int(d < 0), 1), h(int(d == 0), 1)]))
    return lines


def vectors_rsqrt(rnd, count):
    lines = []
    for i in range(count):
        if i < 1024:
            # every table entry at both an even and an odd exponent
            index = i % 512
            parity = index >> 8
            exponent = rnd.randrange(1, 128) * 2 + (1 - parity)
            exponent = min(exponent, 255)
            if (exponent - 127) % 2 != parity:
                exponent -= 1
            r2 = word(0, exponent, ((index & 0xFF) << 15) | rnd.getrandbits(15))
        elif i < 1040:
            r2 = word(0, [0, 1, 2, 253, 254, 255, 126, 127][i % 8], rnd.choice([0, 0x7FFFFF, rnd.getrandbits(23)]))
        else:
            r2 = random_word(rnd) & 0x7FFFFFFF
        y0 = model.seed(r2)
        y1 = model.fmul(y0, model.fsub(model.F32_ONE_HALF, model.half(model.fmul(r2, model.fmul(y0, y0)))))
        lines.append(([h(r2, 31)], [h(y1, 32)]))
    return lines


UNITS = {
    "fmul_24x24": lambda rnd, n: vectors_fmul(rnd, n, 24, 24),
    "fmul_24x16": lambda rnd, n: vectors_fmul(rnd, n, 24, 16),
    "fmul_13x24": lambda rnd, n: vectors_fmul(rnd, n, 13, 24),
    "fmul_half_neg": lambda rnd, n: vectors_fmul(rnd, n, 24, 24, half=True, negate=True),
    "fsquare_24": lambda rnd, n: vectors_fsquare(rnd, n, 24),
    "fsquare_13": lambda rnd, n: vectors_fsquare(rnd, n, 13),
    "fadd": vectors_fadd,
    "fsum": vectors_fsum,
    "itof_65": lambda rnd, n: vectors_itof(rnd, n, 65, 32),
    "itof_24": lambda rnd, n: vectors_itof(rnd, n, 25, 20),
    "ftoi": vectors_ftoi,
    "diff": vectors_diff,
    "rsqrt": vectors_rsqrt,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", action="store_true")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name, make in UNITS.items():
        rnd = random.Random("%s-%d" % (name, args.seed))
        lines = make(rnd, args.count)
        if args.inject:
            # flip the lowest bit of one expected word: a rounding bit in most units
            inputs, outputs = lines[len(lines) // 2]
            value, bits = outputs[0]
            outputs[0] = (value ^ 1, bits)
        text = "".join(pack(inputs) + " " + pack(outputs) + "\n" for inputs, outputs in lines)
        (args.out / (name + ".hex")).write_text(text)

if __name__ == "__main__":
    main()
