#!/usr/bin/env python3
"""Switching activity of an RTL simulation's SAIF, set on a routed netlist's registers and ports by name."""
import argparse
import json
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
SRAM = "fakeram_256x64"


def read_saif(path, scope):
    """{name below scope: (T0, T1, TC)} and the duration, with names as the netlist writes them."""
    wanted = scope.split(".")
    stack = []
    nets = {}
    duration = None
    entry = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            else:
                match = entry.match(line)
                if not match:
                    continue
                names = [name for name in stack if name is not None]
                if names[:len(wanted)] != wanted:
                    continue
                name = ".".join(names[len(wanted):] + [match[1].replace("\\", "")])
                nets[name] = (int(match[2]), int(match[3]), int(match[4]))
    if duration is None:
        sys.exit(f"{path}: no DURATION")
    if not nets:
        sys.exit(f"{path}: nothing below {scope}")
    return nets, duration


def read_netlist(path):
    """Ports with their directions, registers with their output pin, and SRAM instances."""
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        sys.exit(f"{path}: no module")
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if high:
            ports += [(direction, f"{name}[{bit}]") for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            ports.append((direction, name))
    registers = []
    srams = []
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = name.lstrip("\\")
        if REGISTER.match(cell):
            output = "QN" if ".QN(" in body else "Q"
            registers.append((name, output))
        elif cell == SRAM:
            srams.append(name)
    return module[1], ports, registers, srams


def register_name(instance):
    """RTL name of a register bit: the instance name without the synthesis suffix ($_SDFF_PP0_ and the like)."""
    return instance.split("$", 1)[0]


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--saif", required=True)
parser.add_argument("--scope", required=True, help="instance path of the level in the SAIF, such as harq_tb.dut")
parser.add_argument("--netlist", required=True)
parser.add_argument("--period-ps", type=float, required=True, help="core clock period, to which activity is relative")
parser.add_argument("--tcl", required=True, help="set_power_activity commands")
parser.add_argument("--summary", required=True, help="counts as JSON")
args = parser.parse_args()

nets, duration = read_saif(args.saif, args.scope)
module, ports, registers, srams = read_netlist(args.netlist)
cycles = duration / args.period_ps


def activity(name, inverted=False):
    low, high, toggles = nets[name]
    duty = high / max(low + high, 1)
    return toggles / cycles, (1.0 - duty) if inverted else duty


lines = [f"# Activity of {args.scope} over {duration} ps ({cycles:.0f} core cycles) of {args.saif}"]
clocks = {"clk", "pclk"}
set_ports = 0
for direction, name in ports:
    if direction != "input" or name in clocks or name not in nets:
        continue
    rate, duty = activity(name)
    lines.append(f"set_power_activity -input_ports [get_ports {{{name}}}] -activity {rate:.6f} -duty {duty:.4f}")
    set_ports += 1

matched = 0
unmatched = []
for instance, output in registers:
    name = register_name(instance)
    if name not in nets:
        unmatched.append(instance)
        continue
    rate, duty = activity(name, inverted=(output == "QN"))
    lines.append(f"set_power_activity -pins [get_pins {{{instance}/{output}}}] -activity {rate:.6f} -duty {duty:.4f}")
    matched += 1

# An SRAM counts as active when the workload enabled it at least once.
active = []
for instance in srams:
    wrapper = instance.rsplit(".", 1)[0]
    enable = nets.get(f"{wrapper}.enable")
    if enable is None:
        sys.exit(f"no enable of {wrapper} in {args.saif}")
    if enable[1] > 0:
        active.append(instance)

open(args.tcl, "w").write("\n".join(lines) + "\n")
summary = {
    "level": module, "scope": args.scope, "duration_ps": duration, "cycles": round(cycles),
    "inputs": sum(1 for direction, name in ports if direction == "input"), "inputs_set": set_ports,
    "registers": len(registers), "registers_set": matched, "registers_unmatched": unmatched[:20],
    "srams": len(srams), "srams_active": len(active),
}
json.dump(summary, open(args.summary, "w"), indent=1)
print(f"{args.scope}: {matched} of {len(registers)} registers and {set_ports} inputs set, "
      f"{len(active)} of {len(srams)} SRAMs active")
if len(registers) and matched < 0.9 * len(registers):
    sys.exit(f"only {matched} of {len(registers)} registers of {module} matched the SAIF; first misses: "
             + ", ".join(unmatched[:5]))
