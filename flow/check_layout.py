#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"
INDEX = "sky130_sram_1kbyte_1rw1r_32x256_8"
REGION_DENSITY = 0.60
# The banks' data pins on their south and north edges, in the macro's own x, and how far into a channel a strap
# over them would block them
PIN_ROWS = (80.0, 618.0)
PIN_REACH = 10.0
# Routing-grid alignment of the macro edges adds up to one routing cell to a spacing
ALIGNMENT = 6.9


def read_plan(path):
    """The floorplan's sizes, from the set ::plan(NAME) VALUE lines of flow/plan.tcl."""
    sizes = {}
    for line in open(path, encoding="utf-8"):
        match = re.match(r"\s*set ::plan\((\w+)\) ([0-9.]+)\s*$", line)
        if match:
            sizes[match.group(1)] = float(match.group(2))
    needed = ("utilization", "keepout", "side_margin", "channel", "south_strip", "north_band", "spine", "acq_reach",
              "macro_halo", "site_y")
    missing = [name for name in needed if name not in sizes]
    if missing:
        fail(f"{path} gives no size for {missing}")
    return sizes


PLAN = {}
ROUTING_LAYERS = ("met1", "met4")
CHAINS = 8
SYNCHRONISER = re.compile(r"(\.stage1\\?\[|\.stage2\\?\[|_reset\.stage\\?\[)")
NOT_CELLS = re.compile(r"__(tapvpwrvgnd|fill|decap)")
NOT_LOGIC = re.compile(r"__(tap|fill|decap)")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e)?df")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__(e)?df")

# SPARE CELLS
SPARE = re.compile(r"^spare_(\d\d)_(\w+)$")
SPARE_ROLES = {
    "flop0": "sdfxtp_1", "flop1": "sdfrtp_1", "inv0": "inv_2", "inv1": "inv_2", "nand0": "nand2_1",
    "nand1": "nand2_1", "nor0": "nor2_1", "nor1": "nor2_1", "and0": "and2_1", "or0": "or2_1", "xor0": "xor2_1",
    "mux0": "mux2_1", "aoi0": "a21oi_1", "oai0": "o21ai_1", "buf0": "buf_4", "tie": "conb_1",
}
SPARE_REACH = 200.0
REVISION_TIE = re.compile(r"^u_regfile\.u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie$")
REVISION_BITS = 8


class Report:
    """A miss listed in the pending file under layout-NAME stands open; a listed check that passes is a miss."""

    def __init__(self, pending):
        self.misses = 0
        self.pending = pending
        self.seen = set()

    def check(self, name, passed, figure):
        key = "layout-" + name.replace(" ", "-")
        self.seen.add(key)
        if key in self.pending and passed:
            print(f"FAIL {name}: {figure}; it passes, so remove {key} from the pending list")
            self.misses += 1
        elif key in self.pending:
            print(f"OPEN {name}: {figure} [pending: {self.pending[key]}]")
        else:
            print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
            self.misses += not passed

    def note(self, name, figure):
        print(f"INFO {name}: {figure}")

    def finish(self):
        for key in sorted(set(self.pending) - self.seen):
            print(f"FAIL {key}: the pending list names a check that did not run")
            self.misses += 1


def read_pending(path):
    rows = {}
    if not os.path.isfile(path):
        return rows
    for line in open(path, encoding="utf-8"):
        words = line.split(None, 1)
        if words and words[0].startswith("layout-"):
            if len(words) < 2 or not words[1].strip():
                fail(f"pending row {words[0]} has no reason")
            rows[words[0]] = words[1].strip()
    return rows


def fail(message):
    print(f"FAIL check_layout: {message}")
    sys.exit(1)


