#!/usr/bin/env python3
"""Write j-records, sweeps and expected predicted particles for the predictor bench.

pred_load.txt      set j record: records loaded before the first sweep
pred_sweeps.txt    set tblk jbase saturations, one line a sweep
pred_writes.txt    sweep kind set j record: writes during sweep `sweep`, kind D
                   into the idle set while it runs, kind A into the swept set
                   once jset_busy has fallen
pred_expected.txt  x y z mass index, 256 lines a sweep
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import fpe_model as model  # noqa: E402

MASK64 = (1 << 64) - 1
MASK24 = (1 << 24) - 1


def f32(x):
    return model.from_real(x)


def f24(x):
    return model.from_real(x) >> 8


def random_float(rnd, scale):
    r = rnd.random()
    if r < 0.05:
        return rnd.choice([0, 0x80000000, 0x7FFFFFFF, 0xFFFFFFFF, 0x00800000, 0x7F800000, 0x00000005])
    if r < 0.1:
        return rnd.getrandbits(32)
    return f32(rnd.uniform(-scale, scale))


def random_record(rnd, tblk):
    r = rnd.random()
    if r < 0.1:
        tj = (tblk - rnd.choice([0, 1, -1, 1 << 23, (1 << 23) - 1, -((1 << 23) - 1)])) & MASK24
    else:
        tj = (tblk - rnd.randrange(-5000, 5000)) & MASK24
    spread = rnd.choice([1 << 40, 1 << 62])
    pos = [rnd.randrange(-spread, spread) for _ in range(3)]
    if rnd.random() < 0.1:
        pos = [rnd.choice([-(1 << 63), (1 << 63) - 1]) for _ in range(3)]
    v = [random_float(rnd, 1e3) for _ in range(3)]
    a2 = [random_float(rnd, 1e3) for _ in range(3)]
    j6 = [random_float(rnd, 1e3) >> 8 if rnd.random() < 0.9 else rnd.getrandbits(24) for _ in range(3)]
    if rnd.random() < 0.05:
        # fast enough to saturate the displacement
        v = [f32(rnd.choice([-1, 1]) * 1e30) for _ in range(3)]
    mass = random_float(rnd, 10.0)
    return model.pack_jrecord(pos[0], pos[1], pos[2], v[0], v[1], v[2], a2[0], a2[1], a2[2],
                              j6[0], j6[1], j6[2], mass, tj)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--sweeps", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", action="store_true")
    args = parser.parse_args()
    rnd = random.Random(args.seed)

    memory = [[0] * 256 for _ in range(2)]
    load = []
    tblk = rnd.getrandbits(24)
    for s in range(2):
        for j in range(256):
            memory[s][j] = random_record(rnd, tblk)
            load.append("%d %02x %0128x" % (s, j, memory[s][j]))

    sweeps = []
    writes = []
    expected = []
    for k in range(args.sweeps):
        s = k % 2 if k < 2 else rnd.randrange(2)
        tblk = (tblk + rnd.randrange(0, 200)) & MASK24
        jbase = rnd.choice([0, 0xFFFF - rnd.randrange(256), rnd.getrandbits(16)])
        saturations = 0
        for j in range(256):
            result = model.predict(model.unpack_jrecord(memory[s][j]), tblk)
            saturations += result["sat"]
            expected.append("%016x %016x %016x %08x %04x" % (result["x"] & MASK64, result["y"] & MASK64,
                                                            result["z"] & MASK64, result["mass"],
                                                            (jbase + j) & 0xFFFF))
        sweeps.append("%d %06x %04x %d" % (s, tblk, jbase, saturations))

        # writes for the next sweeps, applied after this one's reads
        next_tblk = tblk
        for j in rnd.sample(range(256), 40):
            memory[1 - s][j] = random_record(rnd, next_tblk)
            writes.append("%d D %d %02x %0128x" % (k, 1 - s, j, memory[1 - s][j]))
        for j in rnd.sample(range(256), 20):
            memory[s][j] = random_record(rnd, next_tblk)
            writes.append("%d A %d %02x %0128x" % (k, s, j, memory[s][j]))

    if args.inject:
        fields = expected[len(expected) // 2].split()
        fields[0] = "%016x" % (int(fields[0], 16) ^ 1)
        expected[len(expected) // 2] = " ".join(fields)

    args.out.mkdir(parents=True, exist_ok=True)
    for name, lines in (("load", load), ("sweeps", sweeps), ("writes", writes), ("expected", expected)):
        (args.out / ("pred_%s.txt" % name)).write_text("".join(line + "\n" for line in lines))
    print("sweeps %d, saturating displacements %s" % (len(sweeps), [line.split()[3] for line in sweeps]))


if __name__ == "__main__":
    main()
