#!/usr/bin/env python3
import re
import sys
from pathlib import Path

import klayout.db as kdb

CORNERS = {"slow": "sg13g2_stdcell_slow_1p08V_125C", "typ": "sg13g2_stdcell_typ_1p20V_25C",
           "fast": "sg13g2_stdcell_fast_1p32V_m40C"}
TOLERANCE_NS = 0.010
MODEL_SHARE = 0.02
SPEF_TOLERANCE = 0.03
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def netlist_ports(path):
    text = Path(path).read_text()
    header = re.search(r"^module zap_engine \((.*?)\);(.*?)^\s*(wire|sg13g2|RM_)", text, re.M | re.S)
    if not header:
        raise SystemExit(f"check_views: no module header in {path}")
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+);", header.group(2), re.M):
        ports[name] = (direction, int(high) + 1 if high else 1)
    return ports


def lef_ports(path):
    ports = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", Path(path).read_text(), re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        base = re.sub(r"\[\d+\]$", "", name)
        old = ports.get(base, (direction, 0))
        if old[0] != direction:
            raise SystemExit(f"check_views: {base} has bits of both directions in the LEF")
        ports[base] = (direction, old[1] + 1)
    return ports


def liberty_ports(path):
    text = Path(path).read_text()
    widths = {name: int(width) for name, width in
              re.findall(r"type \(\"?(\w+)\"?\) \{[^}]*?bit_width : (\d+);", text, re.S)}
    ports = {}
    for kind, name, direction in re.findall(r"^    (pin|bus)\(\"?(\w+)\"?\) \{.*?direction : (\w+);", text, re.M | re.S):
        ports[name] = (direction, widths.get(name, 1) if kind == "bus" else 1)
    return ports


