#!/usr/bin/env python3
import sys
from pathlib import Path

ENDPOINTS = 100
BOUND_SHARE = 0.02
CORNERS = {"max": ("slow", "slow_1p08V_125C", "setup"), "min": ("fast", "fast_1p32V_m40C", "hold")}


def flow_slacks(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 2:
            raise SystemExit(f"correlation: unparsed line in {path}: {line}")
        table[fields[0]] = min(float(fields[1]), table.get(fields[0], float("inf")))
    if not table:
        raise SystemExit(f"correlation: {path} is empty")
    return table


def signoff_slacks(path, check):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == check:
            table[fields[5]] = min(float(fields[4]), table.get(fields[5], float("inf")))
    if not table:
        raise SystemExit(f"correlation: no {check} slack rows in {path}")
    return table


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: correlation.py FLOW_REPORT_PREFIX SIGNOFF_OUT PERIOD")
    prefix, signoff, period = sys.argv[1], Path(sys.argv[2]), float(sys.argv[3])
    bound = BOUND_SHARE * period
    faults = 0
    print(f"{'check':6} {'endpoints':>9} {'sign-off worst':>14} {'flow worst':>10} {'residual min':>12} "
          f"{'max':>7} {'mean':>7} {'bound':>6}")
    for check, (corner, signoff_corner, name) in CORNERS.items():
        flow = flow_slacks(f"{prefix}_{corner}.ends")
        reference = signoff_slacks(signoff / "timing" / "func" / signoff_corner / "sta.tsv", check)
        worst = sorted(reference, key=reference.get)[:ENDPOINTS]
        missing = [end for end in worst if end not in flow]
        if missing:
            print(f"  {name}: {len(missing)} of sign-off's worst endpoints not timed by the flow, such as {missing[0]}")
            faults += len(missing)
            continue
        residual = [flow[end] - reference[end] for end in worst]
        over = [(value, end) for value, end in zip(residual, worst) if abs(value) > bound]
        faults += len(over)
        print(f"{name:6} {len(worst):9d} {reference[worst[0]]:14.3f} {min(flow.values()):10.3f} {min(residual):12.3f} "
              f"{max(residual):7.3f} {sum(residual) / len(residual):7.3f} {bound:6.3f}")
        for value, end in sorted(over, key=lambda item: -abs(item[0]))[:5]:
            print(f"  {name} {end}: flow {value:+.3f} ns from sign-off")
    print(f"{'PASS' if not faults else 'FAIL'} correlation: {faults} endpoints beyond {100 * BOUND_SHARE:.0f}% of the period")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
