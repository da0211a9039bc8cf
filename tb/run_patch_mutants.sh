#!/bin/bash
# Usage: tb/run_patch_mutants.sh OUT_DIR [MUTANT ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: run_patch_mutants.sh OUT_DIR [MUTANT ...]}
shift
design=${DESIGN:-design-1.2.json}
patch_file=eco/coef_bound.patch
jobs=3
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# MUTANTS OF THE PATCHED LINES
# load_next is unpatched, but its restart term now decides what a held restart costs.
# name | line as patched | mutated line | equivalent (reason) or empty
mutants=(
  "access_wait_0|  assign access_wait = coef_req & ~access_busy;|  assign access_wait = 1'b0;|"
  "access_wait_1|  assign access_wait = coef_req & ~access_busy;|  assign access_wait = 1'b1;|"
  "start_ignores_wait|               & (~load_busy \| (load_row == 2'd3) \| restart) & ~access_wait;|               & (~load_busy \| (load_row == 2'd3) \| restart);|"
  "restart_held_0|                 & (list_head_replaced \| head_differs \| write_hit) \| restart_held;|                 & (list_head_replaced \| head_differs \| write_hit) \| 1'b0;|"
  "restart_held_inverted|                 & (list_head_replaced \| head_differs \| write_hit) \| restart_held;|                 & (list_head_replaced \| head_differs \| write_hit) \| ~restart_held;|"
  "restart_held_no_reset|      restart_held <= 1'b0;||equivalent: the first cycle after a reset starts a load for the reset entry whatever restart is, because load_owned is low, and no access can wait in that cycle, so restart_held is cleared before it can act"
  "held_wait_inverted|      restart_held <= restart & access_wait;|      restart_held <= restart & ~access_wait;|"
  "held_wait_1|      restart_held <= restart & access_wait;|      restart_held <= restart;|"
  "issue_load_next_dropped|  assign access_issue = access_wait & ~load_next;|  assign access_issue = access_wait;|"
  "issue_load_next_inverted|  assign access_issue = access_wait & ~load_next;|  assign access_issue = access_wait & load_next;|"
  "wait_coef_req_1|  assign access_wait = coef_req & ~access_busy;|  assign access_wait = ~access_busy;|"
  "wait_coef_req_inverted|  assign access_wait = coef_req & ~access_busy;|  assign access_wait = ~coef_req & ~access_busy;|"
  "wait_busy_dropped|  assign access_wait = coef_req & ~access_busy;|  assign access_wait = coef_req;|"
  "wait_busy_inverted|  assign access_wait = coef_req & ~access_busy;|  assign access_wait = coef_req & access_busy;|"
  "load_next_restart_0|  assign load_next = start \| (load_busy & (load_row != 2'd3) & ~restart);|  assign load_next = start \| (load_busy & (load_row != 2'd3) & ~1'b0);|"
)

cd "$root"

# Only release 1.2's run list reaches the patched lines, through coef_stream.
python3 - "$design" <<'EOF' || exit 1
import json, sys
try:
    bench = json.load(open(sys.argv[1]))["bench"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"run_patch_mutants: no bench in {sys.argv[1]}: {error}")
if "COEF_BOUND" not in bench.get("defines", []):
    sys.exit(f"run_patch_mutants: {sys.argv[1]} does not define COEF_BOUND for the bench")
if not any(arg in ("+test=coef_stream", "+then=coef_stream") for run in bench["plusargs"] for arg in run.split()):
    sys.exit(f"run_patch_mutants: {sys.argv[1]} has no run of coef_stream")
EOF

rm -rf "$out"
mkdir -p "$out/base"