# READERS
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        name = None
        pin = None
        for line in open(path, encoding="utf-8", errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "pins": {}, "use": {}, "class": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None and pin is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE":
                masters[name]["use"][pin] = words[1].rstrip(";")
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        fail("the LEF files hold no macro")
    return masters


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path, encoding="utf-8", errors="replace").read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special": []}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path} has no UNITS")
    unit = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail(f"{path} has no DIEAREA")
    design["die"] = tuple(int(value) / unit for value in match.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, columns, rows, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / unit, y / unit, (x + columns * step_x) / unit, y / unit))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "placed": place is not None,
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS")
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        design["pins"][name.replace("\\", "")] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name, rest = match.groups()
        body = rest.split("+ ROUTED")[0].split("+ USE")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest))
        points = []
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest.split("+ ROUTED", 1)[1] if "+ ROUTED" in rest else ""):
            points.append((x, y))
        design["nets"][name] = {"connections": connections, "layers": layers, "points": points, "unit": unit}

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)",
                                 section.group(1)):
            layer, width, x1, y1, x2, y2 = match.groups()
            # Special wires end flush with their points, so they widen only across their direction
            width = int(width) / unit / 2
            x1, y1 = int(x1) / unit, int(y1) / unit
            x2 = x1 if x2 == "*" else int(x2) / unit
            y2 = y1 if y2 == "*" else int(y2) / unit
            across_x = width if x1 == x2 else 0.0
            across_y = width if y1 == y2 else 0.0
            design["special"].append((layer, min(x1, x2) - across_x, min(y1, y2) - across_y,
                                      max(x1, x2) + across_x, max(y1, y2) + across_y))

    design["fills"] = []
    section = re.search(r"^FILLS \d+ ;(.*?)^END FILLS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["fills"].append((match.group(1),) + tuple(int(value) / unit for value in match.groups()[1:]))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (LAYER (\S+)|PLACEMENT)([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 section.group(1), re.M):
            kind = match.group(2) if match.group(2) else ("soft" if "SOFT" in match.group(3) else "placement")
            box = tuple(int(value) / unit for value in match.groups()[3:])
            design["blockages"].append((kind, box))
    return design


def read_synthesized(path):
    """Instance names of the synthesized netlist, which the flow keeps through the scan swap and resizing."""
    if not os.path.isfile(path):
        return None
    text = open(path, encoding="utf-8", errors="replace").read()
    return {match.group(2).lstrip("\\") for match in
            re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M) if match.group(1) != "module"}


def read_config(path):
    if not os.path.isfile(path):
        fail(f"no flow configuration {path}")
    settings = {}
    for line in open(path, encoding="utf-8"):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# GEOMETRY
def unit_of(net):
    return net["unit"]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) + 1e-6 and min(a[3], b[3]) > max(a[1], b[1]) + 1e-6


