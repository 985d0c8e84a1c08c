#!/usr/bin/env python3
import sys
from pathlib import Path

from correlation import flow_slacks, signoff_slacks

WORST = 100
CHECKS = (("setup", "max", "slow", "slow_1p08V_125C"), ("hold", "min", "fast", "fast_1p32V_m40C"))
MODES = ("func", "shift")


# Sign-off's slack at every endpoint that both timers report, moved by what the fill
# changes in the flow's own slack there (grounded fill less no fill). Sign-off's worst
# endpoints must all be timed by the flow.
def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: fill_effect.py FILL_TIMING_DIR SIGNOFF_OUT")
    runs, signoff = Path(sys.argv[1]), Path(sys.argv[2])
    faults = 0
    print(f"{runs} against {signoff}")
    print(f"{'mode':6} {'check':6} {'endpoints':>9} {'sign-off only':>13} {'sign-off':>9} {'with fill':>9} "
          f"{'change min':>10} {'max':>7} {'worst 100 min':>13}")
    for mode in MODES:
        for name, check, corner, signoff_corner in CHECKS:
            plain = flow_slacks(runs / f"plain_{mode}_{corner}.ends")
            filled = flow_slacks(runs / f"filled_{mode}_{corner}.ends")
            reference = signoff_slacks(signoff / "timing" / mode / signoff_corner / "sta.tsv", check)
            worst = sorted(reference, key=reference.get)[:WORST]
            missing = [end for end in worst if end not in plain or end not in filled]
            if missing:
                print(f"  {mode} {name}: {len(missing)} of sign-off's {WORST} worst endpoints not timed, "
                      f"such as {missing[0]}")
                faults += len(missing)
                continue
            common = [end for end in reference if end in plain and end in filled]
            change = {end: filled[end] - plain[end] for end in common}
            estimate = {end: reference[end] + change[end] for end in common}
            low = min(estimate, key=estimate.get)
            print(f"{mode:6} {name:6} {len(common):9d} {len(reference) - len(common):13d} "
                  f"{reference[worst[0]]:9.3f} {estimate[low]:9.3f} {min(change.values()):10.3f} "
                  f"{max(change.values()):7.3f} {min(change[end] for end in worst):13.3f}")
            short = sorted((end for end in common if estimate[end] < 0), key=estimate.get)
            for end in short[:5]:
                print(f"  {mode} {name} {end}: sign-off {reference[end]:+.3f}, fill {change[end]:+.3f} ns")
            faults += len(short)
    print(f"{'PASS' if not faults else 'FAIL'} fill_effect: {faults} endpoints below zero slack with fill")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
