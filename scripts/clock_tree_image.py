# ============================================================================
# clock_tree_image.py : clock tree of clk over the die
# ============================================================================

import os
import re
import sys

# Import the drawing helpers without leaving a __pycache__ folder in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_image import INK, Canvas, centre, fail, fitted_size, load_block, plain_name

# ----------------------------------------------------------------------------
# Node kinds and colours
# ----------------------------------------------------------------------------

NODES = [
    ("clkbuf",        0x2f6cc0, 7),
    ("delaybuf",      0x62c6c6, 7),
    ("clock gate",    0xe0541b, 14),
    ("clk_macro_buf", 0xb01fa0, 14),
]
GATE_MASTER = "sg13g2_slgcp_1"
WIRE        = 0x9aa8ba
FAINT       = 0xc8c8c8


def main():
    odb_path, png = sys.argv[1:3]
    block = load_block(odb_path)
    unit = block.getDbUnitsPerMicron()
    clock = block.findBTerm("clk")
    if clock is None or clock.getNet() is None:
        fail("no clk terminal")

    # ------------------------------------------------------------------------
    # Walk the tree from the clk pin
    # ------------------------------------------------------------------------

    root = centre(clock.getBPins()[0].getBBox())
    wires = []
    nodes = {kind: [] for kind, _, _ in NODES}
    macros = {}
    sinks = 0
    others = 0
    pending = [(clock.getNet(), root)]
    while pending:
        net, driver = pending.pop()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                wires.append((driver, centre(iterm.getBBox())))
                macros[plain_name(inst)] = inst.getBBox()
                continue

            bbox = inst.getBBox()
            position = centre(bbox)
            leaf = re.split(r"(?<!\\)/", inst.getName())[-1]
            kind = next((kind for kind, _, _ in NODES if leaf.startswith(kind)), None)
            if master.getName() == GATE_MASTER and iterm.getMTerm().getName() == "CLK":
                nodes["clock gate"].append(bbox)
            elif kind:
                nodes[kind].append(bbox)
            elif master.getName().startswith(("sg13g2_buf", "sg13g2_inv")) and not leaf.startswith("clkload"):
                # Any other buffer on the tree is passed through and drawn as part of its wire
                others += 1
                position = driver
            else:
                sinks += 1
                continue

            if position != driver:
                wires.append((driver, position))
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append((output.getNet(), position))

    for kind, items in nodes.items():
        print(f"{len(items):6d} {kind}")
    print(f"{len(macros):6d} macros\n{others:6d} other buffers\n{sinks:6d} other sinks")
    if not macros or not nodes["clkbuf"] or not nodes["clock gate"]:
        fail("clk tree has no clkbuf, clock gate or macro")

    # ------------------------------------------------------------------------
    # Drawing
    # ------------------------------------------------------------------------

    canvas = Canvas()
    die = block.getDieArea()
    outline = canvas.layer(0xffffff, FAINT, hollow=True)
    canvas.box(outline, die.xMin(), die.yMin(), die.xMax(), die.yMax())

    macro_layer = canvas.layer(0xf4f4f4, 0x808080, width=2)
    macro_name = canvas.layer(0x808080)
    for name, bbox in macros.items():
        canvas.box(macro_layer, bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
        canvas.text(macro_name, *centre(bbox), name, fitted_size(name, bbox.getDX(), 30 * unit))

    wire = canvas.layer(WIRE, WIRE)
    for (x0, y0), (x1, y1) in wires:
        canvas.line(wire, x0, y0, x1, y1)

    # Marks are drawn well above cell size so that single buffers show at this scale
    layers = {}
    for kind, colour, half in NODES:
        layers[kind] = canvas.layer(colour)
        for bbox in nodes[kind]:
            x, y = centre(bbox)
            canvas.box(layers[kind], x - half * unit, y - half * unit, x + half * unit, y + half * unit)

    pin_layer = canvas.layer(0xc00000)
    text = canvas.layer(INK)
    canvas.box(pin_layer, root[0] - 8 * unit, die.yMin() - 30 * unit, root[0] + 8 * unit, die.yMin())
    canvas.text(text, root[0], die.yMin() - 40 * unit, "clk", 40 * unit, 1, 0)

    # ------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------

    size = 36 * unit
    row = 55 * unit
    legend_y = die.yMin() - 120 * unit
    for index, (kind, _, _) in enumerate(NODES):
        x = die.xMin() + (index // 2) * (die.xMax() - die.xMin()) // 2
        y = legend_y - (index % 2) * row
        canvas.box(layers[kind], x, y - 14 * unit, x + 28 * unit, y + 14 * unit)
        canvas.text(text, x + 45 * unit, y, f"{kind} ({len(nodes[kind])})", size, 0, 1)

    frame = (die.xMin() - 40 * unit, legend_y - row - 40 * unit, die.xMax() + 40 * unit, die.yMax() + 40 * unit)
    canvas.save(png, frame, 800)
    print(f"{png} from {odb_path}")


if __name__ == "__main__":
    main()
