import argparse
import collections
import os
import re

import klayout.db as db
import klayout.lay as lay

# units by instance name, first match wins
# Clone prefixes are dropped before matching, so a cloned gate keeps its unit.
UNITS = [
    ("clock tree", r"^(clkbuf|clkload|clkinv)", "#9a9a9a"),
    ("front end", r"^(u_front|u_core_reset)\.", "#e69f00"),
    ("lane 0", r"^u_dft\.lanes\[0\]\.", "#0072b2"),
    ("lane 1", r"^u_dft\.lanes\[1\]\.", "#56b4e9"),
    ("transform control", r"^u_dft\.", "#2f4f8f"),
    ("buffer crossbar", r"^u_buffers\.", "#009e73"),
    ("back end", r"^u_back\.", "#d55e00"),
    ("ring and job table", r"^(u_ring|u_table|u_ring_reset)\.", "#cc79a7"),
]
OTHER = ("unassigned", "#d8d8d8")
SRAM_COLOUR = "#202020"
PIN_COLOUR = "#000000"
DIE_COLOUR = "#404040"
MARK_COLOUR = "#000000"

# half the side of a mark, in nm
MARK = 1200

# Nets with more loads than this (clocks, resets, scan enable, broadcasts) carry no unit.
FANOUT_LIMIT = 24

# width of a label character at the picture's scale, in nm
CHARACTER = 4000


