"""Pictures of a layout from the cell list of flow/unit_image.tcl.

Usage: layout_pictures.py units BOXES PNG TITLE
       layout_pictures.py congestion BOXES CONGESTION_REPORT PNG TITLE
The first colours each cell by its unit and names the macros. The second
marks each global-route tile edge over its adjusted capacity, coloured by the
tracks it is over, on the macro and cell outlines.
"""
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

UNITS = [
    ("write-back", ("writeback",), 0xe6194b),
    ("neighbor unit", ("neighbor",), 0x3cb44b),
    ("sequencer and registers", ("seq", "regs", "sync"), 0xffe119),
    ("lane array", ("lane_array",), 0x4363d8),
    ("downsampler", ("downsample",), 0x46f0f0),
    ("parameter unit", ("param",), 0xf58231),
    ("fusion", ("fusion",), 0x911eb4),
    ("IPF", ("ipf",), 0xf032e6),
    ("output stage", ("output",), 0xbcf60c),
    ("bank registers", ("bank",), 0xfabebe),
    ("clock, repair, taps", ("other",), 0x808080),
]
OVERFLOW = [
    ("1 track over", 1, 0xfc8d59),
    ("2 tracks over", 2, 0xd7301f),
    ("3 or more over", 3, 0x7f0000),
]


def read_boxes(boxes_file):
    cells = []
    with open(boxes_file) as boxes:
        for line in boxes:
            unit, name, *outline = line.split()
            cells.append((unit, name, kdb.DBox(*map(float, outline))))
    cores = [box for unit, _, box in cells if unit == "core"]
    if len(cores) != 1:
        sys.exit(f"layout_pictures.py: {len(cores)} core lines in {boxes_file}")
    return cells, cores[0]


def read_congestion(report_file):
    tiles = []
    overflow = None
    with open(report_file) as report:
        for line in report:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
                continue
            found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
            if found:
                if overflow is None:
                    sys.exit("layout_pictures.py: a tile without its overflow in " + report_file)
                tiles.append((overflow, kdb.DBox(*map(float, found.groups()))))
                overflow = None
    return tiles


class Picture:
    """Boxes on coloured layers, a legend east of the core and a title."""

    def __init__(self, core):
        self.core = core
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text_layer = self.layout.layer(1000, 0)
        self.legend_y = core.top - 4

    def layer(self, colour, frame=None, hollow=False):
        number = len(self.styles) + 1
        self.styles.append((number, colour, colour if frame is None else frame, hollow))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, label, x, y, centred=False, upright=False):
        text = kdb.DText(label, kdb.DTrans(kdb.DTrans.R90 if upright else kdb.DTrans.R0, x, y))
        text.valign = kdb.VAlign.VAlignCenter
        if centred:
            text.halign = kdb.HAlign.HAlignCenter
        self.top.shapes(self.text_layer).insert(text)

    def legend(self, label, layer):
        x = self.core.right + 6
        self.box(layer, kdb.DBox(x, self.legend_y - 3, x + 6, self.legend_y + 3))
        self.text(label, x + 8, self.legend_y)
        self.legend_y -= 9

    def save(self, png_file, title):
        self.text(f"{title} (made by scripts/layout_pictures.py)", self.core.left, self.core.bottom - 6)
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        # The default bitmap font ignores a text's rotation, so a vector font is used.
        view.set_config("text-font", "2")
        view.set_config("default-text-size", "2.5")
        view.active_cellview_index = view.show_layout(self.layout, False)
        view.clear_layers()
        for number, fill, frame, hollow in self.styles + [(1000, 0x000000, 0x000000, False)]:
            props = klay.LayerPropertiesNode()
            props.source = f"{number}/0"
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        core = self.core
        view.zoom_box(kdb.DBox(core.left - 8, core.bottom - 12, core.right + 80, core.top + 6))
        view.save_image(png_file, 1600, 1100)


def macros(picture, cells, core, named):
    outline = picture.layer(0xffffff, frame=0x000000, hollow=True)
    picture.box(outline, core)
    layer = picture.layer(0xdddddd, frame=0x000000)
    for unit, name, box in cells:
        if unit != "macro":
            continue
        picture.box(layer, box)
        if named:
            label = name.replace("u_bank_", "").replace(".u_ram_", " ")
            # The macros are tall and abut in pairs, so names run up their long side.
            picture.text(label, box.center().x, box.center().y, centred=True, upright=box.height() > box.width())


def units(boxes_file, png_file, title):
    cells, core = read_boxes(boxes_file)
    picture = Picture(core)
    macros(picture, cells, core, named=False)
    layers = {}
    for label, names, colour in UNITS:
        layer = picture.layer(colour)
        picture.legend(label, layer)
        for name in names:
            layers[name] = layer
    for unit, _, box in cells:
        if unit in ("core", "macro"):
            continue
        unit = "sync" if unit.startswith("sync") else unit
        picture.box(layers.get(unit, layers["other"]), box)
    macros(picture, cells, core, named=True)
    picture.save(png_file, title)


def congestion(boxes_file, report_file, png_file, title):
    cells, core = read_boxes(boxes_file)
    tiles = read_congestion(report_file)
    picture = Picture(core)
    background = picture.layer(0xeeeeee)
    for unit, _, box in cells:
        if unit not in ("core", "macro"):
            picture.box(background, box)
    macros(picture, cells, core, named=True)
    layers = []
    for label, _, colour in OVERFLOW:
        layers.append(picture.layer(colour))
        picture.legend(label, layers[-1])
    for overflow, box in tiles:
        picture.box(layers[min(max(overflow, 1), len(layers)) - 1], box)
    picture.save(png_file, f"{title}, {len(tiles)} tile edges over capacity")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "units":
        units(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "congestion":
        congestion(*sys.argv[2:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
