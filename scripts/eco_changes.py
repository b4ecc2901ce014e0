#!/usr/bin/env python3
# ECO change counts

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again in OpenROAD, which brings the database module.
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", script] + sys.argv[1:])

# The specification allows an ECO round to change 4% of a level's instances
# and a level to hold 28% SLVT cells.
CHANGED_LIMIT_PCT = 4.0
SLVT_LIMIT_PCT = 28.0

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser(description="Count the instances that an ECO changed")
parser.add_argument("base", help="database before the ECO")
parser.add_argument("eco", help="database after the ECO")
args = parser.parse_args()


# Read the logic instances of a database, by name
def read_instances(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no database at {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    instances = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        instances[inst.getName()] = (master.getName(), inst.getLocation(), master.getType())
    if not instances:
        sys.exit(f"FAIL: no instance in {path}")
    return instances


print(f"Reading {args.base}")
base = read_instances(args.base)
print(f"Reading {args.eco}")
eco = read_instances(args.eco)

# Count each kind of change
added = [name for name in eco if name not in base]
removed = [name for name in base if name not in eco]
swapped = 0
resized = 0
moved = 0
for name, (master, location, _) in eco.items():
    if name not in base:
        continue
    base_master, base_location, _ = base[name]
    if master != base_master:
        if THRESHOLD.sub("", master) == THRESHOLD.sub("", base_master):
            swapped += 1
        else:
            resized += 1
    if location != base_location:
        moved += 1
changed_names = set(added) | set(removed)
for name, (master, location, _) in eco.items():
    if name in base and (master != base[name][0] or location != base[name][1]):
        changed_names.add(name)
changed_pct = 100.0 * len(changed_names) / len(base)

# SLVT share of the standard cells after the ECO
core = [master for master, _, kind in eco.values() if kind == "CORE"]
slvt_pct = 100.0 * sum(1 for master in core if master.endswith("_SL")) / len(core)

print(f"instances before {len(base)}, after {len(eco)}")
print(f"added {len(added)}, removed {len(removed)}, threshold swaps {swapped}, resized {resized}, moved {moved}")
print(f"changed {len(changed_names)} instances, {changed_pct:.2f}% (at most {CHANGED_LIMIT_PCT}%)")
print(f"SLVT {slvt_pct:.1f}% of {len(core)} standard cells (at most {SLVT_LIMIT_PCT}%)")

failures = []
if changed_pct > CHANGED_LIMIT_PCT:
    failures.append(f"the ECO changed {changed_pct:.2f}% of the instances")
if slvt_pct > SLVT_LIMIT_PCT:
    failures.append(f"SLVT share {slvt_pct:.1f}%")
for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print("PASS: ECO change counts")
