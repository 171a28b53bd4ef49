# ============================================================================
# scan_flush.py : scan shift flush of the stitched netlist
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tb", "scan")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "fakeram_256x64.sv")
CLOCKS = {"clk": 0, "reg_clk": 1}


def fail(message):
    print(f"scan_flush: FAIL, {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status != 0:
        tail = open(log).read().splitlines()[-20:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {status}, see {log}")
    return time.time() - start


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
def read_chains(path):
    if not os.path.exists(path):
        fail(f"no chain list {path}")
    chains = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"^chain (\d+) (\S+) (\d+) ([01])$", line.strip())
        if header:
            index, clock, length, parity = header.groups()
            if int(index) != len(chains):
                fail(f"{path}:{number}: chain {index} out of order")
            chains.append({"clock": clock, "length": int(length), "parity": int(parity), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(plain(line.strip()))
        else:
            fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        fail(f"{path} lists no chain")
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def instance_names(netlist):
    names = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", netlist, re.M):
        names.add(plain(match.group(1)))
    return names


def driven_outputs(netlist):
    driven = set(re.findall(r"assign scan_out\[(\d+)\]\s*=", netlist))
    driven |= set(re.findall(r"\.\w+\(scan_out\[(\d+)\]\)", netlist))
    return {int(index) for index in driven}


# Leaves the middle flop of a chain with SI open.
def open_one_si(netlist, chains, chain):
    flop = chains[chain]["flops"][len(chains[chain]["flops"]) // 2]
    escaped = re.escape("\\" + flop) if not re.fullmatch(r"\w+", flop) else re.escape(flop)
    instance = re.search(r"^\s*\w+\s+" + escaped + r"\s*\((.*?)\);", netlist, re.M | re.S)
    if not instance:
        fail(f"fault: {flop} not found in the netlist")
    body = instance.group(1)
    broken, count = re.subn(r"\.SI\([^()]*\)", ".SI()", body)
    if count != 1:
        fail(f"fault: {flop} has {count} SI connections")
    print(f"fault: chain {chain}, {flop}/SI opened")
    return netlist[:instance.start(1)] + broken + netlist[instance.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a stitched netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database, written to Verilog first")
    source.add_argument("--netlist", help="stitched Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain list from flow/scan_stitch.tcl")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and build")
    parser.add_argument("--fault-chain", type=int, help="open one SI in this chain first")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    for tool in ("verilator", "yosys") + (("openroad",) if args.odb else ()):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if "SS_LIB_FILES" not in os.environ:
        fail("SS_LIB_FILES is not in the environment (run it through make)")
    chains = read_chains(args.chains)

    # Netlist
    netlist_path = args.netlist
    if args.odb:
        if not os.path.exists(args.odb):
            fail(f"no database {args.odb}")
        netlist_path = os.path.join(work, "netlist.v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write(f"read_db {{{os.path.abspath(args.odb)}}}\nwrite_verilog {{{netlist_path}}}\n")
        seconds = run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), script],
                      os.path.join(work, "write_netlist.log"))
        print(f"netlist written from {args.odb} in {seconds:.0f} s")
    if not os.path.exists(netlist_path):
        fail(f"no netlist {netlist_path}")
    netlist = open(netlist_path).read()

    # A chain that cannot be simulated fails here
    names = instance_names(netlist)
    outputs = driven_outputs(netlist)
    problems = []
    for index, chain in enumerate(chains):
        if chain["clock"] not in CLOCKS:
            problems.append(f"chain {index}: no clock {chain['clock']} in the bench")
        if chain["length"] == 0 or chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index}: length {chain['length']} for {len(chain['flops'])} flops")
        if chain["parity"] != chain["length"] % 2:
            problems.append(f"chain {index}: parity {chain['parity']} for length {chain['length']}")
        missing = [flop for flop in chain["flops"] if flop not in names]
        if missing:
            problems.append(f"chain {index}: {len(missing)} flops not in the netlist, first {missing[0]}")
        if index not in outputs:
            problems.append(f"chain {index}: scan_out[{index}] not driven")
    if len(chains) > 8:
        problems.append(f"{len(chains)} chains for 8 scan ports")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        fail("chains cannot be simulated")

    # Taps, fillers and decaps have no ports and no model
    netlist, physical = re.subn(r"^\s*\w+\s+\S+\s*\(\);\n", "", netlist, flags=re.M)
    print(f"{physical} physical-only cells left out of the bench netlist")

    if args.fault_chain is not None:
        if not 0 <= args.fault_chain < len(chains):
            fail(f"no chain {args.fault_chain}")
        netlist = open_one_si(netlist, chains, args.fault_chain)
    bench_netlist = os.path.join(work, "bench_netlist.v")
    with open(bench_netlist, "w") as out:
        out.write(netlist)

    # Cell models from the slow-corner Liberty, SRAM and clock gate excepted
    cells = os.path.join(work, "cells.v")
    libraries = [lib for lib in os.environ["SS_LIB_FILES"].split() if "fakeram" not in lib]
    seconds = run(["yosys", "-q", "-p",
                   f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {cells}"],
                  os.path.join(work, "cells.log"))
    print(f"cell models from {len(libraries)} Liberty files in {seconds:.0f} s")

    # Chain constants for the bench
    with open(os.path.join(work, "scan_chains.svh"), "w") as out:
        out.write(f"// Written by scripts/scan_flush.py from {os.path.abspath(args.chains)}\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(c["length"]) for c in chains))
        out.write("localparam bit PARITY [CHAINS] = '{%s};\n" % ", ".join(str(c["parity"]) for c in chains))
        out.write("localparam bit ON_REG_CLK [CHAINS] = '{%s};\n"
                  % ", ".join(str(CLOCKS[c["clock"]]) for c in chains))

    # Build and run
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    seconds = run(["verilator", "--binary", "--timing", "-O1", "--top-module", "scan_flush_tb",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
                   "--timescale", "1ns/1ps", "-j", str(args.threads), "--build-jobs", str(args.threads),
                   "--Mdir", build, f"+incdir+{work}",
                   os.path.join(BENCH, "scan_flush_tb.sv"), os.path.join(BENCH, "asap7_icg.sv"),
                   SRAM_MODEL, cells, bench_netlist],
                  os.path.join(work, "verilator.log"))
    print(f"bench built in {seconds:.0f} s")

    log = os.path.join(work, "flush.log")
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run([os.path.join(build, "Vscan_flush_tb")], stdout=out,
                                stderr=subprocess.STDOUT).returncode
    print(f"flush ran in {time.time() - start:.0f} s")

    verdicts = {}
    for line in open(log):
        match = re.match(r"^(PASS|FAIL) chain (\d+):", line)
        if match:
            print(line.rstrip())
            verdicts[int(match.group(2))] = match.group(1)
    missing = [index for index in range(len(chains)) if index not in verdicts]
    if missing:
        fail(f"no verdict for chains {missing}, see {log}")
    failed = [index for index, verdict in verdicts.items() if verdict == "FAIL"]
    if failed or status != 0:
        fail(f"chains {failed} failed, bench exit status {status}, see {log}")
    print(f"scan_flush: PASS, {len(chains)} chains, {sum(c['length'] for c in chains)} flops")


if __name__ == "__main__":
    main()
