#!/usr/bin/env python3
"""Bad inputs for each guard of the metal-only ECO stage, each of which must make it fail.

Final-DEF cases copy a passed run's folder, edit its 6_final.def and run 'make
eco-metal-check' on the copy; change-list cases run 'make eco-metal' on a bad list. A case
passes when make exits non-zero with the expected FAILED line.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

from def_layout import component, net_pins, read_def, write_def


def edit_component(parts, match, change):
    for index, (name, text) in enumerate(parts["COMPONENTS"]):
        if match(name, component(text)):
            parts["COMPONENTS"][index] = (name, change(text))
            return name
    raise SystemExit("eco_metal_negative: no component to edit")


def shift_x(text):
    return re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {int(m.group(1)) + 54} {m.group(2)} )", text, count=1)


def net_index(parts, name):
    for index, (net, _) in enumerate(parts["NETS"]):
        if net == name:
            return index
    raise SystemExit(f"eco_metal_negative: no net {name}")


def segment_lines(text, layer):
    """Indices of the lines of a net's wiring that are plain segments on a layer."""
    lines = text.split("\n")
    return lines, [index for index, line in enumerate(lines)
                   if re.match(rf"^\s+(\+ ROUTED|NEW) {layer} \( -?\d+ -?\d+ \) \( (\*|-?\d+) (\*|-?\d+) \)\s*;?$", line)]


def case_moved(parts, changed):
    return "moved " + edit_component(parts, lambda n, c: c["master"].startswith("NAND2"), shift_x)


def case_reoriented(parts, changed):
    flip = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    return "re-oriented " + edit_component(
        parts, lambda n, c: c["master"].startswith("NOR2"),
        lambda text: re.sub(r"\) (N|FN|S|FS) ;", lambda m: f") {flip[m.group(1)]} ;", text))


def case_resized(parts, changed):
    return "resized " + edit_component(
        parts, lambda n, c: c["master"] == "NAND2x1_ASAP7_75t_R",
        lambda text: text.replace("NAND2x1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_SL"))


def case_removed(parts, changed):
    for index, (name, text) in enumerate(parts["COMPONENTS"]):
        if component(text)["master"].startswith("FILLERxp5"):
            del parts["COMPONENTS"][index]
            return f"removed {name}"


def case_added(parts, changed):
    name, text = next((n, t) for n, t in parts["COMPONENTS"] if component(t)["master"].startswith("FILLERxp5"))
    parts["COMPONENTS"].append(("FILLER_ECO_EXTRA", text.replace(f"- {name} ", "- FILLER_ECO_EXTRA ", 1)))
    return "added FILLER_ECO_EXTRA"


def case_special(parts, changed):
    name, text = parts["SPECIALNETS"][0]
    edited = re.sub(r"(NEW M8 \d+ \+ SHAPE STRIPE \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 80), text, count=1)
    if edited == text:
        raise SystemExit("eco_metal_negative: no M8 stripe to move")
    parts["SPECIALNETS"][0] = (name, edited)
    return f"one M8 stripe of {name} moved by 0.08 um"


def case_held(parts, changed):
    for index, (name, text) in enumerate(parts["NETS"]):
        if name in changed:
            continue
        lines, segments = segment_lines(text, "M3")
        if segments:
            line = lines[segments[0]]
            lines[segments[0]] = re.sub(r"\( (-?\d+) ", lambda m: f"( {int(m.group(1)) + 36} ", line, count=1)
            parts["NETS"][index] = (name, "\n".join(lines))
            return f"one M3 segment of held net {name} moved by one track"


def case_open(parts, changed):
    name = max(changed, key=lambda net: len(net_pins(parts["NETS"][net_index(parts, net)][1])))
    index = net_index(parts, name)
    lines, segments = segment_lines(parts["NETS"][index][1], "M[45]")
    removed = [index for index in segments if lines[index].lstrip().startswith("NEW")][0]
    del lines[removed]
    parts["NETS"][index] = (name, "\n".join(lines))
    return f"one M4/M5 segment of changed net {name} deleted"


def case_unrouted(parts, changed):
    name = max(changed, key=lambda net: len(net_pins(parts["NETS"][net_index(parts, net)][1])))
    index = net_index(parts, name)
    text = parts["NETS"][index][1]
    head = text.split("\n      + ROUTED", 1)[0]
    parts["NETS"][index] = (name, head.rstrip() + " ;\n")
    return f"all wiring of changed net {name} deleted"


def case_high(parts, changed):
    for name in changed:
        index = net_index(parts, name)
        lines, segments = segment_lines(parts["NETS"][index][1], "M5")
        if segments:
            lines[segments[0]] = lines[segments[0]].replace(" M5 ", " M8 ", 1)
            parts["NETS"][index] = (name, "\n".join(lines))
            return f"one M5 segment of changed net {name} put on M8"


def case_short(parts, changed):
    for name in changed:
        index = net_index(parts, name)
        lines, segments = segment_lines(parts["NETS"][index][1], "M2")
        if segments:
            copy = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {m.group(1)} {int(m.group(2)) + 36} )",
                          lines[segments[0]], count=1)
            copy = "      NEW " + copy.strip().removeprefix("+ ROUTED ").removeprefix("NEW ").rstrip(" ;")
            lines.insert(segments[0] + 1, copy)
            parts["NETS"][index] = (name, "\n".join(lines))
            return f"a copy of one M2 segment of changed net {name} one track off"


