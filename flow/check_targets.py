#!/usr/bin/env python3
# =============================================================================
# check_targets.py : placed layout against floorplan and scan targets
# =============================================================================

"""Usage: check_targets.py DESIGN [--def FILE] [--chains FILE]

Reads the placed DEF, the design's settings and its sign-off limits, and
fails on any miss that signoff/pending does not list under targets.DESIGN.NAME.
"""

import argparse
import os
import re
import sys
import tomllib

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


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


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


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
        layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", rest)

    layout["soft_blockages"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1)):
            layout["soft_blockages"].append([int(value) * scale for value in match.groups()])
    return layout


# -----------------------------------------------------------------------------
# Checks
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


def read_pending(path):
    pending = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def core_box(layout):
    rows = layout["rows"]
    height = 0.27
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--chains")
    args = parser.parse_args()

    design = args.design
    build = f"build/{design}"
    settings = read_settings(f"flow/{design}/settings.mk")
    limits = tomllib.load(open(f"signoff/{design}.limits.toml", "rb"))
    layout = read_def(args.def_file or f"{build}/3_place.def")
    chains_file = args.chains or f"{build}/scan_chains.tsv"
    results = Results(design, read_pending("signoff/pending"))

    lefs = [os.path.join(PLATFORM_DIR, "lef", name) for name in os.listdir(os.path.join(PLATFORM_DIR, "lef"))]
    sizes = read_lef_sizes(lefs)
    components = layout["components"]
    macros = {name: item for name, item in components.items() if item["master"] in settings["MACROS"].split()}

    # Outline: core from the settings, 1:2 and tall
    west, south, east, north = core_box(layout)
    width, height = east - west, north - south
    margin = float(settings["CORE_MARGIN"])
    expected = (float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]))
    results.report("outline", abs(width - expected[0]) < 0.06 and abs(height - expected[1]) < 0.3
                   and abs(height / width - 2.0) < 0.02 and abs(west - margin) < 0.06,
                   f"core {width:.2f} x {height:.2f} um, aspect 1:{height / width:.3f}")

    # Utilization: cells, taps and macros over the core
    area = 0.0
    slvt = logic = 0
    for item in components.values():
        size = sizes.get(item["master"])
        if size is None:
            results.report("views", False, f"no LEF size for {item['master']}")
            continue
        area += size[0] * size[1]
        if item["master"] not in settings["MACROS"].split() and not item["master"].startswith("TAPCELL"):
            logic += 1
            slvt += item["master"].endswith("_SL")
    utilization = 100.0 * area / (width * height)
    target = float(settings["UTILIZATION_TARGET"])
    results.report("utilization", abs(utilization - target) <= 3.0,
                   f"{utilization:.1f}% of the core, target {target:.0f}% within 3 points")

    # Threshold mix
    share = 100.0 * slvt / max(logic, 1)
    results.report("vt_mix", share <= 25.0, f"SLVT {slvt} of {logic} cells ({share:.1f}%), at most 25%")

    # Macros: count, column, half, orientation
    faults = []
    middle = (south + north) / 2
    for name, item in sorted(macros.items()):
        macro_width, macro_height = sizes[item["master"]]
        match = re.match(r"u_(deskew|reorder)\.u_ram_b[01]_(lo|hi)\.", name)
        if not match or not item["placed"]:
            faults.append(f"{name} unplaced or unknown")
            continue
        buffer, half = match.groups()
        centre = item["y"] + macro_height / 2
        if (buffer == "deskew") != (centre > middle):
            faults.append(f"{name} in the wrong half")
        if half == "lo" and (abs(item["x"] - west) > 0.001 or item["orient"] != "FN"):
            faults.append(f"{name} not flush west and mirrored")
        if half == "hi" and (abs(item["x"] + macro_width - east) > 0.001 or item["orient"] != "N"):
            faults.append(f"{name} not flush east in R0")
    if len(macros) != 8:
        faults.append(f"{len(macros)} macros, 8 expected")
    results.report("macros", not faults, "; ".join(faults) or f"{len(macros)} SRAMs in place, pins facing the middle")

    # Keep-outs: row halo and hold-buffer room in front of each pin edge
    faults = []
    halo = float(settings["MACRO_ROW_HALO"])
    room = float(settings["HOLD_ROOM"])
    for name, item in macros.items():
        macro_width, macro_height = sizes[item["master"]]
        box = (item["x"] - halo + 0.01, item["y"] - halo + 0.01,
               item["x"] + macro_width + halo - 0.01, item["y"] + macro_height + halo - 0.01)
        for row in layout["rows"]:
            if row[0] < box[2] and row[2] > box[0] and row[1] + 0.27 > box[1] and row[1] < box[3]:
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

    # Pin sides and layers
    faults = []
    die_west, die_south, die_east, die_north = layout["die"]
    max_layer = settings["MAX_ROUTING_LAYER"]
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    layer_number = lambda layer: int(layer[1:])
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != [supply_layer]:
                faults.append(f"supply pin {name} on {pin['layers']}")
            continue
        if any(layer_number(layer) > layer_number(top_layer) for layer in pin["layers"]):
            faults.append(f"{name} on {pin['layers']}")
        edge = "north" if abs(pin["y"] - die_north) < 0.5 else "south" if abs(pin["y"] - die_south) < 0.5 else "side"
        wanted = "north" if name.startswith("line_") else "south"
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge")
    clock = layout["pins"].get("clk_core")
    if clock is None or abs(clock["x"] - (die_west + die_east) / 2) > 0.5:
        faults.append("clk_core not at the centre of the south edge")
    results.report("pins", not faults, "; ".join(faults[:4]) or "line pins north, others south, clock centred")

    # Routing layers: the settings and the limits agree
    results.report("layers", max_layer == top_layer and settings["SUPPLY_PIN_LAYER"] == supply_layer,
                   f"signals to {max_layer} (limit {top_layer}), supply pins on {settings['SUPPLY_PIN_LAYER']} (limit {supply_layer})")

    # Scan chains
    faults = check_chains(layout, settings, chains_file)
    results.report("scan", not faults, "; ".join(faults[:4]) or "every flop on a chain, chains balanced and as recorded")

    return 1 if results.failed else 0


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
def check_chains(layout, settings, chains_file):
    components = layout["components"]
    faults = []
    flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    plain = [name for name, item in components.items() if re.match(r"DFF|DFFHQN", item["master"])]
    if plain:
        faults.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # Net of each input pin, driver of each net, input of each buffer
    load_net = {}
    driver = {}
    buffer_input = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if pin.startswith(settings["SCAN_OUT"]):
                    load_net[("PIN", pin)] = net
                else:
                    driver[net] = ("PIN", pin)
                continue
            master = components[inst]["master"]
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") or pin.startswith("rdata_out"):
                driver[net] = (inst, pin)
            else:
                load_net[(inst, pin)] = net
            if master.startswith(("BUF", "HB", "INV")) and pin == "A":
                buffer_input[inst] = (net, master.startswith("INV"))

    # Follows a net back through buffers and inverters to its source, which
    # counts only if the inverters come in pairs.
    def source(net):
        inverted = False
        for _ in range(64):
            origin = driver.get(net)
            if origin is None or origin[0] == "PIN" or origin[0] not in buffer_input:
                return None if inverted else origin
            net, inverting = buffer_input[origin[0]]
            inverted ^= inverting
        return None

    # Scan enable reaches every scan flop and clock gate
    enable = ("PIN", settings["SCAN_ENABLE"])
    for name, item in components.items():
        pin = "SE" if item["master"].startswith(("SDFH", "ICG")) else None
        if pin and source(load_net.get((name, pin))) != enable:
            faults.append(f"{name}/{pin} not on {settings['SCAN_ENABLE']}")
            break

    # Each chain from its scan input to its scan output
    chains = int(settings["SCAN_CHAINS"])
    recorded = {}
    if os.path.exists(chains_file):
        for line in open(chains_file).readlines()[1:]:
            chain, position, name = line.split()
            recorded.setdefault(int(chain), []).append(name)
    else:
        faults.append(f"no chain record {chains_file}")

    seen = set()
    lengths = []
    for chain in range(chains):
        origin = source(load_net.get(("PIN", f"{settings['SCAN_OUT']}[{chain}]")))
        order = []
        while origin and origin[0] != "PIN" and origin[1] == "QN" and origin[0] not in seen:
            seen.add(origin[0])
            order.append(origin[0])
            origin = source(load_net.get((origin[0], "SI")))
        order.reverse()
        if origin != ("PIN", f"{settings['SCAN_IN']}[{chain}]"):
            faults.append(f"chain {chain} does not start at {settings['SCAN_IN']}[{chain}]")
        if recorded.get(chain) != order:
            faults.append(f"chain {chain} differs from the record")
        lengths.append(len(order))
    if seen != flops:
        faults.append(f"{len(flops - seen)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
