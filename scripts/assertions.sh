#!/usr/bin/env bash
set -uo pipefail

usage="usage: $0 [--negative]"
negative=0
case ${1:-} in
  "") ;;
  --negative) negative=1 ;;
  *) echo "$usage"; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
ulimit -c 0
started=$SECONDS

work=build/assertions/rtl
if [[ $negative -eq 1 ]]; then
  work=build/assertions/broken
fi
rm -rf "$work"
mkdir -p "$work/runs"

# sources
# the RTL's sensor is an empty black box, so its model stands in
rtl_files=($(jq -r '.files[]' design.json | grep -v '^rtl/temp_voltage_sensor.sv$'))
bench_top=$(jq -r '.bench.top' design.json)
bench_files=($(jq -r '.bench.files[]' design.json))
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
models=(views/sensor/temp_voltage_sensor_model.sv tb/models/fakeram_256x128.sv tests/cases/cell_models.sv)
if [[ ${#rtl_files[@]} -eq 0 || ${#bench_files[@]} -eq 0 || -z $bench_top || -z $period_ns ]]; then
  echo "assertions: FAIL, design.json gives no RTL, bench or clock"
  exit 1
fi
for file in "${rtl_files[@]}" "${bench_files[@]}" "${models[@]}"; do
  if [[ ! -f $file ]]; then
    echo "assertions: FAIL, no file $file"
    exit 1
  fi
done

# QUEUE_DEPTH is a constant of the RTL package and of the bench's model, not
# a parameter or a define, so the runs are at its one value
depth=$(sed -n 's/^ *localparam int QUEUE_DEPTH = \([0-9]*\);.*/\1/p' rtl/mfs_pkg.sv)
if [[ -z $depth ]]; then
  echo "assertions: FAIL, no QUEUE_DEPTH in rtl/mfs_pkg.sv"
  exit 1
fi

# broken copy
# A freshly written entry loads a pass, so a write that must wait for a
# release can be sent, and write_pass_still_holds must fire.
expected=write_pass_still_holds
if [[ $negative -eq 1 ]]; then
  mkdir -p "$work/src"
  cp "${rtl_files[@]}" "$work/src/"
  sed -i 's/write_pass_q\[i\] <= write_entry_pass\[i\] && !(write_ready_q/write_pass_q[i] <= write_entry_pass[i] || (write_ready_q/' \
    "$work/src/mfs_port.sv"
  if cmp -s rtl/mfs_port.sv "$work/src/mfs_port.sv"; then
    echo "assertions-negative: FAIL, the fault matches no line of rtl/mfs_port.sv"
    exit 1
  fi
  diff rtl/mfs_port.sv "$work/src/mfs_port.sv"
  rtl_files=("${rtl_files[@]/#rtl\//$work/src/}")
fi

# build
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -j 3 \
  -CFLAGS -O0 --output-split 20000 \
  --top-module "$bench_top" -Mdir "$work/obj" -o "$bench_top" \
  "${rtl_files[@]}" "${models[@]}" "${bench_files[@]}" > "$work/build.log" 2>&1
status=$?
if [[ $status -ne 0 || ! -x $work/obj/$bench_top ]]; then
  grep -E '%Error' "$work/build.log" | head -20
  echo "assertions: FAIL, build failed (exit $status), see $work/build.log"
  exit 1
fi
echo "built in $((SECONDS - started)) s, $(grep -c '^%Warning' "$work/build.log") warnings in $work/build.log"

# every labelled assertion of the RTL must be in the model
names=($(grep -ohE '^ *[A-Za-z_][A-Za-z0-9_]*: *assert property' "${rtl_files[@]}" | sed 's/^ *//; s/ *:.*//' | sort -u))
if [[ ${#names[@]} -eq 0 ]]; then
  echo "assertions: FAIL, no labelled assertion in the RTL"
  exit 1
fi
for name in "${names[@]}"; do
  if ! grep -qF ".$name: 'assert' failed" "$work"/obj/*.cpp; then
    echo "assertions: FAIL, $name is not in the model"
    exit 1
  fi
done
instances=$(grep -ohE "Assertion failed in %N[^:\"]*: 'assert' failed" "$work"/obj/*.cpp | sort -u | wc -l)
echo "${#names[@]} assertions in $instances instances: ${names[*]}"

# tests, as the bench's run_test names them
tests=($(awk '/task automatic run_test/,/endcase/' "${bench_files[@]}" | sed -n 's/^ *"\([a-z_]*\)": .*/\1/p'))
if [[ ${#tests[@]} -eq 0 ]]; then
  echo "assertions: FAIL, no test names in run_test"
  exit 1
fi

# A run passes only if it exits cleanly, prints no error and no failed
# assertion, and its last bench lines are its own summary with 0 errors and
# BENCH PASS, so a truncated or missing log fails.
judge() {
  local test=$1
  local log=$2
  local status=$3
  local line
  line=$(grep -m1 -E 'Assertion failed|%Error|%Fatal|BENCH ERROR|BENCH FAIL' "$log")
  if [[ -n $line ]]; then
    echo "$line"
    return 1
  fi
  if [[ $status -ne 0 ]]; then
    echo "exit $status"
    return 1
  fi
  if ! grep -qE '^- .*: Verilog \$finish$' "$log"; then
    echo "no \$finish"
    return 1
  fi
  if ! grep -vE '^- ' "$log" | tail -2 | head -1 | grep -qE "^test $test: .*, 0 errors$" ||
     [[ $(grep -vE '^- ' "$log" | tail -1) != "BENCH PASS" ]]; then
    echo "no end line"
    return 1
  fi
}

passed=0
failed=0
fired=""
for test in "${tests[@]}"; do
  log=$work/runs/$test.log
  run_start=$(date +%s%N)
  timeout 300 "$work/obj/$bench_top" +test="$test" +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  tenths=$((($(date +%s%N) - run_start) / 100000000))
  seconds=$((tenths / 10)).$((tenths % 10))
  if reason=$(judge "$test" "$log" "$status"); then
    printf '%-20s PASS  %5s s  QUEUE_DEPTH %s\n' "$test" "$seconds" "$depth"
    passed=$((passed + 1))
  else
    printf '%-20s FAIL  %5s s  QUEUE_DEPTH %s  %s\n' "$test" "$seconds" "$depth" "$reason"
    failed=$((failed + 1))
  fi
  if [[ $negative -eq 1 && -z $fired ]]; then
    fired=$(grep -m1 "Assertion failed in .*\.$expected: " "$log")
  fi
done

echo "assertions: $passed passed, $failed failed, QUEUE_DEPTH $depth, $((SECONDS - started)) s"

if [[ $negative -eq 1 ]]; then
  if [[ $failed -gt 0 && -n $fired ]]; then
    echo "$fired"
    echo "assertions-negative: PASS, the broken copy fails on $expected"
    exit 0
  fi
  echo "assertions-negative: FAIL, the broken copy did not fail on $expected"
  exit 1
fi
[[ $failed -eq 0 && $passed -eq ${#tests[@]} ]]
