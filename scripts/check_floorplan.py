# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import os
import re
import sys

import odb

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
M4_PITCH = 48
M4_OFFSET = 12


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults")
            for fault in faults[:20]:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: setting {name} is not in the environment (run it through make)")
    return os.environ[name]


def read_block(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db, db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def sram_lane_guest(name):
    match = re.search(r"lane[^0-9]*([0-9]+)(.*)$", name)
    if not match:
        return None
    rest = match.group(2)
    guest = re.search(r"guest[^0-9]*([0-9]+)", rest) or re.search(r"\[([0-9]+)\]", rest)
    if not guest:
        return None
    return int(match.group(1)), int(guest.group(1))


def master_area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def srams_of(block):
    master = setting("SRAM_MASTER")
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master]


# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
def check_outline(checks, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    aspect = width / height
    target = float(setting("DIE_ASPECT"))
    faults = []
    if abs(aspect - target) > 0.005 * target:
        faults.append(f"die {width:.3f} x {height:.3f} um has aspect {aspect:.4f}, not {target}")
    checks.item("outline", faults, f"die {width:.3f} x {height:.3f} um, aspect {aspect:.4f}")


def check_utilization(checks, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("TAPCELL"):
            continue
        cells += master_area(master, dbu)
    utilization = 100.0 * cells / core_area
    target = float(setting("CORE_UTILIZATION"))
    faults = []
    if abs(utilization - target) > 0.5:
        faults.append(f"floorplan utilization {utilization:.2f}%, target {target}%")
    checks.item("utilization", faults, f"{utilization:.2f}% of {core_area:.1f} um2 at the floorplan")


# ----------------------------------------------------------------------------
# SRAM rows, orientation and grid
# ----------------------------------------------------------------------------
def check_srams(checks, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    row_height = block.getRows()[0].getSite().getHeight()
    site_width = block.getRows()[0].getSite().getWidth()
    srams = srams_of(block)
    faults = []
    if len(srams) != 16:
        faults.append(f"{len(srams)} SRAMs, expected 16")

    by_key = {}
    for inst in srams:
        key = sram_lane_guest(inst.getName())
        if key is None or key in by_key:
            faults.append(f"{plain(inst.getName())}: lane and guest unreadable or repeated")
            continue
        by_key[key] = inst
    if faults:
        checks.item("sram placement", faults)
        return

    edge_rows = int(setting("SRAM_EDGE_ROWS"))
    mid_y = (core.yMin() + core.yMax()) / 2
    mid_x = (core.xMin() + core.xMax()) / 2
    for (lane, guest), inst in sorted(by_key.items()):
        name = f"lane {lane} guest {guest}"
        box = inst.getBBox()
        orient = inst.getOrient()
        north = lane in (0, 1)
        west = lane in (0, 2)
        if not inst.isFixed():
            faults.append(f"{name}: not fixed")
        if (box.yMin() > mid_y) != north:
            faults.append(f"{name}: in the wrong row")
        # Each row stands SRAM_EDGE_ROWS rows in from its core edge, to
        # within one row, so that rows run past the clock pins.
        gap = core.yMax() - box.yMax() if north else box.yMin() - core.yMin()
        if not edge_rows * row_height <= gap < (edge_rows + 1) * row_height:
            edge = "north" if north else "south"
            faults.append(f"{name}: {gap / dbu:.3f} um from the {edge} core edge, not {edge_rows} rows")
        # West macro of each face-to-face pair has its pins on the east side.
        pins_east = guest in (0, 2)
        expected = {(True, True): "MY", (True, False): "R0", (False, True): "R180", (False, False): "MX"}[(north, pins_east)]
        if orient != expected:
            faults.append(f"{name}: orientation {orient}, expected {expected}")
        if (box.xMin() - core.xMin()) % site_width:
            faults.append(f"{name}: x off the site grid")
        # Pins on M4 tracks: the first pin centre sits 0.060 um from the
        # read-data end of the macro.
        pin_y = box.yMin() + 60 if orient in ("R0", "MY") else box.yMax() - 60
        if (pin_y - M4_OFFSET) % M4_PITCH:
            faults.append(f"{name}: pins off the M4 tracks")

    # Lane groups by quadrant, guests west to east within each group
    for lane in range(4):
        xs = [by_key[(lane, guest)].getBBox().xMin() for guest in range(4)]
        if xs != sorted(xs):
            faults.append(f"lane {lane}: guests not in order west to east")
    for west_lane, east_lane in ((0, 1), (2, 3)):
        if max(by_key[(west_lane, g)].getBBox().xMax() for g in range(4)) > min(by_key[(east_lane, g)].getBBox().xMin() for g in range(4)):
            faults.append(f"lane {west_lane} is not west of lane {east_lane}")

    # No overlaps
    boxes = [(plain(inst.getName()), inst.getBBox()) for inst in srams]
    for i, (name_a, a) in enumerate(boxes):
        for name_b, b in boxes[i + 1:]:
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                faults.append(f"{name_a} overlaps {name_b}")
    checks.item("sram placement", faults, f"16 SRAMs in their rows, {edge_rows} rows from the core edges, orientations and order")
    return by_key


# ----------------------------------------------------------------------------
# Halos, channel blockages and rows
# ----------------------------------------------------------------------------
def check_keepouts(checks, block, by_key):
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(setting("SRAM_HALO")) * dbu)
    faults = []
    keepouts = []
    for (lane, guest), inst in sorted(by_key.items()):
        box = inst.getBBox()
        sram_halo = inst.getHalo()
        if sram_halo is None:
            faults.append(f"lane {lane} guest {guest}: no halo")
        elif min(sram_halo.xMin(), sram_halo.yMin(), sram_halo.xMax(), sram_halo.yMax()) < halo:
            faults.append(f"lane {lane} guest {guest}: halo under {halo / dbu} um")
        keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    # Each pin channel, between guests 0 and 1 and between 2 and 3, is covered
    # by a hard placement blockage over the full macro height.
    blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    for lane in range(4):
        for west, east in ((0, 1), (2, 3)):
            a = by_key[(lane, west)].getBBox()
            b = by_key[(lane, east)].getBBox()
            covered = any(bl.xMin() <= a.xMax() and bl.xMax() >= b.xMin()
                          and bl.yMin() <= max(a.yMin(), block.getCoreArea().yMin())
                          and bl.yMax() >= min(a.yMax(), block.getCoreArea().yMax())
                          for bl in blockages)
            if not covered:
                faults.append(f"lane {lane}: channel between guests {west} and {east} has no blockage")

    for row in block.getRows():
        r = row.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if r.xMin() < x1 and x0 < r.xMax() and r.yMin() < y1 and y0 < r.yMax():
                faults.append(f"row {row.getName()} enters an SRAM halo")
                break
    checks.item("keep-outs", faults, f"halos of {halo / dbu} um, 8 channel blockages, no row under a halo")
    return keepouts, blockages


def check_cells_clear(checks, block, keepouts, blockages):
    faults = []
    areas = list(keepouts) + [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in blockages]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in areas:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                faults.append(f"{plain(inst.getName())} in a keep-out")
                break
    checks.item("cells outside keep-outs", faults)


# ----------------------------------------------------------------------------
# Pins by edge and layer
# ----------------------------------------------------------------------------
EDGE_RULES = [
    (r"^(cap_|rpl_|ctx_|clk$|rst_n$)", "west"),
    (r"^reg_", "north"),
    (r"^(scan_|test_mode$)", "south"),
]

# Clock pins enter on their trunk layers
CLOCK_PIN_LAYERS = {"clk": "M6", "reg_clk": "M7"}


def pin_edge(box, die):
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def check_pins(checks, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    edge_layers = {
        "west": setting("PIN_HOR_LAYERS").split(), "east": setting("PIN_HOR_LAYERS").split(),
        "north": setting("PIN_VER_LAYERS").split(), "south": setting("PIN_VER_LAYERS").split(),
    }
    faults = []
    where = {}
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            faults.append(f"{name}: {len(boxes)} pin shapes")
            continue
        box = boxes[0]
        edge = pin_edge(box, die)
        layer = box.getTechLayer().getName()
        expected = next((e for pattern, e in EDGE_RULES if re.search(pattern, name)), None)
        if expected is None:
            faults.append(f"{name}: no edge rule")
        elif edge != expected:
            faults.append(f"{name}: on the {edge} edge, expected {expected}")
        elif layer not in edge_layers[edge]:
            faults.append(f"{name}: on {layer}, expected one of {edge_layers[edge]}")
        elif name in CLOCK_PIN_LAYERS and layer != CLOCK_PIN_LAYERS[name]:
            faults.append(f"{name}: on {layer}, expected {CLOCK_PIN_LAYERS[name]}")
        where[name] = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    # West edge order: clk at mid-edge, replay and context north, capture
    # south with slot 0 to 3 from north to south.
    if "clk" in where:
        mid = die.dy() / dbu / 2
        clk_y = where["clk"][1]
        if abs(clk_y - mid) > 1.0:
            faults.append(f"clk at y {clk_y:.2f} um, mid-edge is {mid:.2f} um")
        for name, (x, y) in where.items():
            if name.startswith(("rpl_", "ctx_")) and y <= clk_y:
                faults.append(f"{name}: not north of clk")
            if name.startswith("cap_") and y >= clk_y:
                faults.append(f"{name}: not south of clk")
    slot_widths = {"cap_valid": 1, "cap_replay": 1, "cap_guest": 2, "cap_class": 2, "cap_offset": 12, "cap_data": 32}
    slot_span = {}
    for name, (x, y) in where.items():
        match = re.match(r"^(cap_\w+)\[([0-9]+)\]$", name)
        if match and match.group(1) in slot_widths:
            slot = int(match.group(2)) // slot_widths[match.group(1)]
            low, high = slot_span.get(slot, (y, y))
            slot_span[slot] = (min(low, y), max(high, y))
    for slot in range(3):
        if slot in slot_span and slot + 1 in slot_span and slot_span[slot][0] <= slot_span[slot + 1][1]:
            faults.append(f"capture slot {slot} is not wholly north of slot {slot + 1}")

    # North and south groups sit at the west end, over the west strip.
    srams = srams_of(block)
    if srams:
        strip_end = min(inst.getBBox().xMin() for inst in srams) / dbu
        for name, (x, y) in where.items():
            if re.search(r"^(reg_|scan_|test_mode$)", name) and x > strip_end:
                faults.append(f"{name}: at x {x:.2f} um, east of the west strip")
    checks.item("pins", faults, f"{len(where)} pins on their edges and layers, in order")


# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
def check_layers(checks, block):
    faults = []
    low, high = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
    if LAYER_ORDER.index(low) < LAYER_ORDER.index("M1") or LAYER_ORDER.index(high) > LAYER_ORDER.index("M7"):
        faults.append(f"signal routing {low} to {high} leaves M1 to M7")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if LAYER_ORDER.index(box.getTechLayer().getName()) > LAYER_ORDER.index("M7"):
                    faults.append(f"{plain(bterm.getName())}: pin above M7")
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        supply_layers.add(box.getTechLayer().getName())
            continue
        if net.isSpecial():
            faults.append(f"{plain(net.getName())}: special signal net")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and LAYER_ORDER.index(layer.getName()) > LAYER_ORDER.index("M7"):
                    faults.append(f"{plain(net.getName())}: wire above M7")
                    break
    for layer in ("M8", "M9"):
        if layer not in supply_layers:
            faults.append(f"no supply straps on {layer}")
    checks.item("routing layers", faults, f"signals {low} to {high}, supply on {' '.join(sorted(supply_layers))}")


# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
def driver_through_buffers(net, inversions=0, depth=0):
    # Driver of a net through buffers and inverters, with the inversion
    # count; repair builds high-fanout trees from both, and repeater chains
    # on the scan enable run to several dozen buffers.
    if net is None or depth > 400:
        return None, inversions
    for bterm in net.getBTerms():
        return plain(bterm.getName()), inversions
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith(("BUF", "HB", "INV")):
                step = 1 if master.startswith("INV") else 0
                return driver_through_buffers(inst.findITerm("A").getNet(), inversions + step, depth + 1)
            return plain(inst.getName()), inversions
    return None, inversions


def is_reset_synchronizer(inst, reset_ports):
    if not inst.getMaster().getName().startswith("DFFASR"):
        return False
    for pin in ("RESETN", "SETN"):
        net = inst.findITerm(pin).getNet()
        driver, inversions = driver_through_buffers(net)
        if driver in reset_ports and inversions % 2 == 0:
            return True
    return False


def check_scan(checks, block):
    reset_ports = setting("RESET_PORTS").split()
    scan_enable = setting("SCAN_ENABLE")
    faults = []
    scan = 0
    kept = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan += 1
            driver, inversions = driver_through_buffers(inst.findITerm("SE").getNet())
            if driver != scan_enable or inversions % 2:
                faults.append(f"{plain(inst.getName())}: SE not driven from {scan_enable}")
            continue
        if not re.match(r"^(DFF|DHL|DLL)", master):
            continue
        if is_reset_synchronizer(inst, reset_ports):
            kept += 1
            continue
        faults.append(f"{plain(inst.getName())}: {master} is not a scan flop")
    if scan == 0:
        faults.append("no scan flops")
    checks.item("scan flops", faults, f"{scan} scan flops, {kept} reset synchronizer flops kept")


# ----------------------------------------------------------------------------
# Threshold-voltage share
# ----------------------------------------------------------------------------
def check_slvt(checks, block, limit):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells += 1
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
    faults = []
    if cells == 0:
        faults.append("no standard cells")
        checks.item("slvt share", faults)
        return
    share = 100.0 * slvt / cells
    if share > limit:
        faults.append(f"SLVT share {share:.2f}% of {cells} cells, limit {limit}%")
    checks.item("slvt share", faults, f"{slvt} of {cells} cells, {share:.2f}%, limit {limit}%")


# ----------------------------------------------------------------------------
# Fault demonstration
# ----------------------------------------------------------------------------
def turn_one_sram(block, orient):
    inst = sorted(srams_of(block), key=lambda i: i.getName())[0]
    inst.setPlacementStatus("PLACED")
    inst.setLocationOrient(orient)
    inst.setPlacementStatus("FIRM")
    print(f"turned {plain(inst.getName())} to {orient} in memory")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--turn-one-sram", metavar="ORIENT", help="turn the first SRAM of the placed database in memory")
    parser.add_argument("--slvt-max", type=float, help="SLVT limit in percent in place of SLVT_MAX_PCT")
    args = parser.parse_args()

    checks = Checks()
    _, floorplan = read_block(args.floorplan)
    _, placed = read_block(args.placed)
    if args.turn_one_sram:
        turn_one_sram(placed, args.turn_one_sram)

    check_outline(checks, placed)
    check_utilization(checks, floorplan)
    by_key = check_srams(checks, placed)
    if by_key and len(by_key) == 16:
        keepouts, blockages = check_keepouts(checks, placed, by_key)
        check_cells_clear(checks, placed, keepouts, blockages)
    else:
        checks.item("keep-outs", ["SRAMs unreadable, keep-outs not checked"])
    check_pins(checks, placed)
    check_layers(checks, placed)
    check_scan(checks, placed)
    check_slvt(checks, placed, args.slvt_max if args.slvt_max is not None else float(setting("SLVT_MAX_PCT")))

    print(f"check_floorplan: {checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
