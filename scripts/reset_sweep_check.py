#!/usr/bin/env python3
"""Classifies every fall of the reset sweep's log as allowed or not, and prints one summary line."""
import argparse
import re
import sys

# STATUS, ERROR and IRQ fields of the interface description, APB
STATUS_QUEUED = 0x001
ERROR_NAMES = ["refused_full", "refused_reset", "dropped", "list_iset", "load_target", "load_overrun",
               "predict_sat"]
REFUSED_RESET = 0x02
DROPPED = 0x04
IRQ_ERROR = 0x4

FIELDS = {
    "A": ["before", "start_slverr", "queued", "start_flip", "fall_flip", "status", "error", "irq", "refused",
          "apb_irq", "on_time"],
    "B": ["before", "ready", "slverr", "flip", "status", "error", "irq", "refused", "apb_irq", "on_time"],
}
LINE = re.compile(r"^SWEEP case=(\S+) t=(\d+)((?: \w+=\S+)+)$")
ALLOWED = {"A": ["dropped"], "B": ["refused", "taken and dropped"]}


def error_text(error):
    names = [name for bit, name in enumerate(ERROR_NAMES) if error >> bit & 1]
    return "ERROR " + ("+".join(names) if names else "clear")


def set_up_faults(values, case):
    faults = []
    if values["before"]:
        faults.append(f"STATUS {values['before']:#05x} before the start")
    if not values["on_time"]:
        faults.append("an APB answer off its cycle")
    if case == "A":
        if values["start_slverr"]:
            faults.append("START refused")
        if values["queued"] != STATUS_QUEUED:
            faults.append(f"STATUS {values['queued']:#05x} after the start")
        if not values["start_flip"]:
            faults.append("START kept the toggle")
    elif not values["ready"]:
        faults.append("START not answered")
    return faults


def after_faults(values):
    """What must hold once the core reset is over, whichever way the command went."""
    faults = []
    if values["status"]:
        faults.append(f"STATUS {values['status']:#05x} after the reset")
    if values["irq"] != IRQ_ERROR:
        faults.append(f"IRQ {values['irq']:#x}")
    if values["apb_irq"] != 1:
        faults.append("apb_irq low")
    return faults


def classify(case, values):
    faults = set_up_faults(values, case)
    if faults:
        return named("set-up failed", faults)

    error = values["error"]
    if case == "A":
        faults = []
        if error & ~DROPPED:
            faults.append(error_text(error))
        if values["refused"]:
            faults.append(f"REFUSED {values['refused']}")
        if values["fall_flip"]:
            faults.append("toggle flipped by the reset")
        faults += after_faults(values)
        if not error & DROPPED:
            return named("dropped lost", faults)
        return named("dropped", faults)

    # Case B goes one of two ways, told apart by apb_slverr and the toggle.
    refused = values["slverr"] == 1
    flipped = values["flip"] == 1
    if refused and not flipped:
        faults = []
        if values["refused"] != 1:
            faults.append(f"REFUSED {values['refused']}")
        if error != REFUSED_RESET:
            faults.append(error_text(error))
        return named("refused", faults + after_faults(values))
    if flipped and not refused and not values["refused"]:
        faults = []
        if error & ~DROPPED:
            faults.append(error_text(error))
        faults += after_faults(values)
        if not error & DROPPED:
            return named("unreported loss", faults)
        return named("taken and dropped", faults)
    details = [f"apb_slverr {values['slverr']}", f"REFUSED {values['refused']}", error_text(error)]
    if flipped:
        return named("refused yet flipped", details + after_faults(values))
    return named("start lost", details + after_faults(values))


def named(name, faults):
    return f"{name} with {', '.join(faults)}" if faults else name


def spans(numbers):
    numbers = sorted(numbers)
    parts = []
    first = last = numbers[0]
    for number in numbers[1:]:
        if number == last + 1:
            last = number
            continue
        parts.append(f"{first}-{last}" if last > first else f"{first}")
        first = last = number
    parts.append(f"{first}-{last}" if last > first else f"{first}")
    return " ".join(parts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--case", choices=["A", "B"], required=True)
    parser.add_argument("--pipes", type=int, required=True)
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--last", type=int, default=400)
    args = parser.parse_args()
    label = f"reset-sweep: PIPES={args.pipes} case {args.case}"

    problems = []
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"{label}: FAIL, cannot read {args.log}: {error}")
        return 1

    # head and tail of the run
    starts = [line for line in lines if line.startswith("SWEEP START ")]
    expected_start = (f"SWEEP START case={args.case} first={args.first} last={args.last} "
                      f"pipes={args.pipes} on_time=1")
    if starts != [expected_start]:
        problems.append(f"start line {starts!r}, expected {expected_start!r}")
    falls = args.last - args.first + 1
    if f"SWEEP END case={args.case} falls={falls}" not in lines:
        problems.append("no end line")

    # falls
    classes = {}
    seen = set()
    unparsed = 0
    for line in lines:
        if not line.startswith("SWEEP case="):
            continue
        match = LINE.match(line)
        if not match or match.group(1) != args.case:
            unparsed += 1
            problems.append(f"unparsed line '{line}'")
            continue
        t = int(match.group(2))
        pairs = dict(item.split("=", 1) for item in match.group(3).split())
        if sorted(pairs) != sorted(FIELDS[args.case]) or t in seen or not args.first <= t <= args.last:
            unparsed += 1
            problems.append(f"unparsed line '{line}'")
            continue
        seen.add(t)
        if any(re.search(r"[^0-9a-f]", value) for value in pairs.values()):
            name = "unknown value"
        else:
            name = classify(args.case, {key: int(value, 16) for key, value in pairs.items()})
        classes.setdefault(name, []).append(t)

    missing = set(range(args.first, args.last + 1)) - seen
    if missing:
        problems.append(f"no outcome for t {spans(missing)}")
    for problem in problems[:10]:
        print(f"{label}: {problem}")

    allowed = [f"{len(classes[name])} {name}" for name in ALLOWED[args.case] if name in classes]
    faults = [f"{len(times)} {name} (t {spans(times)})" for name, times in sorted(classes.items(), key=lambda item: min(item[1]))
              if name not in ALLOWED[args.case]]
    passed = not problems and not faults and len(seen) == falls
    print(f"{label}: {len(seen)} of {falls} falls classified, {unparsed} unparsed; "
          f"allowed: {', '.join(allowed) or 'none'}; faults: {'; '.join(faults) or 'none'}: "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
