#!/usr/bin/env python3
# ============================================================================
# tech_setup.py : automotive grade settings derived from the ASAP7 kit
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

ROLES = ("slow", "fast", "typical")


class GradeError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit readers
# ----------------------------------------------------------------------------

def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def time_scale_ps(text, path):
    match = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not match:
        raise GradeError(f"{path}: no time_unit")
    return 1.0 if match.group(1) == "ps" else 1000.0


def liberty_limits(path):
    text = read_text(path)
    scale = time_scale_ps(text, path)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
    default = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
    pins = [float(value) * scale for value in re.findall(r"\n\s*max_transition\s*:\s*([0-9.]+)", text)]
    fanout = re.findall(r"(?:default_)?max_fanout\s*:\s*([0-9.]+)", text)
    nominal = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    return {
        "path": Path(path),
        "time_unit": "ps" if scale == 1.0 else "ns",
        "capacitance_unit": capacitance.group(1).lower() if capacitance else None,
        "default_max_transition": float(default.group(1)) * scale if default else None,
        "pin_max_transition": min(pins) if pins else None,
        "max_fanout": min(float(value) for value in fanout) if fanout else None,
        "nom_voltage": float(nominal.group(1)) if nominal else None,
    }


def make_variable(text, name, path):
    match = re.search(rf"^\s*export\s+{name}\s*\??=\s*(.*?)\s*$", text, re.MULTILINE)
    if not match:
        raise GradeError(f"{path}: no {name}")
    return match.group(1)


def routing_layers(tech_lef):
    layers = []
    current = None
    for line in read_text(tech_lef).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            current = words[1]
        elif words[:2] == ["TYPE", "ROUTING"] and current not in layers and re.fullmatch(r"M\d+", current or ""):
            layers.append(current)
    if not layers:
        raise GradeError(f"{tech_lef}: no routing layers")
    return layers


def stock_derates(kit, flow_home):
    found = []
    for folder in (kit, flow_home / "scripts"):
        for path in sorted(folder.rglob("*")):
            if path.suffix not in (".tcl", ".sdc") or not path.is_file():
                continue
            for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
                if re.match(r"\s*set_timing_derate\b", line):
                    found.append(f"{path.relative_to(flow_home)}:{number}")
    return found


# ----------------------------------------------------------------------------
# Stock values of the kit
# ----------------------------------------------------------------------------

def read_kit(flow_home, grade):
    kit = flow_home / "platforms" / "asap7"
    config_path = kit / "config.mk"
    config = config_path.read_text()
    library_folder = kit / "lib" / "NLDM"

    corner_tags = grade["corners"]
    voltages = {
        "slow": float(make_variable(config, "WC_VOLTAGE", config_path)),
        "fast": float(make_variable(config, "BC_VOLTAGE", config_path)),
        "typical": float(make_variable(config, "TC_VOLTAGE", config_path)),
    }

    cells = []
    for flavour in grade["electrical"]["flavours"]:
        pattern = f"asap7sc7p5t_*_{flavour}_{corner_tags['slow']}_nldm_*.lib*"
        matched = sorted(path for path in glob.glob(str(library_folder / pattern)) if "_FAKE" not in path)
        if not matched:
            raise GradeError(f"no {flavour} Liberty at {corner_tags['slow']} in {library_folder}")
        cells.extend(liberty_limits(path) for path in matched)
    for library in cells:
        if library["time_unit"] != "ps" or library["capacitance_unit"] != "ff":
            raise GradeError(f"{library['path'].name}: units {library['time_unit']} and "
                             f"{library['capacitance_unit']}, but the constraints are written in ps and fF")

    macros = {}
    for entry in grade.get("macro", []):
        name = entry["name"]
        views = sorted(glob.glob(str(library_folder / f"{name}*.lib*")))
        if not views:
            raise GradeError(f"no Liberty for macro {name} in {library_folder}")
        limits = [liberty_limits(path) for path in views]
        roles = set()
        for view in limits:
            for role, voltage in voltages.items():
                if view["nom_voltage"] is not None and abs(view["nom_voltage"] - voltage) < 1e-6:
                    roles.add(role)
        macros[name] = {"views": limits, "roles": sorted(roles)}

    fastroute_path = kit / "fastroute.tcl"
    fastroute = fastroute_path.read_text()
    clock_range = re.search(r"set_routing_layers\s+-clock\s+\$::env\((\w+)\)-\$::env\((\w+)\)", fastroute)
    if not clock_range:
        raise GradeError(f"{fastroute_path}: no clock layer range")

    pdn_default = make_variable(config, "PDN_TCL", config_path).split("/")[-1]
    pdn_path = kit / "openRoad" / "pdn" / pdn_default
    supply = sorted(set(re.findall(r"add_pdn_stripe\b.*?-layer\s+\{?(M\d+)\}?", pdn_path.read_text())),
                    key=lambda name: int(name[1:]))

    return {
        "kit": kit,
        "cells": cells,
        "macros": macros,
        "derates": stock_derates(kit, flow_home),
        "layers": routing_layers(kit / "lef" / "asap7_tech_1x_201209.lef"),
        "signal": [make_variable(config, "MIN_ROUTING_LAYER", config_path),
                   make_variable(config, "MAX_ROUTING_LAYER", config_path)],
        "clock": [make_variable(config, clock_range.group(1), config_path),
                  make_variable(config, clock_range.group(2), config_path)],
        "clock_names": [clock_range.group(1), clock_range.group(2)],
        "supply": supply,
        "pdn": pdn_path.name,
    }