# RELEASE 1.2 RTL
cp rtl/*.sv "$out/base/"
(cd "$out/base" && patch -p2 --forward --batch --fuzz=0 < "$root/$patch_file" > patch.log 2>&1) || {
  echo "run_patch_mutants: $patch_file does not apply to rtl/" >&2
  exit 1
}

mapfile -t rtl_files < <(python3 -c "import json; print('\n'.join(f.split('/')[-1] for f in json.load(open('$design'))['files']))")
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['files']))")
mapfile -t defines < <(python3 -c "import json; print('\n'.join('-D' + d for d in json.load(open('$design'))['bench'].get('defines', [])))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")
period_ns=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")

# One folder per mutant, with the patched set loader changed in exactly one line.
make_mutant() {
  local name=$1 original=$2 mutated=$3
  local folder=$out/$name
  mkdir -p "$folder/rtl"
  cp "$out/base/"*.sv "$folder/rtl/"
  python3 - "$folder/rtl/dcu_set_loader.sv" "$original" "$mutated" <<'EOF'
import sys
path, original, mutated = sys.argv[1:]
lines = open(path).read().split("\n")
hits = [i for i, line in enumerate(lines) if line == original]
if len(hits) != 1:
    sys.exit(f"run_patch_mutants: {len(hits)} lines match '{original}'")
if mutated:
    lines[hits[0]] = mutated
else:
    del lines[hits[0]]
open(path, "w").write("\n".join(lines))
EOF
}

build_and_run() {
  local folder=$1
  local sources=()
  for file in "${rtl_files[@]}"; do sources+=("$folder/rtl/$file"); done
  verilator --cc --main --exe --timing --timescale 1ns/1ps --x-initial unique --x-assign unique --no-assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL "${defines[@]}" \
    --top-module coconut_dcu_tb -o bench --Mdir "$folder/obj" "${sources[@]}" "${bench_files[@]}" \
    "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$stdcell"/sg13g2_udp.v "$stdcell"/sg13g2_stdcell.v > "$folder/build.log" 2>&1 &&
  make -s -C "$folder/obj" -f Vcoconut_dcu_tb.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$folder/build.log" 2>&1 || {
    echo "build failed" > "$folder/verdict"
    return
  }
  local failed=()
  for run in "${runs[@]}"; do
    local name log
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log=$folder/$name.log
    # shellcheck disable=SC2086
    timeout 60 "$folder/obj/bench" +verilator+seed+1 $run +period_ns="$period_ns" > "$log" 2>&1 || true
    if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      failed+=("$name")
    fi
  done
  if [ ${#failed[@]} -eq 0 ]; then
    echo "passed" > "$folder/verdict"
  else
    echo "failed ${failed[*]}" > "$folder/verdict"
  fi
}

# SELECTION
selected=()
for entry in "${mutants[@]}"; do
  name=${entry%%|*}
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then selected+=("$entry"); fi
done
if [ ${#selected[@]} -eq 0 ]; then
  echo "run_patch_mutants: no mutant named $*" >&2
  exit 1
fi

# RUNS
mkdir -p "$out/unchanged/rtl"
cp "$out/base/"*.sv "$out/unchanged/rtl/"
build_and_run "$out/unchanged" &
running=1
for entry in "${selected[@]}"; do
  IFS='|' read -r name original mutated reason <<< "$(echo "$entry" | sed 's/\\|/\x1f/g')"
  original=${original//$'\x1f'/|}
  mutated=${mutated//$'\x1f'/|}
  make_mutant "$name" "$original" "$mutated"
  build_and_run "$out/$name" &
  running=$((running + 1))
  if [ $running -ge $jobs ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# VERDICT
status=0
verdict=$(cat "$out/unchanged/verdict")
echo "unchanged RTL: $verdict"
[ "$verdict" = "passed" ] || status=1
for entry in "${selected[@]}"; do
  IFS='|' read -r name original mutated reason <<< "$(echo "$entry" | sed 's/\\|/\x1f/g')"
  verdict=$(cat "$out/$name/verdict")
  case $verdict in
    failed*) echo "caught    $name: $verdict" ;;
    passed)
      if [[ $reason == equivalent:* ]]; then
        echo "survived  $name, $reason"
      else
        echo "SURVIVED  $name"
        status=1
      fi
      ;;
    *)
      echo "ERROR     $name: $verdict"
      status=1
      ;;
  esac
done
exit $status