def area_inside(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return max(width, 0.0) * max(height, 0.0)


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# CHECKS
def check_floorplan(design, masters, settings, report):
    die = design["die"]
    if not design["rows"]:
        fail("the DEF has no rows")
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[3] for r in design["rows"]) + 2.72)

    unplaced = [name for name, component in design["components"].items() if not component["placed"]]
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    macros = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            fail(f"no LEF for {component['master']} of {name}")
        if component["master"] in (BANK, INDEX) and component["placed"]:
            macros[name] = component_box(component, masters) + (component["orient"],)

    # Macros
    banks = {}
    for name, box in macros.items():
        match = re.match(r"u_bank(\d)\.", name)
        if match:
            banks[int(match.group(1))] = box
    index = [box for name, box in macros.items() if name.startswith("u_index.")]
    report.check("macros", len(banks) == 8 and len(index) == 1, f"{len(banks)} banks and {len(index)} index macros placed")
    if len(banks) != 8 or len(index) != 1:
        return core, None
    index = index[0]

    wrong = [f"u_bank{k}:{box[4]}" for k, box in banks.items() if box[4] != ("FN" if k % 2 == 0 else "N")]
    report.check("bank orientation", not wrong, "west column mirrored (FN), east column N" + (f"; wrong {wrong}" if wrong else ""))
    west_edges = {round(banks[k][2], 2) for k in banks if k % 2 == 0}
    east_edges = {round(banks[k][0], 2) for k in banks if k % 2 == 1}
    columns = len(west_edges) == 1 and len(east_edges) == 1
    spine = min(east_edges) - max(west_edges)
    report.check("bank columns", columns and PLAN["spine"] - 0.01 <= spine <= PLAN["spine"] + 3 * ALIGNMENT,
                 f"two aligned columns, spine {spine:.2f} um")
    margin_west = min(banks[k][0] for k in banks) - core[0]
    margin_east = core[2] - max(banks[k][2] for k in banks)
    report.check("side margins", min(margin_west, margin_east) >= PLAN["side_margin"] - 0.01,
                 f"west {margin_west:.2f} um, east {margin_east:.2f} um")
    rows = sorted({round(box[1], 2) for box in banks.values()})
    tops = sorted({round(box[3], 2) for box in banks.values()})
    channels = [rows[i + 1] - tops[i] for i in range(len(rows) - 1)]
    report.check("bank rows", len(rows) == 4 and min(channels) >= PLAN["channel"] - 0.01 and max(channels) <= PLAN["channel"] + ALIGNMENT,
                 f"{len(rows)} rows, channels {', '.join(f'{c:.2f}' for c in channels)} um")
    south = rows[0] - core[1]
    north = core[3] - tops[-1]
    report.check("south strip", PLAN["south_strip"] - 0.01 <= south <= PLAN["south_strip"] + ALIGNMENT, f"{south:.2f} um")
    report.check("north band", north >= PLAN["north_band"] - 0.01, f"{north:.2f} um")
    # The index stands its halo and one row below the core's north edge, so that the top row runs clear of its halo
    least_gap = PLAN["macro_halo"] + PLAN["site_y"]
    gap = core[3] - index[3]
    report.check("index macro", index[4] in ("N", "FN") and least_gap - 0.01 <= gap < least_gap + PLAN["site_y"]
                 and index[0] - core[0] < 0.5 * (core[2] - core[0]),
                 f"{index[4]} at {index[0]:.2f} {index[1]:.2f}, top edge {gap:.2f} um below the core's north edge "
                 f"(halo and one row, {least_gap:.2f} to {least_gap + PLAN['site_y']:.2f} um), port-0 edge south")

    # Keep-out
    keepout = (die[2] - PLAN["keepout"], die[3] - PLAN["keepout"], die[2], die[3])
    layers = {kind for kind, box in design["blockages"] if all(abs(a - b) < 0.01 for a, b in zip(box, keepout))}
    needed = {"li1", "met1", "met2", "met3", "met4", "met5", "placement"}
    report.check("keep-out blockages", needed <= layers, f"{sorted(layers & needed)} of {sorted(needed)}")
    inside = [name for name, component in design["components"].items()
              if component["placed"] and overlap(component_box(component, masters), keepout)]
    report.check("keep-out cells", not inside, f"{len(inside)} instances inside {inside[:3]}")
    wires = [shape for shape in design["special"] if overlap(shape[1:], keepout)]
    report.check("keep-out grid", not wires, f"{len(wires)} supply shapes inside")
    crossing = []
    for name, net in design["nets"].items():
        last = (None, None)
        for x, y in net["points"]:
            x = last[0] if x == "*" else int(x) / unit_of(net)
            y = last[1] if y == "*" else int(y) / unit_of(net)
            last = (x, y)
            if x is not None and y is not None and keepout[0] < x < keepout[2] and keepout[1] < y < keepout[3]:
                crossing.append(name)
                break
    fills = [shape for shape in design["fills"] if overlap(shape[1:], keepout)]
    report.check("keep-out fill", not fills, f"{len(fills)} fill shapes inside")
    report.check("keep-out wires", not crossing, f"{len(crossing)} signal nets routed inside" + (f" {crossing[:3]}" if crossing else ""))
    pins_inside = [name for name, pin in design["pins"].items() if pin["x"] is not None
                   and keepout[0] <= pin["x"] <= keepout[2] and keepout[1] <= pin["y"] <= keepout[3]]
    report.check("keep-out pins", not pins_inside, f"{len(pins_inside)} ports inside")

    # Grid straps: no met4 strap may cross the channel beside a bank's data pin rows
    blocking = []
    for k, box in banks.items():
        width = box[2] - box[0]
        if box[4] in ("FN", "S"):
            low, high = box[0] + width - PIN_ROWS[1], box[0] + width - PIN_ROWS[0]
        else:
            low, high = box[0] + PIN_ROWS[0], box[0] + PIN_ROWS[1]
        for edge in (box[1] - PIN_REACH, box[3]):
            zone = (low, edge, high, edge + PIN_REACH)
            blocking += [f"u_bank{k}" for shape in design["special"] if shape[0] == "met4" and overlap(shape[1:], zone)]
    report.check("grid straps", not blocking, f"{len(blocking)} met4 supply shapes over a bank's pin rows" +
                 (f" {sorted(set(blocking))[:4]}" if blocking else ""))

    # Utilization: cells over the core less macros with their halos and the keep-out
    halo = 5.0
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["master"] in (BANK, INDEX) or NOT_CELLS.search(component["master"]):
            continue
        cell_area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum((box[2] - box[0] + 2 * halo) * (box[3] - box[1] + 2 * halo) for box in macros.values())
    blocked += area_inside(keepout, core)
    utilization = cell_area / (core_area - blocked)
    # The least core of the macro plan, with the spine, channels and strip that the checks above bound
    least_width = 2 * (banks[0][2] - banks[0][0]) + spine + 2 * PLAN["side_margin"]
    least_height = south + 4 * (banks[0][3] - banks[0][1]) + sum(channels) + PLAN["north_band"]
    at_least = (core[2] - core[0]) - least_width < 12.0 and (core[3] - core[1]) - least_height < 12.0
    # The tree, hold buffers and the repairs after placement add about five points (trial t21: 40.6% placed, 45.8%
    # routed), so a placed layout is held to the band's top alone, which later cells can only push it further over,
    # and the routed layout to the whole band.
    routed = any(net["layers"] for net in design["nets"].values())
    if routed:
        passed = PLAN["utilization"] - 0.03 <= utilization <= PLAN["utilization"] + 0.03
        bound = f"band {100 * (PLAN['utilization'] - 0.03):.0f} to {100 * (PLAN['utilization'] + 0.03):.0f}%, routed"
    else:
        passed = utilization <= PLAN["utilization"] + 0.03
        bound = f"at most {100 * (PLAN['utilization'] + 0.03):.0f}% while placed, the band's bottom is judged on the routed layout"
    report.check("utilization", passed,
                 f"{100 * utilization:.1f}% of {(core_area - blocked) / 1e6:.3f} mm2 free ({bound}), "
                 f"cells {cell_area / 1e6:.3f} mm2, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um" +
                 (" (the least core of the macro plan)" if at_least else ""))
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    report.check("aspect", 1.4 <= aspect <= 1.6, f"{aspect:.3f}")

    # Region densities
    regions = {"south strip": (core[0], core[1], core[2], rows[0])}
    for i in range(3):
        regions[f"channel {i + 1}"] = (core[0], tops[i], core[2], rows[i + 1])
    regions["spine"] = (max(west_edges), rows[0], min(east_edges), tops[-1])
    regions["north band"] = (core[0], tops[-1], core[2], core[3])
    for region, box in regions.items():
        area = 0.0
        for name, component in design["components"].items():
            if component["master"] in (BANK, INDEX) or NOT_CELLS.search(component["master"]) or not component["placed"]:
                continue
            area += area_inside(component_box(component, masters), box)
        free = (box[2] - box[0]) * (box[3] - box[1])
        free -= sum(area_inside((m[0] - halo, m[1] - halo, m[2] + halo, m[3] + halo), box) for m in macros.values())
        free -= area_inside(keepout, box)
        density = area / free if free > 0 else 0.0
        report.check(f"density {region}", density <= REGION_DENSITY, f"{100 * density:.1f}% of {free / 1e6:.3f} mm2")
    return core, {"banks": banks, "index": index, "keepout": keepout, "tops": tops, "rows": rows,
                  "spine": (max(west_edges), min(east_edges))}


