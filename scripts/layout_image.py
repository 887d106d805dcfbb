# ============================================================================
# layout_image.py : final layout coloured by unit
# ============================================================================

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

# ----------------------------------------------------------------------------
# Drawing canvas
# ----------------------------------------------------------------------------

FONT_SANS = "2"


class Canvas:
    def __init__(self):
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("image")
        self.styles = []

    def layer(self, fill, frame=None, hollow=False, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, fill, fill if frame is None else frame, hollow, width))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(kdb.Box(x0, y0, x1, y1))

    def line(self, layer, x0, y0, x1, y1):
        self.cell.shapes(layer).insert(kdb.Edge(x0, y0, x1, y1))

    def text(self, layer, x, y, string, size, halign=1, valign=1, rotate=False):
        label = kdb.Text(string, kdb.Trans(kdb.Trans.R90 if rotate else kdb.Trans.R0, x, y))
        label.size = size
        label.halign = halign
        label.valign = valign
        self.cell.shapes(layer).insert(label)

    def save(self, png, frame, width_px):
        view = klay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, fill, frame_colour, hollow, width in self.styles:
            props = klay.LayerPropertiesNode()
            props.source = f"{number}/0@1"
            props.fill_color = fill
            props.frame_color = frame_colour
            props.dither_pattern = 1 if hollow else 0
            props.width = width
            view.insert_layer(view.end_layers(), props)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-font", FONT_SANS)

        microns = kdb.DBox(*[value * self.layout.dbu for value in frame])
        height_px = round(width_px * microns.height() / microns.width())
        view.save_image_with_options(png, width_px, height_px, 2, 2, 0, microns, False)


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def load_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def plain_name(inst):
    return inst.getName().replace("\\", "")


def centre(bbox):
    return (bbox.xMin() + bbox.xMax()) // 2, (bbox.yMin() + bbox.yMax()) // 2


def fitted_size(text, width, largest):
    return min(largest, int(0.8 * width / (CHARACTER * len(text))))


def is_fill(master):
    return master.getType() == "CORE_SPACER" or re.search(r"fill|decap", master.getName())


# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------

BIN_PATTERN = re.compile(r"g_bin\[(\d+)\]\.u_bin/")

BIN_UNITS = ["u_bank", "u_lane0", "u_lane1", "u_phasor"]

BIN_HUES = [
    [0x163a6e, 0x2f6cc0, 0x79a8e6, 0xbcd4f5],
    [0x1b5a2e, 0x2f9a4c, 0x79c98a, 0xbfe6c6],
    [0x4b2266, 0x8040ad, 0xb17fd6, 0xddc6f0],
    [0x0e5252, 0x1f8f8f, 0x62c6c6, 0xb4e6e6],
    [0x5c3a12, 0x9a6424, 0xc99a5c, 0xe8cfa8],
]

SHARED_UNITS = [
    (("u_input",),            "intake",        0xe377c2),
    (("u_buffer",),           "RE buffer",     0x17becf),
    (("u_diff",),             "differential",  0xd62728),
    (("u_screen",),           "screen",        0xf28e2b),
    (("u_ctrl",),             "sequencer",     0x8c564b),
    (("u_bank_seq",),         "bank sequencer", 0x1b1b1b),
    (("u_output",),           "output",        0xf2cf3a),
    (("u_regport", "u_regs"), "register port", 0x7a7a16),
]

NEUTRAL = 0xb4b4b4
INK     = 0x202020

# Width of one character of the sans font, as a share of the text size
CHARACTER = 0.9


