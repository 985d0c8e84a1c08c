#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
SRAM_MASTERS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
                "RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
KEEP_OUT = 20.0
LANE_DENSITY = 0.65
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
CLOCK_CELLS = ("sg13g2_slgcp", "sg13g2_buf", "sg13g2_inv", "sg13g2_clkbuf", "sg13g2_clkinv")

# INTERFACES
# Each port group and the edge of the L that the plan gives it.
PORT_SIDES = (
    ("notch_east", r"pes[01]_.*"),
    ("notch_north", r"cor_.*"),
    ("west", r"(hclk|hresetn|hsel|htrans|hwrite|hsize|haddr|hwdata|hready|hreadyout|hresp|hrdata|irq)(\[\d+\])?"),
    ("south_formatter", r"fmt_.*"),
    ("south_centre", r"(clk|rst_n|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?"),
)


def settings(path):
    """The exported variables of the flow's make settings."""
    found = {}
    for line in Path(path).read_text().replace("\\\n", " ").splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            found[match[1]] = match[2].strip()
    return found


def read_lef(paths):
    """Size and pin directions of each cell."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the checks need."""
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "routed_layers": set(), "regions": {},
              "groups": {}, "blockages": [], "special_layers": set()}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return match[1] if match else ""

    rows = [tuple(int(value) for value in match) for match in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    design["core"] = (min(row[0] for row in rows), min(row[1] for row in rows),
                      max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows)) if rows else None

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {"master": master, "x": int(x), "y": int(y), "orient": orient, "status": status}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            design["components"][unescape(name[1])] = {"master": name[2], "x": None, "y": None, "orient": None, "status": "UNPLACED"}

    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = "+ SPECIAL" in entry
        design["pins"].setdefault(name[1], []).append({
            "layer": layer[1] if layer else None,
            "x": int(place[1]) if place else None,
            "y": int(place[2]) if place else None,
            "special": special})

    for entry in section("NETS").split("\n    - ")[0:]:
        head = re.match(r"\s*-?\s*(\S+)", entry)
        if not head:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["nets"][unescape(head[1])] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["routed_layers"].add(layer)
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)

    for entry in section("REGIONS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            points = [int(value) for value in re.findall(r"-?\d+", entry.split("+")[0].replace(name[1], ""))]
            design["regions"][name[1]] = [tuple(points[index:index + 4]) for index in range(0, len(points), 4)]
    for entry in section("GROUPS").split(";"):
        name = re.search(r"-\s+(\S+)\s+(.*?)(?:\+\s+REGION\s+(\S+))?\s*$", entry, re.S)
        if name:
            design["groups"][name[1]] = {"members": [unescape(word) for word in name[2].split()], "region": name[3]}
    for entry in section("BLOCKAGES").split(";"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            kind = "placement" if "PLACEMENT" in entry else "routing"
            design["blockages"].append({"kind": kind, "soft": "SOFT" in entry, "rect": tuple(int(value) for value in rect.groups())})
    return design


def overlap(one, other):
    width = min(one[2], other[2]) - max(one[0], other[0])
    height = min(one[3], other[3]) - max(one[1], other[1])
    return max(0, width) * max(0, height)


def oriented_size(cell, orient):
    width, height = cell["size"]
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


class Checker:
    def __init__(self, design, cells, config):
        self.design, self.cells, self.config = design, cells, config
        self.failures = []
        self.dbu = design["dbu"]
        _, _, self.width, self.height = (value / self.dbu for value in design["die"])
        notch_width = round(float(config["NOTCH_WIDTH_SHARE"]) * self.width / 0.48) * 0.48
        notch_height = round(float(config["NOTCH_HEIGHT_SHARE"]) * self.height / 3.78) * 3.78
        self.notch = (self.width - notch_width, self.height - notch_height, self.width, self.height)

    def expect(self, condition, words):
        print(("PASS  " if condition else "FAIL  ") + words)
        if not condition:
            self.failures.append(words)

    def box(self, name):
        component = self.design["components"][name]
        width, height = oriented_size(self.cells[component["master"]], component["orient"])
        x, y = component["x"] / self.dbu, component["y"] / self.dbu
        return (x, y, x + width, y + height)

    def macros(self):
        return {name: component for name, component in self.design["components"].items() if component["master"] in SRAM_MASTERS}

    def find_macro(self, pattern):
        found = [name for name in self.macros() if re.fullmatch(pattern, name)]
        return found[0] if len(found) == 1 else None

    # UTILIZATION
    def utilization(self):
        cell_area = macro_area = 0.0
        for component in self.design["components"].values():
            width, height = self.cells[component["master"]]["size"]
            if component["master"] in SRAM_MASTERS:
                macro_area += width * height
            elif not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
                cell_area += width * height
        if self.design["core"] is None:
            self.expect(False, "the DEF has rows")
            return
        x0, y0, x1, _ = (value / self.dbu for value in self.design["core"])
        margin_x, margin_y = x0, y0
        x1, y1 = self.width - margin_x, self.height - margin_y
        core = (x1 - x0) * (y1 - y0) - (self.notch[2] - self.notch[0] - margin_x) * (self.notch[3] - self.notch[1] - margin_y)
        share = (cell_area + macro_area) / core
        target = float(self.config["CORE_UTILIZATION_TARGET"])
        print(f"      cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, L core {core:.0f} um2")
        self.expect(target - 0.02 <= share <= target + 0.06,
                    f"utilization of the L core {100 * share:.1f}% (floorplan target {100 * target:.0f}%, at most 6 points added since)")
        aspect = self.width / self.height
        self.expect(abs(aspect - float(self.config["CORE_ASPECT"])) < 0.01, f"bounding box {self.width:.2f} by {self.height:.2f} um, W/H {aspect:.3f}")

    # MACROS
    def macro_orientation(self):
        macros = self.macros()
        self.expect(len(macros) == 16, f"{len(macros)} SRAM macros (16 planned)")
        for name, component in sorted(macros.items()):
            self.expect(component["orient"] in ("N", "FS") and component["status"] in ("FIXED", "FIRM", "PLACED"),
                        f"{name} placed {component['status']} in {component['orient']} (R0 or MX)")
            box = self.box(name)
            inside = box[0] >= -0.001 and box[1] >= -0.001 and box[2] <= self.width + 0.001 and box[3] <= self.height + 0.001
            self.expect(overlap(box, self.notch) < 0.01 and inside,
                        f"{name} lies in the L")

    def keep_outs(self):
        cor = [self.find_macro(rf".*u_correction.u_cor{index}.u_macro") for index in (0, 1)]
        self.expect(all(cor), "COR0 and COR1 found")
        zones = []
        for name in filter(None, cor):
            x0, y0, x1, y1 = self.box(name)
            zones.append((name, (x0 - KEEP_OUT, y0 - KEEP_OUT, x1 + KEEP_OUT, y1 + KEEP_OUT)))
        intruders = defaultdict(int)
        in_notch = []
        for name, component in self.design["components"].items():
            if component["master"] in SRAM_MASTERS or component["x"] is None:
                continue
            box = self.box(name)
            for macro, zone in zones:
                if overlap(box, zone) > 0:
                    intruders[macro] += 1
            if overlap(box, self.notch) > 0:
                in_notch.append(name)
        for macro, _ in zones:
            self.expect(intruders[macro] == 0, f"no cell within {KEEP_OUT:g} um of {macro} ({intruders[macro]} found)")
        self.expect(not in_notch, f"no cell in the notch ({len(in_notch)} found{', such as ' + in_notch[0] if in_notch else ''})")
        routing = [blockage["rect"] for blockage in self.design["blockages"] if blockage["kind"] == "routing"]
        notch_dbu = tuple(round(value * self.dbu) for value in self.notch)
        area = (notch_dbu[2] - notch_dbu[0]) * (notch_dbu[3] - notch_dbu[1])
        covered = max((overlap(rect, notch_dbu) for rect in routing), default=0)
        self.expect(covered >= 0.98 * area and len(routing) >= 7, f"the notch is blocked on every routing layer ({len(routing)} blockages)")

    # PINS
    def pin_sides(self):
        plan = {name: self.box(name) for name in self.macros()}
        acc0 = plan.get(self.find_macro(r".*u_wedge0.u_acc.u_macro"))
        acc1 = plan.get(self.find_macro(r".*u_wedge1.u_acc.u_macro"))
        cor0 = plan.get(self.find_macro(r".*u_correction.u_cor0.u_macro"))
        cor1 = plan.get(self.find_macro(r".*u_correction.u_cor1.u_macro"))
        cmp0 = plan.get(self.find_macro(r".*u_compress.u_cmp0.u_macro"))
        cmp1 = plan.get(self.find_macro(r".*u_compress.u_cmp1.u_macro"))
        if not all((acc0, acc1, cor0, cor1, cmp0, cmp1)):
            self.expect(False, "the macros that bound the pin spans are found")
            return
        near = 2.0
        sides = {
            "notch_east": lambda x, y: abs(x - self.notch[0]) < near and acc1[3] <= y <= acc0[1],
            "notch_north": lambda x, y: abs(y - self.notch[1]) < near and cor0[2] <= x <= cor1[0],
            "west": lambda x, y: x < near and y < 0.17 * self.height,
            "south_formatter": lambda x, y: y < near and cmp0[2] <= x <= cmp1[0],
            "south_centre": lambda x, y: y < near and 0.35 * self.width <= x <= 0.65 * self.width,
        }
        misplaced, counted = [], defaultdict(int)
        for name, shapes in sorted(self.design["pins"].items()):
            if any(shape["special"] for shape in shapes):
                continue
            side = next((side for side, pattern in PORT_SIDES if re.fullmatch(pattern, name)), None)
            shape = shapes[0]
            if side is None or shape["x"] is None or not sides[side](shape["x"] / self.dbu, shape["y"] / self.dbu):
                misplaced.append(f"{name} ({side or 'no side'})")
            else:
                counted[side] += 1
            if shape["layer"] not in SIGNAL_LAYERS:
                misplaced.append(f"{name} on {shape['layer']}")
        summary = ", ".join(f"{side} {count}" for side, count in counted.items())
        self.expect(not misplaced, f"signal pins on their sides ({summary}){': ' + ', '.join(misplaced[:5]) if misplaced else ''}")
        supply = {shape["layer"] for name, shapes in self.design["pins"].items() for shape in shapes if shape["special"]}
        self.expect(supply == {"TopMetal1"}, f"supply pins on TopMetal1 only ({', '.join(sorted(supply)) or 'none'})")

    # ROUTING LAYERS
    def routing_layers(self):
        top = self.config.get("MAX_ROUTING_LAYER")
        self.expect(top in SIGNAL_LAYERS, f"MAX_ROUTING_LAYER is {top} (Metal5 at most)")
        above = self.design["routed_layers"] - set(SIGNAL_LAYERS)
        self.expect(not above, f"signal wires on Metal1 to Metal5 only{' (also ' + ', '.join(sorted(above)) + ')' if above else ''}")
        self.expect("TopMetal2" not in self.design["special_layers"], "TopMetal2 is left free of the grid")

    # LANE REGION
    def lane_region(self):
        boxes = self.design["regions"].get("lane_region")
        self.expect(bool(boxes), "the lane region is defined")
        if not boxes:
            return
        boxes = [tuple(value / self.dbu for value in box) for box in boxes]
        area = sum(overlap(box, box) for box in boxes)
        area -= sum(overlap(self.box(name), box) for name in self.macros() for box in boxes)
        cells = 0.0
        for name, component in self.design["components"].items():
            if component["master"] in SRAM_MASTERS or component["x"] is None:
                continue
            x0, y0, x1, y1 = self.box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
                cells += (x1 - x0) * (y1 - y0)
        self.expect(cells / area <= LANE_DENSITY, f"lane region density {100 * cells / area:.1f}% ({cells:.0f} of {area:.0f} um2, at most {100 * LANE_DENSITY:.0f}%)")

        # Each bank channel opens into the lane region.
        banks = sorted((self.box(name) for name in self.macros() if re.search(r"u_banks.u_buf\d.u_macro$", name)), key=lambda box: box[1])
        channels = [(banks[index][3], banks[index + 1][1]) for index in range(0, len(banks) - 1, 2)]
        west = min(box[0] for box in boxes)
        for low, high in channels:
            opens = any(box[1] < high and box[3] > low and box[0] <= west + 1 for box in boxes)
            self.expect(opens, f"bank channel {low:.1f} to {high:.1f} um opens into the lane region")

    # SCAN CHAINS
    def chains(self):
        pins_of = defaultdict(dict)
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                pins_of[inst][pin] = net
        loads = {net: [(inst, pin) for inst, pin in connections] for net, connections in self.design["nets"].items()}
        components = self.design["components"]
        flops = {name for name, component in components.items()
                 if component["master"].startswith("sg13g2_sdf") and not name.startswith("spare_")}
        plain = [name for name, component in components.items() if re.match(r"sg13g2_df", component["master"])]
        self.expect(not plain, f"every flop is a scan flop ({len(plain)} plain flops left)")

        def clock_of(inst):
            net = pins_of[inst].get("CLK")
            for _ in range(64):
                if net is None:
                    return None
                ports = [pin for inst_name, pin in loads[net] if inst_name == "PIN"]
                if ports:
                    return ports[0]
                drivers = [(name, pin) for name, pin in loads[net] if name != "PIN" and
                           self.cells[components[name]["master"]]["pins"].get(pin) == "OUTPUT"]
                if not drivers or not components[drivers[0][0]]["master"].startswith(CLOCK_CELLS):
                    return None
                driver = drivers[0][0]
                master = self.cells[components[driver]["master"]]
                inputs = [pin for pin, way in master["pins"].items() if way == "INPUT" and pin in pins_of[driver]]
                net = pins_of[driver].get("CLK", pins_of[driver].get(inputs[0]) if inputs else None)
            return None

        def next_scan(net):
            """The scan inputs and ports that a net reaches, directly or through buffers."""
            targets, nets = [], [net]
            for _ in range(16):
                following = []
                for each in nets:
                    for inst, pin in loads.get(each, []):
                        # The chain's own scan input port sits on its first net too.
                        if pin == "SCD" or inst == "PIN" and not pin.startswith("scan_in"):
                            targets.append((inst, pin))
                        # Hold repair and the routed repairs put buffers, delay cells and
                        # inverter pairs into the chains.
                        elif pin == "A" and components[inst]["master"].startswith(("sg13g2_buf", "sg13g2_dlygate")) \
                                and "X" in pins_of[inst]:
                            following.append(pins_of[inst]["X"])
                        elif pin == "A" and components[inst]["master"].startswith("sg13g2_inv") and "Y" in pins_of[inst]:
                            following.append(pins_of[inst]["Y"])
                if targets or not following:
                    return targets
                nets = following
            return targets

        found, on_chain = [], set()
        for index in range(8):
            port = f"scan_in[{index}]"
            net = next((net for net, connections in self.design["nets"].items() if ("PIN", port) in connections), None)
            chain = []
            while net is not None:
                targets = next_scan(net)
                flop = next((inst for inst, pin in targets if pin == "SCD"), None)
                if flop is None or flop in on_chain:
                    end = [pin for inst, pin in targets if inst == "PIN"]
                    chain.append(("end", end[0] if end else None))
                    break
                chain.append(("flop", flop))
                on_chain.add(flop)
                net = pins_of[flop].get("Q")
            found.append(chain)

        self.chain_lines = []
        for index, chain in enumerate(found):
            members = [name for kind, name in chain if kind == "flop"]
            end = chain[-1][1] if chain and chain[-1][0] == "end" else None
            clocks = {clock_of(name) for name in members}
            wanted = "hclk" if index == 7 else "clk"
            if members:
                self.chain_lines.append(f"chain {index} {wanted} {len(members):6d} flops  first {members[0]}  last {members[-1]}")
            self.expect(bool(members) and end == f"scan_out[{index}]",
                        f"chain {index}: scan_in[{index}] to {end}, {len(members)} flops")
            self.expect(clocks == {wanted}, f"chain {index} holds {wanted} flops only ({', '.join(sorted(str(clock) for clock in clocks))})")
            if members:
                self.expect(not re.search(r"u_sync.*stage1", members[-1]), f"chain {index} ends on {members[-1]}, no synchronizer's first stage")
        missing = flops - on_chain
        spare_flops = sum(1 for name, component in components.items()
                          if name.startswith("spare_") and component["master"].startswith("sg13g2_sdf"))
        self.expect(not missing, f"every scan flop is on a chain ({len(missing)} not; {spare_flops} spare flops stay off the chains)")
        enable = next((net for net, connections in self.design["nets"].items() if ("PIN", "scan_en") in connections), None)
        self.expect(enable is not None and len(loads.get(enable, [])) <= 9, f"scan_en drives a buffer tree ({len(loads.get(enable, [])) - 1} loads at the port)")

    # SPARE CELLS
    def spares(self, change=False):
        mix = {}
        for entry in self.config.get("SPARE_CELLS", "").split():
            master, count = entry.split(":")
            mix[master] = int(count)
        reach = float(self.config.get("SPARE_REACH", "0"))
        clearance = float(self.config.get("SPARE_PIN_CLEARANCE", "0"))
        self.expect(bool(mix) and reach > 0, f"SPARE_CELLS and SPARE_REACH are set ({len(mix)} types, {reach:g} um)")
        if not mix:
            return
        components = self.design["components"]
        clusters = defaultdict(lambda: defaultdict(list))
        ties = 0
        for name, component in components.items():
            match = re.match(r"spare_(\d+)_", name)
            if not match:
                continue
            if component["master"] in TIE_CELLS:
                ties += 1
                continue
            x0, y0, x1, y1 = self.box(name)
            clusters[match[1]][component["master"]].append(((x0 + x1) / 2, (y0 + y1) / 2))

        # Count of each type
        short = [index for index, members in sorted(clusters.items())
                 if {master: len(places) for master, places in members.items()} != mix]
        totals = defaultdict(int)
        for members in clusters.values():
            for master, places in members.items():
                totals[master] += len(places)
        count = sum(totals.values())
        print("      " + ", ".join(f"{master.replace('sg13g2_', '')} {totals[master]}" for master in mix))
        self.expect(bool(clusters) and not short,
                    f"{len(clusters)} spare clusters of {sum(mix.values())} cells each, {count} spare cells and {ties} ties"
                    f"{' (clusters short: ' + ', '.join(short[:5]) + ')' if short else ''}")

        # Keep-outs
        halo = [float(value) for value in self.config.get("MACRO_PLACE_HALO", "0 0").split()]
        zones = [("the notch", self.notch)]
        for name in self.macros():
            x0, y0, x1, y1 = self.box(name)
            zones.append((f"the halo of {name}", (x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1])))
        for name, shapes in self.design["pins"].items():
            for shape in shapes:
                if not shape["special"] and shape["x"] is not None:
                    x, y = shape["x"] / self.dbu, shape["y"] / self.dbu
                    zones.append((f"the entry of pin {name}", (x - clearance, y - clearance, x + clearance, y + clearance)))
        intruders = [(name, zone) for name in components if name.startswith("spare_")
                     for zone, box in zones if overlap(self.box(name), box) > 0]
        self.expect(not intruders, f"no spare cell in the notch, a macro's halo or within {clearance:g} um of a signal pin"
                    f"{' (' + str(len(intruders)) + ', such as ' + ' in '.join(intruders[0]) + ')' if intruders else ''}")

        # Tied inputs and open outputs
        pins_of = defaultdict(dict)
        for net, connections in self.design["nets"].items():
            for inst, pin in connections:
                pins_of[inst][pin] = net
        # After a metal-only change a spare with a pin off its tie is one that the change
        # used, and its cluster is no longer whole.
        loose = []
        used = set()
        for name, component in components.items():
            if not name.startswith("spare_") or component["master"] in TIE_CELLS:
                continue
            pins = []
            for pin, direction in self.cells[component["master"]]["pins"].items():
                net = pins_of[name].get(pin)
                if direction == "INPUT":
                    others = [inst for inst, _ in self.design["nets"].get(net, []) if inst != name]
                    ties_on_net = [inst for inst in others if components.get(inst, {}).get("master") in TIE_CELLS]
                    if len(ties_on_net) != 1 or not all(inst.startswith("spare_") for inst in others):
                        pins.append(f"{name}/{pin}")
                elif direction == "OUTPUT" and net is not None and len(self.design["nets"][net]) > 1:
                    pins.append(f"{name}/{pin}")
            if pins and change:
                used.add(name)
            loose += pins
        if change:
            broken = sorted({re.match(r"spare_(\d+)_", name)[1] for name in used})
            print(f"      used by the change: {len(used)} cells of clusters {', '.join(broken)}")
            self.expect(bool(used), f"the change uses spare cells ({len(used)}), and every other spare stays tied")
            for index in broken:
                clusters.pop(index)
        else:
            self.expect(not loose, f"every spare input on a tie cell and every spare output open"
                        f"{' (' + str(len(loose)) + ' not, such as ' + loose[0] + ')' if loose else ''}")

        # Reach
        logic = [name for name, component in components.items()
                 if component["x"] is not None and component["master"] not in SRAM_MASTERS
                 and not component["master"].startswith(("sg13g2_fill", "sg13g2_decap")) and not name.startswith("spare_")]
        boxes = numpy.array([self.box(name) for name in logic])
        xs, ys = (boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2
        nearest = numpy.full(len(logic), numpy.inf)
        for members in clusters.values():
            whole = numpy.zeros(len(logic))
            for places in members.values():
                places = numpy.array(places)
                distance = numpy.min(numpy.abs(xs[:, None] - places[None, :, 0]) + numpy.abs(ys[:, None] - places[None, :, 1]), axis=1)
                whole = numpy.maximum(whole, distance)
            nearest = numpy.minimum(nearest, whole)
        worst = int(numpy.argmax(nearest)) if len(logic) else 0
        beyond = int(numpy.sum(nearest > reach))
        words = (f"{len(clusters)} whole clusters, {len(logic)} cells, farthest {nearest[worst]:.1f} um, "
                 f"{logic[worst] if logic else '-'}; {beyond} beyond {reach:g} um")
        if change:
            # The clusters that a change used are no longer whole, so the reach is
            # reported for the next change rather than held.
            print(f"INFO  reach of the whole spare clusters left: {words}")
            self.expect(bool(logic) and bool(clusters), "whole spare clusters are left for a further change")
        else:
            self.expect(bool(logic) and beyond == 0,
                        f"every logic cell within {reach:g} um of a whole spare cluster ({words})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="placed DEF")
    parser.add_argument("--def", dest="def_option", help="placed DEF, as the positional argument")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    parser.add_argument("--spares-only", action="store_true", help="only the spare cells' targets, as on a routed DEF")
    parser.add_argument("--routed", action="store_true", help="the chains and the spares only, as on a routed DEF")
    parser.add_argument("--change", action="store_true", help="a metal-only change has used some spares")
    parser.add_argument("--chain-report", help="writes the chains as traced, for the scan flush")
    arguments = parser.parse_args()
    arguments.def_file = arguments.def_file or arguments.def_option
    if not arguments.def_file:
        parser.error("name the placed DEF")

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    lefs = [platform / "sg13g2_stdcell.lef"] + [sram / f"{master}.lef" for master in SRAM_MASTERS]
    missing = [str(path) for path in lefs + [Path(arguments.def_file), Path(arguments.config)] if not path.exists()]
    if missing:
        print("FAIL  cannot read " + ", ".join(missing))
        return 1

    checker = Checker(read_def(arguments.def_file), read_lef(lefs), settings(arguments.config))
    if arguments.routed:
        checker.chains()
    elif not arguments.spares_only:
        checker.utilization()
        checker.macro_orientation()
        checker.keep_outs()
        checker.pin_sides()
        checker.routing_layers()
        checker.lane_region()
        checker.chains()
    checker.spares(arguments.change)
    if arguments.chain_report and hasattr(checker, "chain_lines"):
        with open(arguments.chain_report, "w") as report:
            report.write("\n".join(checker.chain_lines) + "\n")
    print(f"{len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
