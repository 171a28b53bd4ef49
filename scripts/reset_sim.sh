#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh : four-state reset simulation in Icarus
# ============================================================================

# Icarus 13 cannot elaborate the RTL as written, so Yosys (read_slang, proc)
# writes it out as plain Verilog first. Only proc and pmuxtree run: a mux with
# an unknown select gives an unknown output there, which is at least as strict
# as an if on an unknown condition in the RTL. --netlist simulates a gate
# netlist with the kit's cell models instead.
set -u

out=build/reset_sim
overrides=()
fault=0
netlist=""
seeds="1 2 3 4"
jobs=4
scenarios="together core_then_port port_then_core core_alone port_alone"
run_seconds=120

while [ $# -gt 0 ]; do
  case "$1" in
    --out)      out=$2; shift 2 ;;
    --override) overrides+=("$2"); shift 2 ;;
    --fault)    fault=1; shift ;;
    --netlist)  netlist=$2; shift 2 ;;
    --seeds)    seeds=$2; shift 2 ;;
    --jobs)     jobs=$2; shift 2 ;;
    *) echo "usage: scripts/reset_sim.sh [--out DIR] [--override FILE]... [--fault] [--netlist FILE] [--seeds LIST] [--jobs N]"
       exit 2 ;;
  esac
done

fail() {
  echo "reset_sim: FAIL $*"
  exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
: "${FLOW_HOME:?FLOW_HOME is not set}"
[ -n "$netlist" ] && [ $fault -eq 1 -o ${#overrides[@]} -gt 0 ] && fail "--netlist takes no RTL fault or override"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "netlist $netlist not found"
case "$out" in
  ""|/|.|..) fail "--out $out is not a folder of its own" ;;
esac
start=$(date +%s)
rm -rf "$out"
mkdir -p "$out/runs"

# ----------------------------------------------------------------------------
# Fault: the reset of the acknowledge register removed
# ----------------------------------------------------------------------------
if [ $fault -eq 1 ]; then
  mkdir -p "$out/fault"
  pattern="^      ack_q        <= 1'b0;$"
  [ "$(grep -c "$pattern" rtl/context_control.sv)" -eq 1 ] || fail "fault line not found once in rtl/context_control.sv"
  grep -v "$pattern" rtl/context_control.sv > "$out/fault/context_control.sv"
  diff rtl/context_control.sv "$out/fault/context_control.sv" | sed 's/^/fault: /'
  overrides+=("$out/fault/context_control.sv")
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || fail "no sources in design.json"
for override in "${overrides[@]}"; do
  [ -f "$override" ] || fail "override $override not found"
  found=0
  for i in "${!sources[@]}"; do
    if [ "$(basename "${sources[$i]}")" = "$(basename "$override")" ]; then
      echo "reset_sim: ${sources[$i]} replaced by $override"
      sources[$i]=$override
      found=1
    fi
  done
  [ $found -eq 1 ] || fail "override $override matches no design file"
done

# ----------------------------------------------------------------------------
# Direct read, recorded only
# ----------------------------------------------------------------------------
kit_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_models=$kit_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ -z "$netlist" ]; then
  iverilog -g2012 -o "$out/direct.vvp" -s replay_engine "${sources[@]}" tb/models/fakeram_256x64.sv \
    -l "$kit_models" > "$out/direct.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "reset_sim: note: iverilog -g2012 cannot read the RTL directly ($(grep -c 'error' "$out/direct.log") error lines, see $out/direct.log):"
    grep -m 3 'error' "$out/direct.log" | sed 's/^/reset_sim:   /'
  fi
fi

# ----------------------------------------------------------------------------
# Elaborated RTL from Yosys
# ----------------------------------------------------------------------------
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
if [ -z "$netlist" ]; then
  design=$out/replay_engine_rtl.v
  libraries=(-l "$kit_models")
  cat > "$out/elaborate.ys" <<EOF
read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $lib_dir/fakeram_256x64.lib
read_slang --top replay_engine --compat=vcs --ignore-assertions -j 4 ${sources[*]}
hierarchy -check -top replay_engine
proc
pmuxtree
opt_clean -purge
write_verilog -noattr $design
EOF
  yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1 \
    || fail "yosys could not elaborate the RTL, see $out/elaborate.log"
  grep -qE '^\s*initial\b' "$design" && fail "the elaborated RTL has initial values"
fi

# ----------------------------------------------------------------------------
# Gate netlist with the kit's cell models
# ----------------------------------------------------------------------------
# The kit ships Verilog for its RVT cells only, so each LVT and SLVT cell of
# the netlist becomes a wrapper around its RVT twin.
if [ -n "$netlist" ]; then
  libraries=()
  for model in "$kit_dir"/asap7sc7p5t_*_RVT_TT_*.v; do
    libraries+=(-l "$model")
  done
  python3 - "$netlist" "$out/vt_wrappers.v" "$kit_dir" <<'EOF' || fail "no wrappers for the netlist's cells"
import glob
import re
import sys

netlist, out, kit = sys.argv[1:4]
used = set(re.findall(r"^\s+(\w+_ASAP7_75t_(?:L|SL))\s", open(netlist).read(), re.M))
ports = {}
for path in sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_TT_*.v")):
    for name, body in re.findall(r"^module (\w+)_R\s*\(.*?\);(.*?)^endmodule", open(path).read(), re.M | re.S):
        ports[name] = [(kind, pin.strip()) for kind, pins in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M)
                       for pin in pins.split(",")]
