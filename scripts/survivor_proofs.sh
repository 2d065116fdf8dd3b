#!/bin/bash
# Survivor proofs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/survivors
out=$root/build/survivor_proofs
record=$root/runs/survivor_proofs.txt
limit=900
tools="sby yosys yosys-smtbmc yosys-abc z3 patch timeout"
selected=()

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --limit) limit=$2; shift 2 ;;
    --tools) tools=$2; shift 2 ;;
    --no-record) record=; shift ;;
    -*) echo "survivor-proofs: unknown option $1"; exit 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

# Check the tools
for tool in $tools; do
  if ! command -v "$tool" > /dev/null; then
    echo "survivor-proofs: FAIL, $tool not found"
    exit 1
  fi
done
if ! yosys -q -p 'help read_slang' > /dev/null 2>&1; then
  echo "survivor-proofs: FAIL, yosys has no read_slang command"
  exit 1
fi

# Runs: name, mutated line, RTL file, proof script, task, patch applied to both copies
runs=(
  "write_side_240 llr_write_side.sv:240 rtl/carrier/llr_write_side.sv write_side proof -"
  "write_side_240 llr_write_side.sv:240 rtl/carrier/llr_write_side.sv write_side control write_side_control.patch"
  "read_seq_354 llr_read_seq.sv:354 rtl/carrier/llr_read_seq.sv read_seq proof -"
  "read_seq_354 llr_read_seq.sv:354 rtl/carrier/llr_read_seq.sv read_seq control -"
)

# Find a file that a proof script lists
find_source() {
  local name=$1
  local folder
  for folder in "$cases" "$root/rtl/carrier" "$root/rtl/common" "$root/tb/models"; do
    if [ -f "$folder/$name" ]; then
      echo "$folder/$name"
      return 0
    fi
  done
  return 1
}

