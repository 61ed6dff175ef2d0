"""Sections and entries of a routed DEF, as the ECO scripts compare and splice them."""

import re

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class DefError(Exception):
    pass


def read_def(path):
    """Split a DEF into its text outside the four sections and each section's entries.

    Each section becomes a list of (name, text) pairs in file order, where text holds the
    entry's lines as written. The head and tail lines of a section are kept under
    'frame', so that a DEF can be written back from the parts.
    """
    parts = {"frame": [], "counts": {}}
    for section in SECTIONS:
        parts[section] = []
    section = None
    entry = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) (\d+) ;\s*$", line)
                if match:
                    section = match.group(1)
                    if parts["counts"].get(section) is not None:
                        raise DefError(f"{path}:{number}: second {section} section")
                    parts["counts"][section] = int(match.group(2))
                    parts["frame"].append(("section", section))
                else:
                    parts["frame"].append(("text", line))
                continue
            if line.startswith(f"END {section}"):
                if entry is not None:
                    parts[section].append((entry[0], "".join(entry[1])))
                entry = None
                parts["frame"].append(("end", section))
                section = None
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                if entry is not None:
                    parts[section].append((entry[0], "".join(entry[1])))
                entry = (match.group(1), [line])
            elif entry is None:
                raise DefError(f"{path}:{number}: line outside any entry of {section}")
            else:
                entry[1].append(line)
    if section is not None:
        raise DefError(f"{path}: section {section} has no END line")
    for name in SECTIONS:
        if name not in parts["counts"]:
            raise DefError(f"{path}: no {name} section")
        if len(parts[name]) != parts["counts"][name]:
            raise DefError(f"{path}: {name} declares {parts['counts'][name]} entries and holds {len(parts[name])}")
    return parts


def write_def(parts, path):
    with open(path, "w") as handle:
        for kind, value in parts["frame"]:
            if kind == "text":
                handle.write(value)
            elif kind == "section":
                handle.write(f"{value} {len(parts[value])} ;\n")
                for _, text in parts[value]:
                    handle.write(text)
            else:
                handle.write(f"END {value}\n")


def flat(text):
    return " ".join(text.split())


COMPONENT = re.compile(
    r"^- (\S+) (\S+)(.*?)(?: \+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?)?(.*) ;$")


def component(text):
    """Name, master, status, x, y, orientation and the rest of a COMPONENTS entry."""
    match = COMPONENT.match(flat(text))
    if not match:
        raise DefError(f"component entry not understood: {flat(text)[:120]}")
    name, master, before, status, x, y, orient, after = match.groups()
    return {"name": name, "master": master, "status": status, "x": x, "y": y,
            "orient": orient, "other": (before + after).strip()}


def net_pins(text):
    """The (instance, pin) pairs of a NETS entry, in the order written."""
    head = flat(text).split(" + ", 1)[0]
    return re.findall(r"\( (\S+) (\S+) \)", head)


def net_wiring(text):
    """Everything of a NETS entry after its pin list: use, rules and wiring."""
    parts = flat(text).split(" + ", 1)
    return parts[1] if len(parts) > 1 else ""


def wiring_layers(text):
    """Routing layers and via names that a NETS entry's wiring names."""
    wiring = net_wiring(text)
    layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (\S+)", wiring))
    vias = set()
    for token in re.findall(r"\) (\S+)", wiring):
        if token not in ("(", ";", "+", "NEW", "RECT") and not token.startswith("("):
            vias.add(token)
    return layers, vias
