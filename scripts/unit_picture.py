# ============================================================================
# unit_picture.py : final placement picture coloured by unit
# ============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

# Unit key, legend text, colour, instance name pattern
UNITS = [
    ("capture",   "capture and FIFOs",   0x4e79a7, r"^(u_capture|g_lane\[\d+\]\.u_fifo)\."),
    ("bank",      "banks",               0x59a14f, r"^g_lane\[\d+\]\.u_bank\."),
    ("reader",    "readers",             0xf28e2b, r"^g_lane\[\d+\]\.u_reader\."),
    ("merge",     "merge",               0xb07aa1, r"^u_merge\."),
    ("compactor", "compactor and seen",  0xd4b400, r"^u_compactor\."),
    ("packet",    "packet builder",      0x76b7b2, r"^u_packet\."),
    ("control",   "control",             0xe15759, r"^(u_context|u_ring|u_regs|u_port|u_core_reset|u_port_reset)\."),
]
CLOCK_TREE = ("clock", "clock tree",            0xff9da7, r"^clkbuf_")
UNASSIGNED = ("other", "unassigned",            0xa8a8a8, None)

PHYSICAL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TRUNK_LAYERS = ("M6", "M7")

BACKGROUND = 0xffffff
CORE       = 0xf2f2f2
SRAM_FILL  = 0xdce1e6
SRAM_FRAME = 0x46505a
TRUNK      = 0x7a0010
INK        = 0x202020


def fail(message):
    sys.exit(f"unit_picture: {message}")


def plain(name):
    return name.replace("\\", "")


