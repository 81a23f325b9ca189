#!/usr/bin/env python3
# =============================================================================
# check_flat.py : verdict on the flat timing reports
# =============================================================================

"""Usage: check_flat.py --skew PS [--insertion CLOCK=PS ...] REPORT ...

Judges the reports that flow/flat_timing.tcl writes, one for each corner.
"""

import argparse
import re
import sys

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"

LINE_FORMS = {
    "design": rf"design {NAME}",
    "corner": rf"corner (slow|fast)",
    "netlist": rf"netlist {NAME}",
    "spef": rf"spef {NAME} {NAME} (read|missing)",
    "annotation": r"annotation unannotated (\d+) floating (\d+) partial (\d+)",
    "slack": rf"slack (setup|hold) {NUMBER}",
    "unclocked": r"unclocked (\d+)",
    "latency": rf"latency {NAME} sinks (\d+) macros (\d+) earliest {NUMBER} "
               rf"insertion {NUMBER} at {NAME}",
    "skew": rf"skew {NAME} all {NUMBER} flops {NUMBER} from {NAME} to {NAME}",
    "end": r"end",
}

SECTIONS = ["design", "corner", "netlist", "spef", "annotation", "slack", "unclocked",
            "latency", "skew", "end"]


def read_report(path, faults):
    """Returns the report's lines by section, each as its matched fields."""
    found = {section: [] for section in SECTIONS}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.append(f"{path}: can't be read ({error.strerror})")
        return None
    for number, line in enumerate(lines, 1):
        key = line.split(" ", 1)[0]
        match = re.fullmatch(LINE_FORMS[key], line) if key in LINE_FORMS else None
        if not match:
            faults.append(f"{path}:{number}: line not understood: {line!r}")
            continue
        found[key].append(match.groups())
    for section in SECTIONS:
        if not found[section]:
            faults.append(f"{path}: no '{section}' line")
    return found


def judge(path, found, insertion, skew_limit, faults):
    corner = found["corner"][0][0] if found["corner"] else "?"

    for instance, file, state in found["spef"]:
        if state != "read":
            faults.append(f"{corner}: parasitics of {instance} missing ({file})")
    for unannotated, floating, partial in found["annotation"]:
        if int(unannotated) or int(partial):
            faults.append(f"{corner}: {unannotated} drivers without parasitics, "
                          f"{partial} partly annotated")

    sides = {}
    for side, value in found["slack"]:
        sides[side] = float(value)
        if float(value) < 0:
            faults.append(f"{corner}: {side} slack {value} ps")
    for side in ("setup", "hold"):
        if side not in sides:
            faults.append(f"{corner}: no {side} slack")

    for (count,) in found["unclocked"]:
        if int(count):
            faults.append(f"{corner}: {count} register clock pins reached by no clock")

    seen = set()
    for clock, sinks, macros, earliest, latest, pin in found["latency"]:
        seen.add(clock)
        limit = insertion.get(clock)
        if limit is None:
            faults.append(f"{corner}: clock {clock} has no insertion limit")
        elif float(latest) > limit:
            faults.append(f"{corner}: {clock} insertion {latest} ps at {pin}, limit {limit:g}")
    for clock in insertion:
        if clock not in seen:
            faults.append(f"{corner}: no latency line for {clock}")

    skewed = {clock for clock, *_ in found["skew"]}
    for clock in seen - skewed:
        faults.append(f"{corner}: no skew line for {clock}")
    for clock, spread, flop_spread, first, last in found["skew"]:
        if float(spread) > skew_limit:
            faults.append(f"{corner}: {clock} skew {spread} ps from {first} to {last}, "
                          f"limit {skew_limit:g}")

    for clock, sinks, macros, earliest, latest, pin in found["latency"]:
        print(f"{corner:5} {clock:9} sinks {sinks:>7} macros {macros:>4} "
              f"latency {float(earliest):7.2f} to {float(latest):7.2f} ps")
    for clock, spread, flop_spread, first, last in found["skew"]:
        print(f"{corner:5} {clock:9} skew {float(spread):7.2f} ps "
              f"(flops alone {float(flop_spread):.2f})")
    for side in ("setup", "hold"):
        if side in sides:
            print(f"{corner:5} {side:9} slack {sides[side]:8.2f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--insertion", action="append", default=[])
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    insertion = {}
    for item in arguments.insertion:
        clock, _, value = item.partition("=")
        insertion[clock] = float(value)

    faults = []
    corners = []
    for path in arguments.reports:
        found = read_report(path, faults)
        if found is None:
            continue
        corners += [corner for (corner,) in found["corner"]]
        judge(path, found, insertion, arguments.skew, faults)
    for corner in ("slow", "fast"):
        if corner not in corners:
            faults.append(f"no report of the {corner} corner")

    for fault in faults:
        print(f"FAIL {fault}")
    print("FLAT TIMING " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