def check_pins(design, core, plan, report):
    die = design["die"]
    if plan is None:
        report.check("pins", False, "no macro plan to hold the pins to")
        return
    band = plan["tops"][-1]

    def edge(pin):
        if pin["x"] is None:
            return "none"
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    groups = {
        "acquisition": (r"^acq_", "west", lambda p: p["y"] <= plan["rows"][0] + PLAN["acq_reach"]),
        "raster": (r"^ras_", "east", lambda p: band <= p["y"] <= plan["keepout"][1]),
        "axi": (r"^(axi_(?!clk)|irq$)", "south", lambda p: plan["spine"][0] <= p["x"] <= plan["spine"][1]),
        "scan": (r"^(scan_|test_mode$)", "south", lambda p: plan["spine"][0] <= p["x"] <= plan["spine"][1]),
        "clocks and core reset": (r"^(core_clk|axi_clk|core_rst_n)$", "south",
                                  lambda p: abs(p["x"] - sum(plan["spine"]) / 2) <= 20.0),
    }
    seen = set()
    for group, (pattern, side, where) in groups.items():
        names = [name for name in design["pins"] if re.match(pattern, name)]
        wrong = [name for name in names if edge(design["pins"][name]) != side or not where(design["pins"][name])]
        report.check(f"pins {group}", names and not wrong, f"{len(names)} on the {side} edge" + (f"; misplaced {wrong[:4]}" if wrong else ""))
        seen.update(names)
    others = sorted(set(design["pins"]) - seen)
    report.check("pins all grouped", not others, f"{len(others)} ports outside the groups {others[:4]}")