def read_sizes(lef_files):
    sizes = {}
    macro = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    body = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split(None, 2)
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(line.split()[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1].startswith(section):
                parse_section(design, section, body)
                section = None
                continue
            if section == "NETS" and words[0] != "-" and words[0] != "(":
                body.append(" ;\n")
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    if section == "NETS":
        # connections only; routing lines are cut at the first '+'
        for words in statements(body):
            if not words or words[0] != "-":
                continue
            members = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                if words[index + 1] != "PIN":
                    members.append(words[index + 1].replace("\\", ""))
                index += 4
            design["nets"].append(members)
        return
    for words in statements(body):
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = words.index("(") if "(" in words else None
            if place is None:
                continue
            design["components"].append((words[1].replace("\\", ""), words[2], int(words[place + 1]),
                                         int(words[place + 2]), words[place + 4]))
        else:
            if "LAYER" not in words or "(" not in words[words.index("LAYER"):]:
                continue
            layer = words[words.index("LAYER") + 1]
            position = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            design["pins"].append((layer, int(words[position + 2]), int(words[position + 3])))


def read_marks(path):
    marks = []
    with open(path) as marks_file:
        for number, line in enumerate(marks_file, 1):
            words = line.split()
            if not words:
                continue
            try:
                x, y = float(words[0]), float(words[1])
            except (IndexError, ValueError):
                raise SystemExit(f"layout picture: {path} line {number} is not 'x y label' in um")
            marks.append((x, y, " ".join(words[2:])))
    if not marks:
        raise SystemExit(f"layout picture: no marks in {path}")
    return marks


def classify(name):
    name = re.sub(r"^clone_\d+_", "", name)
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.search(pattern, name):
            return index
    return None


def spread_units(cells, nets):
    # Flat synthesis leaves most gates unnamed, so each takes the unit of the nearest
    # named instance over nets of modest fanout.
    unit = {name: classify(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for members in nets:
        members = [member for member in members if member in cells]
        if 2 <= len(members) <= FANOUT_LIMIT:
            for member in members:
                neighbours[member].append(members)
    frontier = collections.deque(name for name, index in unit.items() if index is not None)
    while frontier:
        name = frontier.popleft()
        for members in neighbours[name]:
            for other in members:
                if unit[other] is None:
                    unit[other] = unit[name]
                    frontier.append(other)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--lef", nargs="*", default=(os.environ.get("CELL_LEFS", "").split()
                                                     + os.environ.get("SRAM_LEF", "").split()))
    parser.add_argument("--marks", help="file of 'x y label' lines in um, each drawn as a small square")
    args = parser.parse_args()
    if not args.lef:
        parser.error("give the cell and SRAM LEFs with --lef, or CELL_LEFS and SRAM_LEF in the environment")

    sizes = read_sizes(args.lef)
    design = read_def(args.def_file)
    scale = 1000 // design["dbu"]

    # cells and macros
    cells = {}
    srams = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            raise SystemExit(f"layout picture: no LEF size for {master}")
        width, height = (round(size * design["dbu"]) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x * scale, y * scale, (x + width) * scale, (y + height) * scale)
        if master.startswith("fakeram"):
            srams.append((name, box))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            cells[name] = box
    unit = spread_units(cells, design["nets"])
    counts = collections.Counter(unit.values())
    print("layout picture: " + ", ".join(
        f"{UNITS[index][0] if index is not None else OTHER[0]} {count}" for index, count in sorted(
            counts.items(), key=lambda item: -1 if item[0] is None else item[0])))

    # shapes, one layer per unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = [layout.layer(10 + index, 0) for index in range(len(UNITS) + 1)]
    regions = [db.Region() for _ in layers]
    for name, box in cells.items():
        index = unit[name]
        regions[len(UNITS) if index is None else index].insert(box)
    for layer, region in zip(layers, regions):
        top.shapes(layer).insert(region.merged())

    die = db.Box(*(value * scale for value in design["die"]))
    die_layer = layout.layer(1, 0)
    top.shapes(die_layer).insert(die)

    sram_layer = layout.layer(2, 0)
    label_layer = layout.layer(3, 0)
    for name, box in srams:
        top.shapes(sram_layer).insert(box)
        match = re.search(r"buffer\[(\d+)\]\.bank\[(\d+)\]", name)
        label = f"B{match.group(1)}.{match.group(2)}" if match else name
        top.shapes(label_layer).insert(db.Text(label, db.Trans(box.center())))

    # pins, drawn larger than they are so that they show
    pin_layer = layout.layer(4, 0)
    depth = 2500
    for layer, x, y in design["pins"]:
        if layer in ("M8", "M9"):
            continue
        x, y = x * scale, y * scale
        if x <= die.left + 1000:
            mark = db.Box(die.left - depth, y - 300, die.left + depth, y + 300)
        elif x >= die.right - 1000:
            mark = db.Box(die.right - depth, y - 300, die.right + depth, y + 300)
        elif y <= die.bottom + 1000:
            mark = db.Box(x - 300, die.bottom - depth, x + 300, die.bottom + depth)
        else:
            mark = db.Box(x - 300, die.top - depth, x + 300, die.top + depth)
        top.shapes(pin_layer).insert(mark)

    # marks, such as the spare groups
    if args.marks:
        marks = read_marks(args.marks)
        mark_layer = layout.layer(5, 0)
        for x, y, label in marks:
            centre = db.Point(round(x * 1000), round(y * 1000))
            top.shapes(mark_layer).insert(db.Box(centre.x - MARK, centre.y - MARK, centre.x + MARK, centre.y + MARK))
            if label:
                text = db.Text(label, db.Trans(db.Vector(centre.x + 2 * MARK, centre.y)))
                text.halign = db.HAlign.HAlignLeft
                text.valign = db.VAlign.VAlignCenter
                top.shapes(label_layer).insert(text)
        print(f"layout picture: {len(marks)} marks from {args.marks}")

    # stream labels and legend
    for name, y, valign in (("s_axis", die.top + 4500, db.VAlign.VAlignBottom),
                            ("m_axis", die.bottom - 4500, db.VAlign.VAlignTop)):
        text = db.Text(name, db.Trans(db.Vector(die.center().x + 6000, y)))
        text.halign = db.HAlign.HAlignLeft
        text.valign = valign
        top.shapes(label_layer).insert(text)
    # A label's width follows the picture's scale, and the legend takes a second row when the
    # first would run past the die.
    margin = 4000
    character = CHARACTER * (die.width() + 2 * margin) / 521000
    legend_y = die.bottom - 19000
    x = die.left
    for index, (name, _, _) in enumerate(UNITS):
        width = 7000 + character * len(name)
        if x + width > die.right:
            x = die.left
            legend_y -= 9000
        top.shapes(layers[index]).insert(db.Box(x, legend_y - 2500, x + 5000, legend_y + 2500))
        text = db.Text(name, db.Trans(db.Vector(x + 7000, legend_y)))
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)
        x += round(width) + 10000

    # drawing
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-color", "#000000"), ("default-text-size", "4"), ("text-font", "0"),
                       ("markers-visible", "false")):
        view.set_config(key, value)
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"

    def show(layer_number, colour, fill=True, width=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_number}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for index, (_, _, colour) in enumerate(UNITS + [(None, None, OTHER[1])]):
        show(10 + index, colour)
    show(1, DIE_COLOUR, fill=False)
    show(2, SRAM_COLOUR, fill=False, width=2)
    show(3, "#000000", fill=False)
    show(4, PIN_COLOUR)
    if args.marks:
        show(5, MARK_COLOUR, width=2)
    view.max_hier()

    target = db.DBox(die.left * 0.001 - margin * 0.001, (legend_y - 5000) * 0.001,
                     die.right * 0.001 + margin * 0.001, (die.top + 4 * margin) * 0.001)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.png_file, args.width, height, 0, 1, 0, target, False)


if __name__ == "__main__":
    main()
