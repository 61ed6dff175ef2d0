#!/usr/bin/env python3
"""Excerpt of the worst setup and hold paths from a sign-off output folder."""

import argparse
import collections
import re
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CHECKS = (("setup", "SS", "setup.rpt", "max"), ("hold", "FF", "hold.rpt", "min"))
PATHS_EACH = 3

NUMBER = r"-?\d+(?:\.\d+)?"
STAGE = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([\^v])\s+(\S+)\s+\((.+)\)$")
NOTE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:([\^v])\s+)?(.+?)\s*$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
NOTES = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
                   r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold) time"
                   r"|clock gating (setup|hold) time|(input|output) external delay|max_delay|min_delay)$")
ADDER = re.compile(r"^(FA|HA|MAJ)")


class ReportError(Exception):
    pass


Stage = collections.namedtuple("Stage", "fanout delay time edge pin cell")
Note = collections.namedtuple("Note", "delay time text")


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def ps(value):
    return value * 1000.0


def is_macro(cell):
    return "_ASAP7_" not in cell and cell not in ("in", "out")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_report(path, path_type):
    """Paths of a timing report, each as a dict, in report order."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    paths = []
    index = 0

    def where():
        return f"{path}:{index + 1}"

    def current():
        return lines[index] if index < len(lines) else ""

    def take_name(label):
        nonlocal index
        match = re.match(rf"^{label}: (\S+)(?: \((.+)\))?$", current())
        if not match:
            raise ReportError(f"{where()}: expected {label}")
        name, description = match[1], match[2]
        index += 1
        if description is None:
            follow = re.match(r"^\s+\((.+)\)$", current())
            if not follow:
                raise ReportError(f"{where()}: no description of {label.lower()} {name}")
            description = follow[1]
            index += 1
        clock = re.search(r"clocked by (\S+)", description)
        return name, description, clock[1] if clock else None

    def section(end_text):
        nonlocal index
        items = []
        while True:
            if index >= len(lines):
                raise ReportError(f"{path}: ends inside a path, before {end_text}")
            line = lines[index]
            index += 1
            total = TOTAL.match(line)
            if total and total[2] == end_text:
                return items, float(total[1])
            stage = STAGE.match(line)
            if stage:
                items.append(Stage(int(stage[1]) if stage[1] else None, float(stage[4]), float(stage[5]),
                                   stage[6], stage[7], stage[8]))
                continue
            note = NOTE.match(line)
            if note and NOTES.match(note[4]):
                items.append(Note(float(note[1]), float(note[2]), note[4]))
                continue
            raise ReportError(f"{path}:{index}: cannot read {line.strip()!r}")

    def expect(pattern, text):
        nonlocal index
        if not re.match(pattern, current()) or index >= len(lines):
            raise ReportError(f"{where()}: expected {text}")
        index += 1

    while index < len(lines):
        line = lines[index]
        if not line.strip() or line.startswith("[WARNING"):
            index += 1
            continue
        if not line.startswith("Startpoint: "):
            raise ReportError(f"{where()}: cannot read {line.strip()!r}")
        start, start_text, start_clock = take_name("Startpoint")
        end, end_text, end_clock = take_name("Endpoint")
        group = re.match(r"^Path Group: (.+)$", current())
        if not group:
            raise ReportError(f"{where()}: expected Path Group")
        index += 1
        kind = re.match(r"^Path Type: (max|min)$", current())
        if not kind:
            raise ReportError(f"{where()}: expected Path Type")
        if kind[1] != path_type:
            raise ReportError(f"{where()}: a {kind[1]} path in a report of {path_type} paths")
        index += 1
        expect(r"^$", "a blank line")
        expect(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", "the column header")
        expect(r"^-+$", "a rule")
        launch, arrival = section("data arrival time")
        expect(r"^$", "a blank line")
        capture, required = section("data required time")
        expect(r"^-+$", "a rule")
        expect(rf"^\s*{NUMBER}\s+data required time$", "data required time")
        expect(rf"^\s*{NUMBER}\s+data arrival time$", "data arrival time")
        expect(r"^-+$", "a rule")
        slack = SLACK.match(current())
        if not slack:
            raise ReportError(f"{where()}: expected the slack")
        index += 1
        paths.append(dict(start=start, start_text=start_text, start_clock=start_clock, end=end, end_text=end_text,
                          end_clock=end_clock, group=group[1].strip(), launch=launch, capture=capture,
                          arrival=arrival, required=required, slack=float(slack[1]), source=path, kind=kind[1]))
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def analyse(path):
    """Data path, clock arrivals and the limiting rule of one path."""
    launch = path["launch"]
    start, end = path["start"], path["end"]
    start_port = "input port" in path["start_text"]
    end_port = "output port" in path["end_text"]
    stages = [item for item in launch if isinstance(item, Stage)]

    # the data path, from the startpoint's pin to the endpoint's
    if start_port:
        first = next((i for i, item in enumerate(stages) if item.pin == start and item.cell == "in"), None)
    else:
        first = next((i for i, item in enumerate(stages) if item.pin.startswith(start + "/")), None)
    if first is None:
        raise ReportError(f"{path['source']}: path from {start} has no pin of its startpoint")
    last_stage = stages[-1]
    if not (last_stage.pin == end or last_stage.pin.startswith(end + "/")):
        raise ReportError(f"{path['source']}: path to {end} ends at {last_stage.pin}")
    data = stages[first:]
    launch_leaf = instance(stages[first - 1].pin) if first > 0 and not start_port else None

    # Logic levels are the output pins after the startpoint's own.
    outputs = [item for item in data[1:] if item.fanout is not None and instance(item.pin) != start]
    buffers = [item for item in outputs if re.match(r"^(BUF|INV|HB)", item.cell)]
    holds = [item for item in outputs if instance(item.pin).startswith("hold")]
    adders = [item for item in outputs if ADDER.match(item.cell)]
    cells = collections.Counter(re.sub(r"_ASAP7_.*", "", item.cell) for item in outputs)

    # clock arrivals at both ends, a port's at its reference clock pin
    notes = [item for item in launch if isinstance(item, Note)]
    external_in = next((item for item in notes if item.text == "input external delay"), None)
    if start_port:
        before = [item for item in launch[:launch.index(external_in)] if isinstance(item, Stage)] \
            if external_in else []
        launch_time = before[-1].time if before else None
    elif first > 0 or path["group"] == "path delay":
        launch_time = stages[first].time
    else:
        launch_time = None
    capture_stages = [item for item in path["capture"] if isinstance(item, Stage)]
    capture_notes = [item for item in path["capture"] if isinstance(item, Note)]
    edge = next((item.time for item in capture_notes if re.match(r"^clock \S+ \(", item.text)), None)
    pin_at_end = next((i for i, item in enumerate(capture_stages) if item.pin.startswith(end + "/")), None)
    if end_port and capture_stages:
        capture_time = capture_stages[-1].time
    elif pin_at_end is not None:
        capture_time = capture_stages[pin_at_end].time
    else:
        capture_time = None
    capture_leaf = instance(capture_stages[pin_at_end - 1].pin) if pin_at_end else None
    skew = None
    if launch_time is not None and capture_time is not None and edge is not None:
        skew = ps(capture_time - edge - launch_time)
    bound = next((item for item in capture_notes if item.text in ("max_delay", "min_delay")), None)
    external_out = next((item for item in capture_notes if item.text == "output external delay"), None)

    start_cell = data[0].cell
    end_cell = data[-1].cell
    end_pin = data[-1].pin.rsplit("/", 1)[-1]
    setup = path["kind"] == "max"
    levels = len(outputs)
    level_text = plural(levels, "logic level")
    one_leaf = launch_leaf is not None and launch_leaf == capture_leaf

    def clock_text():
        if skew is None:
            return ""
        if one_leaf:
            return ", both flops on one clock leaf"
        if setup:
            return f", capture clock {-skew:.1f} ps early" if skew < -10 else ""
        return f", capture clock {skew:.1f} ps after launch" if skew > 0 else ""

    # limiting rule, the first that applies
    crossing = path["start_clock"] and path["end_clock"] and path["start_clock"] != path["end_clock"]
    if bound is not None or crossing:
        limit = f"{path['start_clock']} to {path['end_clock']} crossing" if crossing else "path delay bound"
        if bound is not None:
            limit += f" under its {bound.text} of {ps(bound.delay):.1f} ps"
        limit += f", {level_text}"
    elif is_macro(start_cell):
        out = next((item for item in data[1:] if instance(item.pin) == start), None)
        if out is None:
            raise ReportError(f"{path['source']}: no output pin of the SRAM {start}")
        limit = f"SRAM clock-to-output ({out.cell}, {ps(out.delay):.1f} ps) plus {level_text}"
    elif is_macro(end_cell):
        limit = f"{level_text} into the {'setup' if setup else 'hold'} of an SRAM input ({end_cell} pin {end_pin})"
    elif start_port:
        extra = f", {len(holds)} of them hold buffers" if holds else ""
        limit = (f"input port budget ({ps(external_in.delay):.1f} ps external delay) plus {level_text}{extra}"
                 if external_in else f"input port, {level_text}")
        limit += clock_text()
    elif end_port:
        limit = (f"output port budget ({ps(external_out.delay):.1f} ps external delay) after {level_text}"
                 if external_out else f"output port after {level_text}")
    elif end_pin == "SI":
        limit = f"scan SI link, {level_text}" + (", two flops on one clock leaf" if one_leaf else clock_text())
    elif end_cell.startswith("ICG"):
        limit = f"clock gate enable ({end_cell.split('_')[0]}), {level_text}"
    elif levels == 0:
        limit = "direct Q to D link, no logic" + clock_text()
    else:
        limit = level_text
        common, count = cells.most_common(1)[0]
        if len(adders) >= 3:
            limit += f", {len(adders)} of them full-adder and majority cells"
        elif count >= max(4, levels / 3):
            limit += f", a chain of {count} {common}"
        if holds:
            limit += f", {len(holds)} hold buffers"
        wide = max(outputs, key=lambda item: item.fanout)
        if wide.fanout >= 16:
            limit += f", fanout {wide.fanout} at {instance(wide.pin)}"
        limit += clock_text()
    return dict(data=data, levels=levels, buffers=len(buffers), skew=skew, limit=limit)


def stage_lines(data, shown=7):
    """A few lines of the data path: both ends and the slowest stages between."""
    keep = set(range(min(2, len(data)))) | {len(data) - 2, len(data) - 1}
    middle = sorted(range(2, len(data) - 2), key=lambda i: data[i].delay, reverse=True)
    keep |= set(middle[:max(0, shown - len(keep))])
    lines = [f"{'arrival':>9} {'delay':>7} {'fanout':>6}  pin"]
    previous = -1
    for i in sorted(i for i in keep if 0 <= i < len(data)):
        if i > previous + 1:
            lines.append(f"{'':>9} {'':>7} {'':>6}  ... {i - previous - 1} more")
        item = data[i]
        fanout = str(item.fanout) if item.fanout is not None else ""
        lines.append(f"{ps(item.time):9.1f} {ps(item.delay):7.1f} {fanout:>6}  {item.edge} {item.pin} ({item.cell})")
        previous = i
    return lines


def literal(text):
    return f"``{text}``"


def excerpt(root, run):
    intro = (f"These are the three worst setup paths at SS and the three worst hold paths at FF of {run}, "
             "in each mode, as its timing reports give them. Slacks and delays are in ps. The limit of "
             "each path is stated by the first rule that applies to its cells: a crossing between "
             "clocks or a path delay bound, an SRAM at either end, a port at either end, a scan SI "
             "endpoint, a clock-gate enable, a direct flop-to-flop link, and otherwise the count of "
             "logic levels, naming the adder cells, a chain of one cell or a wide fanout where they "
             "dominate and the clock leaves where they matter.")
    out = [f".. Generated by scripts/path_excerpts.py from {root}/timing; do not edit.", "",
           "Sign-off paths", "==============", ""] + textwrap.wrap(intro, width=100) + [""]
    summary = []
    sections = []
    for mode in MODES:
        sections += [mode, "-" * len(mode), ""]
        for check, corner, report, path_type in CHECKS:
            paths = read_report(root / "timing" / mode / corner / report, path_type)
            if len(paths) < PATHS_EACH:
                raise ReportError(f"{paths[0]['source']}: {len(paths)} paths, fewer than {PATHS_EACH}")
            groups = {}
            for path in paths:
                if path["group"] not in groups or path["slack"] < groups[path["group"]]:
                    groups[path["group"]] = path["slack"]
            summary.append((mode, f"{check} at {corner}", groups))
            worst = sorted(paths, key=lambda path: path["slack"])[:PATHS_EACH]
            title = f"{check.capitalize()} at {corner} in {mode}"
            sections += [title, "~" * len(title), "",
                         ".. list-table::", "   :header-rows: 1", "   :widths: 4 7 27 27 35", "",
                         "   * - Path", "     - Slack", "     - Startpoint", "     - Endpoint", "     - Limit"]
            details = []
            for number, path in enumerate(worst, 1):
                found = analyse(path)
                sections += [f"   * - {number}", f"     - {ps(path['slack']):.1f}",
                             f"     - {literal(path['start'])} ({path['start_clock'] or 'none'})",
                             f"     - {literal(path['end'])} ({path['end_clock'] or 'none'})",
                             f"     - {found['limit']}"]
                details += [f"Path {number}, group {path['group']}, {plural(found['levels'], 'logic level')}, "
                            f"{plural(found['buffers'], 'buffer')} or inverters among them::", ""]
                details += ["    " + line for line in stage_lines(found["data"])] + [""]
            sections += [""] + details
    table = ["Worst slack of each path group in the reports, in ps:", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - Mode", "     - Check", "     - Groups"]
    for mode, check, groups in summary:
        table += [f"   * - {mode}", f"     - {check}",
                  "     - " + ", ".join(f"{group} {ps(slack):.1f}" for group, slack in sorted(groups.items()))]
    return "\n".join(out + table + [""] + sections).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", type=Path, help="sign-off output folder")
    parser.add_argument("output", type=Path, help="excerpt to write (.rst)")
    parser.add_argument("--run", required=True, help="run and commit that made the folder, as the excerpt names it")
    args = parser.parse_args()
    try:
        text = excerpt(args.signoff_out, args.run)
    except ReportError as error:
        sys.exit(f"path_excerpts: {error}")
    args.output.write_text(text)
    print(f"path_excerpts: wrote {args.output}")


if __name__ == "__main__":
    main()
