#!/usr/bin/env python3
# =============================================================================
# check_targets.py : layout against floorplan and scan targets
# =============================================================================

"""Usage: check_targets.py DESIGN [--def FILE] [--final-def FILE] [--chains FILE]
                          [--block-lef FILE]

Reads the placed DEF, the design's settings and its sign-off limits, and
fails on any miss that signoff/pending does not list under targets.DESIGN.NAME.
With --final-def the threshold mix, the cell count and the chains are taken
from the final DEF, which must also keep the placed floorplan, and its
utilization is reported.
"""

import argparse
import os
import re
import sys
import tomllib

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
ROW_HEIGHT = 0.27


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^([A-Z_]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Returns the size and the pin directions of every macro in the files."""
    sizes = {}
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def read_def(path):
    """Returns die, rows, components, pins, nets and blockages of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    layout = {"units": units}

    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [int(value) * scale for value in die.groups()]

    layout["rows"] = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x * scale, y * scale, (x + count * step) * scale))

    layout["components"] = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layout["components"][name] = {
            "master": master,
            "placed": place is not None,
            "status": place.group(1) if place else None,
            "x": int(place.group(2)) * scale if place else None,
            "y": int(place.group(3)) * scale if place else None,
            "orient": place.group(4) if place else None,
        }

    layout["pins"] = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        use = re.search(r"\+ USE (\S+)", block)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        layout["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": sorted({layer[0] for layer in layers}),
            "x": int(place.group(1)) * scale if place else None,
            "y": int(place.group(2)) * scale if place else None,
        }

    layout["nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        name, rest = match.groups()
        connections = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        layout.setdefault("net_layers", {})[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", rest))

    layout["soft_blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1)):
            layout["soft_blockages"].append([int(value) * scale for value in match.groups()])
    return layout


def read_pending(path):
    pending = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
class Results:
    def __init__(self, design, pending):
        self.design = design
        self.pending = pending
        self.failed = 0

    def report(self, name, passed, detail):
        key = f"targets.{self.design}.{name}"
        if passed:
            print(f"PASS     {name:12s} {detail}")
        elif key in self.pending:
            print(f"PENDING  {name:12s} {detail} ({self.pending[key]})")
        else:
            print(f"FAIL     {name:12s} {detail}")
            self.failed += 1

    def figure(self, name, detail):
        print(f"FIGURE   {name:12s} {detail}")


def core_box(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)


def layer_number(layer):
    return int(layer[1:])


# -----------------------------------------------------------------------------
# Checks of every level
# -----------------------------------------------------------------------------
def logic_cells(layout, skip_masters):
    """Every component but the macros or blocks, taps and fill cells."""
    return [item["master"] for item in layout["components"].values()
            if item["master"] not in skip_masters and not item["master"].startswith("TAPCELL")]


def count_slvt(layout, skip_masters):
    masters = logic_cells(layout, skip_masters)
    slvt = sum(master.endswith("_SL") for master in masters)
    return slvt, len(masters), 100.0 * slvt / max(len(masters), 1)


def check_vt_mix(results, layout, sizes, skip_masters, placed=None):
    """Judges the share of layout, and with placed given also quotes the placed one."""
    unknown = [item["master"] for item in layout["components"].values() if item["master"] not in sizes]
    if unknown:
        results.report("views", False, f"no LEF size for {unknown[0]}")
        return
    slvt, logic, share = count_slvt(layout, skip_masters)
    detail = f"SLVT {slvt} of {logic} cells ({share:.1f}%), at most 25%"
    if placed is not None:
        placed_slvt, placed_logic, placed_share = count_slvt(placed, skip_masters)
        detail = (f"final SLVT {slvt} of {logic} cells ({share:.1f}%), at most 25%, "
                  f"placed {placed_slvt} of {placed_logic} ({placed_share:.1f}%)")
    results.report("vt_mix", share <= 25.0, detail)


def report_cells(results, final, placed, skip_masters, fill_masters):
    """Cell count of the final layout against the placed one, not judged."""
    logic = len(logic_cells(final, skip_masters))
    placed_logic = len(logic_cells(placed, skip_masters))
    taps = sum(item["master"].startswith("TAPCELL") for item in final["components"].values())
    fill = sum(item["master"] in fill_masters for item in final["components"].values())
    results.figure("cells", f"{logic} cells in the final layout, {logic - placed_logic:+d} since placement "
                            f"({placed_logic}), besides {taps} taps and {fill} fill cells")


def check_floorplan(results, final, placed):
    """The final layout keeps the placed die, rows, fixed cells and pins."""
    faults = []
    if final["die"] != placed["die"]:
        faults.append(f"die {final['die']}, placed {placed['die']}")
    if sorted(final["rows"]) != sorted(placed["rows"]):
        faults.append(f"{len(final['rows'])} rows differ from the {len(placed['rows'])} placed")
    fixed = {name: item for name, item in placed["components"].items() if item["status"] == "FIXED"}
    for name, item in sorted(fixed.items()):
        other = final["components"].get(name)
        if other is None:
            faults.append(f"{name} missing")
        elif (other["master"], other["x"], other["y"], other["orient"]) != \
                (item["master"], item["x"], item["y"], item["orient"]):
            faults.append(f"{name} at ({other['x']}, {other['y']}) {other['orient']}, "
                          f"placed at ({item['x']}, {item['y']}) {item['orient']}")
    for name, pin in sorted(placed["pins"].items()):
        other = final["pins"].get(name)
        if other is None:
            faults.append(f"pin {name} missing")
        elif (other["x"], other["y"], other["layers"]) != (pin["x"], pin["y"], pin["layers"]):
            faults.append(f"pin {name} at ({other['x']}, {other['y']}) on {other['layers']}, "
                          f"placed at ({pin['x']}, {pin['y']}) on {pin['layers']}")
    extra = sorted(set(final["pins"]) - set(placed["pins"]))
    if extra:
        faults.append(f"pin {extra[0]} not placed")
    results.report("floorplan", not faults, "; ".join(faults[:4])
                   or f"die, {len(placed['rows'])} rows, {len(fixed)} fixed cells and "
                      f"{len(placed['pins'])} pins as placed")


def region_utilization(layout, sizes, box, skip_masters):
    """Cells, taps and macros over the row area inside box, fill cells and blocks left out."""
    x0, y0, x1, y1 = box
    rows = sum(max(0.0, min(rx1, x1) - max(rx0, x0)) * ROW_HEIGHT
               for rx0, ry, rx1 in layout["rows"] if y0 - 1e-3 <= ry and ry + ROW_HEIGHT <= y1 + 1e-3)
    cells = 0.0
    for item in layout["components"].values():
        if item["master"] in skip_masters or not item["placed"] or item["master"] not in sizes:
            continue
        cell_width, cell_height = sizes[item["master"]]
        if x0 <= item["x"] + cell_width / 2 < x1 and y0 <= item["y"] + cell_height / 2 < y1:
            cells += cell_width * cell_height
    return 100.0 * cells / rows if rows else 0.0


def check_layers(results, layout, settings, limits):
    """Settings agree with the limits, and no signal pin or wire lies above the top layer."""
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    faults = []
    if settings["MAX_ROUTING_LAYER"] != top_layer:
        faults.append(f"signals routed to {settings['MAX_ROUTING_LAYER']}, limit {top_layer}")
    if settings["SUPPLY_PIN_LAYER"] != supply_layer:
        faults.append(f"supply pins on {settings['SUPPLY_PIN_LAYER']}, limit {supply_layer}")
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != [supply_layer]:
                faults.append(f"supply pin {name} on {pin['layers']}")
        elif any(layer_number(layer) > layer_number(top_layer) for layer in pin["layers"]):
            faults.append(f"{name} on {pin['layers']}")
    for name, layers in layout.get("net_layers", {}).items():
        high = [layer for layer in layers if layer_number(layer) > layer_number(top_layer)]
        if high:
            faults.append(f"net {name} routed on {sorted(high)}")
    results.report("layers", not faults, "; ".join(faults[:4])
                   or f"signals to {top_layer}, supply pins on {supply_layer}, nothing above {top_layer} but supply")


class Netlist:
    """Drivers and loads of the DEF's nets, with pin directions from the LEFs."""

    def __init__(self, layout, directions):
        self.components = layout["components"]
        self.load_net = {}
        self.driver = {}
        self.buffer_input = {}
        for net, terms in layout["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    if layout["pins"][pin]["direction"] == "OUTPUT":
                        self.load_net[("PIN", pin)] = net
                    else:
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.components[inst]["master"]
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.load_net[(inst, pin)] = net
                if master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    self.buffer_input[inst] = (net, master.startswith("INV"))

    def source(self, net):
        """Follows a net back through buffers and inverters to its source, which
        counts only if the inverters come in pairs."""
        inverted = False
        for _ in range(64):
            origin = self.driver.get(net)
            if origin is None or origin[0] == "PIN" or origin[0] not in self.buffer_input:
                return None if inverted else origin
            net, inverting = self.buffer_input[origin[0]]
            inverted ^= inverting
        return None

    def source_of(self, inst, pin):
        return self.source(self.load_net.get((inst, pin)))


def mark_outputs(layout, text_directions):
    for name, pin in layout["pins"].items():
        pin["direction"] = text_directions.get(name)


def read_pin_directions(path):
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    return {block.split()[0]: re.search(r"\+ DIRECTION (\S+)", block).group(1)
            for block in section.split("\n    - ")[1:]}


def read_chain_record(chains_file, faults):
    recorded = {}
    if os.path.exists(chains_file):
        for line in open(chains_file).readlines()[1:]:
            chain, position, name = line.split()
            recorded.setdefault(int(chain), []).append(name)
    else:
        faults.append(f"no chain record {chains_file}")
    return recorded


def check_scan_enable(netlist, settings, faults):
    enable = ("PIN", settings["SCAN_ENABLE"])
    for name, item in netlist.components.items():
        if item["master"].startswith(("SDFH", "ICG")) and netlist.source_of(name, "SE") != enable:
            faults.append(f"{name}/SE not on {settings['SCAN_ENABLE']}")
            return


def plain_flops(components, faults):
    plain = [name for name, item in components.items() if re.match(r"DFF|DFFHQN", item["master"])]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")


def trace_flops(netlist, origin, seen):
    """Walks back from a source through scan flops (QN to SI) and returns them
    in chain order with the source that the walk stopped at."""
    order = []
    while origin and origin[0] != "PIN" and origin[1] == "QN" and origin[0] not in seen:
        seen.add(origin[0])
        order.append(origin[0])
        origin = netlist.source_of(origin[0], "SI")
    order.reverse()
    return order, origin


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------
def check_slice(results, layout, settings, limits, sizes, directions, chains_file, final):
    components = layout["components"]
    macro_masters = settings["MACROS"].split()
    skip_masters = set(macro_masters + settings["FILL_CELLS"].split())
    macros = {name: item for name, item in components.items() if item["master"] in macro_masters}

    # Outline: core from the settings, 1:2 and tall
    west, south, east, north = core_box(layout)
    width, height = east - west, north - south
    margin = float(settings["CORE_MARGIN"])
    expected = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    results.report("outline", abs(width - expected[0]) < 0.06 and abs(height - expected[1]) < 0.3
                   and abs(height / width - 2.0) < 0.02 and abs(west - margin) < 0.06,
                   f"core {width:.2f} x {height:.2f} um, aspect 1:{height / width:.3f}")

    # Utilization: cells, taps and macros over the core, judged at placement
    def core_utilization(stage):
        area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in stage["components"].values()
                   if item["master"] in sizes and item["master"] not in settings["FILL_CELLS"].split())
        return 100.0 * area / (width * height)

    utilization = core_utilization(layout)
    target = float(settings["UTILIZATION_TARGET"])
    results.report("utilization", abs(utilization - target) <= 3.0,
                   f"{utilization:.1f}% of the core, target {target:.0f}% within 3 points")

    check_vt_mix(results, final or layout, sizes, skip_masters, layout if final else None)

    # Macros: one row per buffer at its edge, pairs facing across a channel
    faults = []
    halo = float(settings["MACRO_ROW_HALO"])
    room = float(settings["HOLD_ROOM"])
    channel = 2 * halo + room
    slots = ["b0_lo", "b1_lo", "b0_hi", "b1_hi"]
    rows = {"deskew": {}, "reorder": {}}
    gaps = []
    for name, item in sorted(macros.items()):
        match = re.match(r"u_(deskew|reorder)\.u_ram_(b[01]_(?:lo|hi))\.", name)
        if not match or not item["placed"]:
            faults.append(f"{name} unplaced or unknown")
            continue
        rows[match.group(1)][match.group(2)] = item
    for buffer, row in rows.items():
        if sorted(row) != sorted(slots):
            faults.append(f"{buffer} has macros {sorted(row)}")
            continue
        macro_width, macro_height = sizes[row["b0_lo"]["master"]]
        edge_y = north - macro_height if buffer == "deskew" else south
        if any(abs(row[slot]["y"] - edge_y) > 0.001 for slot in slots):
            faults.append(f"{buffer} row not flush with the {'north' if buffer == 'deskew' else 'south'} edge")
        for slot in slots:
            wanted = "FN" if slot.startswith("b0") else "N"
            if row[slot]["orient"] != wanted:
                faults.append(f"{buffer} {slot} in {row[slot]['orient']}, expected {wanted}")
        xs = [row[slot]["x"] for slot in slots]
        if abs(xs[0] - west) > 0.001 or abs(xs[3] + macro_width - east) > 0.001:
            faults.append(f"{buffer} row not flush with both side edges")
        for first, second in ((0, 1), (2, 3)):
            gap = xs[second] - xs[first] - macro_width
            gaps.append(gap)
            if abs(gap - channel) > 0.024:
                faults.append(f"{buffer} {slots[first]} and {slots[second]} {gap:.2f} um apart, channel {channel:.2f}")
        if xs[2] - xs[1] < macro_width:
            faults.append(f"{buffer} pairs overlap")
    if len(macros) != 8:
        faults.append(f"{len(macros)} macros, 8 expected")
    results.report("macros", not faults, "; ".join(faults[:4])
                   or f"{len(macros)} SRAMs in two rows, pins of each pair facing across "
                      f"{min(gaps):.3f} to {max(gaps):.3f} um, {channel:.2f} um set")

    # Keep-outs: row halo and hold-buffer room in front of each pin edge
    faults = []
    for name, item in macros.items():
        macro_width, macro_height = sizes[item["master"]]
        box = (item["x"] - halo + 0.01, item["y"] - halo + 0.01,
               item["x"] + macro_width + halo - 0.01, item["y"] + macro_height + halo - 0.01)
        for row in layout["rows"]:
            if row[0] < box[2] and row[2] > box[0] and row[1] + ROW_HEIGHT > box[1] and row[1] < box[3]:
                faults.append(f"row at y {row[1]:.2f} inside the halo of {name}")
                break
        pin_edge = item["x"] + macro_width if item["orient"] == "FN" else item["x"]
        covered = any(abs(min(abs(block[0] - pin_edge), abs(block[2] - pin_edge)) - halo) < 0.02
                      and abs(block[2] - block[0] - room) < 0.02
                      and block[1] <= item["y"] + 0.01 and block[3] >= item["y"] + macro_height - 0.01
                      for block in layout["soft_blockages"])
        if not covered:
            faults.append(f"no {room} um hold room before the pins of {name}")
    results.report("keepouts", not faults, "; ".join(faults[:4]) or f"halo {halo} um and {room} um hold room at every SRAM")

    # Pin sides
    faults = []
    die_west, die_south, die_east, die_north = layout["die"]
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = "north" if abs(pin["y"] - die_north) < 0.5 else "south" if abs(pin["y"] - die_south) < 0.5 else "side"
        wanted = "north" if name.startswith("line_") else "south"
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge")
    clock = layout["pins"].get("clk_core")
    if clock is None or abs(clock["x"] - (die_west + die_east) / 2) > 0.5:
        faults.append("clk_core not at the centre of the south edge")
    results.report("pins", not faults, "; ".join(faults[:4]) or "line pins north, others south, clock centred")

    check_layers(results, layout, settings, limits)

    # Scan chains from each scan input port to its scan output port
    faults = []
    scanned = final or layout
    components = scanned["components"]
    plain_flops(components, faults)
    netlist = Netlist(scanned, directions)
    check_scan_enable(netlist, settings, faults)
    recorded = read_chain_record(chains_file, faults)
    seen = set()
    lengths = []
    for chain in range(int(settings["SCAN_CHAINS"])):
        order, origin = trace_flops(netlist, netlist.source_of("PIN", f"{settings['SCAN_OUT']}[{chain}]"), seen)
        if origin != ("PIN", f"{settings['SCAN_IN']}[{chain}]"):
            faults.append(f"chain {chain} does not start at {settings['SCAN_IN']}[{chain}]")
        if recorded.get(chain) != order:
            faults.append(f"chain {chain} differs from the record")
        lengths.append(len(order))
    flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    if seen != flops:
        faults.append(f"{len(flops - seen)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths}")
    results.report("scan", not faults, "; ".join(faults[:4])
                   or f"every flop on a chain, chains of {min(lengths)} to {max(lengths)} balanced and as recorded")

    # Final layout against the placed one
    if final:
        check_floorplan(results, final, layout)
        report_cells(results, final, layout, skip_masters, settings["FILL_CELLS"].split())
        results.figure("utilization", f"{core_utilization(final):.1f}% of the core in the final layout "
                                      f"without fill cells, {utilization:.1f}% placed")


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
def check_top_regions(results, layout, settings, sizes, slices):
    """Spine and east strip as set, and their cells near the density they were sized for."""
    width, height = sizes[settings["SLICE_CELL"]]
    west, south, east, north = core_box(layout)
    slice_west = min(item["x"] for item in slices.values())
    slice_east = max(item["x"] for item in slices.values()) + width
    spine_low = max(slices[index]["y"] for index in range(4, 8)) + height
    spine_high = min(slices[index]["y"] for index in range(4))
    boxes = {
        "spine": (slice_west, spine_low, slice_east, spine_high),
        "east strip": (slice_east, south, east, north),
    }

    # Outline: strips within a row or a site of the settings
    faults = []
    spine = spine_high - spine_low
    east_strip = east - slice_east
    if abs(spine - float(settings["SPINE_HEIGHT"])) > ROW_HEIGHT:
        faults.append(f"spine {spine:.2f} um, set {settings['SPINE_HEIGHT']}")
    if abs(east_strip - float(settings["EAST_STRIP"])) > 0.432:
        faults.append(f"east strip {east_strip:.2f} um, set {settings['EAST_STRIP']}")
    results.report("outline", not faults, "; ".join(faults)
                   or f"spine {spine:.2f} um, east strip {east_strip:.2f} um, as set")

    # Utilization: placed cells over the row area of each region
    skip_masters = {settings["SLICE_CELL"], *settings["FILL_CELLS"].split()}
    target = float(settings["UTILIZATION_TARGET"])
    window = float(settings["UTILIZATION_WINDOW"])
    faults = []
    figures = []
    for name, box in boxes.items():
        utilization = region_utilization(layout, sizes, box, skip_masters)
        figures.append(f"{name} {utilization:.1f}%")
        if abs(utilization - target) > window:
            faults.append(f"{name} {utilization:.1f}%")
    results.report("utilization", not faults,
                   f"{', '.join(faults or figures)}, target {target:.0f}% within {window:.0f} points")
    return boxes


def check_top(results, layout, settings, limits, sizes, directions, chains_file, final):
    components = layout["components"]
    slice_cell = settings["SLICE_CELL"]
    skip_masters = {slice_cell, *settings["FILL_CELLS"].split()}
    slices = {}
    for name, item in components.items():
        match = re.fullmatch(r"u_slice([0-9]+)", name)
        if item["master"] == slice_cell and match:
            slices[int(match.group(1))] = item
    die_west, die_south, die_east, die_north = layout["die"]

    # Slice rows: 0 to 3 north in R0, 4 to 7 south in MX, west to east
    faults = []
    if sorted(slices) != list(range(8)):
        faults.append(f"slices {sorted(slices)}, expected u_slice0 to u_slice7")
    else:
        width, height = sizes[slice_cell]
        for index, item in slices.items():
            wanted = "N" if index < 4 else "FS"
            if not item["placed"] or item["orient"] != wanted:
                faults.append(f"u_slice{index} in {item['orient']}, expected {wanted}")
        for row in ([0, 1, 2, 3], [4, 5, 6, 7]):
            if len({round(slices[index]["y"], 3) for index in row}) != 1:
                faults.append(f"slices {row} not in one row")
            xs = [slices[index]["x"] for index in row]
            if xs != sorted(xs):
                faults.append(f"slices {row} not west to east")
        if slices[0]["y"] < slices[4]["y"] + height:
            faults.append("north row not above the south row")
    results.report("slices", not faults, "; ".join(faults[:4])
                   or "u_slice0 to 3 north in R0, u_slice4 to 7 south in MX")

    # Channels between slices in a row: at most 12 um and free of rows and cells
    faults = []
    widest = 0.0
    if sorted(slices) == list(range(8)):
        width, height = sizes[slice_cell]
        for row in ([0, 1, 2, 3], [4, 5, 6, 7]):
            for left, right in zip(row, row[1:]):
                x0 = slices[left]["x"] + width
                x1 = slices[right]["x"]
                y0 = slices[left]["y"]
                y1 = y0 + height
                widest = max(widest, x1 - x0)
                if x1 - x0 > 12.0 + 1e-6:
                    faults.append(f"channel u_slice{left} to u_slice{right} {x1 - x0:.2f} um")
                for rx0, ry, rx1 in layout["rows"]:
                    if rx0 < x1 - 0.01 and rx1 > x0 + 0.01 and ry < y1 - 0.01 and ry + ROW_HEIGHT > y0 + 0.01:
                        faults.append(f"row at y {ry:.2f} in channel u_slice{left} to u_slice{right}")
                        break
                for name, item in components.items():
                    if item["master"] == slice_cell or not item["placed"]:
                        continue
                    if x0 + 0.01 < item["x"] < x1 - 0.01 and y0 < item["y"] < y1:
                        faults.append(f"{name} placed in channel u_slice{left} to u_slice{right}")
                        break
    results.report("channels", not faults and widest > 0, "; ".join(faults[:4])
                   or f"plain channels, widest {widest:.2f} um, at most 12 um")

    boxes = {}
    if sorted(slices) == list(range(8)):
        boxes = check_top_regions(results, layout, settings, sizes, slices)

    check_vt_mix(results, final or layout, sizes, skip_masters, layout if final else None)

    # Pin edges by interface
    faults = []
    margin = float(settings["CORE_MARGIN"])
    west_strip = float(settings["WEST_STRIP"])

    def edge_of(pin):
        if abs(pin["y"] - die_north) < 0.5:
            return "north"
        if abs(pin["y"] - die_south) < 0.5:
            return "south"
        if abs(pin["x"] - die_east) < 0.5:
            return "east"
        if abs(pin["x"] - die_west) < 0.5:
            return "west"
        return "inside"

    lane_spans = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            faults.append(f"{name} not placed")
            continue
        edge = edge_of(pin)
        line = re.match(r"line([0-7])_", name)
        lane = re.match(r"lane([0-7])_", name)
        if line:
            wanted = "north" if int(line.group(1)) < 4 else "south"
        elif lane:
            wanted = "east"
            span = lane_spans.setdefault(int(lane.group(1)), [pin["y"], pin["y"]])
            span[0] = min(span[0], pin["y"])
            span[1] = max(span[1], pin["y"])
        elif name in ("clk_core", "clk_cfg"):
            wanted = "south"
            if pin["x"] > die_west + margin + west_strip:
                faults.append(f"{name} at x {pin['x']:.2f}, east of the west strip")
        elif re.match(r"(s_axi_|cfg_irq|rst_|scan_|test_mode)", name):
            wanted = "west"
        else:
            faults.append(f"{name} belongs to no interface")
            continue
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge, expected {wanted}")
    for lane in range(7):
        if lane in lane_spans and lane + 1 in lane_spans and lane_spans[lane][0] <= lane_spans[lane + 1][1]:
            faults.append(f"lane {lane} not north of lane {lane + 1}")
    if sorted(lane_spans) != list(range(8)):
        faults.append(f"lane pins for lanes {sorted(lane_spans)}")
    results.report("pins", not faults, "; ".join(faults[:4])
                   or "lines 0 to 3 north and 4 to 7 south, lanes east from lane 0 down, "
                      "AXI4-Lite, resets and test west, clocks at the southwest corner")

    check_layers(results, layout, settings, limits)

    # Scan: scan_in[n], the four chains of slice n in series, top flops, scan_out[n]
    faults = []
    scanned = final or layout
    components = scanned["components"]
    plain_flops(components, faults)
    netlist = Netlist(scanned, directions)
    check_scan_enable(netlist, settings, faults)
    recorded = read_chain_record(chains_file, faults)
    seen = set()
    slice_chains = 4
    for chain in range(int(settings["SCAN_CHAINS"])):
        inst = f"u_slice{chain}"
        gate = netlist.source_of("PIN", f"{settings['SCAN_OUT']}[{chain}]")
        if (gate is None or gate[1] != "Y" or gate[0] == "PIN"
                or not components[gate[0]]["master"].startswith("AND2x")
                or netlist.source_of(gate[0], "B") != ("PIN", "test_mode")):
            faults.append(f"{settings['SCAN_OUT']}[{chain}] not driven through a gate with test_mode")
            continue
        order, origin = trace_flops(netlist, netlist.source_of(gate[0], "A"), seen)
        if recorded.get(chain, []) != order:
            faults.append(f"chain {chain} differs from the record")
        if origin != (inst, f"scan_out[{slice_chains - 1}]"):
            faults.append(f"chain {chain} does not come from {inst}/scan_out[{slice_chains - 1}]")
            continue
        for inner in range(slice_chains - 1, 0, -1):
            if netlist.source_of(inst, f"scan_in[{inner}]") != (inst, f"scan_out[{inner - 1}]"):
                faults.append(f"{inst}/scan_in[{inner}] not fed by its scan_out[{inner - 1}]")
        if netlist.source_of(inst, "scan_in[0]") != ("PIN", f"{settings['SCAN_IN']}[{chain}]"):
            faults.append(f"chain {chain} does not start at {settings['SCAN_IN']}[{chain}]")
        if netlist.source_of(inst, settings["SCAN_ENABLE"]) != ("PIN", settings["SCAN_ENABLE"]):
            faults.append(f"{inst}/{settings['SCAN_ENABLE']} not on the port")
    flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    if seen != flops:
        faults.append(f"{len(flops - seen)} top scan flops on no chain")
    lengths = [len(recorded.get(chain, [])) for chain in range(int(settings["SCAN_CHAINS"]))]
    results.report("scan", not faults, "; ".join(faults[:4])
                   or f"8 chains through the slices, then {min(lengths)} to {max(lengths)} top flops each")

    # Final layout against the placed one
    if final:
        check_floorplan(results, final, layout)
        report_cells(results, final, layout, skip_masters, settings["FILL_CELLS"].split())
        figures = [f"{name} {region_utilization(final, sizes, box, skip_masters):.1f}% "
                   f"({region_utilization(layout, sizes, box, skip_masters):.1f}% placed)"
                   for name, box in boxes.items()]
        results.figure("utilization", f"{', '.join(figures) or 'no regions'} in the final layout "
                                      f"without fill cells")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--final-def")
    parser.add_argument("--chains")
    parser.add_argument("--block-lef", action="append", default=[])
    args = parser.parse_args()

    design = args.design
    build = f"build/{design}"
    settings = read_settings(f"flow/{design}/settings.mk")
    limits = tomllib.load(open(f"signoff/{design}.limits.toml", "rb"))
    def_file = args.def_file or f"{build}/3_place.def"
    chains_file = args.chains or f"{build}/scan_chains.tsv"
    results = Results(design, read_pending("signoff/pending"))

    # Placed layout, and the final one when asked for
    layouts = []
    for path in [def_file] + ([args.final_def] if args.final_def else []):
        if not os.path.isfile(path):
            results.report("views", False, f"no DEF {path}")
            return 1
        print(f"LAYOUT   {path}")
        layouts.append(read_def(path))
        mark_outputs(layouts[-1], read_pin_directions(path))
    layout = layouts[0]
    final = layouts[1] if args.final_def else None

    lef_dir = os.path.join(PLATFORM_DIR, "lef")
    lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir)) if name.endswith(".lef")]
    block_lefs = args.block_lef or settings.get("BLOCK_LEFS", "").split()
    missing = [path for path in block_lefs if not os.path.exists(path)]
    if missing:
        results.report("views", False, f"no block LEF {missing[0]}")
        return 1
    sizes, directions = read_lefs(lefs + block_lefs)

    if "SLICE_CELL" in settings:
        check_top(results, layout, settings, limits, sizes, directions, chains_file, final)
    else:
        check_slice(results, layout, settings, limits, sizes, directions, chains_file, final)
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
