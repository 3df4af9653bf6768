#!/bin/sh
# usage: [RTL_DIR=rtl] [XCHECK_OUT=build/xcheck] tests/xcheck/run.sh [--expect-fail CASE_FILE]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-rtl}
out=$root/${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"
cd "$root"

cells=build/kit/verilog/asap7sc7p5t_SEQ_LVT_TT.v
[ -f "$cells" ] || make -s kit > "$out/kit.log" 2>&1 || true
[ -f "$cells" ] || { echo "xcheck: FAIL, no cell model $cells"; exit 1; }

# the kit model's edge-sensitive ifnone paths are timing only, which Icarus skips with a notice
iverilog -g2012 -o "$out/sim" -s xcheck_tb -y "$rtl" -y sim/macros -Y .v -l "$cells" \
  tests/xcheck/xcheck_tb.sv > "$out/build.log" 2>&1 || {
  grep -v "ifnone with an edge-sensitive path" "$out/build.log" | tail -n 20
  echo "xcheck: FAIL, the bench did not build"
  exit 1
}

expect=pass
plusargs=""
if [ "${1:-}" = "--expect-fail" ]; then
  expect=fail
  plusargs=$(cat "$2")
fi

timeout 300 vvp -n "$out/sim" $plusargs > "$out/run.log" 2>&1 || true
result=$(grep -E '^XCHECK (PASS|FAIL)' "$out/run.log" | tail -n 1 || true)
echo "${result:-no result line}"
case "$expect:$result" in
  "pass:XCHECK PASS"*) echo "xcheck: PASS" ;;
  "fail:XCHECK FAIL"*) echo "xcheck: the bad case is caught, as it must be" ;;
  *) echo "xcheck: FAIL"; exit 1 ;;
esac
