#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings of one level to its floorplan and scan targets."""

import argparse
import fnmatch
import glob
import re
import sys
from pathlib import Path

# Targets of each level
TARGETS = {
    "harq_slice": {
        "aspect": 1.6,
        "utilization": 0.52,
        "top_layer": "M6",
        "macro": "fakeram_256x64",
        "macros": 8,
        "sides": {
            "west": ["llr_", "load_", "blk_"],
            "east": ["rd_", "drain_", "st_"],
            "north": ["cfg_", "scan_", "test_mode"],
        },
    },
    "harq_buffer": {
        "aspect": 3.0,
        "utilization": None,
        "top_layer": "M7",
        "macro": "harq_slice",
        "macros": 8,
        "sides": {
            "west": ["llr0_", "llr1_", "load_"],
            "east": ["dec_", "drain_"],
            "north": ["apb_", "scan_", "test_mode", "clk", "pclk", "rst_n", "preset_n"],
        },
    },
}
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
CHAIN_MAX = 600
EDGE_TOLERANCE_UM = 0.5
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)", re.I)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class Unreadable(Exception):
    pass


class Results:
    """Items of one level. A miss listed in the pending file as floorplan/LEVEL/ITEM is open, not failed."""

    def __init__(self, level, pending):
        self.level, self.pending = level, pending
        self.passed, self.failed, self.open, self.judged = 0, 0, 0, {}

    def item(self, name, ok, detail):
        key = f"floorplan/{self.level}/{name}"
        listed = key in self.pending
        self.judged[key] = ok
        status = "PASS" if ok else "OPEN" if listed else "FAIL"
        print(f"{status} {self.level} {name}: {detail}" + (f" [open: {self.pending[key]}]" if listed and not ok else ""))
        self.passed += status == "PASS"
        self.open += status == "OPEN"
        self.failed += status == "FAIL"

    def stale_rows(self):
        """Rows for this level under which an item was judged and passed, which must be removed."""
        for key in sorted(self.pending):
            if key.startswith(f"floorplan/{self.level}/") and self.judged.get(key):
                print(f"FAIL {self.level} pending: {key} is listed, but the item passes; remove the row")
                self.failed += 1


def read_pending(path):
    if not path:
        return {}
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("floorplan/"):
            rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


# Flow settings
def read_settings(path):
    settings = {}
    text = Path(path).read_text()
    for line in text.replace("\\\n", " ").splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if match:
            settings[match[1]] = match[2]
    if not settings:
        raise Unreadable(f"{path} holds no settings")
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        return None


# LEF sizes and classes
def read_lefs(patterns):
    masters, sites = {}, {}
    files = [name for pattern in patterns for name in sorted(glob.glob(pattern))]
    if not files:
        raise Unreadable(f"no LEF file matches {' '.join(patterns)}")
    for name in files:
        kind, current, size, cell_class = None, None, None, "CORE"
        for line in Path(name).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and current is None:
                kind, current, size, cell_class = words[0], words[1], None, "CORE"
            elif current is not None and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif current is not None and words[0] == "CLASS" and len(words) > 1:
                cell_class = words[1].rstrip(";")
            elif current is not None and words[:2] == ["END", current]:
                if size and kind == "MACRO":
                    masters[current] = (size[0], size[1], cell_class)
                elif size:
                    sites[current] = size[1]
                current = None
    return masters, sites


# DEF sections
def statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if not match:
        return None
    return [part.strip() for part in re.split(r";\s*(?=-|\Z)", match[1]) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units[1])
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    design = {"die": (min(xs), min(ys), max(xs), max(ys)), "rows": [], "components": {}, "pins": {}, "nets": []}

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))

    components = statements(text, "COMPONENTS")
    if components is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    for entry in components:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match[3])
        halo = re.search(r"\+\s*HALO\s+(?:-SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", match[3])
        design["components"][match[1]] = {
            "master": match[2],
            "at": (int(placed[2]) / scale, int(placed[3]) / scale) if placed else None,
            "orient": placed[4] if placed else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    pins = statements(text, "PINS")
    if pins is None:
        raise Unreadable(f"{path} has no PINS section")
    for entry in pins:
        name = re.match(r"-\s+(\S+)", entry)[1]
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s*LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        design["pins"][name] = {
            "at": (int(placed[1]) / scale, int(placed[2]) / scale) if placed else None,
            "layer": layer[1] if layer else None,
            "use": use[1] if use else "SIGNAL",
        }

    nets = statements(text, "NETS")
    if nets is None:
        raise Unreadable(f"{path} has no NETS section")
    for entry in nets:
        entry = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)[0]
        design["nets"].append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry))
    return design


