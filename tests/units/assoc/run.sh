#!/bin/sh
# Builds and runs the association-side unit tests in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/rtl_assoc/unit}
rtl=${RTL_DIR:-rtl}
sign=${SIPHASH:-$rtl/siphash_core.sv}
mkdir -p "$out"
cd "$root"
common="$rtl/kscp_pkg.sv $rtl/secded_enc.sv $rtl/secded_dec.sv $rtl/assoc_bank.sv
  $rtl/inflight_list.sv $rtl/free_map.sv $rtl/record_sweep.sv $rtl/commit_unit.sv
  $rtl/assoc_table.sv $rtl/sram_128x64.sv tests/units/assoc/fakeram7_128x64.sv
  $rtl/clock_gate.sv tests/units/assoc/ICGx1_ASAP7_75t_R.sv"
cookie="$rtl/verify_queue.sv $rtl/init_ack_builder.sv $rtl/init_builder.sv $rtl/reply_builder.sv
  $rtl/cookie_engine.sv $sign"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style"
status=0
for banks in ${BANKS:-6 8}; do
  echo "NUM_BANKS $banks"
  verilator $flags -GNUM_BANKS=$banks --top-module assoc_table_tb -Mdir "$out/table_$banks" -o tb $common \
    tests/units/assoc/assoc_table_tb.sv > "$out/table_$banks.log"
  verilator $flags -GNUM_BANKS=$banks --top-module cookie_engine_tb -Mdir "$out/cookie_$banks" -o tb $common $cookie \
    tests/units/assoc/cookie_engine_tb.sv > "$out/cookie_$banks.log"
  "$out/table_$banks/tb" "$@" || status=1
  "$out/cookie_$banks/tb" "$@" || status=1
done
exit $status