def case_pins(parts, changed):
    name = max(changed, key=lambda net: len(net_pins(parts["NETS"][net_index(parts, net)][1])))
    index = net_index(parts, name)
    text = parts["NETS"][index][1]
    inst, pin = net_pins(text)[-1]
    parts["NETS"][index] = (name, text.replace(f" ( {inst} {pin} )", "", 1))
    return f"pin {inst}/{pin} taken off changed net {name}"


DEF_CASES = {
    "moved": (case_moved, "cells moved"),
    "reoriented": (case_reoriented, "cells re-oriented"),
    "resized": (case_resized, "cells resized"),
    "removed": (case_removed, "cells removed"),
    "added": (case_added, "cells added"),
    "special": (case_special, "special nets differ"),
    "held": (case_held, "beyond the change list"),
    "pins": (case_pins, "does not have the pins"),
    "open": (case_open, "is open"),
    "unrouted": (case_unrouted, "is unrouted"),
    "high": (case_high, "above"),
    "short": (case_short, "faults of wiring or rules"),
}

LIST_CASES = {
    "list-command": ("eco_swap {u_pipe0._57375_} A B\n", "is not eco_net NET"),
    "list-connected": ("eco_connect {u_pipe0._57375_} A {net10769}\n", "disconnect it first"),
    "list-net": ("eco_disconnect {u_pipe0._57375_} A\neco_connect {u_pipe0._57375_} A {no_such_net}\n", "no net no_such_net"),
    "list-supply": ("eco_disconnect {u_pipe0._57375_} A\neco_connect {u_pipe0._57375_} A {VDD}\n", "special or supply net"),
}


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="ECO_NAME of a passed run in build/eco")
    parser.add_argument("--base", required=True, help="its base DEF")
    parser.add_argument("--cases", nargs="*", default=list(DEF_CASES) + list(LIST_CASES))
    parser.add_argument("--extra", action="append", default=[], metavar="NAME=DEF",
                        help="a whole final DEF as a further case, such as one routed without a part of the stage")
    args = parser.parse_args()

    source = Path("build/eco") / args.run
    changed = [line.split()[0] for line in (source / "changed_nets.txt").read_text().splitlines() if line.strip()]
    good = None
    misses = 0
    cases = list(args.cases) + [extra.split("=", 1)[0] for extra in args.extra]
    for case in cases:
        folder = Path("build/eco") / f"negative_{case}"
        shutil.rmtree(folder, ignore_errors=True)
        if case in LIST_CASES:
            text, expected = LIST_CASES[case]
            folder.mkdir(parents=True)
            (folder / "list.tcl").write_text(text)
            status, output = run(["make", "--no-print-directory", "eco-metal", f"ECO_NAME=negative_{case}_run",
                                  f"ECO_BASE_DEF={args.base}", f"ECO_CHANGES={folder / 'list.tcl'}"])
            what = text.strip().replace("\n", "; ")
        else:
            folder.mkdir(parents=True)
            for item in source.iterdir():
                if item.is_file() and item.suffix not in (".def", ".gds", ".spef", ".v") and item.name != "eco_metal.rpt":
                    shutil.copy(item, folder / item.name)
            extras = dict(extra.split("=", 1) for extra in args.extra)
            if case in extras:
                shutil.copy(extras[case], folder / "6_final.def")
                what, expected = f"final DEF {extras[case]}", "FAILED"
            else:
                if good is None:
                    good = read_def(source / "6_final.def")
                parts = read_def(source / "6_final.def")
                edit, expected = DEF_CASES[case]
                what = edit(parts, changed)
                write_def(parts, folder / "6_final.def")
            status, output = run(["make", "--no-print-directory", "eco-metal-check", f"ECO_NAME=negative_{case}",
                                  f"ECO_BASE_DEF={args.base}"])
        failed = [line for line in output.splitlines() if "FAILED" in line]
        caught = status != 0 and any(expected in line for line in output.splitlines())
        print(f"{case}: {what}")
        print(f"  make exit {status}")
        for line in failed or ["no FAILED line"]:
            print(f"  {line.strip()}")
        for line in output.splitlines():
            if expected in line and "FAILED" not in line:
                print(f"  {line.strip()}")
                break
        if not caught:
            misses += 1
            print("  MISSED: the stage did not fail as expected")
    print(f"{len(cases) - misses} passed, {misses} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
