#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/tb_variants}
multipliers=6
expected_rate=333
period_ns=7.3
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

cd "$root"
rm -rf "$out"
mkdir -p "$out/rtl" "$out/logs"

# RTL COPY
# The sign-off bench may not override parameters, so the default of the top is
# changed in a copy, and the bench learns the count from its own parameter.
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
copies=()
for file in "${rtl_files[@]}"; do
  cp "$file" "$out/rtl/"
  copies+=("$out/rtl/$(basename "$file")")
done
top_copy=$out/rtl/coconut_dcu.sv
sed -i -E "s/(parameter +int +EVAL_MULTIPLIERS *= *)[0-9]+/\1$multipliers/" "$top_copy"
if ! grep -Eq "parameter +int +EVAL_MULTIPLIERS *= *$multipliers\b" "$top_copy"; then
  echo "run_variants: EVAL_MULTIPLIERS default not found in $top_copy" >&2
  exit 1
fi

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module coconut_dcu_tb -GMULTIPLIERS=$multipliers -DFUNCTIONAL --Mdir "$out/obj" \
  "${copies[@]}" "${bench_files[@]}" \
  "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_256x16_c2_bm_bist.v "$sram"/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v "$sram"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  "$stdcell"/sg13g2_udp.v "$stdcell"/sg13g2_stdcell.v > "$out/logs/build.log" 2>&1

# RUNS
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$out/logs/$name.log
  # shellcheck disable=SC2086
  "$out/obj/Vcoconut_dcu_tb" $run +period_ns=$period_ns > "$log" 2>&1 || true
  if grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log" || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "FAIL $name ($log)"
    failed=1
  else
    echo "pass $name"
  fi
  if [[ $run == *test=workload* ]]; then
    rate=$(sed -n 's/^FIGURE shots_per_kcycle //p' "$log")
    echo "shots_per_kcycle ${rate:-none} at $multipliers multipliers"
    if [ -z "$rate" ] || [ "$rate" -lt "$expected_rate" ]; then
      echo "FAIL workload: $expected_rate shots per kcycle expected"
      failed=1
    fi
  fi
done
exit $failed
