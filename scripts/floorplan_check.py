#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan plan.

    floorplan_check.py --settings flow/settings/hpic_part.tcl --limits signoff/hpic_part.limits.toml
                       --def build/hpic_part/3_place.def --tech-lef T --cell-lef C --macro-lef M..

Checks utilization and outline, macro corners and orientations, keep-outs,
pin sides and layers, the TopMetal1 corridor and the macros' supply vias
where the settings plan them (the partition), and at every level the routing
layers, the scan chains with one clock each, and the spare cells' count,
ties and spacing. Exits 1 on any finding, and 2 when an input cannot be read.
"""
import argparse
import fnmatch
import math
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SETTINGS_DUMP = r"""
foreach file $argv {
  source $file
}
foreach name {utilization aspect_ratio first_synthesis_cell_area macro_halo corridor_width corridor_min_tracks
              corridor_min_width placed_utilization_max top_signal_layer macro_pattern scan_flop
              spare_prefix spare_tie_low spare_tie_high spare_tie_fanout spare_flop spare_strip_width spare_limit
              spare_sample_step revision_bits revision_tie_pattern} {
  if {[info exists $name]} {
    puts "value\t$name\t[set $name]"
  }
}
puts "list\tsignal_layers\t[join $signal_layers { }]"
puts "list\tpin_layers\t[join [concat $pin_layers_horizontal $pin_layers_vertical] { }]"
puts "list\tsync_first_stage_patterns\t[join $sync_first_stage_patterns { }]"
foreach name {spare_flops spare_strip_flops spare_clock_pins spare_reset_pins} {
  if {[info exists $name]} {
    puts "list\t$name\t[join [set $name] { }]"
  }
}
if {[info exists spare_mix]} {
  foreach {master count} $spare_mix { puts "mix\t$master\t$count" }
}
foreach name {spare_resets spare_groups} {
  if {[info exists $name]} {
    dict for {key value} [set $name] { puts "$name\t$key\t$value" }
  }
}
if {[info exists macro_plan]} {
  dict for {bank plan} $macro_plan { puts "macro\t$bank\t[join $plan { }]" }
}
if {[info exists pin_sides]} {
  dict for {side patterns} $pin_sides { puts "side\t$side\t[join $patterns { }]" }
}
dict for {root chains} $scan_chains { puts "chains\t$root\t[join $chains { }]" }
if {[info exists block_scan_chains]} {
  dict for {root chains} $block_scan_chains { puts "block_chains\t$root\t[join $chains { }]" }
}
foreach {layer x y} $track_pitches { puts "pitch\t$layer\t$x $y" }
"""


class Unreadable(Exception):
    pass


def read_settings(paths):
    result = subprocess.run(["tclsh", "/dev/stdin"] + paths, input=SETTINGS_DUMP, text=True,
                            capture_output=True)
    if result.returncode != 0:
        raise Unreadable(f"settings {' '.join(paths)}: {result.stderr.strip()}")
    settings = {"macro": {}, "side": {}, "chains": {}, "block_chains": {}, "pitch": {}, "mix": {},
                "spare_resets": {}, "spare_groups": {}}
    for line in result.stdout.splitlines():
        kind, name, value = line.split("\t")
        if kind == "value":
            settings[name] = value
        elif kind == "list":
            settings[name] = value.split()
        elif kind == "pitch":
            settings["pitch"][name] = [float(word) for word in value.split()]
        elif kind in ("mix", "spare_groups"):
            settings[kind][name] = int(value)
        elif kind == "spare_resets":
            settings[kind][name] = value
        else:
            settings[kind][name] = value.split()
    return settings


def read_lef_macros(paths):
    """Sizes of macros and cells, and the rectangles of their supply pins."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "direction": {}, "supply": set()}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["direction"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macros[name]["supply"].add(pin)
            elif name and pin and words[0] == "LAYER":
                layer = words[1]
            elif name and pin and words[0] == "RECT" and layer:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                macros[name]["pins"][pin].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def read_tech(path):
    """Layer order and via definitions of the technology LEF."""
    layers = []
    vias = {}
    current_via = None
    text = Path(path).read_text()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current_via is None:
            layers.append(words[1])
        elif words[0] == "VIA" and len(words) >= 2:
            current_via = words[1]
            vias[current_via] = set()
        elif current_via and words[0] == "LAYER":
            vias[current_via].add(words[1])
        elif current_via and words[0] == "END" and len(words) > 1 and words[1] == current_via:
            current_via = None
    routing = [layer for layer in dict.fromkeys(layers) if re.match(r"^(Metal\d|TopMetal\d)$", layer)]
    return routing, vias


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "vias": {}, "special": {}, "blockages": [],
              "rows": [], "specials_connections": {}}
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        match = re.search(r"^" + name + r" \d+ ;\n(.*?)^END " + name, text, re.M | re.S)
        return match.group(1) if match else ""

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    heights = sorted({row[1] for row in design["rows"]})
    design["row_height"] = min((high - low for low, high in zip(heights, heights[1:])), default=None)

    for entry in section("VIAS").split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if match:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            design["vias"][match.group(1)] = set(layers.groups()) if layers else set(
                re.findall(r"\+ RECT (\S+)", entry))

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        design["pins"][unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "direction": direction.group(1) if direction else None,
            "special": "+ SPECIAL" in entry,
            "layers": [layer[0] for layer in layers],
            "shapes": [(layer[0],) + tuple(int(value) / scale for value in layer[1:]) for layer in layers],
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        head = match.group(2).split("+")[0]
        design["nets"][unescape(match.group(1))] = [
            (unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    for entry in section("SPECIALNETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.group(1), match.group(2)
        head = body.split("+")[0]
        design["specials_connections"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wires = []
        vias = []
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+)(?: \d+)? \)"
                                r"(?: \( (\S+) (\S+)(?: \d+)? \))?(?: (\w+))?", body):
            layer, width, x1, y1, x2, y2, via = wire.groups()
            x1, y1 = int(x1) / scale, int(y1) / scale
            if x2 is not None:
                x2 = x1 if x2 == "*" else int(x2) / scale
                y2 = y1 if y2 == "*" else int(y2) / scale
                wires.append((layer, int(width) / scale, x1, y1, x2, y2))
            if via:
                vias.append((via, x1, y1))
        for shape in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            layer = shape.group(1)
            x1, y1, x2, y2 = (int(value) / scale for value in shape.groups()[1:])
            wires.append((layer, None, x1, y1, x2, y2))
        design["special"][name] = {"wires": wires, "vias": vias}
    # Hard placement blockages only; a soft one lets legalization place cells under it
    for match in re.finditer(r"- PLACEMENT((?: \+ \S+(?: \S+)?)*) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        if "+ SOFT" in match.group(1) or "+ PARTIAL" in match.group(1):
            continue
        design["blockages"].append(tuple(int(value) / scale for value in match.groups()[1:]))
    return design


def transform(rect, x, y, width, height, orient):
    """Place a master rectangle at (x, y) in orientation R0 or MX."""
    x1, y1, x2, y2 = rect
    if orient == "FS":
        y1, y2 = height - y2, height - y1
    elif orient != "N":
        raise ValueError(orient)
    return (x + x1, y + y1, x + x2, y + y2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, outer, tolerance=1e-3):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


class Check:
    def __init__(self):
        self.findings = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.findings.append(message)
            print(f"floorplan_check: FAIL {message}")
        return condition

    def note(self, message):
        print(f"floorplan_check: {message}")


def check_layers(check, settings, limits, design, routing_layers):
    """The settings, the limits and the layout agree on the routing layers."""
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    if "top_signal_layer" in settings:
        check.expect(settings["top_signal_layer"] == top_layer,
                     f"settings route signals up to {settings['top_signal_layer']}, the limits say {top_layer}")
    check.expect(settings["signal_layers"][-1] == top_layer,
                 f"signal layers {settings['signal_layers']} do not end on {top_layer}")
    allowed = routing_layers[:routing_layers.index(top_layer) + 1]
    check.expect(all(layer in allowed for layer in settings["signal_layers"] + settings["pin_layers"]),
                 f"signal or pin layers above {top_layer}")
    for name, pin in design["pins"].items():
        if pin["special"]:
            check.expect(set(pin["layers"]) == {supply_layer},
                         f"supply pin {name} is on {sorted(set(pin['layers']))}, not {supply_layer}")
    for net, special in design["special"].items():
        layers = {wire[0] for wire in special["wires"]}
        over = layers - set(routing_layers[:routing_layers.index(supply_layer) + 1])
        check.expect(not over, f"supply net {net} has shapes on {sorted(over)}, above {supply_layer}")


def check_plan(check, settings, design, masters, macro_masters, tech_vias):
    """Outline, macros, keep-outs, pin sides, TopMetal1 corridor and supply vias of a planned floorplan."""
    # Outline and utilization
    components = design["components"]
    die = design["die"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 3.78)
    core_from_die = None
    macro_boxes = {}
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        width, height = masters[component["master"]]["size"]
        if component["master"] in macro_masters:
            macro_area += width * height
            macro_boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    # The core is the die less the margins that the rows leave; macros sit flush in its corners
    corners = [box for box in macro_boxes.values()]
    if corners:
        core = (min(core[0], min(box[0] for box in corners)), min(core[1], min(box[1] for box in corners)),
                max(core[2], max(box[2] for box in corners)), max(core[3], max(box[3] for box in corners)))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    start = (float(settings["first_synthesis_cell_area"]) + macro_area) / core_area
    placed = (cell_area + macro_area) / core_area
    check.note(f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_width / core_height:.3f}, "
               f"start utilization {start:.3f}, placed {placed:.3f} ({cell_area:.0f} um2 cells, "
               f"{macro_area:.0f} um2 macros)")
    check.expect(abs(start - float(settings["utilization"])) <= 0.01,
                 f"start utilization {start:.3f} is not {settings['utilization']}")
    check.expect(abs(core_width / core_height - float(settings["aspect_ratio"])) <= 0.05,
                 f"aspect {core_width / core_height:.3f} is not {settings['aspect_ratio']}")
    check.expect(placed <= float(settings["placed_utilization_max"]),
                 f"placed utilization {placed:.3f} is over {settings['placed_utilization_max']}")

    # Macros: each in its planned corner and orientation, fixed
    pattern = re.compile(settings["macro_pattern"])
    seen = set()
    for name, box in macro_boxes.items():
        match = pattern.match(name)
        if not check.expect(match and match.group(1) in settings["macro"], f"macro {name} is not in the plan"):
            continue
        bank = match.group(1)
        seen.add(bank)
        vertical, horizontal, orientation = settings["macro"][bank]
        component = components[name]
        actual = ORIENTATIONS.get(component["orient"], component["orient"])
        check.expect(actual == orientation, f"macro {name} is {actual}, planned {orientation}")
        check.expect(actual in ("R0", "MX"), f"macro {name} is in {actual}, only R0 and MX are allowed")
        check.expect(component["status"] in ("FIXED", "FIRM"), f"macro {name} is {component['status']}, not fixed")
        site = 0.48
        row = 3.78
        near_x = abs(box[0] - core[0]) <= site if horizontal == "west" else abs(core[2] - box[2]) <= site
        near_y = abs(box[1] - core[1]) <= row if vertical == "south" else abs(core[3] - box[3]) <= row
        check.expect(near_x and near_y, f"macro {name} at ({box[0]:.2f}, {box[1]:.2f}) is not in the "
                                        f"{vertical}-{horizontal} corner")
    check.expect(seen == set(settings["macro"]), f"planned macros missing: {sorted(set(settings['macro']) - seen)}")

    # Keep-outs: the halo of each macro is blocked and holds no cell
    halo = float(settings["macro_halo"])
    for name, box in macro_boxes.items():
        grown = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                 min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        covered = any(inside(grown, blockage, 0.5) for blockage in design["blockages"])
        check.expect(covered, f"no placement blockage covers {name} and its {halo} um halo")
        intruders = []
        for other, component in components.items():
            if other in macro_boxes or component["x"] is None:
                continue
            width, height = masters[component["master"]]["size"]
            cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
            if overlaps(cell, grown):
                intruders.append(other)
        check.expect(not intruders, f"{len(intruders)} cells lie in the keep-out of {name}, such as "
                                    f"{intruders[:3]}")
    for row in rows:
        box = (row[0], row[1], row[0] + row[2], row[1] + 3.78)
        check.expect(not any(overlaps(box, macro) for macro in macro_boxes.values()),
                     f"a row at ({row[0]:.2f}, {row[1]:.2f}) runs under a macro")

    # Pin sides: the middle band for the antenna samples, the gap between the south banks for the rest
    banks = {re.match(settings["macro_pattern"], name).group(1): box for name, box in macro_boxes.items()
             if re.match(settings["macro_pattern"], name)}
    south = [banks[bank] for bank, plan in settings["macro"].items() if plan[0] == "south" and bank in banks]
    north = [banks[bank] for bank, plan in settings["macro"].items() if plan[0] == "north" and bank in banks]
    band = (max(box[3] for box in south) + halo, min(box[1] for box in north) - halo) if south and north else None
    gap = (min(box[2] for box in south) + halo, max(box[0] for box in south) - halo) if len(south) == 2 else None
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    assigned = {}
    for side, patterns in settings["side"].items():
        for name in signal_pins:
            if any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)
                   for pattern in patterns):
                check.expect(name not in assigned, f"pin {name} is named for two sides")
                assigned[name] = side
    check.expect(set(assigned) == set(signal_pins),
                 f"pins with no side in the settings: {sorted(set(signal_pins) - set(assigned))[:5]}")
    wrong = []
    for name, side in assigned.items():
        pin = signal_pins[name]
        x, y = pin["x"], pin["y"]
        if side == "west":
            good = abs(x - die[0]) < 1.0 and band and band[0] <= y <= band[1]
        elif side == "east":
            good = abs(x - die[2]) < 1.0 and band and band[0] <= y <= band[1]
        elif side == "south":
            good = abs(y - die[1]) < 1.0 and gap and gap[0] <= x <= gap[1]
        else:
            good = abs(y - die[3]) < 1.0
        if not good:
            wrong.append(f"{name} at ({x}, {y})")
        layers_ok = all(layer in settings["pin_layers"] for layer in pin["layers"])
        check.expect(layers_ok, f"pin {name} is on {pin['layers']}, not on {settings['pin_layers']}")
    check.expect(not wrong, f"{len(wrong)} pins off their planned edge stretch, such as {wrong[:3]}")
    check.note(f"{len(assigned)} signal pins: " + ", ".join(
        f"{side} {sum(1 for value in assigned.values() if value == side)}" for side in settings["side"]))

    # Corridor: no full-height TopMetal1 strap in the middle of the core. Short straps
    # between the banks stand in it and take their tracks from it.
    straps = []
    for special in design["special"].values():
        for layer, width, x1, y1, x2, y2 in special["wires"]:
            if layer == "TopMetal1":
                half = (width or 0) / 2
                straps.append((min(x1, x2) - half, max(x1, x2) + half, abs(y2 - y1)))
    full_height = 0.9 * (core[3] - core[1])
    centre = (core[0] + core[2]) / 2
    full = [strap for strap in straps if strap[2] >= full_height]
    left = max([strap[1] for strap in full if strap[1] <= centre], default=core[0])
    right = min([strap[0] for strap in full if strap[0] >= centre], default=core[2])
    crossing = [strap for strap in full if strap[0] < centre < strap[1]]
    corridor = right - left if not crossing else 0.0
    pitch = settings["pitch"]["TopMetal1"][0]
    short = sorted({(x1, x2) for x1, x2, length in straps if x1 < right and x2 > left and length < full_height})
    blocked = sum(int((min(x2, right) - max(x1, left)) / pitch) + 1 for x1, x2 in short)
    tracks = int(corridor / pitch) - blocked
    check.note(f"TopMetal1 corridor {left:.2f} to {right:.2f} um, {corridor:.2f} um, {tracks} free tracks at "
               f"{pitch} um ({len(short)} short straps inside take {blocked})")
    check.expect(bool(straps), "no TopMetal1 straps")
    check.expect(corridor >= float(settings["corridor_min_width"]),
                 f"TopMetal1 corridor {corridor:.2f} um is under {settings['corridor_min_width']} um")
    check.expect(tracks >= int(settings["corridor_min_tracks"]),
                 f"TopMetal1 corridor holds {tracks} tracks, under {settings['corridor_min_tracks']}")

    # Supplies: every supply pin of every macro meets a via of its net to Metal5
    supply_nets = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
    via_layers = {**tech_vias, **design["vias"]}
    for name, box in macro_boxes.items():
        component = components[name]
        master = masters[component["master"]]
        width, height = master["size"]
        for pin, net in supply_nets.items():
            connections = design["specials_connections"].get(net, [])
            joined = ("*", pin) in connections or (name, pin) in connections
            check.expect(joined, f"{name} {pin} is not connected to {net}")
            vias = [(x, y) for via, x, y in design["special"].get(net, {"vias": []})["vias"]
                    if {"Metal4", "Metal5"} <= via_layers.get(via, set())]
            rects = [transform(rect[1:], component["x"], component["y"], width, height, component["orient"])
                     for rect in master["pins"].get(pin, []) if rect[0] == "Metal4"]
            check.expect(bool(rects), f"{component['master']} has no Metal4 shape of {pin}")
            bare = [rect for rect in rects
                    if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for x, y in vias)]
            check.expect(not bare, f"{len(bare)} of {len(rects)} {pin} shapes of {name} have no via to Metal5")