# Stage the design and mutant copies of one run
stage() {
  local dir=$1 rtl=$2 script=$3 mutant_patch=$4 shared_patch=$5
  local module file source mutant
  module=$(basename "$rtl" .sv)
  mutant=mutant_${module#llr_}

  rm -rf "$dir" && mkdir -p "$dir"
  cp "$cases/$script.sby" "$dir/"
  for file in $(sed -n '/^\[files\]/,/^\[/{/^\[/d;p}' "$cases/$script.sby"); do
    if [ "$file" = "$module.sv" ] || [ "$file" = "$mutant.sv" ]; then
      continue
    fi
    source=$(find_source "$file") || { echo "no file $file for $script.sby"; return 1; }
    cp "$source" "$dir/"
  done

  if [ "$shared_patch" = "-" ]; then
    cp "$root/$rtl" "$dir/$module.sv"
  else
    patch --batch --fuzz=0 --silent --reject-file=- -o "$dir/$module.sv" "$root/$rtl" < "$cases/$shared_patch" || return 1
  fi
  patch --batch --fuzz=0 --silent --reject-file=- -o "$dir/$mutant.sv" "$dir/$module.sv" < "$cases/$mutant_patch" || return 1

  # Rename the mutated module, so that both copies elaborate side by side
  sed -i "s/^module $module\b/module $mutant/" "$dir/$mutant.sv"
  if [ "$(diff "$dir/$module.sv" "$dir/$mutant.sv" | grep -c '^>')" != 2 ]; then
    echo "the mutant of $module differs from the design in other than its name and one line"
    return 1
  fi
}

# Read the engine and its depth from a finished run
describe() {
  local work=$1
  local engine mode depth step frames
  engine=$(sed -n '/^\[engines\]/{n;p}' "$work/config.sby")
  mode=$(awk '$1 == "mode" { print $2 }' "$work/config.sby")
  depth=$(awk '$1 == "depth" { print $2 }' "$work/config.sby")
  if [ "$engine" = "abc pdr" ]; then
    frames=$(grep -o 'engine_0: [0-9]\+ :' "$work/logfile.txt" | tail -n 1 | awk '{ print $2 }')
    echo "abc pdr (witness by aigsmt z3), ${frames:-0} frames"
  elif [ "$mode" = "prove" ]; then
    step=$(grep -o 'Trying induction in step [0-9]\+' "$work/engine_0/logfile_induction.txt" 2>/dev/null | tail -n 1 | awk '{ print $NF }')
    if [ -n "$step" ]; then
      echo "$engine, k-induction, base case to depth $depth, induction length $((depth - step))"
    else
      echo "$engine, k-induction, depth $depth"
    fi
  else
    echo "$engine, bounded to depth $depth"
  fi
}

# Run one proof or control
run_one() {
  local name=$1 label=$2 rtl=$3 script=$4 task=$5 shared_patch=$6
  local dir=$out/$name/$task
  local work=$dir/${script}_$task
  local result=$out/$name.$task.result
  local status start seconds verdict detail reason

  rm -f "$result"
  echo "survivor-proofs: $label $task, staging $dir"
  if ! stage "$dir" "$rtl" "$script" "$name.patch" "$shared_patch" > "$out/$name.$task.stage.log" 2>&1; then
    cat "$out/$name.$task.stage.log"
    printf '%s %s NOT RUN, the copies could not be staged\n' "$label" "$task" > "$result"
    return
  fi

  echo "survivor-proofs: $label $task, running sby (limit $limit s)"
  start=$(date +%s)
  (cd "$dir" && timeout -k 30 "$limit" sby -f "$script.sby" "$task" > sby.log 2>&1)
  status=$?
  seconds=$(( $(date +%s) - start ))

  # Anything but a proof fails a proof, and anything but a counterexample fails a control
  detail=$(describe "$work")
  if [ "$task" = proof ] && [ $status -eq 0 ] && grep -q '^PASS' "$work/status"; then
    verdict="proved"
  elif [ "$task" = control ] && [ $status -eq 2 ] && grep -q '^FAIL' "$work/status" \
      && grep -q 'summary:.*failed assertion' "$work/logfile.txt"; then
    verdict="counterexample found, as required"
  else
    if [ $status -eq 124 ]; then
      reason="time-out after $limit s"
    elif [ $status -eq 0 ]; then
      reason="the control was proved equal"
    else
      reason="sby exit $status, status $(awk '{ print $1 }' "$work/status" 2>/dev/null)"
    fi
    if [ "$task" = proof ]; then
      verdict="NOT PROVED, $reason"
    else
      verdict="NO COUNTEREXAMPLE, $reason"
    fi
  fi

  {
    printf '%s %s %s\n' "$label" "$task" "$verdict"
    printf '  engine: %s\n' "$detail"
    printf '  seconds: %s\n' "$seconds"
    grep -E 'summary: (successful proof|engine_0 .* returned|  failed assertion)' "$work/logfile.txt" 2>/dev/null \
      | sed -E 's/^SBY +[0-9:]+ +\[[^]]*\] summary: +/  sby: /' | head -n 4
  } > "$result"
  sed -n 1p "$result" | sed 's/^/survivor-proofs: /'
  sed -n '2,$p' "$result"
}

# Write below the physical path, since patch refuses to write through a link
mkdir -p "$out"
out=$(cd "$out" && pwd -P)
begin=$(date +%s)
results=()
for entry in "${runs[@]}"; do
  read -r name label rtl script task shared_patch <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]] && [[ ! " ${selected[*]} " =~ " $name.$task " ]]; then
    continue
  fi
  run_one "$name" "$label" "$rtl" "$script" "$task" "$shared_patch"
  results+=("$out/$name.$task.result")
done

# Write the record
failed=$(cat "${results[@]}" | grep -c -E '^[^ ]+ [a-z]+ (NOT PROVED|NO COUNTEREXAMPLE|NOT RUN)')
if [ -n "$record" ]; then
  {
    echo "Survivor proofs of the top's mutant draw"
    echo "Written by make survivor-proofs (scripts/survivor_proofs.sh); do not edit."
    echo
    echo "yosys: $(yosys -V | awk '{ print $2 }'), sby: $(sby --version 2>&1 | awk '{ print $NF }'), z3: $(z3 --version | awk '{ print $3 }')"
    (cd "$root" && sha256sum rtl/carrier/llr_write_side.sv rtl/carrier/llr_read_seq.sv rtl/carrier/llr_carrier_pkg.sv \
      rtl/common/llr_clk_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv tests/cases/survivors/* \
      | awk '{ printf "%s %s\n", substr($1, 1, 16), $2 }')
    echo
    cat "${results[@]}"
    echo
    echo "survivor-proofs: ${#results[@]} runs, $failed failed, $(( $(date +%s) - begin )) s in all"
  } > "$record"
  echo "survivor-proofs: wrote $record"
fi

if [ "$failed" -ne 0 ]; then
  echo "survivor-proofs: FAIL, $failed of ${#results[@]} runs failed"
  exit 1
fi
echo "survivor-proofs: PASS, every proof holds and every control fails"
