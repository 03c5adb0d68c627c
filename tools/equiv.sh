#!/usr/bin/env bash
# Equivalence of the last saved layout against the RTL
set -euo pipefail

level=${EQUIV_LEVEL:?}
top=${EQUIV_TOP:?}
results=${EQUIV_RESULTS:?}
budget=${EQUIV_BUDGET:-1800}
threads=${TOOL_THREADS:-4}
fault=${EQUIV_FAULT:-}
sources=("$@")
say() { echo "$level equiv: $*"; }
fail() { echo "$level equiv: FAIL $*"; exit 1; }

[ ${#sources[@]} -gt 0 ] || fail "no RTL sources given"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "$source is missing"
done

# take the latest stage that is not older than the one before it
[ -f "$results/3_place.odb" ] || fail "$results/3_place.odb is missing, so the $level is not placed"
if [ "$results/2_floorplan.odb" -nt "$results/3_place.odb" ]; then
  fail "3_place.odb is older than 2_floorplan.odb, so the layout is part way through a run"
fi
stage=3_place
for next in 4_cts 5_1_grt 5_route 6_1_fill 6_final; do
  if [ -f "$results/$next.odb" ] && ! [ "$results/$stage.odb" -nt "$results/$next.odb" ]; then
    stage=$next
  fi
done
say "last saved layout is $stage.odb"

# Work in the real folder, since the checker refuses paths through the build link.
mkdir -p "${EQUIV_WORK:?}"
base=$(readlink -f "$EQUIV_WORK")
work=$base
if [ -n "$fault" ]; then
  work=$base/fault
fi
rm -rf "$work/inputs"
mkdir -p "$base/netlist" "$work/inputs"
rm -f "$work"/{job.yaml,report.json,eqcheck.log,eqcheck.out}

# write the netlist of the layout
netlist=$base/netlist/$stage.v
LAYOUT_DB=$(readlink -f "$results/$stage.odb") LAYOUT_NETLIST=$netlist \
  laypnr -threads "$threads" -no_splash -exit tools/write_netlist.tcl > "$base/netlist/$stage.log" 2>&1 ||
  { tail -5 "$base/netlist/$stage.log"; fail "netlist of $stage.odb not written"; }
say "netlist written to $netlist"

# write the reference from the RTL, with the blocks as black boxes
reference_args=(--top "$top" --threads "$threads" --remove-port scan_out -o "$work/inputs/reference.v"
                --findings "$work/reference.findings")
for library in ${EQUIV_REF_LIBS:-}; do
  reference_args+=(--lib "$library")
done
for box in ${EQUIV_BOXES:-}; do
  reference_args+=(--blackbox "$box")
done
gatesyn ref "${reference_args[@]}" "${sources[@]}" > "$work/reference.log" 2>&1 ||
  { tail -5 "$work/reference.log"; fail "reference not written"; }
[ -f "$work/inputs/reference.v.boxes" ] || fail "reference written without its boxes file"
say "reference written, findings: $(cut -d' ' -f1 "$work/reference.findings" | sort | uniq -c | xargs)"

# take the scan outputs off a copy of the netlist
python3 tools/strip_ports.py "$netlist" "$work/inputs/stripped.v" "$top" scan_out
if [ -n "$fault" ]; then
  python3 "$fault" "$work/inputs/stripped.v" "$work/inputs/netlist.v"
  rm "$work/inputs/stripped.v"
else
  mv "$work/inputs/stripped.v" "$work/inputs/netlist.v"
fi

# write the job
quoted() { local items=(); for item in "$@"; do items+=("'$item'"); done; local IFS=,; echo "${items[*]}"; }
read -r -a clocks <<< "${EQUIV_CLOCKS:-clk}"
read -r -a libraries <<< "${EQUIV_LIBS:?}"
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(quoted "${libraries[@]}")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted "${clocks[@]}")]"
  # Two clocks need the control rule off, which leaves glitches and crossings unchecked.
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {scan_en: 0, scan_mode: 0}"
  if [ -n "${EQUIV_HINTS:-}" ]; then
    echo "hints: ['$(readlink -f "$EQUIV_HINTS")']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# run the proof
say "proving $stage against the RTL in $work (budget ${budget} s)"
started=$SECONDS
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
verdict=$(grep -m1 -o 'Verdict: .*' "$work/eqcheck.out" || true)
say "finished after $((SECONDS - started)) s with exit $status"
[ "$status" -ne 124 ] || fail "time-out after $((budget + 300)) s"
[ -n "$verdict" ] || { tail -5 "$work/eqcheck.out"; fail "no verdict in $work/eqcheck.out"; }
echo "$level equiv: $verdict"

# Only exit 0 is a proof, and exit 2 (no answer) fails as well.
if [ -n "$fault" ]; then
  if [ "$status" -ne 1 ] || [[ "$verdict" != "Verdict: NOT-EQUIVALENT"* ]]; then
    fail "the changed netlist was not found different (exit $status)"
  fi
  grep -m4 -o 'diagnosis: suspect: .*' "$work/eqcheck.out" | sed "s/^/$level equiv: /" || true
  say "PASS, the changed netlist is found different"
else
  [ "$status" -eq 0 ] || { grep -m6 -o 'diagnosis: .*' "$work/eqcheck.out" | cut -c1-300 || true; fail "exit $status"; }
  say "PASS, $stage is equivalent to the RTL"
fi