def box_of(component, masters):
    width, height, _ = masters[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


# Checks
def check_settings(results, level, settings, targets):
    aspect = number(settings, "OUTLINE_ASPECT")
    results.item("settings/aspect", aspect is not None and abs(aspect / targets["aspect"] - 1) <= ASPECT_TOLERANCE,
                 f"OUTLINE_ASPECT {settings.get('OUTLINE_ASPECT')} (target {targets['aspect']}:1)")
    if targets["utilization"] is not None:
        utilization = number(settings, "STARTING_UTILIZATION")
        results.item("settings/utilization",
                     utilization is not None and abs(utilization - targets["utilization"]) <= UTILIZATION_TOLERANCE,
                     f"STARTING_UTILIZATION {settings.get('STARTING_UTILIZATION')} (target {targets['utilization']})")
    results.item("settings/top_layer", settings.get("MAX_ROUTING_LAYER") == targets["top_layer"],
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} (target {targets['top_layer']})")
    limit = number(settings, "SCAN_CHAIN_LIMIT")
    results.item("settings/chain_limit", limit is not None and limit <= CHAIN_MAX,
                 f"SCAN_CHAIN_LIMIT {settings.get('SCAN_CHAIN_LIMIT')} (at most {CHAIN_MAX})")
    halo = [number(settings, name) for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    results.item("settings/keep_out", all(value is not None and value > 0 for value in halo),
                 f"MACRO_ROWS_HALO_X {settings.get('MACRO_ROWS_HALO_X')}, MACRO_ROWS_HALO_Y {settings.get('MACRO_ROWS_HALO_Y')}")
    if level == "harq_buffer":
        channel = number(settings, "SLICE_CHANNEL")
        results.item("settings/channel", channel is not None and 0 < channel <= CHANNEL_MAX_UM,
                     f"SLICE_CHANNEL {settings.get('SLICE_CHANNEL')} um (at most {CHANNEL_MAX_UM:g})")


def plain(name):
    return name.replace("\\", "").strip()


def read_instances(path):
    text = Path(path).read_text(errors="replace")
    names = {plain(name) for name in re.findall(r"^\s*[A-Za-z]\w*\s+(\\\S+|\w+)\s*\(", text, re.M)}
    if not names:
        raise Unreadable(f"{path} holds no instances")
    return names


def check_layout(results, level, settings, design, lefs, targets, synthesized):
    masters, sites = lefs
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    results.item("outline", abs(width / height / targets["aspect"] - 1) <= ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, {width / height:.4f}:1 (target {targets['aspect']}:1 within 1%)")

    unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    if unknown:
        raise Unreadable(f"no LEF size for {', '.join(unknown[:5])}")
    unplaced = [name for name, component in design["components"].items() if component["at"] is None]
    results.item("placed", not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))
    if unplaced:
        return

    # Macros
    macros = {name: component for name, component in design["components"].items()
              if component["master"] == targets["macro"]}
    results.item("macros", len(macros) == targets["macros"], f"{len(macros)} of {targets['macro']} (target {targets['macros']})")
    boxes = {name: box_of(component, masters) for name, component in macros.items()}

    # Starting utilization over the core outside the macros
    # Only the synthesized instances count (a scan flop keeps its name with a suffix), as when the core was sized,
    # so the buffers that placement adds are left out.
    if targets["utilization"] is not None and design["rows"]:
        row_boxes = [row_box(row, sites) for row in design["rows"]]
        core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
                max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        block_area = sum(masters[component["master"]][0] * masters[component["master"]][1]
                         for component in design["components"].values() if masters[component["master"]][2] == "BLOCK")
        counted = [component for name, component in design["components"].items()
                   if masters[component["master"]][2] != "BLOCK" and not PHYSICAL.match(component["master"])
                   and (synthesized is None or re.sub(r"_scan_swap$", "", plain(name)) in synthesized)]
        cell_area = sum(masters[component["master"]][0] * masters[component["master"]][1] for component in counted)
        utilization = cell_area / (core_area - block_area)
        results.item("utilization", abs(utilization - targets["utilization"]) <= UTILIZATION_TOLERANCE,
                     f"{100 * utilization:.1f}% of {core_area - block_area:.0f} um2 outside the macros, "
                     f"{len(counted)} {'synthesized ' if synthesized is not None else ''}cells "
                     f"(target {100 * targets['utilization']:.0f}% within 1 point)")

    # Macro orientation
    if level == "harq_slice":
        columns = sorted({round(box[0], 3) for box in boxes.values()})
        wrong = []
        for name, box in sorted(boxes.items()):
            column = columns.index(round(box[0], 3))
            wanted = "MY" if column % 2 == 0 else "R0"
            if ORIENT.get(macros[name]["orient"]) != wanted:
                wrong.append(f"{name} {ORIENT.get(macros[name]['orient'])} in column {column}")
        results.item("orientation", len(columns) == 4 and not wrong,
                     f"{len(columns)} columns (target 4, MY then R0 in each pair)" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    else:
        rows = sorted({round(box[1], 3) for box in boxes.values()})
        wrong = []
        for name, box in sorted(boxes.items()):
            wanted = "R0" if round(box[1], 3) == rows[-1] else "MX"
            if ORIENT.get(macros[name]["orient"]) != wanted:
                wrong.append(f"{name} {ORIENT.get(macros[name]['orient'])}")
        results.item("orientation", len(rows) == 2 and not wrong,
                     f"{len(rows)} rows (target 2, north R0 and south MX)" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

        # Plain channels between neighbouring slices
        gaps, crowded = [], []
        cells = [(name, box_of(component, masters)) for name, component in design["components"].items()
                 if masters[component["master"]][2] != "BLOCK"]
        for row in rows:
            in_row = sorted((box for box in boxes.values() if round(box[1], 3) == row), key=lambda box: box[0])
            for west, east in zip(in_row, in_row[1:]):
                gap = round(east[0] - west[2], 3)
                gaps.append(gap)
                channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
                crowded += [name for name, box in cells if overlaps(box, channel) and not PHYSICAL.match(design["components"][name]["master"])]
        results.item("channels", bool(gaps) and all(0 < gap <= CHANNEL_MAX_UM for gap in gaps),
                     f"{len(gaps)} channels of {min(gaps, default=0):.2f} to {max(gaps, default=0):.2f} um (at most {CHANNEL_MAX_UM:g})")
        results.item("channels/plain", not crowded, f"{len(crowded)} cells in the channels" + (f", such as {crowded[0]}" if crowded else ""))

    # Keep-outs around macros
    halo_x = number(settings, "MACRO_ROWS_HALO_X") or 0.0
    halo_y = number(settings, "MACRO_ROWS_HALO_Y") or 0.0
    intruders = []
    for name, box in sorted(boxes.items()):
        halo = macros[name]["halo"] or (halo_x, halo_y, halo_x, halo_y)
        if min(halo) <= 0:
            intruders.append(f"{name} has no keep-out")
            continue
        ring = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for other, component in design["components"].items():
            if other != name and masters[component["master"]][2] != "BLOCK" and overlaps(box_of(component, masters), ring):
                intruders.append(f"{other} inside the keep-out of {name}")
                break
        for row in design["rows"]:
            if overlaps(row_box(row, sites), ring):
                intruders.append(f"a row at y = {row[2]:.3f} runs into the keep-out of {name}")
                break
    results.item("keep_out", not intruders, f"{len(boxes)} macros with keep-outs of {halo_x:g} x {halo_y:g} um or their own halo"
                 + (f"; {'; '.join(intruders[:4])}" if intruders else ""))

    # Pin sides and layers
    wrong, high, missing = [], [], []
    top_index = LAYERS.index(targets["top_layer"])
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None or pin["layer"] is None:
            missing.append(name)
            continue
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > top_index:
            high.append(f"{name} on {pin['layer']}")
        x, y = pin["at"]
        side = ("west" if abs(x - lx) <= EDGE_TOLERANCE_UM else "east" if abs(x - ux) <= EDGE_TOLERANCE_UM else
                "south" if abs(y - ly) <= EDGE_TOLERANCE_UM else "north" if abs(y - uy) <= EDGE_TOLERANCE_UM else "inside")
        for wanted, prefixes in targets["sides"].items():
            if any(name == prefix or name.startswith(prefix) for prefix in prefixes) and side != wanted:
                wrong.append(f"{name} on the {side} (wanted {wanted})")
    results.item("pins/placed", not missing, f"{len(missing)} signal pins without a place or layer" + (f", such as {missing[0]}" if missing else ""))
    results.item("pins/sides", not wrong, f"{len(design['pins'])} pins" + (f"; {len(wrong)} on the wrong side, such as {'; '.join(wrong[:4])}" if wrong else ""))
    results.item("pins/layers", not high, f"pins on {targets['top_layer']} or below" + (f"; {', '.join(high[:4])}" if high else ""))

    # Scan chains
    check_chains(results, level, design, targets)


def row_box(row, sites):
    site, x, y, count_x, count_y, step_x, step_y = row
    height = sites.get(site)
    if height is None:
        raise Unreadable(f"no LEF gives the height of site {site}")
    return (x, y, x + count_x * step_x, y + max(count_y, 1) * height)


def check_chains(results, level, design, targets):
    loads_of, net_of = {}, {}
    for index, pins in enumerate(design["nets"]):
        for key in pins:
            loads_of.setdefault(index, []).append(key)
            net_of[key] = index
    components = design["components"]
    macros = {name for name, component in components.items() if component["master"] == targets["macro"]}
    flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}

    def next_stops(net):
        """What a chain net reaches through buffers and inverters (repair may size one to a clock inverter): scan inputs,
        block scan pins, scan outputs."""
        stops, waiting, visited = [], [net], set()
        while waiting:
            current = waiting.pop()
            if current is None or current in visited or len(visited) > 64:
                continue
            visited.add(current)
            for instance, pin in loads_of.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if instance == "PIN" and pin.startswith("scan_out"):
                    stops.append(("out", pin))
                elif instance in flops and pin == "SI":
                    stops.append(("flop", instance))
                elif instance in macros and pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin)))
                elif re.match(r"(CK)?(BUF|HB|INV)", master) and pin == "A":
                    waiting.append(net_of.get((instance, "Y")))
        return stops

    lengths, broken, through_blocks, seen = {}, [], 0, set()
    inputs = sorted((name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)),
                    key=lambda name: int(re.search(r"\d+", name)[0]))
    for port in inputs:
        chain = int(re.search(r"\d+", port)[0])
        net, count, ended = net_of.get(("PIN", port)), 0, None
        for _ in range(10 * CHAIN_MAX):
            stops = next_stops(net) if net is not None else []
            if len(stops) != 1:
                ended = f"{len(stops)} next stops" if stops else None
                break
            kind, what = stops[0]
            if kind == "out":
                ended = what
                break
            if kind == "block":
                through_blocks += 1
                net = net_of.get((what[0], what[1].replace("scan_in", "scan_out")))
                continue
            if what in seen:
                ended = f"{what} a second time"
                break
            seen.add(what)
            count += 1
            net = net_of.get((what, "QN"))
        if ended != f"scan_out[{chain}]":
            broken.append(f"chain {chain} ends at {ended or 'no scan output'} after {count} flops")
        lengths[chain] = count

    unchained = len(flops - seen)
    results.item("scan/chains", bool(lengths) and not broken,
                 f"{len(lengths)} chains traced" + (f", {through_blocks} of them through slices" if through_blocks else "")
                 + (f"; {'; '.join(broken[:4])}" if broken else ""))
    longest = max(lengths.values(), default=0)
    results.item("scan/length", bool(lengths) and longest <= CHAIN_MAX,
                 f"{len(flops)} scan flops at this level, longest chain {longest} (at most {CHAIN_MAX})")
    results.item("scan/complete", bool(flops) and unchained == 0, f"{unchained} scan flops in no chain")


