#!/usr/bin/env bash
# eqcheck of a netlist against the level's RTL: equiv.sh LEVEL NETLIST STAGES WORK
# RTL_FILES, BLACKBOXES, THREADS, EQUIV_TOOL, REF_TOOL and EXPECT_DIFFERENCE come from the environment,
# and EQUIV_JOB and REMOVED_PORTS may replace the level's job and its scan outputs.
set -uo pipefail

level=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
root=$(pwd)
job=$(realpath -m "${EQUIV_JOB:-$root/tools/eqcheck/$level.job}")
label="equiv $level $(basename "$netlist")"
removed=${REMOVED_PORTS-scan_out}

fail() {
  echo "FAIL $label: $*"
  exit 1
}

[[ -f $job ]] || fail "no job file $job"
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $stages/hints.lec ]] || fail "no stage files in $stages"

# eqcheck refuses links in its paths and inputs in its own folder, so it
# runs in the real build folder with the inputs one level below
mkdir -p "$4"
work=$(realpath "$4")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

mapfile -t libraries < <(tclsh tools/eqcheck/liberty_files.tcl "$level")
(( ${#libraries[@]} > 0 )) || fail "no liberty files"

# Reference without the scan outputs, which synthesis ties and the
# placement stitches
ref_args=(--top "$level" --findings "$work/in/ref.findings" -o "$work/in/ref.v")
for port in $removed; do
  ref_args+=(--remove-port "$port")
done
for library in "${libraries[@]}"; do
  ref_args+=(--lib "$library")
done
for box in ${BLACKBOXES:-}; do
  ref_args+=(--blackbox "$box")
done
"${REF_TOOL:-gatesyn}" ref "${ref_args[@]}" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; fail "reference not written"; }

# The top's tiles take their chains from the lockup latches, where the RTL
# ties them to 0
tie_args=()
[[ $level == rast_top ]] && tie_args=(--tie scan_in)
if [[ -n $removed ]]; then
  python3 tools/eqcheck/drop_ports.py "${tie_args[@]}" "$netlist" "$work/in/net.v" "$level" $removed || fail "netlist copy"
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# The stage files instance the black boxes without defining them, and
# eqcheck leaves out a ladder whose stages it can't read. Each stage file
# gets the boxes' pins, as the reference and the netlist do.
if [[ -s $work/in/ref.v.boxes ]]; then
  for stage in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage"
  done
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  cat "$job"
  echo "liberty_files: [$(IFS=,; echo "${libraries[*]}" | sed 's/,/, /g')]"
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-4}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

start=$(date +%s)
(cd "$work" && "${EQUIV_TOOL:-eqcheck}" --config job.yaml > eqcheck.out 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -h 'Verdict:' "$work/eqcheck.out" | tail -1 | sed 's/.*Verdict: //')

# What eqcheck made of the stage files. Stages that can't be read leave the
# proof to an unguided search, whose time depends on the machine's load, so
# that counts as a fault of the check's inputs.
hints=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("hints", "")[:240])' "$work/report.json" 2>/dev/null)
echo "  stages: ${hints:-no report}"
if [[ $hints == *"no stage is read"* ]]; then
  fail "exit $status after $seconds s: the stage files were not read"
fi

# A netlist with a planted fault must end in a difference (exit 1), never
# in a proof or no answer
if [[ ${EXPECT_DIFFERENCE:-0} == 1 ]]; then
  if (( status == 1 )); then
    echo "PASS $label: the planted fault is found in $seconds s"
    echo "  $verdict"
    exit 0
  fi
  fail "exit $status after $seconds s on a netlist with a planted fault: ${verdict:-no verdict}"
fi

# Only exit 0 is a proof; 2 is no answer
if (( status == 0 )); then
  echo "PASS $label: equivalent to the RTL in $seconds s"
  echo "  $verdict"
  exit 0
fi
tail -12 "$work/eqcheck.out"
fail "exit $status after $seconds s: ${verdict:-no verdict}"
