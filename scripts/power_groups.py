#!/usr/bin/env python3
# ============================================================================
# power_groups.py : sign-off instance power summed by group
# ============================================================================

import argparse
import csv
import re
import sys

GROUPS = [
    "SRAM clock pins",
    "SRAM other pins",
    "SRAM input registers",
    "other sequential",
    "clock tree",
    "combinational",
    "leakage",
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SRAM_INPUTS = re.compile(r"u_bank\.(sram_we|sram_addr|sram_wdata)\b|u_bank\.guest\[\d\]\.u_input_gate\.")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return None
    if SRAM_INPUTS.search(instance):
        return "SRAM input registers"
    if SEQUENTIAL.match(cell):
        return "other sequential"
    if instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock tree"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    totals = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    with open(args.table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        sys.exit(f"power_groups: no instances in {args.table}")

    for row in rows:
        try:
            internal = float(row["internal_w"])
            switching = float(row["switching_w"])
            leakage = float(row["leakage_w"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"power_groups: unreadable row {row}")
        totals["leakage"] += leakage
        counts["leakage"] += 1
        group = group_of(row["instance"], row["cell"])
        if group is None:
            totals["SRAM clock pins"] += internal
            totals["SRAM other pins"] += switching
            counts["SRAM clock pins"] += 1
            counts["SRAM other pins"] += 1
            continue
        totals[group] += internal + switching
        counts[group] += 1

    print(f"{'group':24s} {'instances':>9s} {'mW':>9s}")
    for group in GROUPS:
        print(f"{group:24s} {counts[group]:9d} {totals[group] * 1e3:9.3f}")
    print(f"{'total':24s} {len(rows):9d} {sum(totals.values()) * 1e3:9.3f}")


if __name__ == "__main__":
    main()