def signal_net(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND", "CLOCK")


# ============================================================================
# Database
# ============================================================================

def read_block(path):
    if not os.path.exists(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    return db.getChip().getBlock()


def logic_cells(block):
    cells = []
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            srams.append(inst)
        elif not PHYSICAL_MASTERS.match(master.getName()):
            cells.append(inst)
    return cells, srams


# ============================================================================
# Units
# ============================================================================

def unit_of_name(name):
    for key, _, _, pattern in UNITS + [CLOCK_TREE]:
        if re.match(pattern, name):
            return key
    return None


def assign_units(cells, levels, max_fanout):
    names = [plain(inst.getName()) for inst in cells]
    index = {inst.getName(): number for number, inst in enumerate(cells)}
    unit = [unit_of_name(name) for name in names]
    named = sum(1 for key in unit if key is not None)

    # Cell and net graph
    cell_nets = [[] for _ in cells]
    net_cells = {}
    for number, inst in enumerate(cells):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not signal_net(net):
                continue
            cell_nets[number].append(net.getName())
            net_cells.setdefault(net.getName(), []).append(number)
    busy = {net for net, members in net_cells.items() if len(members) > max_fanout}

    # Waves out from the named cells
    # Every wave votes only with cells placed in earlier waves, so that the
    # result does not depend on the order the cells are visited in.
    order = [key for key, *_ in UNITS]
    frontier = [number for number, key in enumerate(unit) if key not in (None, "clock")]
    waves = []
    for _ in range(levels):
        candidates = set()
        for number in frontier:
            for net in cell_nets[number]:
                if net in busy:
                    continue
                candidates.update(other for other in net_cells[net] if unit[other] is None)
        votes = {}
        for number in candidates:
            count = collections.Counter()
            for net in cell_nets[number]:
                if net in busy:
                    continue
                for other in net_cells[net]:
                    if other != number and unit[other] not in (None, "clock"):
                        count[unit[other]] += 1
            if count:
                votes[number] = max(count, key=lambda key: (count[key], -order.index(key)))
        for number, key in votes.items():
            unit[number] = key
        waves.append(len(votes))
        frontier = list(votes)
        if not frontier:
            break
    return unit, named, waves


# ============================================================================
# SRAMs and clock trunk
# ============================================================================

def sram_label(inst):
    found = re.search(r"lane\[(\d+)\].*guest\[(\d+)\]", plain(inst.getName()))
    if found is None:
        fail(f"no lane and guest in SRAM name {inst.getName()}")
    return f"L{found.group(1)}", f"G{found.group(2)}"


def driven_buffers(net):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getName().startswith("clkbuf_"):
            found.append(inst)
    return found


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    fail(f"clock buffer {inst.getName()} drives no net")


# The trunk runs from the clk port buffer through the repeaters and the
# trunk centre down to the tap buffers. It ends at the first buffer level
# that holds at least as many buffers as the tree has taps.
def clock_trunk(block, port, taps):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"no clock net on port {port}")
    nets = [bterm.getNet()]
    buffers = []
    level = driven_buffers(bterm.getNet())
    while level:
        buffers.extend(level)
        nets.extend(output_net(inst) for inst in level)
        if len(level) >= taps:
            break
        level = [buffer for inst in level for buffer in driven_buffers(output_net(inst))]
    if not buffers:
        fail(f"port {port} drives no clkbuf_ buffer")
    return nets, buffers


def wire_segments(net, layers):
    segments = []
    wire = net.getWire()
    if wire is None:
        return segments
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            layer = decoder.getLayer()
            if last is not None and layer is not None and layer.getName() in layers and point != last:
                segments.append((last, point))
            last = point
    return segments


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ============================================================================
# Drawing
# ============================================================================

class Picture:
    def __init__(self, dbu):
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.text = kdb.TextGenerator.default_generator()

    def layer(self, name, fill, frame=None, pattern=0):
        index = self.layout.layer(kdb.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((index, fill, fill if frame is None else frame, pattern))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))

    def width(self, string, height):
        return self.text.dwidth() * height / self.text.dheight() * len(string)

    def write(self, layer, string, x, y, height):
        region = self.text.text(string, self.layout.dbu, height / self.text.dheight())
        self.top.shapes(layer).insert(region.moved(int(x), int(y)))

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", f"#{BACKGROUND:06x}")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, pattern in self.styles:
            props = lay.LayerProperties()
            props.source_cellview = cellview
            props.source_layer_index = index
            props.fill_color = fill
            props.frame_color = frame
            props.dither_pattern = pattern
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        box = self.top.dbbox()
        view.zoom_box(box)
        view.save_image(path, width, int(round(width * box.height() / box.width())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--levels", type=int, default=6)
    parser.add_argument("--max-fanout", type=int, default=24)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--taps", type=int, default=int(os.environ.get("CTS_TRUNK_TAPS", 3)))
    args = parser.parse_args()

    block = read_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    cells, srams = logic_cells(block)
    if not srams:
        fail("no SRAM in the database")
    if not cells:
        fail("no standard cells in the database")

    units, named, waves = assign_units(cells, args.levels, args.max_fanout)
    trunk_nets, trunk_buffers = clock_trunk(block, args.clock, args.taps)
    segments = [segment for net in trunk_nets for segment in wire_segments(net, TRUNK_LAYERS)]
    routed = bool(segments)

    # Unrouted trunk
    if not routed:
        print(f"unit_picture: trunk has no {'/'.join(TRUNK_LAYERS)} wires, drawn as lines between buffers")
        for net in trunk_nets:
            ends = [centre(iterm.getInst()) for iterm in net.getITerms()]
            driver = [centre(iterm.getInst()) for iterm in net.getITerms() if iterm.isOutputSignal()]
            start = driver[0] if driver else ends[0]
            segments.extend((start, end) for end in ends if end != start)

    counts = collections.Counter(key or "other" for key in units)
    logic = len(cells) - counts["clock"]
    unassigned = counts["other"]
    share = 100.0 * unassigned / logic
    print(f"unit_picture: {len(cells)} cells, {named} named, waves {waves}, "
          f"{unassigned} unassigned ({share:.1f} % of logic)")
    for key, text, *_ in UNITS + [CLOCK_TREE, UNASSIGNED]:
        print(f"  {text:22s} {counts[key]:7d}")
    print(f"unit_picture: {len(srams)} SRAMs, trunk of {len(trunk_buffers)} buffers "
          f"on {len(trunk_nets)} nets, {len(segments)} segments")

    # Layers, bottom to top
    picture = Picture(dbu)
    frame_layer = picture.layer("frame", BACKGROUND)
    core_layer = picture.layer("core", CORE, 0xb0b0b0)
    unit_layers = {key: picture.layer(key, colour) for key, _, colour, _ in UNITS + [CLOCK_TREE, UNASSIGNED]}
    sram_layer = picture.layer("sram", SRAM_FILL, SRAM_FRAME)
    trunk_layer = picture.layer("trunk", TRUNK)
    ink_layer = picture.layer("ink", INK)

    # Core and cells
    core = block.getCoreArea()
    die = block.getDieArea()
    picture.box(core_layer, core.xMin(), core.yMin(), core.xMax(), core.yMax())
    for inst, key in zip(cells, units):
        box = inst.getBBox()
        picture.box(unit_layers[key or "other"], box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # SRAM boxes
    label_height = 4.5
    for inst in srams:
        box = inst.getBBox()
        picture.box(sram_layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        middle_x = (box.xMin() + box.xMax()) / 2
        middle_y = (box.yMin() + box.yMax()) / 2
        for row, label in enumerate(sram_label(inst)):
            width = picture.width(label, label_height) * dbu
            picture.write(ink_layer, label, middle_x - width / 2,
                          middle_y + (0.3 - 1.3 * row) * label_height * dbu, label_height)

    # Clock trunk
    # Wires are widened to 1.2 um, since a routed M6 or M7 wire is well under
    # one pixel at this scale.
    half = int(0.6 * dbu)
    for (x0, y0), (x1, y1) in segments:
        if x0 == x1 or y0 == y1:
            picture.box(trunk_layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        else:
            path = kdb.Path([kdb.Point(x0, y0), kdb.Point(x1, y1)], 2 * half)
            picture.top.shapes(trunk_layer).insert(path)
    marker = int(1.8 * dbu)
    for inst in trunk_buffers:
        x, y = centre(inst)
        picture.box(ink_layer, x - marker, y - marker, x + marker, y + marker)

    # Title band
    text_height = 4.6
    picture.write(ink_layer, args.title, die.xMin(), die.yMax() + 3 * dbu, text_height)

    # Legend
    line = 8.0 * dbu
    swatch = 4.6 * dbu
    x = die.xMax() + 8 * dbu
    y = die.yMax() - line
    for key, text, _, _ in UNITS + [CLOCK_TREE, UNASSIGNED]:
        picture.box(unit_layers[key], x, y, x + swatch, y + swatch)
        entry = f"{text} {share:.1f} %" if key == "other" else f"{text} {counts[key]}"
        picture.write(ink_layer, entry, x + swatch + 2.5 * dbu, y, text_height)
        y -= line
    picture.box(sram_layer, x, y, x + swatch, y + swatch)
    picture.write(ink_layer, "SRAM, lane L and guest G", x + swatch + 2.5 * dbu, y, text_height)
    y -= line
    picture.box(trunk_layer, x, y + swatch / 2 - half, x + swatch, y + swatch / 2 + half)
    trunk_text = f"{args.clock} trunk on {'/'.join(TRUNK_LAYERS)}" if routed else f"{args.clock} trunk, unrouted"
    picture.write(ink_layer, trunk_text, x + swatch + 2.5 * dbu, y, text_height)
    y -= line
    picture.box(ink_layer, x + swatch / 2 - marker, y + swatch / 2 - marker,
                x + swatch / 2 + marker, y + swatch / 2 + marker)
    picture.write(ink_layer, "trunk buffer", x + swatch + 2.5 * dbu, y, text_height)
    y -= 1.5 * line
    notes = [f"Logic cells: {logic}.", "Unassigned cells have no", f"named cell within {args.levels}", "net levels."]
    for note in notes:
        picture.write(ink_layer, note, x, y, 0.85 * text_height)
        y -= 0.85 * line

    # Margin
    picture.box(frame_layer, die.xMin() - 2 * dbu, die.yMin() - 2 * dbu,
                picture.top.bbox().right + 3 * dbu, die.yMax() + 10 * dbu)

    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    if os.path.exists(args.png):
        os.remove(args.png)
    picture.save(args.png, args.width)
    if not os.path.exists(args.png):
        fail(f"no picture written to {args.png}")
    print(f"unit_picture: wrote {args.png}, {os.path.getsize(args.png) // 1024} KB")


if __name__ == "__main__":
    main()
