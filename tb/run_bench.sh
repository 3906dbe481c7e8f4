#!/bin/sh
set -eu

usage="usage: tb/run_bench.sh [--work DIR] [--four-state] [--rtl FILE.f] [--cases DIR] [--seed N] [--random-start] [TEST ...]"

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/bench

four_state=0
rtl_list=""
seed=1
random_start=0
tests=""
plusargs=""
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=$2; shift ;;
    --four-state) four_state=1 ;;
    --rtl) rtl_list=$2; shift ;;
    --seed) seed=$2; shift ;;
    --cases) plusargs="$plusargs +cases=$2"; shift ;;
    --random-start) random_start=1 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) tests="$tests $1" ;;
  esac
  shift
done
mkdir -p "$work"
[ -n "$tests" ] || tests="workload initflood handshake losses collide attack backpressure regs resets sweep
  resetepoch resetboth mixedflood mixedflood401 mixedflood400 mixedfloodreset records ports"

# FILE LIST
if [ -z "$rtl_list" ]; then
  [ -f design.json ] || { echo "design.json missing and no --rtl list given" >&2; exit 2; }
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/rtl.f"
  rtl_list=$work/rtl.f
fi
cat "$rtl_list" tb/bench.f > "$work/files.f"

# BUILD
if [ "$four_state" = 0 ]; then
  start=$(date +%s.%N)
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign unique --x-initial unique \
    --output-groups 4 --output-split-cfuncs 1000 --build-jobs 4 \
    --MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
    --top-module kuskokwim_scp_tb -Mdir "$work/obj" -o kuskokwim_scp_tb \
    -f "$work/files.f" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
  echo "build $(echo "$(date +%s.%N) - $start" | bc) s"
fi

# RUNS
failed=0
total=0
for test in $tests; do
  log=$work/$test.log
  start=$(date +%s.%N)
  if [ "$four_state" = 0 ]; then
    extra=""
    [ "$random_start" = 1 ] && extra="+verilator+rand+reset+2 +verilator+seed+$((seed + 1))"
    "$work/obj/kuskokwim_scp_tb" +verilator+seed+1 +test=$test $plusargs $extra +period_ns=1 > "$log" 2>&1 || true
  else
    tools/xcheck_sim.sh kuskokwim_scp_tb "$work/files.f" "$log" "$seed" +test=$test $plusargs +period_ns=1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # The verdict is the last line printed before the simulator's own closing report.
  last=$(awk '/^- .*Verilog \$finish|^- S i m u l a t i o n/ { exit } /^FIGURE |^[[:space:]]*$/ { next } { line = $0 } END { print line }' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-14s %s %6.2f s  %s\n' "$test" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | tr '\n' ' ')"
done
printf 'total %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" = 0 ]
