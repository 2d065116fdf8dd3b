#!/bin/bash
# Four-state reset runs in Icarus

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: scripts/fourstate.sh [--rtl-root DIR] [--out DIR] [--cycles N] RUN..."
  echo "  RUN is carrier-rtl, top-rtl, carrier-netlist, top-netlist or all"
  echo "  FOURSTATE_CARRIER_NETLIST and FOURSTATE_TOP_NETLIST name the synthesized netlists;"
  echo "  FOURSTATE_REQUIRE_NETLIST=1 makes a missing netlist a failure"
}

rtl_root=$root
out=$root/build/checks/fourstate
cycles=200
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl-root) rtl_root=$(cd "$2" && pwd) || exit 1; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    all) runs+=(carrier-rtl top-rtl carrier-netlist top-netlist); shift ;;
    carrier-rtl|top-rtl|carrier-netlist|top-netlist) runs+=("$1"); shift ;;
    *) usage; exit 2 ;;
  esac
done
if [ ${#runs[@]} -eq 0 ]; then
  usage
  exit 2
fi

carrier_netlist=${FOURSTATE_CARRIER_NETLIST:-$root/build/llr_carrier/results/asap7/llr_carrier/base/1_2_yosys.v}
top_netlist=${FOURSTATE_TOP_NETLIST:-$root/build/llr_top/results/asap7/llr_top/base/1_2_yosys.v}
require_netlist=${FOURSTATE_REQUIRE_NETLIST:-0}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
compile_timeout=900
run_timeout=600

# Check the tools
for tool in iverilog vvp python3 sha1sum timeout; do
  if ! command -v $tool > /dev/null; then
    echo "fourstate: FAIL, $tool not found"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# List a level's RTL from its design file, rooted at the RTL copy under test
rtl_files() {
  python3 - "$root/designs/llr_$1.json" "$rtl_root" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
print(" ".join(os.path.join(sys.argv[2], name) for name in design["files"]))
PY
}

# Copy a netlist with every threshold flavour mapped to RVT
# The kit ships behavioural models for RVT cells only. The L and SL cells have
# the same functions and pins, so the netlist copy names the RVT twin instead.
flavour_copy() {
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$1" > "$2"
}

# Compile and run one bench, and judge it by its last verdict line
failed=0
simulate() {
  local name=$1 bench_top=$2 level=$3
  shift 3
  local sources=("$@")
  local image=$out/$name.vvp
  local stamp
  stamp=$( (echo "$bench_top $cycles ${sources[*]}"; cat "${sources[@]}") | sha1sum | cut -d ' ' -f 1) || return 1

  if [ -f "$image" ] && [ "$(cat "$out/$name.stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "fourstate: $name: build is up to date"
  else
    echo "fourstate: $name: compiling ${#sources[@]} files"
    rm -f "$out/$name.stamp" "$image"
    local start
    start=$(date +%s)
    if ! timeout $compile_timeout iverilog -g2012 -o "$image" -s "$bench_top" "${sources[@]}" > "$out/$name.build.log" 2>&1; then
      grep -v 'sorry: ifnone with an edge-sensitive path' "$out/$name.build.log" | head -n 5
      echo "fourstate: $name: FAIL, compile error or time-out, see $out/$name.build.log"
      failed=1
      return
    fi
    echo "fourstate: $name: compiled in $(( $(date +%s) - start )) s"

    # Refuse modules whose ports disagree, such as a top and a partition built for different LANES
    if grep -q -E 'warning: Port .* expects [0-9]+ bit\(s\), given [0-9]+' "$out/$name.build.log"; then
      grep -m 2 -E 'warning: Port .* expects' "$out/$name.build.log"
      echo "fourstate: $name: FAIL, port widths disagree, see $out/$name.build.log"
      failed=1
      return
    fi
    echo "$stamp" > "$out/$name.stamp"
  fi

  echo "fourstate: $name: running $cycles idle cycles after reset"
  timeout $run_timeout vvp -n "$image" "+cycles=$cycles" > "$out/$name.log" 2>&1
  local code=$?
  grep '^fourstate: ' "$out/$name.log" | grep -v -E 'cycles from an unknown|reset low for|checking [0-9]+ idle' | sed "s/^fourstate: /fourstate: $name: /"
  if [ $code -ne 0 ] || ! grep -q "^fourstate: $level PASS" "$out/$name.log" || grep -q "^fourstate: $level FAIL" "$out/$name.log"; then
    echo "fourstate: $name: FAIL (exit $code), see $out/$name.log"
    failed=1
  else
    echo "fourstate: $name: PASS"
  fi
}

# Report a missing netlist, which fails only when one is required
missing_netlist() {
  if [ "$require_netlist" = 1 ]; then
    echo "fourstate: $1: FAIL, no synthesized netlist at $2"
    failed=1
  else
    echo "fourstate: $1: not run, no synthesized netlist at $2 yet"
  fi
}

kit_models=("$cell_models"/asap7sc7p5t_*.v "$cell_models/empty.v")
for model in "${kit_models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "fourstate: FAIL, no cell model $model"
    exit 1
  fi
done

for run in "${runs[@]}"; do
  case $run in
    carrier-rtl)
      # shellcheck disable=SC2046
      simulate carrier-rtl fourstate_carrier_tb llr_carrier \
        "$root"/tb/models/*.sv $(rtl_files carrier) "$root/tb/fourstate/fourstate_carrier_tb.sv"
      ;;
    top-rtl)
      # shellcheck disable=SC2046
      simulate top-rtl fourstate_top_tb llr_top \
        "$root"/tb/models/*.sv $(rtl_files top) "$root/tb/fourstate/fourstate_top_tb.sv"
      ;;
    carrier-netlist)
      if [ ! -f "$carrier_netlist" ]; then
        missing_netlist carrier-netlist "$carrier_netlist"
        continue
      fi
      echo "fourstate: carrier-netlist: $carrier_netlist"
      flavour_copy "$carrier_netlist" "$out/llr_carrier_netlist.v"
      simulate carrier-netlist fourstate_carrier_tb llr_carrier \
        "${kit_models[@]}" "$root/tb/models/fakeram_256x64.sv" \
        "$out/llr_carrier_netlist.v" "$root/tb/fourstate/fourstate_carrier_tb.sv"
      ;;
    top-netlist)
      if [ ! -f "$top_netlist" ] || [ ! -f "$carrier_netlist" ]; then
        missing_netlist top-netlist "$top_netlist and $carrier_netlist"
        continue
      fi
      echo "fourstate: top-netlist: $top_netlist with $carrier_netlist"
      flavour_copy "$carrier_netlist" "$out/llr_carrier_netlist.v"

      # Drop the empty llr_carrier that synthesis leaves for its black box
      flavour_copy "$top_netlist" "$out/llr_top_netlist.full.v"
      awk '/^module llr_carrier[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
        "$out/llr_top_netlist.full.v" > "$out/llr_top_netlist.v"
      simulate top-netlist fourstate_top_tb llr_top \
        "${kit_models[@]}" "$root/tb/models/fakeram_256x64.sv" "$root/tb/models/fakeram7_256x256.sv" \
        "$out/llr_top_netlist.v" "$out/llr_carrier_netlist.v" "$root/tb/fourstate/fourstate_top_tb.sv"
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "fourstate: FAIL"
  exit 1
fi
echo "fourstate: PASS"