def check_ports(views):
    faults = []
    reference = netlist_ports(views / "zap_engine.v")
    others = {"LEF": lef_ports(views / "zap_engine.lef")}
    for corner, cell_view in CORNERS.items():
        others[f"{corner} Liberty"] = liberty_ports(views / f"zap_engine_{cell_view}.lib")
    for label, ports in others.items():
        for name in sorted(set(reference) | set(ports)):
            if reference.get(name) != ports.get(name):
                faults.append(f"{label}: {name} is {ports.get(name)}, the netlist has {reference.get(name)}")
    check = views / "check"
    check.mkdir(exist_ok=True)
    names = sorted(reference)
    lines = ["module zap_top (" + ", ".join(names) + ");"]
    for name in names:
        direction, width = reference[name]
        lines.append(f"    {direction} " + (f"[{width - 1}:0] " if width > 1 else "") + f"{name};")
    lines.append("    zap_engine u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    (check / "wrapper.v").write_text("\n".join(lines) + "\n")
    print(f"check_views: {len(reference)} ports in the netlist, {len(faults)} differences in the LEF and Liberty")
    return faults


def map_layers(path):
    stack, pins, labels = [], {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise SystemExit(f"check_views: unparsed line in {path}: {line}")
        name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if "VIA" in purposes and datatype == 0:
            stack.append((name, (layer, datatype)))
        elif purposes == ["PIN", "LEFPIN"]:
            pins[name] = (layer, datatype)
        elif name == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (layer, datatype)
    if not pins or set(pins) != set(labels):
        raise SystemExit(f"check_views: {path} gives pin datatypes for {sorted(pins)} and labels for {sorted(labels)}")
    return stack, pins, labels


def lef_pin_rects(path, dbu):
    text = Path(path).read_text()
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        rects = []
        layer = None
        for block in re.findall(r"^    PORT\n(.*?)^    END\n", body, re.M | re.S):
            for line in block.splitlines():
                words = line.replace(";", " ").split()
                if words and words[0] == "LAYER":
                    layer = words[1]
                elif words and words[0] == "RECT" and len(words) == 5:
                    rects.append((layer, kdb.Box(*(round(float(value) / dbu) for value in words[1:]))))
                elif words:
                    raise SystemExit(f"check_views: unparsed port line of {name} in {path}: {line.strip()}")
        pins[name] = (use.group(1) if use else "SIGNAL", rects)
    if not pins:
        raise SystemExit(f"check_views: no PIN in {path}")
    return pins


def joined(layout, top, stack, layer, seeds):
    # Straps of one supply joined through the via and metal below them, to a fixed point
    names = [name for name, _ in stack]
    level = names.index(layer)
    if level < 2:
        return kdb.Region(seeds)
    metal, via, below = (kdb.Region(top.begin_shapes_rec(layout.layer(*stack[index][1])))
                         for index in (level, level - 1, level - 2))
    metal.merge()
    net = metal.interacting(kdb.Region(seeds))
    while True:
        grown = metal.interacting(via.interacting(below.interacting(via.interacting(net)))) + net
        grown.merge()
        if grown.count() == net.count():
            return net
        net = grown


def check_pins(views, map_path):
    faults = []
    stack, pin_layers, label_layers = map_layers(map_path)
    layout = kdb.Layout()
    layout.read(str(views / "zap_engine.gds"))
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"check_views: the GDS has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    lef = lef_pin_rects(views / "zap_engine.lef", layout.dbu)

    # PIN SHAPES AND THEIR LABELS
    shapes = {}
    for layer, (number, datatype) in pin_layers.items():
        index = layout.find_layer(number, datatype)
        for shape in top.shapes(index).each() if index is not None else []:
            polygon = shape.polygon
            if polygon is None or not polygon.is_box():
                faults.append(f"GDS {layer} pin shape {shape} is not a rectangle")
                continue
            shapes[(layer, polygon.bbox())] = set()
    labels = 0
    for layer, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        for shape in top.shapes(index).each() if index is not None else []:
            if not shape.is_text():
                continue
            labels += 1
            point = shape.text.trans.disp
            owners = [key for key in shapes if key[0] == layer and key[1].contains(point)]
            for key in owners:
                shapes[key].add(shape.text_string)
            if not owners:
                faults.append(f"GDS label {shape.text_string} on {layer} at {point} lies on no pin shape")
            elif shape.text_string not in lef:
                faults.append(f"GDS label {shape.text_string} on {layer} at {point} is no LEF pin")

    # LEF PORTS AGAINST THE GDS
    # The GDS labels one strap of each supply. Its other straps are named by the grid
    # that joins them to the labelled one, since LVS reads the supply as that one net.
    rects = 0
    for name, (use, ports) in sorted(lef.items()):
        if not ports:
            faults.append(f"LEF pin {name} has no port rectangle")
        supply = {}
        for layer, box in ports:
            rects += 1
            key = (layer, box)
            if layer not in pin_layers:
                faults.append(f"LEF pin {name}: layer {layer} has no pin datatype in the map")
            elif key not in shapes:
                faults.append(f"LEF pin {name}: no {layer} pin shape at {box.to_dtype(layout.dbu)} in the GDS")
            elif shapes[key] - {name}:
                faults.append(f"LEF pin {name}: the {layer} pin shape at {box.to_dtype(layout.dbu)} is labelled {sorted(shapes[key])}")
            elif name not in shapes[key] and use in ("POWER", "GROUND"):
                supply.setdefault(layer, []).append(box)
            elif name not in shapes[key]:
                faults.append(f"LEF pin {name}: the {layer} pin shape at {box.to_dtype(layout.dbu)} has no label")
        for layer, boxes in supply.items():
            seeds = [box for (other, box), names in shapes.items() if other == layer and name in names]
            net = joined(layout, top, stack, layer, seeds) if seeds else kdb.Region()
            for box in boxes:
                if net.interacting(kdb.Region(box)).is_empty():
                    faults.append(f"LEF pin {name}: the {layer} pin shape at {box.to_dtype(layout.dbu)} "
                                  f"has no label and is not joined to one of {name}")
    claimed = {(layer, box) for _, ports in lef.values() for layer, box in ports}
    for (layer, box), names in shapes.items():
        if (layer, box) not in claimed:
            faults.append(f"GDS {layer} pin shape at {box.to_dtype(layout.dbu)} ({', '.join(sorted(names)) or 'no label'}) "
                          f"is no LEF port")
    print(f"check_views: {len(lef)} LEF pins with {rects} port rectangles, {len(shapes)} GDS pin shapes "
          f"with {labels} labels, {len(faults)} differences")
    return faults


def load(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            raise SystemExit(f"check_views: unparsed line in {path}: {line}")
        table[fields[0]] = fields[1:]
    if not table:
        raise SystemExit(f"check_views: {path} is empty")
    return table


def check_slack(views, period):
    tolerance = MODEL_SHARE * period
    faults = []
    for corner in CORNERS:
        flat = load(views / "check" / f"{corner}_flat.tsv")
        model = load(views / "check" / f"{corner}_model.tsv")
        if set(flat) != set(model):
            faults.append(f"{corner}: the two sides time different ports")
            continue
        worst = 0.0
        for port in sorted(flat):
            for check, a, b in zip(("setup", "hold"), flat[port], model[port]):
                if "none" in (a, b):
                    if a != b:
                        faults.append(f"{corner} {check} {port}: block {a}, model {b}")
                    continue
                difference = abs(float(a) - float(b))
                worst = max(worst, difference)
                if difference > tolerance:
                    faults.append(f"{corner} {check} {port}: sign-off's parasitics {a} ns, model {b} ns")
        print(f"check_views: {corner}, {len(flat)} ports, largest difference {worst:.4f} ns (at most {tolerance:.3f})")
    return faults


def spef_totals(path):
    scale = None
    names = {}
    nets = set()
    capacitance = 0.0
    resistance = 0.0
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if line.startswith("*C_UNIT"):
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2]]
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif line.startswith("*NAME_MAP"):
                section = "*NAME_MAP"
            elif line.startswith("*D_NET"):
                nets.add(names.get(words[1], words[1]))
                capacitance += float(words[2])
            elif line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                section = words[0]
            elif section == "*RES" and line[:1].isdigit():
                resistance += float(words[3])
    if scale is None or not nets:
        raise SystemExit(f"check_views: no C_UNIT or no nets in {path}")
    return nets, capacitance * scale, resistance


def check_spef(views, signoff):
    faults = []
    for corner, cell_view in CORNERS.items():
        view = spef_totals(views / f"zap_engine_{cell_view}.spef")
        reference = spef_totals(signoff / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef")
        missing = reference[0] - view[0]
        if missing:
            faults.append(f"{corner}: {len(missing)} of sign-off's nets not in the view, such as {sorted(missing)[0]}")
        for label, a, b in (("capacitance", view[1], reference[1]), ("resistance", view[2], reference[2])):
            if abs(a / b - 1) > SPEF_TOLERANCE:
                faults.append(f"{corner}: total {label} {a:.1f} in the view, {b:.1f} in sign-off's SPEF")
        extra = sorted(view[0] - reference[0])
        print(f"check_views: {corner}, {len(view[0])} nets ({len(extra)} not in sign-off's: {' '.join(extra[:5])}), "
              f"capacitance {view[1]:.1f} pF against {reference[1]:.1f} pF, "
              f"resistance {view[2] / 1e3:.1f} kohm against {reference[2] / 1e3:.1f} kohm")
    return faults


def check_sdc(views, signoff, period):
    faults = []
    for mode, mode_period in (("func", period), ("shift", 40.0)):
        table = views / "check" / f"sdc_{mode}.tsv"
        if not table.exists():
            raise SystemExit(f"check_views: no constraints table {table}")
        fields = table.read_text().split()
        if len(fields) != 4 or fields[0] != mode:
            raise SystemExit(f"check_views: unparsed constraints table of {mode}")
        clocks, clock_period, slack = int(fields[1]), float(fields[2]), float(fields[3])
        reference = None
        for line in (signoff / "timing" / mode / SIGNOFF_CORNERS["slow"] / "sta.tsv").read_text().splitlines():
            words = line.split("\t")
            if words[:2] == ["worst", "max"]:
                reference = float(words[2])
        if reference is None:
            raise SystemExit(f"check_views: no worst setup slack in sign-off's {mode} timing")
        if clocks != 2 or abs(clock_period - mode_period) > 1e-6:
            faults.append(f"{mode}: {clocks} clocks, clk at {clock_period} ns, expected 2 and {mode_period} ns")
        if abs(slack - reference) > TOLERANCE_NS:
            faults.append(f"{mode}: worst setup slack {slack:.4f} ns with the SDC view, sign-off {reference:.4f} ns")
        print(f"check_views: {mode} SDC, clk {clock_period} ns, worst setup slack {slack:.4f} ns, sign-off {reference:.4f} ns")
    return faults


def main():
    arguments = {"ports": 3, "slack": 4, "pins": 4, "spef": 4, "sdc": 5}
    if len(sys.argv) < 2 or arguments.get(sys.argv[1]) != len(sys.argv):
        sys.exit("usage: check_views.py ports VIEWS, check_views.py slack VIEWS PERIOD, check_views.py pins VIEWS LAYER_MAP, "
                 "check_views.py spef VIEWS SIGNOFF_OUT or check_views.py sdc VIEWS SIGNOFF_OUT PERIOD")
    step, views = sys.argv[1], Path(sys.argv[2])
    if step == "ports":
        faults = check_ports(views)
    elif step == "pins":
        faults = check_pins(views, sys.argv[3])
    elif step == "slack":
        faults = check_slack(views, float(sys.argv[3]))
    elif step == "spef":
        faults = check_spef(views, Path(sys.argv[3]))
    else:
        faults = check_sdc(views, Path(sys.argv[3]), float(sys.argv[4]))
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"{'PASS' if not faults else 'FAIL'} check_views {step}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