def check_spares(results, settings, design, masters):
    """Every control register has a spare group whose every cell lies within SPARE_DISTANCE um (Manhattan,
    centre to centre), and every group holds the same cells."""
    distance = number(settings, "SPARE_DISTANCE")
    patterns = settings.get("SPARE_ANCHORS", "").split()
    if distance is None or not patterns:
        results.item("spares/reach", False, "no SPARE_DISTANCE or SPARE_ANCHORS in the settings")
        return

    def centre(component):
        width, height, _ = masters[component["master"]]
        return component["at"][0] + width / 2, component["at"][1] + height / 2

    groups = {}
    for name, component in design["components"].items():
        found = re.fullmatch(r"(spare_g\d+)_\w+", plain(name))
        if found:
            groups.setdefault(found[1], []).append(component)
    kinds = {tuple(sorted(re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", cell["master"]) for cell in cells))
             for cells in groups.values()}
    results.item("spares/groups", bool(groups) and len(kinds) == 1,
                 f"{len(groups)} spare groups, {sum(len(cells) for cells in groups.values())} cells"
                 + ("" if len(kinds) <= 1 else f", in {len(kinds)} different makeups"))
    if not groups:
        results.item("spares/reach", False, "no spare group to reach")
        return

    points = {group: [centre(cell) for cell in cells] for group, cells in groups.items()}
    anchors = [(plain(name), centre(component)) for name, component in design["components"].items()
               if component["master"].startswith("SDFH") and not plain(name).startswith("spare_")
               and any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)]
    if not anchors:
        results.item("spares/reach", False, f"no register matches SPARE_ANCHORS ({' '.join(patterns)})")
        return
    worst, worst_name, worst_group = -1.0, None, None
    for name, (x, y) in anchors:
        best, best_group = None, None
        for group, cells in points.items():
            farthest = max(abs(x - cx) + abs(y - cy) for cx, cy in cells)
            if best is None or farthest < best:
                best, best_group = farthest, group
        if best > worst:
            worst, worst_name, worst_group = best, name, best_group
    results.item("spares/reach", worst <= distance,
                 f"{len(anchors)} control registers, the farthest {worst:.1f} um from every cell of its nearest group "
                 f"({worst_name} to {worst_group}; at most {distance:g} um)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--def", dest="def_file", help="the placed DEF; without it only the settings are held")
    parser.add_argument("--lef", action="append", default=[], help="LEF files or patterns, for cell and macro sizes")
    parser.add_argument("--netlist", help="the synthesized netlist, whose instances alone count for the starting utilization")
    parser.add_argument("--pending", help="the list of open items, whose floorplan/LEVEL/ITEM rows are open misses")
    options = parser.parse_args()

    targets = TARGETS[options.level]
    try:
        results = Results(options.level, read_pending(options.pending))
    except OSError as error:
        print(f"FAIL {options.level} read: cannot read the pending list: {error}")
        return 1
    try:
        settings = read_settings(options.config)
        check_settings(results, options.level, settings, targets)
        if options.def_file:
            synthesized = read_instances(options.netlist) if options.netlist else None
            design, lefs = read_def(options.def_file), read_lefs(options.lef)
            check_layout(results, options.level, settings, design, lefs, targets, synthesized)
            check_spares(results, settings, design, lefs[0])
        else:
            print(f"NOTE {options.level}: no DEF given, so outline, macros, keep-outs, pins and chains were not held")
    except (OSError, Unreadable, KeyError, ValueError, IndexError, TypeError) as error:
        results.item("read", False, f"cannot read the inputs: {error}")
    results.stale_rows()
    print(f"floorplan {options.level}: {results.passed} passed, {results.failed} failed" + (f", {results.open} open" if results.open else ""))
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