def check_layers(design, settings, report):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check("routing layers", (low, high) == ROUTING_LAYERS, f"flow routes signals on {low} to {high}")
    above = sorted({layer for net in design["nets"].values() for layer in net["layers"] if layer == "met5"})
    pins_above = [name for name, pin in design["pins"].items() if pin["layer"] == "met5"]
    report.check("signal wires", not above and not pins_above, f"{len(pins_above)} signal ports and {len(above)} wiring layers above met4")


def connectivity(design, masters):
    """The driver, the readers and the port of each net, and the net of each instance pin."""
    components = design["components"]
    links = {"driver": {}, "readers": {}, "ports": {}, "net_of": {}}
    for net, body in design["nets"].items():
        for instance, pin in body["connections"]:
            links["net_of"][(instance, pin)] = net
            if instance == "PIN":
                links["ports"].setdefault(net, []).append(pin.replace("\\", ""))
                continue
            component = components.get(instance)
            if component is None:
                continue
            direction = masters[component["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                links["driver"][net] = (instance, pin)
            else:
                links["readers"].setdefault(net, []).append((instance, pin))
    return links


def signal_pins(master, direction):
    return sorted(pin for pin, way in master["pins"].items()
                  if way == direction and master["use"].get(pin, "SIGNAL") not in ("POWER", "GROUND"))


def spare_groups(design):
    groups = {}
    for name in design["components"]:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    return groups


def centre(component, masters):
    box = component_box(component, masters)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def group_centres(design, masters, groups):
    centres = {}
    for group, members in groups.items():
        points = [centre(design["components"][name], masters) for name in members.values()
                  if design["components"][name]["placed"]]
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return centres


def logic_cells(design, masters, synthesized=None):
    """Every placed standard cell that is not a spare, tap, filler or decap, with its centre. With the synthesized
    netlist's names, only the cells that synthesis made, without the flow's repair, tree, hold and port buffers."""
    cells = {}
    for name, component in design["components"].items():
        if component["master"] in (BANK, INDEX) or NOT_LOGIC.search(component["master"]) or SPARE.match(name):
            continue
        if synthesized is not None and name.replace("\\", "") not in synthesized:
            continue
        if component["placed"]:
            cells[name] = centre(component, masters)
    return cells


def nearest_groups(cells, centres):
    """For each cell the nearest and the second nearest group, as (distance, group) pairs."""
    found = {}
    points = list(centres.items())
    for name, (x, y) in cells.items():
        first = second = (float("inf"), None)
        for group, (gx, gy) in points:
            distance = math.hypot(x - gx, y - gy)
            if distance < first[0]:
                first, second = (distance, group), first
            elif distance < second[0]:
                second = (distance, group)
        found[name] = (first, second)
    return found


def check_spares(design, masters, links, synthesized, report):
    components = design["components"]
    groups = spare_groups(design)
    problems = []
    for group, members in sorted(groups.items()):
        missing = sorted(set(SPARE_ROLES) - set(members))
        unknown = sorted(set(members) - set(SPARE_ROLES))
        wrong = [f"{members[role]} is {components[members[role]]['master']}" for role in sorted(members)
                 if role in SPARE_ROLES and components[members[role]]["master"] != "sky130_fd_sc_hd__" + SPARE_ROLES[role]]
        problems += [f"group {group} lacks {', '.join(missing)}"] if missing else []
        problems += [f"group {group} has unknown cells {', '.join(unknown)}"] if unknown else []
        problems += wrong
    spares = sorted(name for members in groups.values() for name in members.values())
    report.check("spare groups", groups and not problems,
                 f"{len(groups)} groups, {len(spares)} cells, each group {len(SPARE_ROLES)} cells by role and master" +
                 (f"; {'; '.join(problems[:4])}" if problems else "") + ("" if groups else " (no spare_NN_ cell)"))

    # Area against the standard cells, taps, fillers and decaps left out
    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height
    spare_area = sum(area(name) for name in spares)
    cell_area = sum(area(name) for name, component in components.items()
                    if component["master"] not in (BANK, INDEX) and not NOT_LOGIC.search(component["master"]))
    share = 100 * spare_area / cell_area if cell_area else 0.0
    report.note("spare area", f"{spare_area:.1f} um2 in {len(groups)} groups, {share:.2f}% of the {cell_area:.0f} um2 of "
                              f"standard cells (taps, fillers and decaps left out)")

    # Distance from each logic cell to the nearest group. The rule holds the cells of the synthesized netlist, and
    # the figure over every standard cell is given beside it.
    centres = group_centres(design, masters, groups)
    every = logic_cells(design, masters)
    cells = logic_cells(design, masters, synthesized) if synthesized else {}
    if not centres or not cells:
        report.check("spare distance", False, f"{len(centres)} placed spare groups and {len(cells)} cells of the "
                     f"synthesized netlist to measure" + ("" if synthesized else " (no synthesized netlist)"))
    else:
        nearest = nearest_groups(cells, centres)
        worst = max(nearest, key=lambda name: nearest[name][0][0])
        distance, group = nearest[worst][0]
        x, y = cells[worst]
        report.check("spare distance", distance <= SPARE_REACH,
                     f"worst {distance:.1f} um from {worst} at ({x:.1f}, {y:.1f}) to spare group {group}, "
                     f"Euclidean from cell centre to group centre (the mean of its members' centres), over the "
                     f"{len(cells)} logic cells of the synthesized netlist ({len(synthesized)} instances) and "
                     f"{len(centres)} groups (limit {SPARE_REACH:.0f} um)")
    if centres and every:
        nearest = nearest_groups(every, centres)
        worst = max(nearest, key=lambda name: nearest[name][0][0])
        distance, group = nearest[worst][0]
        x, y = every[worst]
        report.note("spare distance over every standard cell",
                    f"worst {distance:.1f} um from {worst} at ({x:.1f}, {y:.1f}) to spare group {group}, over "
                    f"{len(every)} cells with the flow's buffers")

    # Ties and open outputs
    ties = {name for members in groups.values() for role, name in members.items() if role == "tie"}
    spare_set = set(spares)
    faults = []
    for name in spares:
        master = masters[components[name]["master"]]
        role = SPARE.match(name).group(2)
        for pin in signal_pins(master, "INPUT"):
            net = links["net_of"].get((name, pin))
            source = links["driver"].get(net)
            if net is None:
                faults.append(f"{name} {pin} is unconnected")
            elif net in links["ports"] or source is None or source[0] not in ties or source[1] != "LO":
                faults.append(f"{name} {pin} reads {net}" + (f" from {source[0]} {source[1]}" if source else ""))
        for pin in signal_pins(master, "OUTPUT"):
            net = links["net_of"].get((name, pin))
            if net is None:
                continue
            others = [connection for connection in design["nets"][net]["connections"] if connection != (name, pin)]
            if role == "tie" and pin == "LO":
                stray = [f"{instance} {other}" for instance, other in others if instance not in spare_set]
                if stray:
                    faults.append(f"{name} LO drives {', '.join(stray[:2])}")
            elif others:
                faults.append(f"{name} {pin} drives {net} with {len(others)} other pins")
    report.check("spare ties", spares and not faults,
                 f"inputs of the {len(spares)} spare cells read a spare tie's LO directly, outputs open" +
                 (f"; against it: {'; '.join(faults[:4])}" if faults else "") +
                 (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))


def check_revision(design, links, report):
    bits = {}
    faults = []
    for name, component in design["components"].items():
        match = REVISION_TIE.match(name)
        if not match:
            continue
        bits[int(match.group(1))] = name
        if component["master"] != "sky130_fd_sc_hd__conb_1":
            faults.append(f"{name} is {component['master']}")
        net = links["net_of"].get((name, "LO"))
        readers = [instance for instance, _ in links["readers"].get(net, []) if not SPARE.match(instance)]
        if net is None or not readers:
            faults.append(f"{name} LO drives no logic")
    missing = sorted(set(range(REVISION_BITS)) - set(bits))
    extra = sorted(set(bits) - set(range(REVISION_BITS)))
    faults += [f"bits {missing} missing"] if missing else []
    faults += [f"bits {extra} unexpected"] if extra else []
    report.check("revision ties", not faults,
                 f"{len(bits)} of {REVISION_BITS} tie cells u_regfile.u_revision.g_bit[K].u_tie (functional, not spares)"
                 + (f"; {'; '.join(faults[:4])}" if faults else ", each LO drives logic"))


def check_scan(design, masters, links, report):
    components = design["components"]
    spare_flops = sorted(name for name, c in components.items() if SPARE.match(name) and
                         (SCAN_FLOP.match(c["master"]) or PLAIN_FLOP.match(c["master"])))
    flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"]) and not SPARE.match(name)}
    plain = [name for name, c in components.items() if PLAIN_FLOP.match(c["master"]) and not SPARE.match(name)]
    report.check("scan flops", flops and not plain,
                 f"{len(flops)} functional scan flops, {len(plain)} functional flops without scan" +
                 (f" {plain[:3]}" if plain else ""))
    report.note("spare flops", f"{len(spare_flops)} apart from the {len(flops) + len(plain)} functional flops" +
                (f": {' '.join(spare_flops)}" if spare_flops else ""))

    driver = links["driver"]
    pin_of_net = links["ports"]
    net_of = links["net_of"]

    def through_buffers(net, depth=0):
        # The source of a net behind buffers and inverters: a port name or (instance, pin)
        while depth < 400:
            if net in pin_of_net and net not in driver:
                return ("PORT", pin_of_net[net][0])
            if net not in driver:
                return None
            instance, pin = driver[net]
            master = components[instance]["master"]
            if re.search(r"__(clk)?(dly)?(buf|inv|bufinv|bufbuf)", master):
                net = net_of.get((instance, "A"))
            elif re.search(r"__s?dlclkp_", master) and pin == "GCLK":
                net = net_of.get((instance, "CLK"))
            else:
                return (instance, pin)
            depth += 1
        return None

    domains = {}
    for flop in flops:
        source = through_buffers(net_of.get((flop, "CLK")))
        domains[flop] = source[1] if source and source[0] == "PORT" else None

    enable = [flop for flop in flops if through_buffers(net_of.get((flop, "SCE"))) != ("PORT", "scan_en")]
    report.check("scan enable", not enable, f"{len(flops) - len(enable)} of {len(flops)} functional scan flops read scan_en" + (f"; not {enable[:2]}" if enable else ""))

    # Chains: from scan_in[k] through SCD and Q to scan_out[k], buffers allowed between. Spare flops are followed
    # too, so that one on a chain shows.
    successor = {}
    for flop in sorted(flops) + [flop for flop in spare_flops if SCAN_FLOP.match(components[flop]["master"])]:
        domains.setdefault(flop, None)
        source = through_buffers(net_of.get((flop, "SCD")))
        successor.setdefault(source, []).append(flop)
    wanted = {0: {"acq_clk"}, 1: {"axi_clk"}}
    covered = set()
    for chain in range(CHAINS):
        start = ("PORT", f"scan_in[{chain}]")
        order = []
        current = start
        while True:
            following = successor.get(current, [])
            if len(following) != 1:
                break
            flop = following[0]
            if flop in order:
                break
            order.append(flop)
            output = "Q" if (flop, "Q") in net_of else "Q_N"
            current = (flop, output)
        last = order[-1] if order else None
        out_source = None
        for net, pins in pin_of_net.items():
            if f"scan_out[{chain}]" in pins:
                out_source = through_buffers(net)
        ends = last is not None and out_source is not None and out_source[0] == last
        clocks = {domains[flop] for flop in order}
        expected = wanted.get(chain, {"core_clk"})
        report.check(f"scan chain {chain}", ends and clocks == expected and not SYNCHRONISER.search(last or ""),
                     f"{len(order)} flops on {sorted(c for c in clocks if c)}, ends on {last}" +
                     ("" if ends else " without reaching its scan_out"))
        covered.update(order)
    missing = flops - covered
    report.check("scan coverage", not missing, f"{len(covered & flops)} of {len(flops)} functional scan flops on a chain" + (f"; off {sorted(missing)[:3]}" if missing else ""))
    chained = sorted(covered & set(spare_flops))
    report.check("spare flops off chains", not chained, f"{len(chained)} of {len(spare_flops)} spare flops on a chain" +
                 (f" {chained[:3]}" if chained else ""))


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    here = os.path.dirname(os.path.abspath(__file__))
    views = os.path.join(here, "..", "build", "flow", "views")
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default=os.path.join(here, "config.mk"))
    parser.add_argument("--lef", nargs="+", default=[
        os.path.join(flow_home, "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        os.path.join(views, BANK + ".lef"), os.path.join(views, INDEX + ".lef")])
    parser.add_argument("--no-scan", action="store_true", help="before the chains are stitched: fails the scan check")
    parser.add_argument("--pending", default=os.path.join(here, "..", "signoff", "pending"))
    parser.add_argument("--plan", default=os.path.join(here, "plan.tcl"))
    parser.add_argument("--synth", default=os.path.join(here, "..", "build", "synth", "pune_hre.v"),
                        help="the synthesized netlist, whose cells the spare distance rule holds")
    arguments = parser.parse_args()

    PLAN.update(read_plan(arguments.plan))

    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    settings = read_config(arguments.config)
    report = Report(read_pending(arguments.pending))
    core, plan = check_floorplan(design, masters, settings, report)
    check_pins(design, core, plan, report)
    check_layers(design, settings, report)
    links = connectivity(design, masters)
    check_spares(design, masters, links, read_synthesized(arguments.synth), report)
    check_revision(design, links, report)
    if arguments.no_scan:
        report.check("scan chains", False, "not checked before stitching")
    else:
        check_scan(design, masters, links, report)
    report.finish()
    print(f"check_layout: {report.misses} misses")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
