#!/usr/bin/env python3
"""Die-side wrapper of one ripple_fpe: a kit register on the die's clock at every port."""
import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_L"
STAGE = "BUFx2_ASAP7_75t_L"
LEAF = "BUFx4f_ASAP7_75t_L"
LEAF_LOADS = 16

# The resets are asynchronous and have no budget; each is launched on the clock of its synchronizer.
RESET_CLOCKS = {"rst_n": "clk", "presetn": "pclk"}


def block_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports.append((name, direction, None))
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports.append((name, direction, bit))
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    if not ports:
        sys.exit(f"model_wrapper: no ports in {path}")
    return ports


def port_clocks(path, names):
    """Clock of each port, from the die-level SDC's budgets and the reset table."""
    clocks = dict(RESET_CLOCKS)
    sources = {}
    with open(path) as handle:
        for line in handle:
            clock = re.match(r"create_clock -name (\w+) .*\[dict get \$fpe_clock_ports (\w+)\]", line)
            if clock:
                sources[clock.group(2)] = clock.group(1)
            budget = re.match(r"\s*set_(?:input|output)_delay -clock (\w+) -max \S+ \[fpe_pins \$instance (.*)\]$",
                              line)
            if budget:
                patterns = budget.group(2).strip()
                patterns = patterns[1:-1] if patterns.startswith("{") and patterns.endswith("}") else patterns
                for pattern in re.findall(r"\{([^}]*)\}|(\S+)", patterns):
                    pattern = pattern[0] or pattern[1]
                    regex = re.escape(pattern).replace(r"\*", ".*")
                    matched = [name for name in names if re.fullmatch(regex, name)]
                    if not matched:
                        sys.exit(f"model_wrapper: {pattern} in {path} matches no port")
                    for name in matched:
                        clocks[name] = budget.group(1)
    return clocks, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("die_sdc")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--clock-stages", required=True, help="stages of each clock, as clk=N,pclk=M")
    args = parser.parse_args()
    stages = {}
    for item in args.clock_stages.split(","):
        clock, count = item.split("=")
        stages[clock] = int(count)

    ports = block_ports(args.netlist)
    names = [name if bit is None else f"{name}[{bit}]" for name, _, bit in ports]
    clocks, sources = port_clocks(args.die_sdc, names)
    if sorted(sources) != ["clk", "pclk"] or sorted(stages) != sorted(sources):
        sys.exit(f"model_wrapper: the die-level SDC defines clocks on {sorted(sources)}, stages are given for "
                 f"{sorted(stages)}")

    # a register for every port but the clocks
    registers = []
    for (name, direction, bit), full in zip(ports, names):
        if name in sources:
            continue
        if full not in clocks:
            sys.exit(f"model_wrapper: port {full} has no clock in {args.die_sdc}")
        net = "port_" + full.replace("[", "_").replace("]", "")
        kind = "launch" if direction == "input" else "capture"
        registers.append((f"{kind}_{net[5:]}", kind, clocks[full], net, full))

    # Each clock reaches the wrapper's registers through a buffer chain and leaf buffers, which
    # stand for a die tree balanced with the block's registers.
    tree = []
    wires = []
    feeds = {}
    for clock in sources:
        previous = clock
        for stage in range(stages[clock]):
            tree.append(f"  {STAGE} {clock}_stage_{stage} (.A({previous}), .Y({clock}_chain_{stage}));")
            previous = f"{clock}_chain_{stage}"
            wires.append(previous)
        loads = [register[0] for register in registers if register[2] == clock]
        for leaf in range(0, len(loads), LEAF_LOADS):
            tap = f"{clock}_tap_{leaf // LEAF_LOADS}"
            tree.append(f"  {LEAF} {clock}_leaf_{leaf // LEAF_LOADS} (.A({previous}), .Y({tap}));")
            wires.append(tap)
            feeds.update({register: tap for register in loads[leaf:leaf + LEAF_LOADS]})

    # registers, and the joints of their nets with the block's port nodes
    body = []
    joints = []
    launch = 0
    capture = 0
    for register, kind, clock, net, full in registers:
        wires.append(net)
        if kind == "launch":
            body.append(f"  {FLOP} {register} (.CLK({feeds[register]}), .D(source[{launch}]), .QN({net}));")
            joints.append((net, [f"*I {register}:QN O", f"*I u_block:{full} I"], [(f"{register}:QN", f"u_block:{full}")]))
            launch += 1
        else:
            body.append(f"  {FLOP} {register} (.CLK({feeds[register]}), .D({net}), .QN(sink[{capture}]));")
            joints.append((net, [f"*I u_block:{full} O", f"*I {register}:D I"], [(f"u_block:{full}", f"{register}:D")]))
            capture += 1
    for clock in sources:
        joints.append((clock, [f"*P {clock} I", f"*I u_block:{clock} I", f"*I {clock}_stage_0:A I"],
                       [(clock, f"u_block:{clock}"), (clock, f"{clock}_stage_0:A")]))

    # the block's pins, buses from the top bit down
    nets = {register[4]: register[3] for register in registers}
    nets.update({clock: clock for clock in sources})
    grouped = {}
    for (name, _, bit), full in zip(ports, names):
        grouped.setdefault(name, []).append((bit, nets[full]))
    pins = []
    for name, bits in grouped.items():
        if bits[0][0] is None:
            pins.append(f".{name}({bits[0][1]})")
        else:
            pins.append(f".{name}({{{', '.join(net for _, net in sorted(bits, reverse=True))}}})")

    with open(args.output, "w") as out:
        out.write("// Generated by scripts/model_wrapper.py: ripple_fpe with a register on the die clock at each port\n")
        out.write("module ripple_fpe_die (clk, pclk, source, sink);\n")
        out.write("  input clk;\n  input pclk;\n")
        out.write(f"  input [{launch - 1}:0] source;\n  output [{capture - 1}:0] sink;\n")
        out.write("".join(f"  wire {wire};\n" for wire in wires))
        out.write("\n".join(tree) + "\n")
        out.write("\n".join(body) + "\n")
        out.write(f"  ripple_fpe u_block ({', '.join(pins)});\n")
        out.write("endmodule\n")
    # The wrapper's nets join the block's port nodes with a bare resistor, so that the block's
    # own parasitics reach the wrapper's pins. Unjoined, the port nets lose their wire delay.
    with open(args.spef, "w") as out:
        out.write("*SPEF \"ieee 1481-1999\"\n*DESIGN \"ripple_fpe_die\"\n*DATE \"\"\n*VENDOR \"\"\n"
                  "*PROGRAM \"scripts/model_wrapper.py\"\n*VERSION \"1\"\n"
                  "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n"
                  "*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n")
        for net, ends, resistors in joints:
            out.write(f"\n*D_NET {net} 0\n*CONN\n" + "".join(f"{end}\n" for end in ends) + "*RES\n")
            out.write("".join(f"{k + 1} {a} {b} 0.001\n" for k, (a, b) in enumerate(resistors)) + "*END\n")
    print(f"model_wrapper: {launch} launch and {capture} capture registers, clock stages "
          f"{args.clock_stages}, written to {args.output} and {args.spef}")


if __name__ == "__main__":
    main()
