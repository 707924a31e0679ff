import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--margin", type=float, default=10.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--cells", required=True)
parser.add_argument("--base", help="the database before the ECO, whose markers are the reference")
parser.add_argument("--rounds", type=int, default=4)
parser.add_argument("--round", type=int, default=0, help="worker: the round's number")
parser.add_argument("--reroute", help="worker: routed nets to route again, one a line")
args = parser.parse_args()
start = time.time()
OPENROAD = ["openroad", "-no_splash", "-exit"]


def worker():
    import odb
    import openroad
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {args.db}")
    block = openroad.get_db_block()
    dbu = block.getDbUnitsPerMicron()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    again = [line.strip() for line in open(args.reroute) if line.strip()] if args.reroute else []
    if not names and not again:
        raise SystemExit("eco_route: no nets to route")

    def rect(box):
        return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


    def overlaps(a, b):
        return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


    def wire_shapes(wire):
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                yield shape.shape


    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is not None:
            raise SystemExit(f"eco_route: {name} is missing or still routed")
        if not list(net.getGuides()):
            raise SystemExit(f"eco_route: {name} has no guide")
    for name in again:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            raise SystemExit(f"eco_route: {name} is missing or not routed")
        if not list(net.getGuides()):
            raise SystemExit(f"eco_route: {name} has no guide")
        odb.dbWire.destroy(net.getWire())
    touched = set(names) | set(again)

    neighbours = []
    if args.round == 1:
        # neighbours
        # Other nets' wires and vias on M1 over a new cell, or on M2 over one of its pins, block the
        # cell's pin access, so those nets are routed again too, within the guides of their first
        # route.
        new_cells = [line.strip() for line in open(args.cells) if line.strip()]
        room = int(0.05 * dbu)
        cell_boxes = []
        pin_boxes = []
        for name in new_cells:
            inst = block.findInst(name)
            if inst is None:
                raise SystemExit(f"eco_route: no cell {name}")
            box = rect(inst.getBBox())
            cell_boxes.append((box[0] - room, box[1] - room, box[2] + room, box[3] + room))
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                box = rect(iterm.getBBox())
                pin_boxes.append((box[0] - room, box[1] - room, box[2] + room, box[3] + room))
        cells_area = (min(b[0] for b in cell_boxes), min(b[1] for b in cell_boxes),
                      max(b[2] for b in cell_boxes), max(b[3] for b in cell_boxes))
        for net in block.getNets():
            wire = net.getWire()
            if wire is None or net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
                continue
            guides = [rect(guide.getBox()) for guide in net.getGuides()]
            if guides and not any(overlaps(g, cells_area) for g in guides):
                continue
            for item in wire_shapes(wire):
                box = rect(item.getBox())
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    on_m1 = via.getBottomLayer().getName() == "M1"
                    on_m2 = via.getTopLayer().getName() == "M2" or via.getBottomLayer().getName() == "M2"
                else:
                    on_m1 = item.getTechLayer().getName() == "M1"
                    on_m2 = item.getTechLayer().getName() == "M2"
                if (on_m1 and any(overlaps(box, b) for b in cell_boxes)) or (on_m2 and any(overlaps(box, b) for b in pin_boxes)):
                    if not guides:
                        raise SystemExit(f"eco_route: {net.getName()} crosses a new cell and has no guide")
                    neighbours.append(net.getName())
                    break
        print(f"eco_route: {len(neighbours)} neighbours: {' '.join(neighbours)}")
        for name in neighbours:
            odb.dbWire.destroy(block.findNet(name).getWire())
        names += neighbours
        touched = set(names)

    neighbours += again
    names += again
    touched = set(names)

    # window around the nets to route
    boxes = []
    for name in names:
        net = block.findNet(name)
        boxes += [rect(guide.getBox()) for guide in net.getGuides()]
        boxes += [rect(iterm.getBBox()) for iterm in net.getITerms()]
    margin = int(args.margin * dbu)
    window = (min(b[0] for b in boxes) - margin, min(b[1] for b in boxes) - margin,
              max(b[2] for b in boxes) + margin, max(b[3] for b in boxes) + margin)

    for inst in block.getInsts():
        if inst.getMaster().isBlock() and overlaps(rect(inst.getBBox()), window):
            raise SystemExit(f"eco_route: the window reaches {inst.getName()}")

    # scratch block
    # Every other net becomes a special net, whose shapes inside the window stay as fixed
    # special wires, so the router sees them but routes only the changed nets. Their pins are
    # disconnected and stay as obstructions: with pins on special signal nets the router
    # crashed while it wrote its access points back (odb::dbITerm::setAccessPoint). The SRAMs,
    # outside the window, go, since the router finds no access point on their turned pins.
    held_shapes = 0
    slack = 3 * dbu
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
            continue
        wire = net.getWire()
        shapes = []
        # the guides bound the routing, within a gcell
        guides = [rect(guide.getBox()) for guide in net.getGuides()]
        near = not guides or any(overlaps((g[0] - slack, g[1] - slack, g[2] + slack, g[3] + slack), window) for g in guides)
        if wire is not None and near:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            shape = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    item = shape.shape
                    if overlaps(rect(item.getBox()), window):
                        if item.isVia():
                            via = item.getTechVia() or item.getVia()
                            if via is None:
                                raise SystemExit(f"eco_route: a via of {net.getName()} has no definition")
                            x, y = item.getViaXY()
                            shapes.append(("via", via, x, y))
                        else:
                            box = item.getBox()
                            shapes.append(("rect", item.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        net.clearGuides()
        net.setDoNotTouch(False)
        if wire is not None:
            odb.dbWire.destroy(wire)
        net.setSpecial()
        for iterm in list(net.getITerms()):
            iterm.getInst().setDoNotTouch(False)
            iterm.disconnect()
        if shapes:
            swire = odb.dbSWire.create(net, "ROUTED")
            for item in shapes:
                if item[0] == "via":
                    odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
                else:
                    odb.dbSBox.create(swire, item[1], item[2], item[3], item[4], item[5], "NONE")
            held_shapes += len(shapes)

    kept = sum(1 for inst in block.getInsts() if overlaps(rect(inst.getBBox()), window))
    for inst in list(block.getInsts()):
        if inst.getMaster().isBlock():
            odb.dbInst.destroy(inst)
    scratch_time = time.time() - start

    # routing
    # The router runs in a session of its own on the saved scratch database.
    scratch = args.out.replace(".odb", "_scratch.odb")
    routed = args.out.replace(".odb", "_scratch_routed.odb")
    drc_file = re.sub(r"\.\w+$", "_drc.rpt", args.report)
    design.evalTclString(f"write_db {scratch}")
    script = args.out.replace(".odb", "_scratch.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {scratch}\nset_thread_count {args.threads}\n"
                  f"detailed_route -output_drc {drc_file} -verbose 1\nwrite_db {routed}\n")
    for stale in (routed, drc_file):
        if os.path.exists(stale):
            os.remove(stale)
    subprocess.run(["openroad", "-no_splash", "-exit", script], check=True)
    violations = sum(1 for line in open(drc_file) if line.startswith("violation type"))
    routed_db = odb.dbDatabase.create()
    odb.read_db(routed_db, routed)
    block = routed_db.getChip().getBlock()
    for name in names:
        if block.findNet(name).getWire() is None:
            raise SystemExit(f"eco_route: {name} was not routed")

    # wires into a fresh copy of the placed database
    # The decoder's operations are replayed in order, so junction numbers stay valid, and
    # the copy is compared with the source entry by entry.
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, args.db)
    target = target_db.getChip().getBlock()
    target_tech = target_db.getTech()


    # The decoder gives a rectangle's corners only through reference arguments, so they are
    # read from the raw entries, an opcode 14 (RECT) and three operands after it.
    def copy_wire(source_wire, target_net):
        rects = [i for i in range(source_wire.length()) if source_wire.getOpcode(i) & 0x1F == 14]
        wire = odb.dbWire.create(target_net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        decoder = odb.dbWireDecoder()
        decoder.begin(source_wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.PATH:
                encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
            elif op == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(decoder.getJunctionValue(), decoder.getWireType())
            elif op == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(decoder.getJunctionValue(), target_tech.findLayer(decoder.getLayer().getName()),
                                     decoder.getWireType())
            elif op == odb.dbWireDecoder.VWIRE:
                encoder.newPathVirtualWire(decoder.getJunctionValue(), target_tech.findLayer(decoder.getLayer().getName()),
                                           decoder.getWireType())
            elif op == odb.dbWireDecoder.POINT:
                encoder.addPoint(*decoder.getPoint())
            elif op == odb.dbWireDecoder.POINT_EXT:
                encoder.addPoint(*decoder.getPoint_ext())
            elif op == odb.dbWireDecoder.TECH_VIA:
                encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
            elif op == odb.dbWireDecoder.VIA:
                via = target.findVia(decoder.getVia().getName())
                if via is None:
                    raise SystemExit(f"eco_route: block via {decoder.getVia().getName()} is missing")
                encoder.addVia(via)
            elif op == odb.dbWireDecoder.RECT:
                if not rects:
                    raise SystemExit(f"eco_route: a rectangle of {target_net.getName()} is not in its entries")
                entry = rects.pop(0)
                encoder.addRect(*(source_wire.getData(entry + k) for k in range(4)))
            elif op == odb.dbWireDecoder.ITERM:
                iterm = decoder.getITerm()
                encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
            elif op == odb.dbWireDecoder.BTERM:
                encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
            else:
                raise SystemExit(f"eco_route: wire operation {op} of {target_net.getName()} is not copied")
        encoder.end()
        if wire.length() != source_wire.length() or any(
                wire.getOpcode(i) != source_wire.getOpcode(i) or wire.getData(i) != source_wire.getData(i)
                for i in range(source_wire.length())):
            raise SystemExit(f"eco_route: the copy of {target_net.getName()} differs from its routing")
        return wire


    lengths = []
    for name in names:
        source_wire = block.findNet(name).getWire()
        target_net = target.findNet(name)
        if target_net.getWire() is not None:
            if name not in neighbours:
                raise SystemExit(f"eco_route: {name} is routed in the target")
            odb.dbWire.destroy(target_net.getWire())
        copy_wire(source_wire, target_net)
        lengths.append((name, source_wire.getLength() / dbu, len(list(target_net.getITerms()))))
    odb.write_db(target_db, args.out)

    supplies = [net.getName() for net in target.getNets() if net.getSigType() in ("POWER", "GROUND")]
    with open(args.report, "w") as report:
        json.dump({"window": window, "dbu": dbu, "kept": kept, "held": held_shapes, "nets": names,
                   "neighbours": [n for n in neighbours if n not in again], "again": again,
                   "markers": violations, "lengths": lengths, "supplies": supplies,
                   "scratch_min": scratch_time / 60, "round_min": (time.time() - start) / 60}, report)


def check(db, window, report):
    script = report.replace(".rpt", ".tcl")
    with open(script, "w") as out:
        out.write(f"read_db {db}\nset_thread_count {args.threads}\n"
                  f"drt::check_drc -box {{{' '.join(str(c) for c in window)}}} -output_file {report}\n"
                  "puts ECO_CHECK_DONE\n")
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(OPENROAD + [script], capture_output=True, text=True)
    if run.returncode != 0 or "ECO_CHECK_DONE" not in run.stdout or not os.path.exists(report):
        sys.stdout.write(run.stdout + run.stderr)
        raise SystemExit(f"eco_route: the check of {db} did not finish")
    markers = []
    lines = [line.strip() for line in open(report) if line.strip()]
    if len(lines) % 3:
        raise SystemExit(f"eco_route: {report} has {len(lines)} lines, not three a marker")
    for i in range(0, len(lines), 3):
        kind = re.fullmatch(r"violation type: (.+)", lines[i])
        srcs = re.fullmatch(r"srcs:((?: \S+)+)", lines[i + 1])
        box = re.fullmatch(r"bbox = (\([-0-9.]+, [-0-9.]+\) - \([-0-9.]+, [-0-9.]+\) on Layer \S+)", lines[i + 2])
        if not (kind and srcs and box):
            raise SystemExit(f"eco_route: {report} line {i + 1} is not a marker")
        markers.append((kind.group(1), tuple(sorted(srcs.group(1).split())), box.group(1)))
    return markers


def union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


# rounds
# The scratch router does not hold its new wires to corner spacing against the special wires
# of the held nets, so each round is read back by the router's checker, and the nets of every
# marker that the database before the ECO lacks are routed again, as regular nets, in the
# next round.
def driver():
    if not args.base:
        raise SystemExit("eco_route: --base is needed")
    stem = args.out[:-len(".odb")]
    rpt_stem = args.report[:-len(".rpt")]
    me = os.path.abspath(__file__)
    rounds = []
    db = args.db
    window = None
    base_window = None
    base = []
    reroute = None
    for k in range(1, args.rounds + 1):
        # one round
        out = f"{stem}_r{k}.odb"
        info = f"{rpt_stem}_r{k}.json"
        cmd = OPENROAD + ["-python", me, "--round", str(k), "--db", db, "--nets", args.nets if k == 1 else os.devnull,
                          "--cells", args.cells, "--out", out, "--report", info, "--margin", str(args.margin),
                          "--threads", str(args.threads)]
        if reroute:
            cmd += ["--reroute", reroute]
        subprocess.run(cmd, check=True)
        result = json.load(open(info))
        window = tuple(result["window"]) if window is None else union(window, result["window"])
        if window != base_window:
            base = check(args.base, window, f"{rpt_stem}_base.rpt")
            base_window = window
        # markers against the start
        markers = check(out, window, f"{rpt_stem}_r{k}_check.rpt")
        new = sorted((Counter(markers) - Counter(base)).elements())
        gone = sorted((Counter(base) - Counter(markers)).elements())
        result.update(new=new, gone=gone, checked=len(markers), base=len(base))
        rounds.append(result)
        print(f"eco_route: round {k}: {len(result['nets'])} nets routed, {len(new)} new markers, {len(gone)} gone")
        db = out
        if not new:
            break
        supplies = set(result["supplies"])
        nets = set()
        for kind, srcs, box in new:
            signal = [s[len("net:"):] for s in srcs if s.startswith("net:") and s[len("net:"):] not in supplies]
            if not signal:
                raise SystemExit(f"eco_route: the new marker {kind} at {box} has no signal net: {' '.join(srcs)}")
            nets.update(signal)
        reroute = f"{rpt_stem}_r{k + 1}_nets.txt"
        with open(reroute, "w") as out_file:
            out_file.write("".join(f"{n}\n" for n in sorted(nets)))
    shutil.copyfile(db, args.out)

    # report

    first = rounds[0]
    dbu = first["dbu"]
    routed = []
    for result in rounds:
        routed += [n for n in result["nets"] if n not in routed]
    with open(args.report, "w") as report:
        report.write(f"window {' '.join(f'{c / dbu:.3f}' for c in first['window'])} um with {first['kept']} cells, "
                     f"{first['held']} shapes of other nets held\n")
        report.write(f"routed nets: {len(routed)} in {len(rounds)} rounds; round 1: {len(first['nets'])}, "
                     f"{len(first['neighbours'])} of them routed again because they crossed a new cell\n")
        report.write(f"checked window {' '.join(f'{c / dbu:.3f}' for c in window)} um: "
                     f"{rounds[-1]['base']} markers of the checker before the ECO\n")
        for k, result in enumerate(rounds, 1):
            report.write(f"round {k}: {len(result['nets'])} nets routed, router markers {result['markers']}, "
                         f"checker markers {result['checked']}, new {len(result['new'])}, gone {len(result['gone'])}, "
                         f"{result['round_min']:.1f} min\n")
            for kind, srcs, box in result["new"]:
                report.write(f"  new: {kind}: {' '.join(srcs)}: {box}\n")
            for kind, srcs, box in result["gone"]:
                report.write(f"  gone: {kind}: {' '.join(srcs)}: {box}\n")
        lengths = {}
        for result in rounds:
            for name, length, pins in result["lengths"]:
                lengths[name] = (length, pins)
        report.write("routed nets, last route of each:\n")
        for name in routed:
            report.write(f"  {name}: {lengths[name][1]} pins, {lengths[name][0]:.2f} um\n")
        report.write(f"eco route {(time.time() - start) / 60:.1f} min\n")
    print(open(args.report).read())
    if rounds[-1]["new"]:
        raise SystemExit(f"eco_route: {len(rounds[-1]['new'])} new markers after {len(rounds)} rounds, see {args.report}")


if args.round:
    worker()
else:
    driver()
