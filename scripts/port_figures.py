# Prints the block's own timing at its ports from its Liberty views, one line per port
# group and arc: python3 scripts/port_figures.py build/flow/ucix_slow.lib build/flow/ucix_fast.lib
import collections
import re
import sys

GROUPS = ["s_axis", "m_axis", "ring_in", "ring_out", "scan_in", "scan_out", "scan_en", "test_mode", "rst_n", "ring_rst_n"]
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def arcs(path):
    text = open(path).read()
    found = collections.defaultdict(list)
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = pin.group(1), pin.group(2)
        group = next((g for g in GROUPS if name.startswith(g)), None)
        if group is None:
            continue
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', block)
            kind = re.search(r"timing_type : (\w+)", block)
            if kind is None:
                sys.exit(f"{path}: pin {name} has a timing group without a timing_type")
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{(.*?)\}", block, re.S):
                if table.group(1) not in TABLES:
                    continue
                values = [float(v) for v in re.search(r'values\("([^"]+)"\)', table.group(3)).group(1).split(",")]
                # output tables: the value at the 5 fF load of the constraints, between 2.88 and 5.76 fF
                if len(values) == 7:
                    values = [values[1] + (values[2] - values[1]) * (5 - 2.88) / (5.76 - 2.88)]
                found[(group, related.group(1) if related else "-", kind.group(1))].append(values[0])
    if not found:
        sys.exit(f"{path}: no port timing found")
    return found


for path in sys.argv[1:]:
    print(path)
    for (group, related, kind), values in sorted(arcs(path).items()):
        print(f"  {group:10s} {related:10s} {kind:18s} min {min(values):8.1f} max {max(values):8.1f} n {len(values)}")