lines = []
for cell in sorted(used):
    base = cell.rsplit("_", 1)[0]
    if base not in ports:
        sys.exit(f"reset_sim: no kit model for {cell}")
    pins = [pin for _, pin in ports[base]]
    lines.append(f"module {cell} ({', '.join(pins)});")
    lines += [f"  {kind} {pin};" for kind, pin in ports[base]]
    lines.append(f"  {base}_R u_cell ({', '.join(f'.{pin}({pin})' for pin in pins)});")
    lines.append("endmodule")
open(out, "w").write("\n".join(lines) + "\n")
print(f"reset_sim: {len(used)} LVT and SLVT cells wrapped around their RVT models")
EOF
  design="$netlist $out/vt_wrappers.v"
fi

# ----------------------------------------------------------------------------
# Icarus build
# ----------------------------------------------------------------------------
iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb tb/reset/reset_x_tb.sv $design \
  tb/models/fakeram_256x64.sv "${libraries[@]}" > "$out/iverilog.log" 2>&1 \
  || { cat "$out/iverilog.log"; fail "iverilog could not build the testbench, see $out/iverilog.log"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
runs=()
for seed in $seeds; do
  for scenario in $scenarios; do
    for access in 0 1; do
      runs+=("$scenario $access $seed")
    done
  done
done

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -L 1 sh -c \
  'timeout '"$run_seconds"' vvp -n '"$out"'/reset_x.vvp +scenario=$0 +access=$1 +seed=$2 > '"$out"'/runs/$0-$1-$2.log 2>&1; echo $? > '"$out"'/runs/$0-$1-$2.status'

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
python3 - "$out" "${runs[@]}" <<'EOF'
import re
import sys

out = sys.argv[1]
runs = [r.split() for r in sys.argv[2:]]
names = ["rpl_valid", "rpl_last", "ctx_ack", "ctx_status", "reg_ack", "reg_irq", "scan_out",
         "rpl_data", "reg_rdata"]
verdicts = {name: [] for name in names}
bad_runs = []

for scenario, access, seed in runs:
    tag = f"{scenario}-{access}-{seed}"
    try:
        text = open(f"{out}/runs/{tag}.log").read()
        status = open(f"{out}/runs/{tag}.status").read().strip()
    except OSError as error:
        bad_runs.append(f"{tag}: {error}")
        text, status = "", "missing"
    result = re.search(r"^RESULT (PASS|FAIL)", text, re.M)
    if status == "124":
        bad_runs.append(f"{tag}: timed out")
    elif not result:
        bad_runs.append(f"{tag}: no RESULT line (exit status {status})")
    elif result.group(1) != "PASS" or status != "0":
        bad_runs.append(f"{tag}: RESULT {result.group(1)}, exit status {status}")
    for line in re.findall(r"^BENCH FAIL.*$", text, re.M):
        bad_runs.append(f"{tag}: {line}")
    for name in names:
        match = re.search(rf"^OUTPUT {name}\s+(PASS|FAIL) (.*)$", text, re.M)
        if match is None:
            verdicts[name].append((tag, "FAIL", "no OUTPUT line"))
        else:
            verdicts[name].append((tag, match.group(1), match.group(2)))

print(f"{'output':<11} {'verdict':<8} {'runs':>5} {'samples':>8}  first failing run")
failed = bool(bad_runs)
for name in names:
    failing = [v for v in verdicts[name] if v[1] != "PASS"]
    samples = sum(int(m.group(1)) for v in verdicts[name] if (m := re.search(r"samples (\d+)", v[2])))
    verdict = "FAIL" if failing else "PASS"
    failed |= bool(failing)
    detail = f"{failing[0][0]}: {failing[0][2]}" if failing else ""
    print(f"{name:<11} {verdict:<8} {len(verdicts[name]):>5} {samples:>8}  {detail}")
for line in bad_runs:
    print(f"run {line}")
print(f"reset_sim: {'FAIL' if failed else 'PASS'}, {len(runs)} runs")
sys.exit(1 if failed else 0)
EOF
status=$?
echo "reset_sim: $(( $(date +%s) - start )) s, logs in $out/runs"
exit $status
