#!/usr/bin/env python3
"""Write stimulus and expected results for the force pipeline bench.

stimulus: one line a cycle.
  W addr record        i-data write (addr is {iset, slot})
  C iset eps2          sweep settings, applied while the pipeline is empty
  P slot first last x y z mass index
  G                    an idle cycle
  D                    wait until the pipeline has drained
expected: one line a pair, in pair order:
  slot first last fx fy fz pot sat hit index
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fpe_model as model  # noqa: E402

MASK64 = (1 << 64) - 1
INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1


def f32(x):
    return model.from_real(x)


def random_position(rnd, spread):
    r = rnd.random()
    if r < 0.05:
        return rnd.choice([INT64_MIN, INT64_MAX, 0, 1, -1])
    return max(INT64_MIN, min(INT64_MAX, rnd.randrange(-spread, spread + 1)))


def random_mass(rnd):
    r = rnd.random()
    if r < 0.05:
        return rnd.choice([0, 0x80000000, 0x7F7FFFFF, 0x7FFFFFFF, 0x00800000, 0x00000123])
    if r < 0.15:
        # heavy enough to saturate close forces and potentials
        return model.from_real(rnd.uniform(1e20, 1e30))
    return model.from_real(rnd.uniform(0.001, 1000.0))


def random_eps2(rnd):
    return rnd.choice([0, 0, 0x80000000, 0x00000001, f32(1e-12), f32(0.01), f32(1.0) | 0x80000000,
                       0x7F800000, 0x00800000])


def h2_near(rnd, s2):
    choice = rnd.random()
    if choice < 0.2:
        return s2
    if choice < 0.35:
        return s2 + 1 if s2 & 0x7FFFFFFF else 0x00800000
    if choice < 0.45:
        return (s2 - 1) if s2 & 0x7F800000 else 0
    if choice < 0.55:
        return s2 | 0x80000000
    if choice < 0.6:
        return rnd.getrandbits(23)
    return rnd.getrandbits(32)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--sweeps", type=int, default=6)
    parser.add_argument("--particles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", action="store_true")
    args = parser.parse_args()
    rnd = random.Random(args.seed)

    stimulus = []
    expected = []
    for sweep in range(args.sweeps):
        iset = rnd.randrange(4)
        eps2 = random_eps2(rnd) if sweep else 0
        spread = rnd.choice([1 << 20, 1 << 40, 1 << 62, 1 << 63])
        base = [random_position(rnd, spread) for _ in range(3)]

        # i-particles, some of which are also j-particles
        irecords = []
        for slot in range(16):
            pos = [random_position(rnd, spread) for _ in range(3)]
            irecords.append({"x": pos[0], "y": pos[1], "z": pos[2], "h2": rnd.getrandbits(32),
                             "self_index": rnd.getrandbits(16), "self_valid": rnd.getrandbits(1)})

        jpreds = []
        for j in range(args.particles):
            kind = rnd.random()
            index = rnd.getrandbits(16)
            if kind < 0.15:
                # on top of an i-particle, and often the same particle
                slot = rnd.randrange(16)
                pos = [irecords[slot][a] for a in "xyz"]
                if rnd.random() < 0.5:
                    irecords[slot]["self_index"] = index
                    irecords[slot]["self_valid"] = 1
            elif kind < 0.25:
                # one unit step away in each axis from an i-particle
                slot = rnd.randrange(16)
                pos = [max(INT64_MIN, min(INT64_MAX, irecords[slot][a] + rnd.choice([-1, 0, 1])))
                       for a in "xyz"]
            else:
                pos = [random_position(rnd, spread) for _ in range(3)]
            jpreds.append({"x": pos[0], "y": pos[1], "z": pos[2], "mass": random_mass(rnd),
                           "index": index})

        # h2 near each slot's s2 against one of the j-particles
        for slot in range(16):
            if rnd.random() < 0.6:
                jp = rnd.choice(jpreds)
                trace = model.pair(dict(irecords[slot], self_valid=0), jp, 0x3F800000, 0, trace=True)
                if "trace" in trace:
                    irecords[slot]["h2"] = h2_near(rnd, trace["trace"]["s2"])

        stimulus.append("D")
        for slot, rec in enumerate(irecords):
            word = model.pack_irecord(rec["x"], rec["y"], rec["z"], rec["h2"], rec["self_index"],
                                      rec["self_valid"])
            # reserved bits are ignored
            word |= rnd.getrandbits(15) << 241
            stimulus.append("W %02x %064x" % ((iset << 4) | slot, word))
        stimulus.append("C %x %08x" % (iset, eps2))
        for _ in range(rnd.randrange(0, 5)):
            stimulus.append("G")

        for j, jp in enumerate(jpreds):
            for slot in range(16):
                first = int(j == 0)
                last = int(j == len(jpreds) - 1 and slot == 15)
                stimulus.append("P %x %d %d %016x %016x %016x %08x %04x" % (
                    slot, first, last, jp["x"] & MASK64, jp["y"] & MASK64, jp["z"] & MASK64,
                    jp["mass"], jp["index"]))
                result = model.pair(irecords[slot], jp, eps2, jp["index"])
                sat = sum(int(bit) << i for i, bit in enumerate(result["sat"]))
                expected.append([slot, first, last, result["fx"] & MASK64, result["fy"] & MASK64,
                                 result["fz"] & MASK64, result["pot"] & MASK64, sat, int(result["hit"]),
                                 jp["index"]])
    stimulus.append("D")

    if args.inject:
        expected[len(expected) // 2][3] ^= 1

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "pipe_stimulus.txt").write_text("\n".join(stimulus) + "\n")
    (args.out / "pipe_expected.txt").write_text("".join(
        "%x %d %d %016x %016x %016x %016x %x %d %04x\n" % tuple(e) for e in expected))

    skipped = hits = saturated = 0
    for e in expected:
        hits += e[8]
        saturated += e[7] != 0
    print("pairs %d, hits %d, saturating %d" % (len(expected), hits, saturated))


if __name__ == "__main__":
    main()
