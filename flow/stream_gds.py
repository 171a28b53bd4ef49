# ============================================================================
# stream_gds.py : DEF to GDS with the kit's cell layouts
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db

# GDS layer numbers of the kit's layer map
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}
CUT_LAYERS = {18, 21, 25, 35, 45, 55, 65, 75, 85, 95}
VIA_PREFIX = "VIA_"
DEF_KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "SHAPE", "STYLE"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a DEF to GDS and hold the GDS to the DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro that has no layout in the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", choices=["lost-vias", "missing-cells"],
                        help="stream a known-bad variant, which must be refused")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# DEF contents
# ----------------------------------------------------------------------------
def read_def_counts(path):
    """Placed components by master, and via references in the routing."""
    masters = collections.Counter()
    vias = collections.Counter()
    section = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and re.search(r"\+\s+(PLACED|FIXED|COVER)\b", line):
                    masters[match.group(2)] += 1
            elif section in ("NETS", "SPECIALNETS"):
                for name in re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)", line):
                    if name not in DEF_KEYWORDS:
                        vias[name] += 1
    return masters, vias


# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------
def load_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # The .lyt names its technology LEF relative to the DEF's folder, and a
    # DEF read from anywhere else silently loses the router's LEF vias. The
    # LEFs are therefore always given here with full paths.
    lefs = list(arguments.lef)
    if arguments.fault == "lost-vias":
        lefs = lefs[1:]
    config.lef_files = lefs
    config.paths_relative_to_cwd = True
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def merge_cells(layout, arguments):
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {arguments.top} in {arguments.def_file}")

    # Cells from the LEF hold only abstracts: empty them so that the kit's
    # GDS fills them by name.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith(VIA_PREFIX):
            cell.clear()

    gds_files = list(arguments.gds)
    if arguments.fault == "missing-cells":
        gds_files = gds_files[1:]
    for path in gds_files:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)
    return merged, merged_top


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_layout(layout, top, def_masters, def_vias, black_boxes):
    faults = []
    gds_numbers = {index: layout.get_info(index).layer for index in layout.layer_indexes()}

    instances = collections.Counter()
    via_instances = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        if name.startswith(VIA_PREFIX):
            via_instances[name[len(VIA_PREFIX):]] += count
        else:
            instances[name] += count

    for master in sorted(set(def_masters) | set(instances)):
        if def_masters[master] != instances[master]:
            faults.append(f"{master}: {def_masters[master]} in the DEF, {instances[master]} in the GDS")

    for via in sorted(set(def_vias) | set(via_instances)):
        if def_vias[via] != via_instances[via]:
            faults.append(f"via {via}: {def_vias[via]} in the DEF, {via_instances[via]} in the GDS")

    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty():
            if cell.name not in black_boxes:
                faults.append(f"cell {cell.name} is empty")
                empty.append(cell.name)
            continue
        if cell.parent_cells() == 0:
            faults.append(f"cell {cell.name} is placed nowhere")
        if cell.name.startswith(VIA_PREFIX):
            drawn = {gds_numbers[index] for index in layout.layer_indexes()
                     if not cell.shapes(index).is_empty()}
            if len(drawn & CUT_LAYERS) != 1 or len(drawn & METAL_LAYERS) != 2:
                faults.append(f"via cell {cell.name} draws layers {sorted(drawn)}")

    return faults, instances, via_instances


def main():
    arguments = parse_arguments()
    def_masters, def_vias = read_def_counts(arguments.def_file)
    layout = load_def(arguments)
    merged, top = merge_cells(layout, arguments)
    faults, instances, via_instances = check_layout(
        merged, top, def_masters, def_vias, set(arguments.black_box))

    print(f"cells placed: {sum(instances.values())} of {len(instances)} masters")
    print(f"vias: {sum(via_instances.values())} of {len(via_instances)} kinds")
    for name in sorted(arguments.black_box):
        state = "empty" if merged.has_cell(name) and merged.cell(name).is_empty() else "drawn or absent"
        print(f"black box {name}: {instances[name]} placed, {state}")
    if arguments.fault:
        print(f"fault {arguments.fault}: streamed on purpose with a view left out")

    if faults:
        for fault in faults[:50]:
            print(f"FAIL {fault}")
        print(f"stream_gds: {len(faults)} faults, {arguments.out} not written")
        return 1

    merged.write(arguments.out)
    print(f"stream_gds: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
