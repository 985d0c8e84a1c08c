#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CORNERS = {"slow": "sg13g2_stdcell_slow_1p08V_125C", "typ": "sg13g2_stdcell_typ_1p20V_25C",
           "fast": "sg13g2_stdcell_fast_1p32V_m40C"}
TOLERANCE_NS = 0.010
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


def check_slack(views):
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
                if difference > TOLERANCE_NS:
                    faults.append(f"{corner} {check} {port}: block {a} ns, model {b} ns")
        print(f"check_views: {corner}, {len(flat)} ports, largest difference {worst:.4f} ns")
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


def main():
    step, views = sys.argv[1], Path(sys.argv[2])
    if step == "ports":
        faults = check_ports(views)
    elif step == "slack":
        faults = check_slack(views)
    elif step == "spef":
        faults = check_spef(views, Path(sys.argv[3]))
    else:
        raise SystemExit(f"check_views: unknown step {step}")
    for fault in faults[:20]:
        print(f"  {fault}")
    print(f"{'PASS' if not faults else 'FAIL'} check_views {step}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