# ----------------------------------------------------------------------------
# Grade against stock
# ----------------------------------------------------------------------------

class Table:
    def __init__(self):
        self.rows = []
        self.loosened = []

    def add(self, rule, stock, grade, applied, result):
        self.rows.append((rule, stock, grade, applied, result))
        if result == "loosens":
            self.loosened.append(rule)


def compare_late(value, stock):
    return "tightened" if value > stock else "equal" if value == stock else "loosens"


def compare_early(value, stock):
    return "tightened" if value < stock else "equal" if value == stock else "loosens"


def compare_limit(value, stock):
    if stock is None:
        return "tightened"
    return "tightened" if value < stock else "equal" if value == stock else "loosens"


def derive_derates(grade):
    ocv = grade["variation"]["ocv_percent"] / 100
    aging = {key: value / 100 for key, value in grade["aging"].items()}
    late_clock_slow = max(aging["setup_clock_percent"], aging["hold_capture_clock_percent"])
    early_data = 1 - ocv + aging["hold_data_credit_percent"]
    percent = {key: round(value * 100) for key, value in aging.items()}
    ocv_text = f"OCV {round(ocv * 100)}"
    derates = {
        "slow": (1 + ocv + aging["setup_data_percent"], 1 + ocv + late_clock_slow, early_data, 1 - ocv),
        "fast": (1 + ocv, 1 + ocv + aging["hold_capture_clock_percent"], early_data, 1 - ocv),
        "typical": (1 + ocv, 1 + ocv, 1 - ocv, 1 - ocv),
    }
    basis = {
        "slow": (f"{ocv_text} + aging {percent['setup_data_percent']}",
                 f"{ocv_text} + aging {round(late_clock_slow * 100)}",
                 f"{ocv_text}, aging credit {percent['hold_data_credit_percent']}", ocv_text),
        "fast": (ocv_text, f"{ocv_text} + aging {percent['hold_capture_clock_percent']}",
                 f"{ocv_text}, aging credit {percent['hold_data_credit_percent']}", ocv_text),
        "typical": (ocv_text, ocv_text, ocv_text, ocv_text),
    }
    result = {}
    for role, (late_data, late_clock, early_data, early_clock) in derates.items():
        result[role] = {
            "cell_late_data": (round(late_data, 4), basis[role][0]),
            "cell_late_clock": (round(late_clock, 4), basis[role][1]),
            "cell_early_data": (round(early_data, 4), basis[role][2]),
            "cell_early_clock": (round(early_clock, 4), basis[role][3]),
            "net_late": (round(1 + ocv, 4), ocv_text),
            "net_early": (round(1 - ocv, 4), ocv_text),
        }
    return result