class Connections:
    """Pins of every net, the net of every pin, and the driver of each net."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.loads = {}
        self.pin_net = {}
        self.drivers = {}
        components = design["components"]
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                self.loads.setdefault(net, []).append((instance, pin))
                self.pin_net[(instance, pin)] = net
                if instance == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.drivers[net] = (instance, pin)
                elif masters[components[instance]["master"]]["direction"].get(pin) == "OUTPUT":
                    self.drivers[net] = (instance, pin)

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def behind_buffers(self, net):
        """The driver of a net behind any buffers, inverters and delay cells: ("PIN", port), (instance, pin) or None."""
        for _ in range(64):
            if net is None or net not in self.drivers:
                return None
            driver, pin = self.drivers[net]
            if driver == "PIN" or not re.match(r"sg13g2_(buf|inv|dlygate4sd[123])_", self.master(driver)):
                return driver, pin
            net = self.pin_net.get((driver, "A"))
        return None

    def reset_source(self, instance, pin):
        """The port behind a reset pin, or the register that feeds the gate ahead of its buffers."""
        found = self.behind_buffers(self.pin_net.get((instance, pin)))
        if found is None:
            return ""
        gate, gate_pin = found
        if gate == "PIN":
            return gate_pin
        lef = self.masters[self.master(gate)]
        for name, direction in lef["direction"].items():
            if direction != "INPUT" or name in lef["supply"]:
                continue
            source = self.behind_buffers(self.pin_net.get((gate, name)))
            if source and source[0] != "PIN" and "CLK" in self.masters[self.master(source[0])]["direction"]:
                return source[0]
        return gate

    def clock_root(self, instance, pin):
        """The input port behind a clock pin, through buffers, inverters and clock gates, or ''."""
        net = self.pin_net.get((instance, pin))
        for _ in range(64):
            if net is None or net not in self.drivers:
                return ""
            driver, driver_pin = self.drivers[net]
            if driver == "PIN":
                return driver_pin
            inputs = [name for name in ("CLK", "A") if (driver, name) in self.pin_net]
            if not inputs:
                return ""
            net = self.pin_net[(driver, inputs[0])]
        return ""


def check_chains(check, settings, design, masters, connections):
    """Each chain runs from scan_in through flops, buffers and blocks to scan_out, on one clock."""
    components = design["components"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    loads = connections.loads
    pin_net = connections.pin_net
    blocks = {name for name, component in components.items() if component["master"] in masters
              and not component["master"].startswith("sg13g2_") and masters[component["master"]]["direction"]}
    prefix = settings.get("spare_prefix", "")
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith(settings["scan_flop"].rsplit("_", 1)[0])}
    spare_flops = {name for name in scan_flops if prefix and name.startswith(prefix)}

    # Links run through buffers, delay cells and inverter pairs, which hold repair builds
    inverted = []

    def next_scan_pins(net, depth=0, parity=0):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN" or pin == "SCD" or (instance in blocks and pin.startswith("scan_in[")):
                found.append((instance, pin))
                if parity:
                    inverted.append(f"{instance}/{pin}")
            elif depth < 16 and pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", components[instance]["master"]):
                output = pin_net.get((instance, "Y" if "_inv" in components[instance]["master"] else "X"))
                if output:
                    found += next_scan_pins(output, depth + 1, parity ^ ("_inv" in components[instance]["master"]))
        return found

    on_chain = set()
    patterns = settings["sync_first_stage_patterns"]
    chains = [(root, index, False) for root, indexes in settings["chains"].items() for index in indexes]
    chains += [(root, index, True) for root, indexes in settings["block_chains"].items() for index in indexes]
    for root, index, through_block in chains:
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if not check.expect(start in signal_pins and end in signal_pins, f"chain {index}: no {start} or {end}"):
            continue
        net = signal_pins[start]["net"]
        members = []
        ended = False
        while True:
            following = [item for item in next_scan_pins(net) if item != ("PIN", start)]
            scan_pins = [item for item in following if item[0] != "PIN"]
            outputs = [item for item in following if item == ("PIN", end)]
            if outputs and not scan_pins:
                ended = True
                break
            if len(scan_pins) != 1 or scan_pins[0] in on_chain:
                check.expect(False, f"chain {index}: after {len(members)} links the chain fans out to "
                                    f"{len(scan_pins)} scan inputs")
                break
            member, pin = scan_pins[0]
            members.append(scan_pins[0])
            on_chain.add(scan_pins[0])
            output = ("Q" if pin == "SCD" else pin.replace("scan_in", "scan_out"))
            net = pin_net.get((member, output))
            if net is None:
                check.expect(False, f"chain {index}: {member} has no {output} net")
                break
        check.expect(ended, f"chain {index} does not reach {end}")
        flops = [member for member, pin in members if pin == "SCD"]
        if flops:
            last = flops[-1]
            check.expect(not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), last)
                                 for pattern in patterns),
                         f"chain {index} ends on a synchronizer's first stage, {last}")
        crossed = [member for member, pin in members if pin != "SCD"]
        check.expect(through_block == bool(crossed),
                     f"chain {index} passes {len(crossed)} blocks, the settings say it {'does' if through_block else 'does not'}")

        # One clock: every flop, and every block on the chain, clocked from the chain's own clock port
        roots = {}
        for member, pin in members:
            clock_pin = "CLK" if pin == "SCD" else root
            roots.setdefault(connections.clock_root(member, clock_pin), []).append(member)
        for other, clocked in sorted(roots.items()):
            check.expect(other == root, f"chain {index} of clock {root}: {len(clocked)} links are clocked from "
                                        f"'{other}', such as {clocked[0]}")
        through = f" through {', '.join(crossed)}" if crossed else ""
        check.note(f"chain {index} of clock {root}: {len(flops)} flops{through}, {start} to {end}, "
                   f"clocked from {', '.join(sorted(roots)) or 'nothing'}")
    check.expect(not inverted, f"{len(inverted)} scan links invert, such as {inverted[:3]}")
    on_chain_flops = {member for member, pin in on_chain if pin == "SCD"}
    loose = scan_flops - on_chain_flops - spare_flops
    check.expect(not loose, f"{len(loose)} scan flops are on no chain, such as {sorted(loose)[:3]}")
    chained_spares = spare_flops & on_chain_flops
    check.expect(not chained_spares, f"{len(chained_spares)} spare flops stand on a chain, such as "
                                     f"{sorted(chained_spares)[:3]}")


def check_spares(check, settings, design, masters, connections):
    """Every spare group complete, its inputs on the group's low ties, its flops on their clocks and
    resets, its outputs open, the groups of each kind that the specification gives, and every point
    of the standard-cell area near a group."""
    needed = ["spare_prefix", "spare_tie_low", "spare_tie_high", "spare_tie_fanout", "spare_flop", "spare_flops",
              "spare_strip_flops", "spare_strip_width", "spare_limit", "spare_sample_step", "spare_clock_pins",
              "spare_reset_pins"]
    missing = [name for name in needed if name not in settings]
    for name in ("mix", "spare_resets", "spare_groups"):
        if not settings[name]:
            missing.append(name)
    if not check.expect(not missing, f"the settings give no {', '.join(missing)}"):
        return
    components = design["components"]
    prefix = settings["spare_prefix"]
    flop = settings["spare_flop"]
    low_tie = settings["spare_tie_low"]
    fanout = int(settings["spare_tie_fanout"])
    groups = {}
    for name, component in components.items():
        if not name.startswith(prefix):
            continue
        match = re.match(re.escape(prefix) + r"(\d+)_", name)
        if check.expect(match, f"{name} begins with {prefix} but names no group"):
            groups.setdefault(int(match.group(1)), []).append(name)

    # Kind of each group from where it stands: a strip is a rectangle of rows narrower than the strip width
    segments = cell_area_segments(design)
    rectangles = row_rectangles(segments)
    strip_width = float(settings["spare_strip_width"])
    centres = {}
    for group, names in groups.items():
        boxes = []
        for name in names:
            component = components[name]
            width, height = masters[component["master"]]["size"]
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    def in_strip(x, y):
        nearest = min(rectangles, key=lambda box: math.hypot(max(box[0] - x, 0, x - box[2]),
                                                            max(box[1] - y, 0, y - box[3])))
        return min(nearest[2] - nearest[0], nearest[3] - nearest[1]) < strip_width

    # Count: the groups of each kind that the specification gives, each of its mix
    kinds = {"wide": 0, "strip": 0}
    clocks_of = {}
    for group, names in sorted(groups.items()):
        kind = "strip" if in_strip(*centres[group]) else "wide"
        kinds[kind] += 1
        clocks_of[group] = settings["spare_strip_flops" if kind == "strip" else "spare_flops"]
        found = {}
        for name in names:
            found[components[name]["master"]] = found.get(components[name]["master"], 0) + 1
        want = dict(settings["mix"])
        if clocks_of[group]:
            want[flop] = len(clocks_of[group])
        check.expect(found == want, f"spare group {group} ({kind}) holds {found}, not its mix")
    for kind, count in kinds.items():
        expected = settings["spare_groups"].get(kind, 0)
        check.expect(count == expected, f"spare groups in {kind} rectangles: {count} in the layout, the "
                                        f"specification gives {expected}")

    # Ties, clocks, resets and open outputs
    faults = []
    flops = {clock: 0 for clock in set(settings["spare_flops"] + settings["spare_strip_flops"])}
    for group, names in sorted(groups.items()):
        own = set(names)
        for name in names:
            master = components[name]["master"]
            lef = masters[master]
            clock = None
            if master == flop:
                index = int(name.rsplit("_", 1)[1])
                clock = clocks_of[group][index] if index < len(clocks_of[group]) else None
                if clock:
                    flops[clock] += 1
            for pin, direction in lef["direction"].items():
                if pin in lef["supply"]:
                    continue
                net = connections.pin_net.get((name, pin))
                if direction == "OUTPUT":
                    others = [item for item in connections.loads.get(net, []) if item != (name, pin)]
                    if master in (low_tie, settings["spare_tie_high"]):
                        outside = [item for item in others if item[0] not in own]
                        if outside or len(others) > fanout:
                            faults.append(f"{name} drives {len(others)} pins, {len(outside)} outside group {group}")
                    elif others:
                        faults.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                    continue
                if pin in settings["spare_clock_pins"]:
                    root = connections.clock_root(name, pin)
                    if clock is None or root != clock:
                        faults.append(f"{name}/{pin} is clocked from '{root}', not '{clock}'")
                    continue
                if pin in settings["spare_reset_pins"]:
                    source = connections.reset_source(name, pin)
                    pattern = settings["spare_resets"].get(clock, "")
                    if clock is None or not fnmatch.fnmatchcase(source, pattern):
                        faults.append(f"{name}/{pin} is reset from '{source}', not by the reset of '{clock}'")
                    continue
                driver = connections.drivers.get(net, (None, None))[0]
                if driver not in own or components[driver]["master"] != low_tie:
                    faults.append(f"{name}/{pin} is not tied by a {low_tie} of group {group}")
    for fault in faults[:10]:
        check.expect(False, fault)
    check.expect(len(faults) <= 10, f"{len(faults) - 10} more faults in the spare cells' pins")
    check.note(f"spare cells: {kinds['wide']} groups in wide rectangles and {kinds['strip']} in strips, "
               f"{sum(len(names) for names in groups.values())} cells, flops by clock: "
               + (", ".join(f"{clock} {count}" for clock, count in sorted(flops.items())) or "none"))

    # Spacing: the distance from every point of the standard-cell area to the nearest group centre. A
    # point lies within half a step and half a row of a sample, which the bound adds.
    step = float(settings["spare_sample_step"])
    limit = float(settings["spare_limit"])
    row_height = max(y2 - y1 for x1, y1, x2, y2 in segments)
    bound = math.hypot(step / 2, row_height / 2)
    buckets = {}
    for x, y in centres.values():
        buckets.setdefault((int(x // limit), int(y // limit)), []).append((x, y))
    worst = (0.0, None)
    samples = 0
    for x1, y1, x2, y2 in segments:
        y = (y1 + y2) / 2
        count = int((x2 - x1) // step)
        for x in [x1 + step * index for index in range(count + 1)] + [x2]:
            samples += 1
            column, line = int(x // limit), int(y // limit)
            near = [centre for dx in (-1, 0, 1) for dy in (-1, 0, 1) for centre in buckets.get((column + dx, line + dy), [])]
            distance = min((math.hypot(x - cx, y - cy) for cx, cy in near), default=math.inf)
            if distance > limit:
                distance = min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf)
            if distance > worst[0]:
                worst = (distance, (x, y))
    area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in segments)
    check.note(f"spare cells: standard-cell area {area / 1e6:.3f} mm2 in {len(segments)} row pieces and "
               f"{len(rectangles)} rectangles, {samples} points sampled every {step:g} um")
    if worst[1] is None:
        check.expect(False, "the standard-cell area holds no point to sample")
        return
    check.note(f"spare cells: worst distance {worst[0]:.1f} um at ({worst[1][0]:.1f}, {worst[1][1]:.1f}), "
               f"{worst[0] + bound:.1f} um with the sampling bound of {bound:.1f} um, limit {limit:g} um")
    check.expect(worst[0] + bound <= limit,
                 f"the point ({worst[1][0]:.1f}, {worst[1][1]:.1f}) lies {worst[0]:.1f} um from the nearest spare "
                 f"group, over the {limit:g} um limit with the sampling bound")


def check_revision_ties(check, settings, design, masters, connections):
    """Each metal revision bit has a low and a high tie side by side in one row, one of them driving the bit."""
    bits = int(settings.get("revision_bits", 0))
    pattern = settings.get("revision_tie_pattern", "")
    pairs = {}
    for name, component in design["components"].items():
        match = re.fullmatch(r"(.*)\.u_tie_(low|high)", name)
        if match and fnmatch.fnmatchcase(name, pattern):
            pairs.setdefault(match.group(1), {})[match.group(2)] = name
    check.expect(len(pairs) == bits, f"revision ties: {len(pairs)} pairs match {pattern}, the register has {bits} bits")
    for bit, pair in sorted(pairs.items()):
        if not check.expect(set(pair) == {"low", "high"}, f"revision bit {bit} has only its {' and '.join(pair)} tie"):
            continue
        low, high = (design["components"][pair[kind]] for kind in ("low", "high"))
        width = masters[low["master"]]["size"][0]
        check.expect(low["y"] == high["y"] and low["orient"] == high["orient"]
                     and abs(high["x"] - low["x"] - width) < 1e-3,
                     f"revision bit {bit}: its ties at ({low['x']}, {low['y']}) and ({high['x']}, {high['y']}) are "
                     f"not side by side")
        driving = [kind for kind in ("low", "high")
                   if len(connections.loads.get(connections.pin_net.get((pair[kind], "L_LO" if kind == "low" else "L_HI")), [])) > 1]
        check.expect(len(driving) == 1, f"revision bit {bit}: {len(driving)} of its ties drive the bit")
    if pairs:
        check.note(f"revision ties: {len(pairs)} pairs side by side, "
                   + ", ".join(f"{bit.rsplit('.', 1)[-1]} at ({design['components'][pair['low']]['x']:.2f}, "
                               f"{design['components'][pair['low']]['y']:.2f})" for bit, pair in sorted(pairs.items())
                               if 'low' in pair))


def row_rectangles(segments):
    """Runs of row pieces with the same ends, joined into rectangles."""
    rectangles = []
    for x1, y1, x2, y2 in sorted(segments, key=lambda segment: segment[1]):
        for index, (rx1, ry1, rx2, ry2) in enumerate(rectangles):
            if rx1 == x1 and rx2 == x2 and abs(ry2 - y1) < 1e-6:
                rectangles[index] = (rx1, ry1, rx2, y2)
                break
        else:
            rectangles.append((x1, y1, x2, y2))
    return rectangles


def cell_area_segments(design):
    """Pieces of the rows that the hard placement blockages leave, as (x1, y1, x2, y2)."""
    segments = []
    for x, y, width in design["rows"]:
        pieces = [(x, x + width)]
        for bx1, by1, bx2, by2 in design["blockages"]:
            if by2 <= y or by1 >= y + design["row_height"]:
                continue
            kept = []
            for x1, x2 in pieces:
                if bx2 <= x1 or bx1 >= x2:
                    kept.append((x1, x2))
                    continue
                if bx1 > x1:
                    kept.append((x1, bx1))
                if bx2 < x2:
                    kept.append((bx2, x2))
            pieces = kept
        segments += [(x1, y, x2, y + design["row_height"]) for x1, x2 in pieces]
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        limits = tomllib.loads(Path(args.limits).read_text())
        masters = read_lef_macros([args.cell_lef] + args.macro_lef)
        routing_layers, tech_vias = read_tech(args.tech_lef)
        design = read_def(args.def_file)
    except (OSError, Unreadable, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"floorplan_check: cannot read the inputs: {error}")
        return 2
    check = Check()
    check.note(f"reading {args.def_file}")
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in masters:
            print(f"floorplan_check: no LEF view of {component['master']} ({name})")
            return 2

    rows = design["rows"]
    if not rows:
        print("floorplan_check: the DEF has no rows")
        return 2
    macro_masters = {Path(path).stem for path in args.macro_lef}

    if settings["macro"]:
        check_plan(check, settings, design, masters, macro_masters, tech_vias)
    else:
        check.note("the settings plan no macro corners, pin sides or corridor for this level, so none are checked")
    check_layers(check, settings, limits, design, routing_layers)
    connections = Connections(design, masters)
    check_chains(check, settings, design, masters, connections)
    check_spares(check, settings, design, masters, connections)
    check_revision_ties(check, settings, design, masters, connections)

    verdict = "PASS" if not check.findings else "FAIL"
    print(f"floorplan_check: {verdict}, {check.passes} checks passed, {len(check.findings)} failed")
    return 0 if not check.findings else 1


if __name__ == "__main__":
    sys.exit(main())
