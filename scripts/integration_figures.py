#!/usr/bin/env python3
"""Tables of the integration notes from the final layouts: outline, pins, layers, power, clock insertion, scan, spares."""
import argparse
import collections
import pathlib
import re
import sys


def die_area(text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    scale = int(units[1])
    return scale, [int(value) / scale for value in die.groups()]


def section(text, name, path):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        sys.exit(f"{path}: no {name} section")
    return found[1]


def read_def(path):
    text = open(path).read()
    scale, die = die_area(text, path)
    pins = []
    for block in re.split(r"\n\s*- ", "\n" + section(text, "PINS", path))[1:]:
        name = block.split()[0]
        if "+ USE SIGNAL" not in block:
            continue
        layer = re.search(r"\+ LAYER (\S+)", block)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not layer or not placed:
            sys.exit(f"{path}: pin {name} has no layer or placement")
        pins.append((name, layer[1], int(placed[1]) / scale, int(placed[2]) / scale))

    # Signal wiring by layer, from the segments of every routed net
    wiring = collections.Counter()
    for layer, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) (?:-?\d+ )?\) \( (\*|-?\d+) (\*|-?\d+)",
                                            section(text, "NETS", path)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        wiring[layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / scale

    # Power straps by layer: count, width and area
    straps = collections.defaultdict(lambda: [0, set(), 0.0])
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
            section(text, "SPECIALNETS", path)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        entry = straps[layer]
        entry[0] += 1
        entry[1].add(int(width) / scale)
        entry[2] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / scale * int(width) / scale
    return die, pins, wiring, straps


def read_components(path):
    """(name, master, x, y) of every placed component, in um."""
    text = open(path).read()
    scale, _ = die_area(text, path)
    found = re.findall(r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                       section(text, "COMPONENTS", path), re.M)
    if not found:
        sys.exit(f"{path}: no placed components")
    return [(name, master, int(x) / scale, int(y) / scale) for name, master, x, y in found]


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\b(.*?)^END {macro}\b", text, re.S | re.M)
    if not body:
        sys.exit(f"{path}: no MACRO {macro}")
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body[1], re.S | re.M)
    blocked = sorted(set(re.findall(r"LAYER (M\d+)", obstruction[1])) if obstruction else set(), key=lambda l: int(l[1:]))
    supplies = {}
    for name in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN {name}\b(.*?)^\s*END {name}\b", body[1], re.S | re.M)
        if not pin:
            sys.exit(f"{path}: no PIN {name}")
        supplies[name] = (sorted(set(re.findall(r"LAYER (\S+) ;", pin[1]))), len(re.findall(r"RECT", pin[1])))
    return blocked, supplies


def read_sizes(paths):
    """{macro: (width, height)} in um of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def edge_of(x, y, die):
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def bus_name(pin):
    match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
    return (match[1], int(match[2])) if match else (pin, None)


def table(header, rows):
    widths = [max(len(str(line[column])) for line in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in rows]
    return lines + [rule]


def layer_key(layer):
    return int(layer[1:]) if layer[1:].isdigit() else 99


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top-def", required=True)
parser.add_argument("--slice-def", required=True)
parser.add_argument("--top-lef", required=True)
parser.add_argument("--slice-lef", required=True)
parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF files of the SRAM, for its size")
parser.add_argument("--top-chains", required=True)
parser.add_argument("--slice-chains", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--slice-netlist", required=True)
parser.add_argument("--insertion", nargs="+", required=True, help="logs of flow/clock_insertion.tcl")
parser.add_argument("--power-config", required=True, help="the top's sign-off configuration, for its power sources")
parser.add_argument("--bump-pitch", type=float, default=50.0)
parser.add_argument("--bump-first", type=float, default=25.0)
parser.add_argument("--run", required=True, help="name of the layout run, for the captions")
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

top_die, top_pins, top_wiring, top_straps = read_def(args.top_def)
slice_die, slice_pins, slice_wiring, slice_straps = read_def(args.slice_def)
top_blocked, top_supplies = read_lef(args.top_lef, "harq_buffer")
slice_blocked, slice_supplies = read_lef(args.slice_lef, "harq_slice")
args.out.mkdir(parents=True, exist_ok=True)


def write(name, source, lines):
    text = [f".. Generated by scripts/integration_figures.py (make integration-figures) from {source} of {args.run};",
            "   do not edit by hand.", ""] + lines
    (args.out / name).write_text("\n".join(text) + "\n")


# Outline
rows = []
for level, die in (("harq_buffer", top_die), ("harq_slice", slice_die)):
    width, height = die[2] - die[0], die[3] - die[1]
    rows.append([level, f"({die[0]:g}, {die[1]:g})", f"{width:.3f}", f"{height:.3f}", f"{width * height:,.0f}",
                 f"{width / height:.2f} : 1"])
write("integration_outline.rst", "the final DEFs", table(["Level", "Origin (um)", "Width (um)", "Height (um)",
                                                          "Area (um2)", "Aspect"], rows))

# Pins by port, edge and layer
ports = collections.OrderedDict()
for name, layer, x, y in sorted(top_pins, key=lambda pin: bus_name(pin[0])):
    base, bit = bus_name(name)
    edge = edge_of(x, y, top_die)
    entry = ports.setdefault((base, edge), {"bits": [], "layers": collections.Counter(), "along": []})
    if bit is not None:
        entry["bits"].append(bit)
    entry["layers"][layer] += 1
    entry["along"].append(y if edge in ("west", "east") else x)
order = {"west": 0, "north": 1, "east": 2, "south": 3}
rows = []
for (base, edge), entry in sorted(ports.items(), key=lambda item: (order[item[0][1]], min(item[1]["along"]))):
    bits = entry["bits"]
    name = f"{base}[{max(bits)}:{min(bits)}]" if bits and len(bits) > 1 else (f"{base}[{bits[0]}]" if bits else base)
    layers = ", ".join(f"{layer} ({count})" if len(entry["layers"]) > 1 else layer
                       for layer, count in sorted(entry["layers"].items(), key=lambda item: layer_key(item[0])))
    coordinate = "y" if edge in ("west", "east") else "x"
    low, high = min(entry["along"]), max(entry["along"])
    rows.append([name, edge, layers, len(entry["along"]),
                 f"{coordinate} {low:.1f}" if high - low < 0.05 else f"{coordinate} {low:.1f} to {high:.1f}"])
summary = collections.Counter((edge_of(x, y, top_die), layer) for _, layer, x, y in top_pins)
summary_rows = [[edge, layer, count] for (edge, layer), count in
                sorted(summary.items(), key=lambda item: (order[item[0][0]], layer_key(item[0][1])))]
write("integration_pins.rst", "the top's final DEF",
      table(["Edge", "Layer", "Pins"], summary_rows) + [""] +
      table(["Port", "Edge", "Layers", "Pins", "Position (um)"], rows))

# Layers
rows = []
for layer in [f"M{index}" for index in range(1, 10)]:
    strap = top_straps.get(layer)
    strap_text = ""
    if strap:
        widths = ", ".join(f"{width:g}" for width in sorted(strap[1]))
        strap_text = f"{strap[0]} straps, {widths} um, {100 * strap[2] / ((top_die[2] - top_die[0]) * (top_die[3] - top_die[1])):.0f}% of the area"
    rows.append([layer, f"{top_wiring.get(layer, 0):,.0f}", strap_text or "none",
                 "yes" if layer in top_blocked else "no", "yes" if layer in slice_blocked else "no"])
write("integration_layers.rst", "the final DEF and the LEF abstracts",
      table(["Layer", "Top signal wire (um)", "Top power straps", "Top LEF obstruction", "Slice LEF obstruction"], rows))

# Power
config = open(args.power_config).read()
counts = {rail: len(re.findall(r'\["M9"', re.search(rf"sources\.{rail} = \[(.*?)\n\]", config, re.S)[1]))
          for rail in ("VDD", "VSS")}
rows = []
for rail, offset in (("VDD", 0.0), ("VSS", args.bump_pitch / 2)):
    xs = [args.bump_first + offset + args.bump_pitch * step for step in range(100)
          if args.bump_first + offset + args.bump_pitch * step < top_die[2]]
    ys = [args.bump_first + args.bump_pitch * step for step in range(100)
          if args.bump_first + args.bump_pitch * step < top_die[3]]
    layers, shapes = top_supplies[rail]
    rows.append([rail, ", ".join(layers), shapes, f"x {xs[0]:g} to {xs[-1]:g}, y {ys[0]:g} to {ys[-1]:g}",
                 len(xs) * len(ys), counts[rail]])
write("integration_power.rst", "the top's LEF abstract and the sign-off configuration",
      table(["Rail", "Pin layer", "Pin shapes", "Bump centres (um, 50 um pitch)", "Bumps", "Source points"], rows))

# Clock insertion
rows = []
for path in args.insertion:
    level = pathlib.Path(path).stem.split(".")[0]
    found = re.findall(r"^INSERTION (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+)$", open(path).read(), re.M)
    if not found:
        sys.exit(f"{path}: no INSERTION lines")
    for corner, clock, sinks, count, low, average, high in found:
        port = {"core_clk": "clk", "apb_clk": "pclk"}[clock]
        what = {"registers": "registers", "macros": "harq_slice clk pins" if level == "harq_buffer" else "SRAM clk pins"}[sinks]
        rows.append([level, port, {"slow": "SS", "fast": "FF", "typical": "TT"}[corner], what, count, low, average, high])
write("integration_clocks.rst", "the routed databases with their SPEF (func mode, one corner a session)",
      table(["Level", "Clock", "Corner", "Sinks", "Pins", "Min (ps)", "Mean (ps)", "Max (ps)"], rows))

# Scan chains


def chains(path):
    found = re.findall(r"^(\d+)\s+(\S+)\s+(\d+)\s", open(path).read(), re.M)
    if not found:
        sys.exit(f"{path}: no chains")
    return [(int(port), clock, int(length)) for port, clock, length in found]


def latches(path):
    return len(re.findall(r"^\s*(DLL|DHL)\w*\s", open(path).read(), re.M))


slice_chains = chains(args.slice_chains)
top_chains = chains(args.top_chains)
per_slice = len(slice_chains)
rows = []
for index in range(8):
    lengths = [length for _, _, length in slice_chains]
    first = index * per_slice
    rows.append([f"scan_in/scan_out[{first + per_slice - 1}:{first}]", f"u_slice{index}", per_slice,
                 ", ".join(sorted({clock for _, clock, _ in slice_chains})), f"{min(lengths)} to {max(lengths)}"])
for clock in sorted({clock for _, clock, _ in top_chains}):
    members = [(port, length) for port, chain_clock, length in top_chains if chain_clock == clock]
    span = f"[{max(p for p, _ in members)}:{min(p for p, _ in members)}]" if len(members) > 1 else f"[{members[0][0]}]"
    rows.append([f"scan_in/scan_out{span}", "top", len(members), clock,
                 f"{min(l for _, l in members)} to {max(l for _, l in members)}" if len(members) > 1 else members[0][1]])
flops = 8 * sum(length for _, _, length in slice_chains) + sum(length for _, _, length in top_chains)
lines = table(["Ports", "Registers of", "Chains", "Clock", "Flops a chain"], rows)
lines += ["", f"{8 * per_slice + len(top_chains)} chains and {flops:,} scan flops in all. Lockup latches: "
              f"{latches(args.top_netlist)} in the top's netlist and {latches(args.slice_netlist)} in the slice's."]
write("integration_scan.rst", "the placed layouts' chain reports and the routed netlists", lines)

# Spare cell groups by region


def top_region(x, y, blocks):
    west = min(bx for bx, _, _, _ in blocks)
    east = max(bx + width for bx, _, width, _ in blocks)
    south_top = min(by + height for _, by, _, height in blocks)
    north_bottom = max(by for _, by, _, _ in blocks)
    if x < west:
        return "west column"
    if x > east:
        return "east column"
    if south_top < y < north_bottom:
        return "spine"
    return "north margin" if y >= north_bottom else "south margin"


def slice_region(x, y, blocks):
    west = min(bx for bx, _, _, _ in blocks)
    south = min(by for _, by, _, _ in blocks)
    if y < south:
        return "south band"
    if x < west:
        return "west part"
    return "SRAM channels"


def function_of(master):
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master)


rows = []
makeup = None
resized = {}
for level, path, macro, region_of in (("harq_buffer", args.top_def, "harq_slice", top_region),
                                      ("harq_slice", args.slice_def, "fakeram_256x64", slice_region)):
    placed = read_components(path)
    sizes = {master: size for master, size in read_sizes([args.slice_lef] + args.cell_lef).items()}
    blocks = [(x, y) + sizes[master] for _, master, x, y in placed if master == macro]
    if not blocks:
        sys.exit(f"{path}: no {macro} placed")
    groups = collections.defaultdict(list)
    for name, master, x, y in placed:
        found = re.fullmatch(r"(spare_g\d+)_(\w+)", name)
        if found:
            groups[found[1]].append((master, x, y))
    if not groups:
        sys.exit(f"{path}: no spare cell group")
    kinds = {tuple(sorted(function_of(master) for master, _, _ in cells)) for cells in groups.values()}
    if len(kinds) != 1:
        sys.exit(f"{path}: the spare groups differ in their cells")
    kind = collections.Counter(next(iter(kinds)))
    if makeup not in (None, kind):
        sys.exit("the two levels' spare groups differ in their cells")
    makeup = kind
    resized[level] = sum(1 for cells in groups.values() for master, _, _ in cells if not re.search(r"x1_ASAP7", master))
    by_region = collections.defaultdict(list)
    for group, cells in groups.items():
        xs = [x for _, x, _ in cells]
        ys = [y for _, _, y in cells]
        by_region[region_of(sum(xs) / len(xs), sum(ys) / len(ys), blocks)].append((group, cells))
    for region, members in sorted(by_region.items()):
        points = [(x, y) for _, cells in members for _, x, y in cells]
        numbers = sorted(int(group[7:]) for group, _ in members)
        rows.append([level, region, ", ".join(f"g{number:02d}" for number in numbers), len(members),
                     sum(len(cells) for _, cells in members),
                     f"({min(x for x, _ in points):.1f}, {min(y for _, y in points):.1f}) to "
                     f"({max(x for x, _ in points):.1f}, {max(y for _, y in points):.1f})"])
cells_text = ", ".join(f"{count} {function}" for function, count in sorted(makeup.items()))
lines = table(["Level", "Region", "Groups (spare_g<nn>_*)", "Groups", "Cells", "Cell origins (um)"], rows)
lines += ["", f"Every group holds {sum(makeup.values())} cells: {cells_text}, each at drive 1 as placed. "
              f"Repair has since resized {resized['harq_buffer']} of the top's spare flops and "
              f"{resized['harq_slice']} of the slice's."]
write("integration_spares.rst", "the final DEFs", lines)
print(f"integration figures written to {args.out}")
