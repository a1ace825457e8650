#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 OUT_DIR NETLIST STAGES_DIR RTL_FILES.." >&2
  exit 2
fi

# real paths, since eqcheck refuses one through a symbolic link (build is one)
out=$(realpath -m "$1")
netlist=$(realpath -e "$2")
stages=$(realpath -e "$3")
shift 3
rtl=()
for file in "$@"; do
  rtl+=("$(realpath -e "$file")")
done

top=bugloss_vd
threads=$(( ${EQUIV_THREADS:-8} < 8 ? ${EQUIV_THREADS:-8} : 8 ))
wall=${EQUIV_WALL:-1200}
start=$SECONDS

# eqcheck runs in $out and reads its inputs from the folder below
rm -rf "$out/in" "$out/equiv.ok" "$out/equiv.rpt"
mkdir -p "$out/in"
report=$out/equiv.rpt

# slow-corner libraries as synthesis reads them
platform=$(realpath -e "${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}")
lib_dir=$platform/lib/NLDM
libs=()
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz)
  done
  libs+=("$lib_dir"/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)
done
libs+=("$lib_dir/fakeram7_256x256.lib")

# reference without the scan outputs
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
if ! gatesyn ref --top $top "${lib_args[@]}" --blackbox fakeram7_256x256 --remove-port scan_out \
    --threads "$threads" --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${rtl[@]}" \
    > "$out/ref.log" 2>&1; then
  tail -20 "$out/ref.log"
  echo "equivalence: FAIL, the reference was not written (see $out/ref.log)"
  exit 1
fi
grep -v -E '^(wire|memory|module|file|box) ' "$out/in/ref.findings" | sed 's/^/reference finding: /' | tee "$report" || true

# netlist copy without the port scan_out, where the chains end; EQUIV_RENAME names a file of
# instances that a metal-only ECO made registers of, each with the register's synthesized name
python3 - "$netlist" "$out/in/net.v" $top scan_out "${EQUIV_RENAME:-}" <<'EOF'
import re
import sys

source, target, top, port, rename = sys.argv[1:6]
text = open(source).read()
if rename:
    for line in open(rename):
        old, new = line.split()
        text, count = re.subn(r'(\s)' + re.escape(old) + r'(\s*\()', lambda m: f'{m.group(1)}\\{new} {m.group(2)}', text)
        if count != 1:
            sys.exit(f'{source}: instance {old} found {count} times')
head = re.search(r'^module\s+' + re.escape(top) + r'\s*\(', text, re.M)
if not head:
    sys.exit(f'{source}: no module {top}')
close = text.index(');', head.end())
finish = text.index('endmodule', close)
names = [name.strip() for name in text[head.end():close].split(',')]
if port not in names:
    sys.exit(f'{source}: {top} has no port {port}')
names.remove(port)
body, count = re.subn(r'^(\s*)output(\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;)', r'\1wire\2',
                      text[close:finish], count=1, flags=re.M)
if count != 1:
    sys.exit(f'{source}: {top} declares no output {port}')
open(target, 'w').write(text[:head.end()] + ',\n    '.join(names) + body + text[finish:])
EOF

cp -r "$stages" "$out/in/stages"

# in functional mode, one pass from any power-up of the netlist and one from the reset in both
# directions; in the scan capture mode (test_mode high, scan_en low), one from any power-up
status=0
for pass in replace twoway capture; do
  left=$((wall - (SECONDS - start)))
  if [ $left -le 0 ]; then
    echo "$pass: FAIL, the wall budget of $wall s was spent before it started" | tee -a "$report"
    status=1
    break
  fi

  # the job's mode and test_mode; from a reset, the resets are held for the four cycles that
  # the interface asks at least
  case $pass in
    replace) mode=replace; test_mode=0; reset_lines="" ;;
    twoway) mode=twoway; test_mode=0; reset_lines=$'reset: {rst_n: 0, presetn: 0}\nreset_cycles: 4' ;;
    capture) mode=replace; test_mode=1; reset_lines="" ;;
  esac

  # two asynchronous clocks need control_rule off, so glitches and crossings are left to timing and simulation
  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: $mode"
    [ -n "$reset_lines" ] && echo "$reset_lines"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "clock: [clk, pclk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: $test_mode}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $left"
    echo "report_json: $pass.json"
    echo "log_file: $pass.log"
  } > "$out/in/$pass.yaml"

  rm -f "$out/$pass.json"
  code=0
  (cd "$out" && timeout $((left + 60)) eqcheck --config "in/$pass.yaml") > "$out/$pass.out" 2>&1 || code=$?

  # a pass must be whole: no open, skipped or one-sided point and nothing dropped from the reference
  if ! python3 - "$pass" "$out/$pass.json" "$code" "$out/$pass.out" <<'EOF' | tee -a "$report"; then