def layer_index(kit, name):
    if name not in kit["layers"]:
        raise GradeError(f"layer {name} is not a routing layer of the kit ({' '.join(kit['layers'])})")
    return kit["layers"].index(name)


def apply_range(kit, table, rule, wanted, stock, stock_text):
    low, high = (layer_index(kit, name) for name in wanted)
    stock_low, stock_high = (layer_index(kit, name) for name in stock)
    applied = [max(low, stock_low), min(high, stock_high)]
    if high > stock_high:
        result = "loosens"
    elif applied[0] > applied[1]:
        raise GradeError(f"{rule}: nothing of {'-'.join(wanted)} lies within the kit's {'-'.join(stock)}")
    elif low < stock_low:
        result = "kit floor kept" if high == stock_high else "tightened, kit floor kept"
    else:
        result = "equal" if [low, high] == [stock_low, stock_high] else "tightened"
    names = [kit["layers"][index] for index in applied]
    table.add(rule, stock_text, "-".join(wanted), "-".join(names), result)
    return names


def grade_table(grade, kit):
    table = Table()
    derates = derive_derates(grade)
    stock_derate = 1.0
    stock_text = "none (1.00)" if not kit["derates"] else "set in " + ", ".join(kit["derates"])
    if kit["derates"]:
        raise GradeError("the kit sets its own derates (" + ", ".join(kit["derates"]) +
                         "); compare them by hand before applying the grade")

    labels = {
        "cell_late_data": "late, data cells",
        "cell_late_clock": "late, clock cells",
        "cell_early_data": "early, data cells",
        "cell_early_clock": "early, clock cells",
        "net_late": "late, nets",
        "net_early": "early, nets",
    }
    for role in ROLES:
        tag = grade["corners"][role]
        for key, label in labels.items():
            value, basis = derates[role][key]
            compare = compare_late if "late" in key else compare_early
            table.add(f"derate {tag} {label}", stock_text, f"{value:.2f} ({basis})", f"{value:.2f}",
                      compare(value, stock_derate))

    typical_view = grade["variation"]["typical_view_percent"] / 100
    aging_late = grade["aging"]["setup_data_percent"] / 100
    macro_derates = {}
    for name, macro in kit["macros"].items():
        typical_only = macro["roles"] == ["typical"]
        if typical_only:
            late = round(1 + typical_view + aging_late, 4)
            early = round(1 - typical_view, 4)
            late_basis = f"typical view {round(typical_view * 100)} + aging {round(aging_late * 100)}"
            early_basis = f"typical view {round(typical_view * 100)}"
        else:
            late, late_basis = derates["slow"]["cell_late_data"]
            early, early_basis = derates["slow"]["cell_early_data"]
        views = ", ".join(view["path"].name for view in macro["views"])
        view_text = "typical view only" if typical_only else "views " + "/".join(macro["roles"])
        table.add(f"derate {name} late ({view_text})", stock_text, f"{late:.2f} ({late_basis})",
                  f"{late:.2f}", compare_late(late, stock_derate))
        table.add(f"derate {name} early ({view_text})", stock_text, f"{early:.2f} ({early_basis})",
                  f"{early:.2f}", compare_early(early, stock_derate))
        macro_derates[name] = (late, early, views)

    electrical = grade["electrical"]
    defaults = [library["default_max_transition"] for library in kit["cells"] if library["default_max_transition"]]
    pins = [library["pin_max_transition"] for library in kit["cells"] if library["pin_max_transition"]]
    stock_transition = min(defaults + pins)
    slow = grade["corners"]["slow"]
    transition_text = (f"{stock_transition:g} ps (default_max_transition {min(defaults):g}, "
                       f"cell max_transition from {min(pins):g})")
    for kind in ("data", "clock"):
        value = electrical[f"max_transition_{kind}_ps"]
        table.add(f"max transition {slow}, {kind} nets", transition_text, f"{value:g} ps", f"{value:g} ps",
                  compare_limit(value, stock_transition))
    for name, macro in kit["macros"].items():
        stock_macro = min(view["default_max_transition"] for view in macro["views"])
        value = electrical["max_transition_data_ps"]
        table.add(f"max transition, {name} pins", f"{stock_macro:g} ps (default_max_transition)",
                  f"{value:g} ps", f"{value:g} ps", compare_limit(value, stock_macro))

    fanouts = [library["max_fanout"] for library in kit["cells"] if library["max_fanout"] is not None]
    stock_fanout = min(fanouts) if fanouts else None
    fanout_text = f"{stock_fanout:g}" if fanouts else "none (no max_fanout in Liberty)"
    table.add("max fanout", fanout_text, f"{electrical['max_fanout']}", f"{electrical['max_fanout']}",
              compare_limit(electrical["max_fanout"], stock_fanout))

    layers = grade["layers"]
    signal_stock = "-".join(kit["signal"]) + " (MIN_ROUTING_LAYER, MAX_ROUTING_LAYER)"
    clock_stock = "-".join(kit["clock"]) + f" ({kit['clock_names'][0]}, {kit['clock_names'][1]})"
    signal = apply_range(kit, table, "signal layers", layers["signal"], kit["signal"], signal_stock)
    trunk = apply_range(kit, table, "clock trunk layers", layers["clock_trunk"], kit["clock"], clock_stock)
    # The kit's fastroute.tcl gives its clock range to non-leaf clock nets
    # only, so a leaf net takes the signal range.
    leaf_stock = "-".join(kit["signal"]) + " (signal range; the clock range skips leaf nets)"
    leaf = apply_range(kit, table, "clock leaf layers", layers["clock_leaf"], kit["signal"], leaf_stock)

    supply_low, supply_high = (layer_index(kit, name) for name in layers["supply_only"])
    signal_top = layer_index(kit, signal[1])
    if supply_low <= signal_top:
        raise GradeError(f"supply-only layers {'-'.join(layers['supply_only'])} overlap the signal layers "
                         f"{'-'.join(signal)}")
    stock_top = layer_index(kit, kit["signal"][1])
    supply_text = f"no signals above {kit['signal'][1]}; stock grid {' '.join(kit['supply'])} ({kit['pdn']})"
    table.add("supply-only layers", supply_text, "-".join(layers["supply_only"]),
              "-".join(layers["supply_only"]), "equal" if supply_low == stock_top + 1 else "tightened")

    settings = {
        "derates": derates,
        "macros": macro_derates,
        "transition": (electrical["max_transition_data_ps"], electrical["max_transition_clock_ps"]),
        "fanout": electrical["max_fanout"],
        "signal": signal,
        "trunk": trunk,
        "leaf": leaf,
        "supply": layers["supply_only"],
    }
    return table, settings


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def banner(name, description):
    rule = "# " + "=" * 76
    return [rule, f"# {name} : {description}", rule]


