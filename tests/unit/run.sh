#!/bin/sh
# usage: [RTL_DIR=rtl] [UNIT_OUT=build/unit/MODULE] tests/unit/run.sh MODULE [extra verilator arguments]
set -eu

module=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-rtl}
out=$root/${UNIT_OUT:-build/unit/$module}
mkdir -p "$out"
cd "$root"

# the clock gate wrapper needs the kit's cell model, made by make kit
cells=build/kit/verilog/asap7sc7p5t_SEQ_LVT_TT.v
[ -f "$cells" ] || make -s kit > "$out/kit.log" 2>&1 || true
[ -f "$cells" ] || { echo "$module: FAIL, no cell model $cells"; exit 1; }

verilator --binary --timing -j 4 -Wno-fatal \
  --top-module "${module}_tb" -Mdir "$out/obj" \
  -y "$rtl" -y sim/macros +libext+.v -v "$cells" "$@" \
  "tests/unit/${module}_tb.sv" > "$out/build.log" 2>&1 || {
  tail -n 40 "$out/build.log"
  exit 1
}

"$out/obj/V${module}_tb" > "$out/run.log" 2>&1 || true
tail -n 20 "$out/run.log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
case $summary in
  *" 0 failed") echo "$module: PASS" ;;
  *) echo "$module: FAIL"; exit 1 ;;
esac
