# ============================================================================
# pin_order.py : port pin table from the final database
# ============================================================================

import argparse
import csv
import os
import sys

import odb

COLUMNS = ["port", "direction", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um"]
EDGE_RANK = {"W": 0, "N": 1, "E": 2, "S": 3, "top": 4}


def read_block(path):
    if not os.path.exists(path):
        sys.exit(f"pin_order: no database {path}")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"pin_order: {path} holds no design")
    return db.getChip().getBlock()


# A shape on the outline takes that edge. Shapes inside it are supply straps
# reached from above.
def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "W"
    if box.xMax() >= die.xMax():
        return "E"
    if box.yMin() <= die.yMin():
        return "S"
    if box.yMax() >= die.yMax():
        return "N"
    return "top"


def pin_shapes(block, unpinned):
    die = block.getDieArea()
    shapes = []
    missing = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [] if name == unpinned else [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            missing.append(name)
            continue
        for box in boxes:
            shapes.append({
                "port": name,
                "direction": bterm.getIoType(),
                "edge": edge_of(box, die),
                "layer": box.getTechLayer().getName(),
                "box": box,
            })
    return shapes, missing


# West and east edges count from south to north, the others from west to east.
def number_along_edges(shapes):
    for edge in EDGE_RANK:
        on_edge = [shape for shape in shapes if shape["edge"] == edge]
        if edge in ("W", "E"):
            on_edge.sort(key=lambda shape: (shape["box"].yMin(), shape["box"].xMin()))
        else:
            on_edge.sort(key=lambda shape: (shape["box"].xMin(), shape["box"].yMin()))
        for order, shape in enumerate(on_edge, start=1):
            shape["order"] = order
    shapes.sort(key=lambda shape: (EDGE_RANK[shape["edge"]], shape["order"]))


def write_table(path, shapes, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(COLUMNS)
        for shape in shapes:
            box = shape["box"]
            writer.writerow([
                shape["port"],
                shape["direction"],
                shape["edge"],
                shape["order"],
                shape["layer"],
                f"{((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu:.3f}",
                f"{((box.yMin() + box.yMax()) / 2 - die.yMin()) / dbu:.3f}",
                f"{box.getDX() / dbu:.3f}",
                f"{box.getDY() / dbu:.3f}",
            ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault-unpin", metavar="PORT", help="treat this port as having no pin shape")
    arguments = parser.parse_args()

    block = read_block(arguments.odb)
    if arguments.fault_unpin:
        if block.findBTerm(arguments.fault_unpin) is None:
            sys.exit(f"pin_order: no port {arguments.fault_unpin}")
        print(f"fault: pin shapes of {arguments.fault_unpin} ignored")
    shapes, missing = pin_shapes(block, arguments.fault_unpin)
    if missing:
        total = len(block.getBTerms())
        print(f"FAIL pin order: no pin shape for {len(missing)} of {total} ports: {', '.join(sorted(missing)[:20])}")
        sys.exit(1)

    number_along_edges(shapes)
    write_table(arguments.out, shapes, block)
    ports = len({shape["port"] for shape in shapes})
    counts = ", ".join(f"{edge} {sum(1 for shape in shapes if shape['edge'] == edge)}" for edge in EDGE_RANK)
    print(f"pin_order: {ports} ports, {len(shapes)} shapes ({counts}), table {arguments.out}")


if __name__ == "__main__":
    main()
