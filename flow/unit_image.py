import argparse
import os

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = [
    "#0067a5", "#f38400", "#008856", "#875692", "#f3c300", "#a1caf1", "#e68fac", "#8db600",
    "#604e97", "#f6a600", "#882d17", "#b3446c", "#dcd300", "#654522", "#2b3d26", "#f99379",
    "#e25822", "#00a0a0",
]
GROUP_COLOURS = {
    "clock tree": "#be0032",
    "hold": "#9a9a98",
    "repair": "#c2b280",
    "other": "#000000",
}
OUTLINE_COLOUR = "#202020"
BLOCK_COLOUR = "#e4e4e4"
# width of a character of the view's default font (pixels)
CHARACTER_WIDTH = 7


def read_cells(path):
    die = None
    blocks = []
    cells = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = db.DBox(*map(float, fields[1:5]))
            elif fields[0] == "block":
                blocks.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
            elif fields[0] == "cell":
                cells.setdefault(fields[1], []).append(db.DBox(*map(float, fields[2:6])))
            else:
                raise SystemExit(f"{path}: unknown record {fields[0]}")
    if die is None:
        raise SystemExit(f"{path}: no die area")
    return die, blocks, cells


# units by falling area, then the groups of cells the flow added
def legend(cells):
    rows = []
    for unit, boxes in cells.items():
        rows.append((unit, len(boxes), sum(box.area() for box in boxes)))
    units = sorted((row for row in rows if row[0] not in GROUP_COLOURS), key=lambda row: -row[2])
    groups = [row for name in GROUP_COLOURS for row in rows if row[0] == name]
    if len(units) > len(UNIT_COLOURS):
        raise SystemExit(f"{len(units)} units, but only {len(UNIT_COLOURS)} colours")
    table = []
    for (unit, count, area), colour in zip(units, UNIT_COLOURS):
        table.append((unit, colour, count, area))
    for unit, count, area in groups:
        table.append((unit, GROUP_COLOURS[unit], count, area))
    return table


def add_layer(view, layer, fill, frame, width=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.frame_color = int(frame[1:], 16)
    if fill:
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = 0
    else:
        properties.dither_pattern = 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def draw(die, blocks, cells, table, path, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")

    for number, (unit, _, _, _) in enumerate(table, start=1):
        shapes = top.shapes(layout.layer(number, 0))
        for box in cells[unit]:
            shapes.insert(box)

    # the view paints later layers over earlier ones
    die_layer = len(table) + 1
    block_layer = len(table) + 2
    label_layer = len(table) + 3
    top.shapes(layout.layer(die_layer, 0)).insert(die)
    scale = width / die.width()
    for name, _, box in blocks:
        top.shapes(layout.layer(block_layer, 0)).insert(box)
        if box.width() * scale > (len(name) + 2) * CHARACTER_WIDTH:
            label = db.DText(name, db.DTrans(db.DVector(box.center())))
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
            top.shapes(layout.layer(label_layer, 0)).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", OUTLINE_COLOUR)
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, (_, colour, _, _) in enumerate(table, start=1):
        add_layer(view, number, colour, colour)
    add_layer(view, die_layer, None, OUTLINE_COLOUR, 1)
    add_layer(view, block_layer, BLOCK_COLOUR, OUTLINE_COLOUR, 2)
    add_layer(view, label_layer, None, OUTLINE_COLOUR)

    margin = die.width() * 0.004
    target = die.enlarged(margin, margin)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(path, width, height, 0, 1, 0, target, False)


def legend_text(table, source):
    total_count = sum(row[2] for row in table)
    total_area = sum(row[3] for row in table)
    lines = [f"# flow/unit_image.py from {source}"]
    lines.append(f"{'unit':<18} {'colour':<8} {'cells':>7} {'area_um2':>9} {'area_pct':>8}")
    for unit, colour, count, area in table:
        share = 100 * area / total_area
        lines.append(f"{unit:<18} {colour:<8} {count:>7} {area:>9.1f} {share:>8.1f}")
    lines.append(f"{'total':<18} {'':<8} {total_count:>7} {total_area:>9.1f} {100.0:>8.1f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    die, blocks, cells = read_cells(arguments.tsv)
    table = legend(cells)
    draw(die, blocks, cells, table, arguments.png, arguments.width)

    text = legend_text(table, arguments.tsv)
    with open(os.path.splitext(arguments.png)[0] + ".txt", "w") as output:
        output.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
