#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIDES = (("max", "setup", "slow_1p08V_125C"), ("min", "hold", "fast_1p32V_m40C"))
PATH_COUNT = 5
TOLERANCE_NS = 0.002
SRAM_PREFIX = "RM_IHPSG13_"

LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([\^v]\s+)?(.+?)\s*$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
NOTES = ("clock source latency", "clock network delay", "clock uncertainty", "clock reconvergence pessimism",
         "library setup time", "library hold time", "library recovery time", "library removal time",
         "output external delay", "max_delay", "min_delay", "data required time", "time borrowed")


def fail(message):
    sys.exit(f"worst_paths: {message}")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


# PATH REPORT
def parse_path(block, where):
    header = dict(re.findall(r"^(Startpoint|Endpoint|Path Group): (\S+)", block, re.M))
    if len(header) != 3:
        fail(f"{where}: no startpoint, endpoint or path group")
    port_start = "(input port" in block.split("\n", 2)[0]
    arrival, required, slack, edges = [], [], None, []
    section = arrival
    for line in block.splitlines():
        match = LINE.match(line)
        if not match:
            continue
        delay, time, edge, text = match.groups()
        delay = float(delay) if delay else 0.0
        time = float(time)
        pin = PIN.match(text) if edge else None
        if pin:
            section.append((delay, time, pin.group(1), pin.group(2)))
        elif re.match(r"clock \S+ \((rise|fall) edge\)$", text):
            edges.append(time)
        elif text == "input external delay":
            section.append((delay, time, None, "external"))
        elif text == "data arrival time":
            section = required
            if not arrival:
                fail(f"{where}: empty arrival section")
        elif text.startswith("slack ("):
            slack = time
        elif not any(text.startswith(note) for note in NOTES):
            fail(f"{where}: cannot read '{line.strip()}'")
    if slack is None or section is not required:
        fail(f"{where}: no data arrival time or slack")

    # Launch point: the external delay of a port, or the start register's clock pin.
    if port_start:
        starts = [index for index, point in enumerate(arrival) if point[3] == "external"] or [0]
    else:
        starts = [index for index, point in enumerate(arrival) if instance(point[2] or "") == header["Startpoint"]]
    if not starts:
        fail(f"{where}: no launch point of {header['Startpoint']}")
    first = starts[0]
    launch_time = arrival[first][1] - (arrival[first][0] if port_start else 0.0)

    sram = cells = wire = 0.0
    for previous, point in zip(arrival[first:], arrival[first + 1:]):
        delay, _, pin, cell = point
        if cell == "in" or (instance(pin) is not None and instance(pin) == instance(previous[2] or "")):
            if cell.startswith(SRAM_PREFIX):
                sram += delay
            else:
                cells += delay
        else:
            wire += delay
    spread = arrival[-1][1] - arrival[first][1]
    if abs(sram + cells + wire - spread) > 1e-5 * len(arrival):
        fail(f"{where}: arcs add up to {sram + cells + wire:.6f} ns, the path to {spread:.6f} ns")

    # Skew: capture minus launch latency, left out where the bound ignores the clocks.
    skew = None
    if len(edges) == 2 and required:
        skew = (required[-1][1] - edges[1]) - (launch_time - edges[0])
    return {"start": header["Startpoint"], "end": arrival[-1][2], "slack": slack,
            "sram": sram, "cells": cells, "wire": wire, "skew": skew}


def read_report(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    worst = re.search(r"^worst slack (max|min) (-?\d+\.\d+)$", text, re.M)
    if not worst:
        fail(f"{path}: no worst slack line")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    paths = [parse_path(block, f"{path}, path {number}") for number, block in enumerate(blocks, 1)]
    if len(paths) < PATH_COUNT:
        fail(f"{path}: {len(paths)} paths, {PATH_COUNT} wanted")
    paths.sort(key=lambda path: path["slack"])
    return float(worst.group(2)), paths[:PATH_COUNT]


# SIGN-OFF'S OWN SLACKS
def signoff_slacks(path, side):
    worst, ends = None, {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[:2] == ["worst", side]:
            worst = float(fields[2])
        elif fields[:2] == ["slack", side] and len(fields) >= 6:
            ends[fields[5]] = min(float(fields[4]), ends.get(fields[5], float("inf")))
    if worst is None or not ends:
        fail(f"{path}: no worst {side} line or no {side} endpoint rows")
    return worst, ends


def compare(worst, paths, signoff_worst, signoff_ends, label):
    faults = []
    if abs(worst - signoff_worst) > TOLERANCE_NS:
        faults.append(f"{label}: worst slack {worst:.6f} ns, sign-off {signoff_worst:.6f} ns")
    if abs(paths[0]["slack"] - worst) > 1e-6:
        faults.append(f"{label}: first path {paths[0]['slack']:.6f} ns, worst slack {worst:.6f} ns")
    for path in paths:
        theirs = signoff_ends.get(path["end"])
        if theirs is None:
            faults.append(f"{label}: sign-off has no slack row for {path['end']}")
        elif abs(path["slack"] - theirs) > TOLERANCE_NS:
            faults.append(f"{label}: {path['end']} {path['slack']:.6f} ns, sign-off {theirs:.6f} ns")
    ours = [path["slack"] for path in paths]
    theirs = sorted(signoff_ends.values())[:PATH_COUNT]
    if any(abs(a - b) > TOLERANCE_NS for a, b in zip(ours, theirs)):
        faults.append(f"{label}: five worst endpoints {ours}, sign-off {theirs}")
    return faults


# TABLE
def table(paths, title):
    def ns(value, signed=False):
        return "n/a" if value is None else (f"{value:+.3f}" if signed else f"{value:.3f}")
    rows = [["Rank", "Startpoint", "Endpoint", "Slack", "SRAM access", "Cells", "Wire", "Clock skew"]]
    for rank, path in enumerate(paths, 1):
        rows.append([str(rank), f"``{path['start']}``", f"``{path['end']}``", ns(path["slack"], True),
                     ns(path["sram"]), ns(path["cells"]), ns(path["wire"]), ns(path["skew"], True)])
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out")
    parser.add_argument("reports")
    parser.add_argument("--period", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    faults, tables = [], []
    for side, check, corner in SIDES:
        worst, paths = read_report(Path(arguments.reports) / f"{corner}.rpt")
        signoff_worst, signoff_ends = signoff_slacks(
            Path(arguments.signoff_out) / "timing" / "func" / corner / "sta.tsv", side)
        faults += compare(worst, paths, signoff_worst, signoff_ends, f"{check} at {corner}")
        tables.append(table(paths, f"Worst {check} paths at {corner} in func mode, clk at {arguments.period} ns (times in ns)"))
        print(f"worst_paths: {check} at {corner}: worst {worst:+.6f} ns, sign-off {signoff_worst:+.6f} ns")
    if faults:
        fail("slacks differ from sign-off's\n  " + "\n  ".join(faults))
    Path(arguments.out).write_text("\n".join(tables))


if __name__ == "__main__":
    main()