def write_settings(path, settings, grade_path):
    lines = banner("automotive.tcl", "automotive grade settings for ASAP7")
    lines += [
        f"# Generated by flow/tech_setup.py from {grade_path} and the ASAP7 kit.",
        "# Do not edit: make tech fails while this file differs from a fresh",
        "# build/tech/automotive.tcl. Times are in ps.",
        "",
        "# Derates by corner role",
    ]
    for key in ("cell_late_data", "cell_late_clock", "cell_early_data", "cell_early_clock", "net_late", "net_early"):
        for role in ROLES:
            lines.append(f"set {'grade_' + key + '(' + role + ')':<34} {settings['derates'][role][key][0]:.2f}")
    lines += ["", "# Typical-only macros, late and early on the library cell"]
    for name, (late, early, _) in settings["macros"].items():
        lines.append(f"set {'grade_macro_derate(' + name + ')':<34} {{{late:.2f} {early:.2f}}}")
    data, clock = settings["transition"]
    lines += [
        "",
        "# Electrical limits",
        f"set {'grade_max_transition_data':<34} {data:g}",
        f"set {'grade_max_transition_clock':<34} {clock:g}",
        f"set {'grade_max_fanout':<34} {settings['fanout']}",
        "",
        "# Routing layers, lowest and highest",
        f"set {'grade_signal_layers':<34} {{{' '.join(settings['signal'])}}}",
        f"set {'grade_clock_trunk_layers':<34} {{{' '.join(settings['trunk'])}}}",
        f"set {'grade_clock_leaf_layers':<34} {{{' '.join(settings['leaf'])}}}",
        f"set {'grade_supply_only_layers':<34} {{{' '.join(settings['supply'])}}}",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_make(path, settings):
    lines = banner("automotive.mk", "automotive grade layers for the flow")
    lines += [
        "# Generated by flow/tech_setup.py.",
        "",
        f"export {'GRADE_MIN_ROUTING_LAYER':<28} = {settings['signal'][0]}",
        f"export {'GRADE_MAX_ROUTING_LAYER':<28} = {settings['signal'][1]}",
        f"export {'GRADE_MIN_CLK_ROUTING_LAYER':<28} = {settings['leaf'][0]}",
        f"export {'GRADE_MAX_CLK_ROUTING_LAYER':<28} = {settings['trunk'][1]}",
        f"export {'GRADE_CLOCK_TRUNK_LAYERS':<28} = {' '.join(settings['trunk'])}",
        f"export {'GRADE_CLOCK_LEAF_LAYERS':<28} = {' '.join(settings['leaf'])}",
        f"export {'GRADE_SUPPLY_ONLY_LAYERS':<28} = {' '.join(settings['supply'])}",
        f"export {'GRADE_MAX_TRANSITION_DATA':<28} = {settings['transition'][0]:g}",
        f"export {'GRADE_MAX_TRANSITION_CLOCK':<28} = {settings['transition'][1]:g}",
        f"export {'GRADE_MAX_FANOUT':<28} = {settings['fanout']}",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_report(path, table, kit, grade_path):
    header = ("Rule", "Kit stock value", "Grade", "Applied", "Result")
    widths = [max(len(str(row[column])) for row in table.rows + [header]) for column in range(5)]
    rule = "  ".join("-" * width for width in widths)
    lines = [
        "Automotive grade against the ASAP7 kit",
        "",
        f"Grade  {grade_path}",
        f"Kit    {kit['kit']}",
        "Liberty read for limits:",
    ]
    lines += [f"  {library['path'].name}" for library in kit["cells"]]
    lines += ["", rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in table.rows]
    lines += [rule, ""]
    if table.loosened:
        lines.append("FAIL: " + "; ".join(table.loosened) + " would loosen the kit's stock value")
    else:
        lines.append("PASS: every rule tightens or keeps the kit's stock value")
    path.write_text("\n".join(lines) + "\n")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Derive the automotive grade settings from the ASAP7 kit.")
    parser.add_argument("--grade", default="flow/automotive_grade.toml")
    parser.add_argument("--out", default="build/tech")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("automotive.tcl", "automotive.mk", "automotive_report.txt"):
        (out / stale).unlink(missing_ok=True)

    try:
        with open(arguments.grade, "rb") as stream:
            grade = tomllib.load(stream)
        kit = read_kit(Path(arguments.flow_home), grade)
        table, settings = grade_table(grade, kit)
    except (GradeError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"tech_setup: error: {error}", file=sys.stderr)
        return 2

    lines = write_report(out / "automotive_report.txt", table, kit, arguments.grade)
    print("\n".join(lines))
    if table.loosened:
        for name in table.loosened:
            print(f"tech_setup: {name} loosens the kit's stock value", file=sys.stderr)
        return 1

    write_settings(out / "automotive.tcl", settings, arguments.grade)
    write_make(out / "automotive.mk", settings)
    print(f"tech_setup: wrote {out / 'automotive.tcl'}, {out / 'automotive.mk'} and {out / 'automotive_report.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
