#!/bin/bash
# Scan shift simulation of the placed netlists

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

usage() {
  echo "usage: scripts/scan_shift.sh [--out DIR] [--carrier-netlist FILE] LEVEL..."
  echo "  LEVEL is carrier or top. Each netlist is written from the placed database,"
  echo "  unless --carrier-netlist or --top-netlist names one to use instead."
  echo "  SCAN_CARRIER_DB, SCAN_CARRIER_CHAINS, SCAN_TOP_DB and SCAN_TOP_CHAINS override"
  echo "  the placed databases and the stitch step's chain files."
}

out=$root/build/checks/scan
carrier_netlist=
top_netlist=
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --carrier-netlist) carrier_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    carrier|top) levels+=("$1"); shift ;;
    *) usage; exit 2 ;;
  esac
done
if [ ${#levels[@]} -eq 0 ]; then
  usage
  exit 2
fi

carrier_db=${SCAN_CARRIER_DB:-$root/build/llr_carrier/results/asap7/llr_carrier/base/3_place.odb}
carrier_chains=${SCAN_CARRIER_CHAINS:-$root/build/llr_carrier/reports/asap7/llr_carrier/base/scan_chains.tsv}
top_db=${SCAN_TOP_DB:-$root/build/llr_top/results/asap7/llr_top/base/3_place.odb}
top_chains=${SCAN_TOP_CHAINS:-$root/build/llr_top/reports/asap7/llr_top/base/scan_chains.tsv}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
compile_timeout=1800
run_timeout=1800

# Check the tools and inputs
for tool in openroad iverilog vvp python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "scan_shift: FAIL, $tool not found"
    exit 1
  fi
done
kit_models=("$cell_models"/asap7sc7p5t_*.v "$cell_models/empty.v")
for model in "${kit_models[@]}"; do
  if [ ! -f "$model" ]; then
    echo "scan_shift: FAIL, no cell model $model"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# Write a netlist from a placed database
# The kit has behavioural models for RVT cells only. LVT and SLVT cells have
# the same functions and pins, so the copy that is simulated names the RVT twin.
write_netlist() {
  local database=$1 netlist=$2
  if [ ! -f "$database" ]; then
    echo "scan_shift: FAIL, no placed database $database"
    return 1
  fi
  echo "scan_shift: writing $netlist from $database"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$database" "$netlist.written" > "$netlist.tcl"
  if ! openroad -no_init -no_splash -exit -threads 2 "$netlist.tcl" > "$netlist.log" 2>&1 || [ ! -s "$netlist.written" ]; then
    tail -n 5 "$netlist.log"
    echo "scan_shift: FAIL, write_verilog failed, see $netlist.log"
    return 1
  fi
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist.written" > "$netlist"
}

# Copy a given netlist with every flavour mapped to RVT
map_netlist() {
  if [ ! -f "$1" ]; then
    echo "scan_shift: FAIL, no netlist $1"
    return 1
  fi
  echo "scan_shift: using $1"
  sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$1" > "$2"
}

# Write the bench's chain and clock gate lists
# Expected lengths come from the stitch step's chain files. Every scan flop of
# the netlists must be on exactly one chain, and every chain file entry must be
# a scan flop of its netlist.
generate() {
  python3 - "$@" <<'PY'
import re, sys

level, folder, top_netlist, top_chains, carrier_netlist, carrier_chains = sys.argv[1:7]
instance = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(', re.M)

def cells(path):
    found = {}
    with open(path) as netlist:
        for master, name in instance.findall(netlist.read()):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            found[name.lstrip("\\")] = master
    return found

def chains(path, netlist_cells, where):
    lengths = {}
    names = set()
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            sys.exit(f"scan_shift: FAIL, {path} is not a chain file")
        for line in table:
            chain, position, name = line.split("\t")[:3]
            name = name.replace("\\", "")
            if not netlist_cells.get(name, "").startswith("SDFH"):
                sys.exit(f"scan_shift: FAIL, {name} of chain {chain} in {path} is no scan flop of the {where} netlist")
            names.add(name)
            lengths[int(chain)] = max(lengths.get(int(chain), 0), int(position) + 1)
    flops = {name for name, master in netlist_cells.items() if master.startswith("SDFH")}
    if flops - names:
        missing = sorted(flops - names)
        sys.exit(f"scan_shift: FAIL, {len(missing)} scan flops of the {where} netlist are on no chain, first {missing[0]}")
    if sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"scan_shift: FAIL, {path} does not number its chains from 0")
    return [lengths[chain] for chain in sorted(lengths)]

def escaped(name):
    return name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', name) else "\\" + name + " "

carrier_cells = cells(carrier_netlist)
carrier_lengths = chains(carrier_chains, carrier_cells, "llr_carrier")
carrier_gates = sorted(name for name, master in carrier_cells.items() if master.startswith("ICG"))

if level == "llr_top":
    top_cells = cells(top_netlist)
    lengths = chains(top_chains, top_cells, "llr_top")
    gates = [escaped(name) for name, master in sorted(top_cells.items()) if master.startswith("ICG")]
    partitions = sorted((name for name, master in top_cells.items() if master == "llr_carrier"),
                        key=lambda name: int(re.sub(r'\D', '', name) or 0))
    if len(partitions) != 4:
        sys.exit(f"scan_shift: FAIL, the top netlist has {len(partitions)} llr_carrier instances, not 4")
    for partition in partitions:
        lengths += carrier_lengths
        gates += [escaped(partition) + "." + escaped(name) for name in carrier_gates]
else:
    lengths = carrier_lengths
    gates = [escaped(name) for name in carrier_gates]

with open(f"{folder}/scan_chains.svh", "w") as header:
    header.write("// Generated by scripts/scan_shift.sh from the chain files; do not edit\n\n")
    header.write(f'localparam LEVEL = "{level}";\n')
    header.write(f"localparam int CHAINS = {len(lengths)};\n")
    header.write(f"localparam int GATES = {len(gates)};\n")
    header.write(f"localparam int LONGEST = {max(lengths)};\n\n")
    header.write("function automatic int expected_length(input int chain);\n  case (chain)\n")
    for chain, length in enumerate(lengths):
        header.write(f"    {chain}: return {length};\n")
    header.write("    default: return 0;\n  endcase\nendfunction\n")

with open(f"{folder}/scan_gates.svh", "w") as probes:
    probes.write("// Generated by scripts/scan_shift.sh from the netlists; do not edit\n\n")
    for index, gate in enumerate(gates):
        probes.write(f"always @(posedge dut.{gate}.GCLK) if (counting) gate_edges[{index}]++;\n")
    probes.write("\nfunction automatic string gate_name(input int gate);\n  case (gate)\n")
    for index, gate in enumerate(gates):
        plain = gate.replace("\\", "").replace(" ", "")
        probes.write(f'    {index}: return "{plain}";\n')
    probes.write('    default: return "";\n  endcase\nendfunction\n')

print(f"scan_shift: {level}: {len(lengths)} chains of {', '.join(map(str, lengths))} flops, {len(gates)} clock gates")
PY
}

# Compile and run one level, and judge it by its verdict line
failed=0
simulate() {
  local level=$1 folder=$2
  shift 2
  local sources=("$@")
  local define=()
  [ "$level" = llr_top ] && define=(-DSCAN_TOP)

  echo "scan_shift: $level: compiling ${#sources[@]} files"
  local start
  start=$(date +%s)
  if ! timeout $compile_timeout iverilog -g2012 "${define[@]}" -I "$folder" -o "$folder/scan_shift.vvp" -s scan_shift_tb \
      "${sources[@]}" > "$folder/build.log" 2>&1; then
    grep -v 'sorry: ifnone with an edge-sensitive path' "$folder/build.log" | head -n 5
    echo "scan_shift: $level: FAIL, compile error or time-out, see $folder/build.log"
    failed=1
    return
  fi
  echo "scan_shift: $level: compiled in $(( $(date +%s) - start )) s"

  # Refuse modules whose ports disagree, such as a top and a partition built for different LANES
  if grep -q -E 'warning: Port .* expects [0-9]+ bit\(s\), given [0-9]+' "$folder/build.log"; then
    grep -m 2 -E 'warning: Port .* expects' "$folder/build.log"
    echo "scan_shift: $level: FAIL, port widths disagree, see $folder/build.log"
    failed=1
    return
  fi
  echo "scan_shift: $level: running"
  start=$(date +%s)
  timeout $run_timeout vvp -n "$folder/scan_shift.vvp" 2>&1 | tee "$folder/run.log" \
    | grep --line-buffered '^scan_shift: ' | sed -u "s/^scan_shift: /scan_shift: $level: /"
  local code=${PIPESTATUS[0]}
  if [ $code -ne 0 ] || ! grep -q "^scan_shift: $level PASS" "$folder/run.log" || grep -q 'FAIL' "$folder/run.log"; then
    echo "scan_shift: $level: FAIL (exit $code), see $folder/run.log"
    failed=1
  else
    echo "scan_shift: $level: PASS in $(( $(date +%s) - start )) s"
  fi
}

# The partition netlist serves both levels
need_carrier=1
carrier_file=$out/carrier/llr_carrier_placed.v
mkdir -p "$out/carrier"
if [ -n "$carrier_netlist" ]; then
  map_netlist "$carrier_netlist" "$carrier_file" || need_carrier=0
else
  write_netlist "$carrier_db" "$carrier_file" || need_carrier=0
fi
if [ ! -f "$carrier_chains" ]; then
  echo "scan_shift: FAIL, no chain file $carrier_chains"
  need_carrier=0
fi
if [ $need_carrier = 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi

for level in "${levels[@]}"; do
  folder=$out/$level
  mkdir -p "$folder"
  case $level in
    carrier)
      generate llr_carrier "$folder" - - "$carrier_file" "$carrier_chains" || { failed=1; continue; }
      simulate llr_carrier "$folder" "${kit_models[@]}" "$root/tb/models/fakeram_256x64.sv" \
        "$carrier_file" "$root/tb/scan/scan_shift_tb.sv"
      ;;
    top)
      top_file=$folder/llr_top_placed.v
      if [ -n "$top_netlist" ]; then
        map_netlist "$top_netlist" "$top_file" || { failed=1; continue; }
      else
        write_netlist "$top_db" "$top_file" || { failed=1; continue; }
      fi
      if [ ! -f "$top_chains" ]; then
        echo "scan_shift: top: FAIL, no chain file $top_chains"
        failed=1
        continue
      fi

      # Drop any empty llr_carrier module that the top's netlist declares
      awk '/^module llr_carrier[ (]/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
        "$top_file" > "$top_file.own" && mv "$top_file.own" "$top_file"
      generate llr_top "$folder" "$top_file" "$top_chains" "$carrier_file" "$carrier_chains" || { failed=1; continue; }
      simulate llr_top "$folder" "${kit_models[@]}" "$root/tb/models/fakeram_256x64.sv" \
        "$root/tb/models/fakeram7_256x256.sv" "$top_file" "$carrier_file" "$root/tb/scan/scan_shift_tb.sv"
      ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
