#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not components or not special or not die:
        sys.exit(f"check_frozen: {path} lacks COMPONENTS, SPECIALNETS or DIEAREA")
    macros = {}
    cells = {}
    for entry in components.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        where = placement.groups()[1:] if placement else None
        if master.startswith("RM_IHPSG13"):
            macros[name] = (master, where)
        elif not master.startswith("sg13g2_fill"):
            cells[name] = (master, where)
    return macros, cells, special.group(1), die.group(1)


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="frozen A0 DEF")
parser.add_argument("--final", required=True, help="DEF after the ECO round")
parser.add_argument("--changes", help="table of the round's changed instances to write")
args = parser.parse_args()

start_macros, start_cells, start_grid, start_die = read_def(args.start)
final_macros, final_cells, final_grid, final_die = read_def(args.final)
faults = []

# MACROS
if len(start_macros) != 16:
    faults.append(f"the start holds {len(start_macros)} macros, not 16")
for name, entry in sorted(start_macros.items()):
    if final_macros.get(name) != entry:
        faults.append(f"macro {name} changed: {entry} -> {final_macros.get(name)}")
for name in sorted(set(final_macros) - set(start_macros)):
    faults.append(f"macro {name} added")

# GRID AND OUTLINE
if start_grid != final_grid:
    faults.append("the power grid (SPECIALNETS) differs")
if start_die != final_die:
    faults.append(f"the die differs: {start_die} -> {final_die}")

# SPARES
# The spare cells and their ties are no part of A0's logic, so the share leaves them out;
# the round must leave them as they are.
def spares(cells):
    return {name: entry for name, entry in cells.items() if name.startswith("spare_")}


start_spares, final_spares = spares(start_cells), spares(final_cells)
if start_spares != final_spares:
    changed = sorted(name for name in set(start_spares) | set(final_spares) if start_spares.get(name) != final_spares.get(name))
    faults.append(f"{len(changed)} spare cells added, removed, resized or moved, such as {changed[0]}")
for name in start_spares:
    del start_cells[name]
for name in final_spares:
    del final_cells[name]

# CHANGED CELLS
added = sorted(set(final_cells) - set(start_cells))
removed = sorted(set(start_cells) - set(final_cells))
kept = set(start_cells) & set(final_cells)
resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
print(f"check_frozen: {len(start_cells)} standard cells in A0 and {len(start_spares)} spare cells beside them, {len(added)} added, "
      f"{len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
share = (len(added) + len(resized)) / len(start_cells)
print(f"check_frozen: added and resized {len(added) + len(resized)}, {100.0 * share:.2f}% of A0's cells")
if share > 0.04:
    faults.append(f"the round added or resized {100.0 * share:.2f}% of A0's cells, over 4%")

# CHANGED INSTANCES
# One row an instance: change, name, old and new master, location in um.
if args.changes:
    def where(entry):
        return f"{int(entry[1][0]) / 1000:.2f} {int(entry[1][1]) / 1000:.2f}" if entry and entry[1] else "-"
    rows = [("added", name, "-", final_cells[name][0], where(final_cells[name])) for name in added]
    rows += [("removed", name, start_cells[name][0], "-", where(start_cells[name])) for name in removed]
    for name in sorted(set(resized) | set(moved)):
        kind = "resized and moved" if name in resized and name in moved else "resized" if name in resized else "moved"
        rows.append((kind, name, start_cells[name][0], final_cells[name][0], where(final_cells[name])))
    with open(args.changes, "w") as table:
        for row in rows:
            table.write("\t".join(row) + "\n")

for fault in faults:
    print(f"check_frozen: FAIL {fault}")
if faults:
    sys.exit(1)
print(f"check_frozen: PASS 16 macros in place, grid and die unchanged, {len(start_spares)} spare cells unchanged")
