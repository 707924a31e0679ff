import argparse
import os
import re
import sys

from openroad import Design, Tech

# Distances are Manhattan, in um, between the centre of a port group, the centroid of a
# unit's cells and the centre of an SRAM's read data pins.
FRONT = r"^u_front\."
BACK = r"^u_back\."
OUTPUT = r"^u_back\.(m_axis_\w+|beat_\w+|u_out\.)"
BUTTERFLY = r"^u_dft\.lanes\[(\d)\]\.u_lane\.u_bfly\.slot"


def centre(points):
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.db):
        sys.exit(f"unit distances: no database {arguments.db}")

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.db)
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    def location(box):
        return ((box.xMin() + box.xMax()) / 2 / micron, (box.yMin() + box.yMax()) / 2 / micron)

    # ports
    ports = {"s_axis": [], "m_axis": []}
    for bterm in block.getBTerms():
        for prefix in ports:
            if bterm.getName().startswith(prefix):
                ports[prefix].append(location(bterm.getBBox()))

    # units and srams
    units = {"front": [], "back": [], "output": []}
    butterflies = {}
    reads = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if inst.getMaster().getType() == "BLOCK":
            points = [location(term.getBBox()) for term in inst.getITerms()
                      if term.getMTerm().getName().startswith("rd_out")]
            reads[name] = centre(points)
            continue
        place = location(inst.getBBox())
        if re.search(FRONT, name):
            units["front"].append(place)
        if re.search(BACK, name):
            units["back"].append(place)
        if re.search(OUTPUT, name):
            units["output"].append(place)
        match = re.search(BUTTERFLY, name)
        if match:
            butterflies.setdefault(match.group(1), []).append(place)

    missing = [group for group, points in list(ports.items()) + list(units.items()) if not points]
    if missing or not butterflies or len(reads) != 6:
        sys.exit(f"unit distances: nothing found for {missing or 'the butterflies or SRAMs'} in {arguments.db}")

    # distances
    s_axis = centre(ports["s_axis"])
    m_axis = centre(ports["m_axis"])
    lanes = {lane: centre(points) for lane, points in butterflies.items()}
    farthest = max(((distance(read, lane_centre), sram, lane) for sram, read in reads.items()
                    for lane, lane_centre in lanes.items()))
    print(f"{arguments.label}: s_axis pins to front end {distance(s_axis, centre(units['front'])):.1f} um")
    print(f"{arguments.label}: back end to m_axis pins {distance(m_axis, centre(units['back'])):.1f} um, "
          f"output registers {distance(m_axis, centre(units['output'])):.1f} um")
    print(f"{arguments.label}: farthest SRAM read pins to butterfly inputs {farthest[0]:.1f} um "
          f"({farthest[1].split('.u_sram')[0]}, lane {farthest[2]})")


if __name__ == "__main__":
    main()
