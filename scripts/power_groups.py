#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

CLOCK_NAMES = ("clkbuf*", "clkload*", "balancebuf*", "delaybuf*")
REGISTER_MASTERS = ("SDFH*", "DFF*", "DLL*")
PHYSICAL_MASTERS = ("TAPCELL*", "FILLER*", "DECAP*")
COLUMNS = ("instance", "internal_w", "switching_w", "leakage_w")
GROUPS = ("clock network", "registers", "hold cells", "other logic", "srams")
VTS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))


def fail(message):
    sys.exit(f"power_groups: {message}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def masters_from_def(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    masters = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    masters[found[1].replace("\\", "")] = found[2]
    if not masters:
        fail(f"{path} has no COMPONENTS section")
    return masters


def masters_from_list(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    masters = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2:
                masters[fields[0].replace("\\", "")] = fields[1]
    if not masters:
        fail(f"{path} lists no instance and master")
    return masters


def group_of(name, master, clock_cells):
    if master.startswith("fakeram"):
        return "srams"
    if name in clock_cells or matches(name, CLOCK_NAMES) or master.startswith("ICG"):
        return "clock network"
    if name.startswith("hold"):
        return "hold cells"
    if matches(master, REGISTER_MASTERS):
        return "registers"
    return "other logic"


def vt_of(master):
    for suffix, vt in VTS:
        if master.endswith(suffix):
            return vt
    return "other"


parser = argparse.ArgumentParser(description="Power of a sign-off run by cell group and leakage by threshold voltage.")
parser.add_argument("instances", help="sign-off's power/instances.tsv")
parser.add_argument("--def", dest="def_file", help="final DEF, for the masters when the table has no cell column")
parser.add_argument("--masters", help="file of instance and master per line, in place of the DEF")
parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                    help="power added to each copy of a macro, as sign-off's power.macro_mw does")
args = parser.parse_args()

# table
if not os.path.isfile(args.instances):
    fail(f"{args.instances} not found")
with open(args.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    rows = [line.rstrip("\n").split("\t") for line in table if line.strip()]
missing = [column for column in COLUMNS if column not in header]
if missing:
    fail(f"{args.instances} has no column {', '.join(missing)} (header: {' '.join(header)})")
if not rows:
    fail(f"{args.instances} has no instance")
index = {column: header.index(column) for column in header}

# masters
if args.masters:
    masters = masters_from_list(args.masters)
elif args.def_file:
    masters = masters_from_def(args.def_file)
elif "cell" in index:
    masters = {row[index["instance"]]: row[index["cell"]] for row in rows}
else:
    fail("the table has no cell column, so --def or --masters must give the masters")
# Sign-off's clocks.log beside the table names every cell that drives a clock net, which
# also finds the repair buffers on the clock nets (wire*).
clock_log = os.path.join(os.path.dirname(args.instances), "clocks.log")
clock_cells = set()
if os.path.isfile(clock_log):
    with open(clock_log) as log:
        clock_cells = set(re.findall(r"^GROUP clock (\S+)$", log.read(), re.M))
macro_mw = {}
for item in args.macro_mw:
    master, _, milliwatts = item.partition("=")
    try:
        macro_mw[master] = float(milliwatts)
    except ValueError:
        fail(f"--macro-mw {item} must be MASTER=MW")
    if master not in masters.values():
        fail(f"--macro-mw: no instance of {master}")

# sums in mW
groups = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
leakage = {}
unknown = []
physical = 0
for row in rows:
    name = row[index["instance"]]
    master = masters.get(name)
    if master is None:
        unknown.append(name)
        continue
    if matches(master, PHYSICAL_MASTERS):
        physical += 1
        continue
    try:
        internal, switching, leak = (1e3 * float(row[index[column]]) for column in ("internal_w", "switching_w", "leakage_w"))
    except (ValueError, IndexError):
        fail(f"{name} has no power figure: {' '.join(row)}")
    internal += macro_mw.get(master, 0.0)
    sums = groups[group_of(name, master, clock_cells)]
    sums[0] += 1
    sums[1] += internal
    sums[2] += switching
    sums[3] += leak
    sums[4] += internal + switching + leak
    vt = vt_of(master)
    count, milliwatts = leakage.get(vt, (0, 0.0))
    leakage[vt] = (count + 1, milliwatts + leak)
if unknown:
    fail(f"{len(unknown)} instances have no master, such as {unknown[0]}")
total = sum(sums[4] for sums in groups.values())
if total <= 0:
    fail("the table sums to no power")

print(f"power by group, {args.instances}, mW")
print(f"{'group':<14} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
for group, (count, internal, switching, leak, power) in groups.items():
    print(f"{group:<14} {count:>7} {internal:>9.3f} {switching:>9.3f} {leak:>9.4f} {power:>9.3f} {100 * power / total:>5.1f}%")
print(f"{'total':<14} {sum(sums[0] for sums in groups.values()):>7} {'':>9} {'':>9} {'':>9} {total:>9.3f}")
print(f"{physical} tap and filler cells are left out.")
print("A cell's switching power is that of the net it drives, so the clock network's is that of the clock nets.")
if clock_cells:
    print(f"The clock network includes the {len(clock_cells)} cells that {clock_log} lists as driving a clock.")
if macro_mw:
    print("macro power added to internal: " + ", ".join(f"{master} {mw} mW each" for master, mw in macro_mw.items()))

print()
print("leakage by threshold voltage, mW")
leak_total = sum(milliwatts for _, milliwatts in leakage.values())
if leak_total <= 0:
    fail("the table gives no leakage")
for vt in ("LVT", "RVT", "SLVT", "other"):
    count, milliwatts = leakage.get(vt, (0, 0.0))
    print(f"{vt:<6} {count:>7} cells {milliwatts:>9.4f} {100 * milliwatts / leak_total:>5.1f}%")
print("other holds the macros, whose Liberty may be typical only.")