import json
import sys

mode, path, code, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
try:
    result = json.load(open(path))
except (OSError, ValueError):
    lines = open(output, errors='replace').read().splitlines()
    print(f'{mode}: FAIL, exit {code} and no report' + (' (the wall budget ran out)' if code == 124 else ''))
    for line in lines[-10:]:
        print(f'  {line}')
    sys.exit(1)

problems = []
if code != 0 or result.get('exit_code') != 0 or result.get('verdict') != 'EQUIVALENT':
    problems.append(f"{result.get('verdict')} (exit {code}): {result.get('why') or ''}")
for reason in result.get('reasons') or []:
    problems.append(f"{reason.get('code')}: {reason.get('detail')}")
for design in result.get('designs') or []:
    points = design.get('compare_points') or {}
    for key in ('one_sided', 'agreed_open', 'open', 'broken'):
        if points.get(key):
            problems.append(f"{design.get('role')}: {points[key]} compare points {key.replace('_', ' ')}")
    for key, count in (points.get('skipped') or {}).items():
        if count:
            problems.append(f"{design.get('role')}: {count} compare points skipped ({key.replace('_', ' ')})")
dropped = (result.get('counted') or {}).get('instances_dropped') or [0, 0]
if dropped[0]:
    problems.append(f'{dropped[0]} instances dropped from the reference')
budget = result.get('budget')
if budget:
    problems.append(f'budget: {budget}')

differences = (result.get('comparison') or {}).get('differences') or []
for difference in differences:
    problems.append(f"differs: {difference.get('golden')} against {difference.get('candidate')}"
                    f" after {difference.get('frames')} frames (witness in {path})")

# the diagnosis pairs registers by name and is not checked, so it is shown only where no difference was found
diagnosis = {} if differences else result.get('diagnosis') or {}
failing = [point.get('golden') for point in diagnosis.get('failing') or []]
if failing:
    problems.append(f"diagnosis: {diagnosis.get('failing_found')} points differ with registers paired by name,"
                    f" such as {', '.join(failing[:4])}")
for suspect in (diagnosis.get('suspects') or [])[:4]:
    problems.append(f"diagnosis: suspect {suspect.get('cell') or 'net'} ({suspect.get('type')}) on {suspect.get('net')}")
for point in diagnosis.get('open') or []:
    problems.append(f'open: {point}')
unmatched = [f"{register.get('design')} {register.get('register')}" for register in diagnosis.get('unmatched') or []]
if unmatched:
    problems.append(f"no partner: {', '.join(unmatched[:4])}")
for note in diagnosis.get('notes') or []:
    problems.append(note)

seconds = (result.get('resources') or {}).get('wall_s') or 0
compared = (result.get('comparison') or {}).get('compare_points_compared')
if problems:
    print(f'{mode}: FAIL after {seconds:.0f} s')
    for problem in problems:
        print(f'  {problem}')
    sys.exit(1)
print(f'{mode}: PASS, {compared} points in {seconds:.0f} s')
print(f"  {result.get('claim')}")
EOF
    status=1
    break
  fi
done

if [ $status -ne 0 ]; then
  echo "equivalence: FAIL (see $report and $out/*.log)"
  exit 1
fi
cp "$report" "$out/equiv.ok"
echo "equivalence: PASS in $((SECONDS - start)) s"
