#!/usr/bin/env python3
"""Tables of the setup profile that scripts/setup_profile.tcl writes: endpoints by unit and by
kind of path, and the worst paths' clock arrivals with and without the derates."""
import argparse
import re
import sys

BINS = [(None, 0.0), (0.0, 10.0), (10.0, 25.0), (25.0, 50.0), (50.0, 100.0), (100.0, None)]
DEPTHS = [(0, 8), (9, 12), (13, 16), (17, 20), (21, None)]


def fail(message):
    sys.exit(f"setup_profile_report: {message}")


def read_endpoints(path):
    rows = []
    declared = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("# endpoints"):
            declared = int(line.split()[2])
            continue
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 8:
            fail(f"{path}:{number}: expected 8 columns, got {len(words)}")
        rows.append({"slack": float(words[0]), "unit": words[1], "kind": words[2], "depth": int(words[3]),
                     "start": words[4], "end": words[5]})
    if declared is None or not rows:
        fail(f"{path} has no endpoints")
    return rows, declared


def bin_label(low, high):
    if low is None:
        return f"< {high:g}"
    if high is None:
        return f">= {low:g}"
    return f"{low:g} to {high:g}"


def in_bin(value, low, high):
    return (low is None or value >= low) and (high is None or value < high)


def kind_of(row):
    if row["kind"] != "reg_to_reg":
        return row["kind"].replace("_", " ")
    for low, high in DEPTHS:
        if row["depth"] >= low and (high is None or row["depth"] <= high):
            return f"reg to reg, depth {low}+" if high is None else f"reg to reg, depth {low} to {high}"
    fail(f"no depth bin for {row['depth']}")


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def histogram(rows, key, order=None):
    groups = {}
    for row in rows:
        groups.setdefault(key(row), []).append(row)
    names = order if order else sorted(groups)
    out = []
    for name in names:
        if name not in groups:
            continue
        members = groups[name]
        counts = [sum(1 for row in members if in_bin(row["slack"], low, high)) for low, high in BINS]
        out.append([name, len(members), f"{min(row['slack'] for row in members):.1f}"] + counts)
    return table(["group", "endpoints", "worst ps"] + [bin_label(low, high) for low, high in BINS], out)


def read_paths(path):
    """Each path's launch and capture clock arrival at the registers, and the common-path credit."""
    text = open(path).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = block.split()[1]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        arrival, required = block.split("data arrival time", 1)
        period = re.search(r"([\d.]+)\s+[\d.]+\s+clock \S+ \(rise edge\)", required)
        launch = re.search(r"([\d.]+) \^ " + re.escape(start) + r"/CLK ", arrival)
        capture = re.search(r"([\d.]+) \^ " + re.escape(end) + r"/CLK ", required)
        credit = re.search(r"(-?[\d.]+)\s+[\d.]+\s+clock reconvergence pessimism", required)
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if not (period and slack):
            fail(f"{path}: path {start} to {end} has no period or slack line")
        paths.append({
            "start": start, "end": end, "slack": float(slack.group(1)),
            "launch": float(launch.group(1)) if launch else None,
            "capture": float(capture.group(1)) - float(period.group(1)) if capture else None,
            "credit": float(credit.group(1)) if credit else 0.0,
        })
    if not paths:
        fail(f"{path} holds no paths")
    return paths


def short(name):
    return name.replace("$_DFF_P_", "").replace("$_SDFF_PP0_", "")


def number(value):
    return ".." if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("profile", help="endpoint table of setup_profile.tcl")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    rows, declared = read_endpoints(args.profile)
    derated = read_paths(args.profile + ".paths")
    nominal = read_paths(args.profile + ".paths.nominal")
    if [(p["start"], p["end"]) for p in derated] != [(p["start"], p["end"]) for p in nominal]:
        fail("the derated and nominal path lists differ")

    kinds = [kind_of(row) for row in rows]
    order = sorted(set(kinds), key=lambda name: (not name.startswith("reg to reg"), name))
    with open(args.output, "w") as out:
        out.write(f"Endpoints with a setup check: {len(rows)} of {declared} listed, worst "
                  f"{min(row['slack'] for row in rows):.1f} ps, {sum(1 for row in rows if row['slack'] < 0)} "
                  f"below 0 ps.\n\nBy unit (of the endpoint, or of the start for an output port):\n\n")
        out.write(histogram(rows, lambda row: row["unit"]))
        out.write("\nBy kind of path:\n\n")
        out.write(histogram(rows, kind_of, order))
        out.write("\nWorst paths. Launch and capture are the clock arrivals at the two registers, "
                  "first as constrained (late launch, early capture, with the common path's credit), "
                  "then without derates, where the credit is zero.\n\n")
        lines = []
        for index, (late, plain) in enumerate(zip(derated, nominal), 1):
            skew = None if late["launch"] is None or late["capture"] is None else \
                late["capture"] - late["launch"] + late["credit"]
            plain_skew = None if plain["launch"] is None or plain["capture"] is None else \
                plain["capture"] - plain["launch"]
            lines.append([index, f"{late['slack']:.1f}", short(late["start"]), short(late["end"]),
                          number(late["launch"]), number(late["capture"]), number(late["credit"]), number(skew),
                          number(plain["launch"]), number(plain["capture"]), number(plain_skew)])
        out.write(table(["#", "slack", "start", "end", "launch", "capture", "credit", "net",
                         "launch 0", "capture 0", "net 0"], lines))


if __name__ == "__main__":
    main()