def main():
    odb_path, png = sys.argv[1:3]
    block = load_block(odb_path)
    canvas = Canvas()

    # ------------------------------------------------------------------------
    # Unit of every placed cell
    # ------------------------------------------------------------------------

    cells = []
    bins = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master):
            continue
        name = plain_name(inst)
        match = BIN_PATTERN.match(name)
        if match:
            bins.add(int(match.group(1)))
        cells.append((name, inst.getBBox()))
    if not bins:
        fail("no cell under g_bin[*].u_bin")
    if max(bins) >= len(BIN_HUES):
        fail(f"{max(bins) + 1} bins but colours for {len(BIN_HUES)}")

    units = []
    for number in sorted(bins):
        for prefix, colour in zip(BIN_UNITS, BIN_HUES[number]):
            units.append((f"g_bin[{number}].u_bin/{prefix}/", colour))
    for prefixes, _, colour in SHARED_UNITS:
        units.extend((prefix + "/", colour) for prefix in prefixes)

    # Later layers are drawn on top, so the grey glue goes first
    neutral = canvas.layer(NEUTRAL)
    palette = {}
    for _, colour in units:
        palette.setdefault(colour, canvas.layer(colour))
    counts = {prefix: 0 for prefix, _ in units}
    for name, bbox in cells:
        layer = neutral
        for prefix, colour in units:
            if name.startswith(prefix):
                layer = palette[colour]
                counts[prefix] += 1
                break
        canvas.box(layer, bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    for prefix, count in counts.items():
        if count == 0:
            fail(f"no cell matches {prefix}")
        print(f"{count:7d} cells  {prefix}")
    print(f"{len(cells) - sum(counts.values()):7d} cells  without a unit")

    # ------------------------------------------------------------------------
    # Die, macros and their names
    # ------------------------------------------------------------------------

    die = block.getDieArea()
    unit = block.getDbUnitsPerMicron()
    outline = canvas.layer(0xffffff, INK, hollow=True, width=1)
    canvas.box(outline, die.xMin(), die.yMin(), die.xMax(), die.yMax())

    macro = canvas.layer(0xf2f2f2, INK, width=3)
    macro_name = canvas.layer(INK)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        bbox = inst.getBBox()
        canvas.box(macro, bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        name = plain_name(inst)
        canvas.text(macro_name, *centre(bbox), name, fitted_size(name, bbox.getDX(), 30 * unit))

    # ------------------------------------------------------------------------
    # Pins and their groups by edge
    # ------------------------------------------------------------------------

    clocks = {"clk", "reg_clk", "rst_n", "reg_rst_n"}
    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        group = "clk, reg_clk, rst_n, reg_rst_n" if name in clocks else name.split("_")[0] + "_"
        for bpin in bterm.getBPins():
            bbox = bpin.getBBox()
            if bbox.xMin() <= die.xMin():
                edge = "west"
            elif bbox.xMax() >= die.xMax():
                edge = "east"
            elif bbox.yMin() <= die.yMin():
                edge = "south"
            else:
                edge = "north"
            groups.setdefault((edge, group), []).append(centre(bbox))

    pin_mark = canvas.layer(0xc00000)
    bracket = canvas.layer(INK, INK, width=2)
    pin_label = canvas.layer(INK)
    mark_length = 18 * unit
    mark_width = 2 * unit
    text_size = 30 * unit
    taken = {}
    for (edge, group), points in sorted(groups.items(), key=lambda item: -len(item[1])):
        along = [y for _, y in points] if edge in ("west", "east") else [x for x, _ in points]
        low = min(along) - 2 * unit
        high = max(along) + 2 * unit
        middle = (low + high) // 2
        label = f"{group} ({len(points)})"

        # Stack a group's label outward when it would run into a label already on that edge
        reach = int(len(label) * text_size * CHARACTER / 2) + 20 * unit
        span = (min(low, middle - reach), max(high, middle + reach))
        depth = 0
        while any(level == depth and span[0] < end and start < span[1] for level, start, end in taken.get(edge, [])):
            depth += 1
        taken.setdefault(edge, []).append((depth, *span))
        offset = mark_length + (12 + 60 * depth) * unit
        for x, y in points:
            if edge == "west":
                canvas.box(pin_mark, die.xMin() - mark_length, y - mark_width, die.xMin(), y + mark_width)
            elif edge == "east":
                canvas.box(pin_mark, die.xMax(), y - mark_width, die.xMax() + mark_length, y + mark_width)
            elif edge == "south":
                canvas.box(pin_mark, x - mark_width, die.yMin() - mark_length, x + mark_width, die.yMin())
            else:
                canvas.box(pin_mark, x - mark_width, die.yMax(), x + mark_width, die.yMax() + mark_length)
        if edge == "west":
            canvas.line(bracket, die.xMin() - offset, low, die.xMin() - offset, high)
            canvas.text(pin_label, die.xMin() - offset - 8 * unit, middle, label, text_size, 1, 2, rotate=True)
        elif edge == "east":
            canvas.line(bracket, die.xMax() + offset, low, die.xMax() + offset, high)
            canvas.text(pin_label, die.xMax() + offset + 8 * unit, middle, label, text_size, 1, 0, rotate=True)
        elif edge == "south":
            canvas.line(bracket, low, die.yMin() - offset, high, die.yMin() - offset)
            canvas.text(pin_label, middle, die.yMin() - offset - 6 * unit, label, text_size, 1, 0)
        else:
            canvas.line(bracket, low, die.yMax() + offset, high, die.yMax() + offset)
            canvas.text(pin_label, middle, die.yMax() + offset + 6 * unit, label, text_size, 1, 2)

    # ------------------------------------------------------------------------
    # Legend below the die
    # ------------------------------------------------------------------------

    depth = max(level for placed in taken.values() for level, _, _ in placed)
    legend_top = die.yMin() - (110 + 60 * depth) * unit
    legend_size = 24 * unit
    row = 40 * unit
    swatch = 28 * unit
    gap = 12 * unit
    legend_text = canvas.layer(INK)
    swatches = {NEUTRAL: neutral}

    def entry(x, y, colour, label):
        if colour not in swatches:
            swatches[colour] = canvas.layer(colour)
        canvas.box(swatches[colour], x, y - swatch // 2, x + swatch, y + swatch // 2)
        if label:
            canvas.text(legend_text, x + swatch + gap, y, label, legend_size, 0, 1)

    def width(labels):
        return swatch + gap + int(max(len(label) for label in labels) * legend_size * CHARACTER)

    # Bins as a matrix, one column of swatches a bin
    x = die.xMin()
    bin_column = 3 * swatch
    labels_x = x + len(bins) * bin_column
    for position, number in enumerate(sorted(bins)):
        canvas.text(legend_text, x + position * bin_column + swatch // 2, legend_top, f"{number}", legend_size)
    canvas.text(legend_text, labels_x, legend_top, "g_bin[n].u_bin", legend_size, 0, 1)
    for row_index, prefix in enumerate(BIN_UNITS):
        y = legend_top - (row_index + 1) * row
        for position, number in enumerate(sorted(bins)):
            entry(x + position * bin_column, y, BIN_HUES[number][row_index], None)
        canvas.text(legend_text, labels_x, y, prefix, legend_size, 0, 1)
    x = labels_x + width(["g_bin[n].u_bin"] + BIN_UNITS) - swatch - gap

    # Shared units in columns of five
    shared = [(f"{', '.join(prefixes)}  {title}", colour) for prefixes, title, colour in SHARED_UNITS]
    shared.append(("no unit: glue, repair, tree", NEUTRAL))
    columns = [shared[start:start + 5] for start in range(0, len(shared), 5)]
    spacing = (die.xMax() - x - sum(width([label for label, _ in column]) for column in columns)) // len(columns)
    if spacing < gap:
        fail("legend wider than the die")
    for column in columns:
        x += spacing
        for row_index, (label, colour) in enumerate(column):
            entry(x, legend_top - row_index * row, colour, label)
        x += width([label for label, _ in column])

    # ------------------------------------------------------------------------
    # Picture
    # ------------------------------------------------------------------------

    margin = 20 * unit
    frame = (die.xMin() - 120 * unit, legend_top - 5 * row - margin,
             die.xMax() + 120 * unit, die.yMax() + 60 * unit)
    canvas.save(png, frame, 1600)
    if not os.path.getsize(png):
        fail(f"no picture written to {png}")
    print(f"{png} from {odb_path}")


if __name__ == "__main__":
    main()
