# Placed cells coloured by unit: python3 flow/picture_units.py DEF PNG

import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LEF_FILES = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
    f"{PLATFORM}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeram_256x128")
]

# Legend order, colour and the instance prefix of each group
GROUPS = [
    ("columns", "#4e79a7", "u_interp.g_column"),
    ("interpolation control", "#a0cbe8", "u_interp."),
    ("scheduler", "#edc948", "u_sched."),
    ("cost lanes", "#e15759", "u_cost."),
    ("decision writer", "#b07aa1", "u_decide."),
    ("list builder", "#f28e2b", "u_list."),
    ("motion ingest", "#59a14f", "u_ingest."),
    ("source buffer", "#9c755f", "u_source."),
    ("AHB slave", "#8cd17d", "u_ahb."),
    ("pass-through", "#ff9da7", "u_passthru."),
    ("SRAMs", "#76b7b2", None),
    ("other cells", "#8a8a8a", None),
]
SRAMS = [label for label, _, _ in GROUPS].index("SRAMs")
OTHER = len(GROUPS) - 1
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def group_of(name, master):
    if master.startswith("fakeram"):
        return SRAMS
    for index, (_, _, prefix) in enumerate(GROUPS):
        if prefix and name.startswith(prefix):
            return index
    return OTHER


# Components of the DEF, one statement up to each semicolon
def read_components(path):
    units = 1000
    placed = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    components, die, statement, inside = [], None, "", False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = placed.match(statement.strip())
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
            statement = ""
    if die is None or not components:
        sys.exit(f"{path}: no die area or no placed components")
    return units, die, components


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    sizes = read_sizes(LEF_FILES)
    units, die, components = read_components(def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("units")
    layers = [layout.layer(index + 1, 0) for index in range(len(GROUPS))]
    counts = [0] * len(GROUPS)

    # Cells and macros by group
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            sys.exit(f"{def_path}: no LEF size for {master}")
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        group = group_of(name, master)
        top.shapes(layers[group]).insert(db.Box(x, y, x + width, y + height))
        counts[group] += 1

    # Cells of each group, for the log
    for (label, _, _), count in zip(GROUPS, counts):
        print(f"{label:24s} {count:7d}")

    # A unit without cells means that its instance prefix no longer matches the netlist
    missing = [label for (label, _, _), count in zip(GROUPS[:OTHER], counts) if count == 0]
    if missing:
        sys.exit(f"{def_path}: no cells for {', '.join(missing)}")

    # Die outline and legend east of the die
    outline = layout.layer(100, 0)
    frame = units // 2
    top.shapes(outline).insert(db.Region(die.enlarged(frame)) - db.Region(die))
    generator = db.TextGenerator.default_generator()
    text_height = die.height() / 24
    row = die.height() / len(GROUPS)
    left = die.right + die.height() // 16
    for index, (label, _, _) in enumerate(GROUPS):
        bottom = round(die.top - (index + 1) * row + (row - text_height) / 2)
        swatch = db.Box(left, bottom, left + round(text_height), bottom + round(text_height))
        top.shapes(layers[index]).insert(swatch)
        text = generator.text(label, layout.dbu, text_height * layout.dbu / generator.dheight())
        top.shapes(outline).insert(text.moved(round(left + 1.8 * text_height), bottom))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    for index, (_, colour, _) in enumerate(GROUPS):
        view.insert_layer(view.end_layers(), layer_properties(f"{index + 1}/0", colour))
    view.insert_layer(view.end_layers(), layer_properties("100/0", "#d0d0d0"))
    view.max_hier()
    scene = top.bbox().enlarged(die.height() // 32)
    width = 1200
    height = round(width * scene.height() / scene.width())
    view.save_image_with_options(png_path, width, height, 1, 1, 1, db.DBox.from_ibox(scene) * layout.dbu, False)



def layer_properties(source, colour):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    return properties


if __name__ == "__main__":
    main()
