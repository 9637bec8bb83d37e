#!/usr/bin/env bash
# usage: scripts/sim_snapshot_hold.sh [--mutant] [--out DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: $0 [--mutant] [--out DIR]"

# --mutant inverts the test enable of the status-copy gate, which then stays
# open in functional mode, so the check must fail
mutant=0
out=""
while [ $# -gt 0 ]; do
    case "$1" in
        --mutant) mutant=1; shift ;;
        --out) out=${2:-}; shift 2 || { echo "$usage" >&2; exit 2; } ;;
        *) echo "$usage" >&2; exit 2 ;;
    esac
done

fail() {
    echo "sim_snapshot_hold: FAIL, $1"
    exit 1
}

if [ -z "$out" ]; then
    out=$root/build/ctrl/snapshot_hold
    if [ $mutant -eq 1 ]; then
        out=${out}_mutant
    fi
fi
rm -rf "$out"
mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$SECONDS

# patched RTL and bench
design=$root/build/eco/design.json
[ -f "$design" ] || fail "no $design"
read_design() {
    python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
entries = {"rtl": design["files"], "bench": design["bench"]["files"], "inc": design["bench"]["inc"]}
for name in entries[sys.argv[3]]:
    print(sys.argv[2] + "/" + name)
' "$design" "$root" "$1"
}
mapfile -t rtl < <(read_design rtl) || fail "cannot read $design"
mapfile -t bench < <(read_design bench) || fail "cannot read $design"
mapfile -t inc < <(read_design inc) || fail "cannot read $design"
for file in "${rtl[@]}" "${bench[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

if [ $mutant -eq 1 ]; then
    mkdir -p "$out/rtl"
    copies=()
    for file in "${rtl[@]}"; do
        cp "$file" "$out/rtl/"
        copies+=("$out/rtl/$(basename "$file")")
    done
    rtl=("${copies[@]}")
    sed -i '/clock_gate u_status_gate/,/);/ s/\.test_enable (scan_en)/.test_enable (~scan_en)/' "$out/rtl/apb_regs.v"
    [ "$(grep -c '(~scan_en)' "$out/rtl/apb_regs.v")" -eq 1 ] || fail "mutant not applied to apb_regs.v"
    grep -n '(~scan_en)' "$out/rtl/apb_regs.v"
fi

# The giant test coroutine dominates the C++ build, and -O0 builds it in
# about a minute where -O1 takes several, for runs of a second or two.
jobs=$(nproc)
[ "$jobs" -gt 8 ] && jobs=8
verilator --binary -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --x-initial unique --x-assign unique --output-split 20000 --output-split-cfuncs 1000 \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    --top-module cxl_arbmux_tb --Mdir "$out/obj" -o bench "${inc[@]/#/-I}" \
    "$root/models/fakeram_256x128.v" \
    "$root/models/fakeregfile_64x64.v" \
    "$root/tests/models/asap7_cells.v" \
    "$root/tests/models/asap7_cells_ctrl.v" \
    "${rtl[@]}" \
    "${bench[@]}" \
    "$root/tests/snapshot/snapshot_hold.sv" > "$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    grep -E '%Error|error:' "$out/compile.log" | head -20
    fail "compile, see $out/compile.log"
fi
echo "compiled in $((SECONDS - start)) s"

# status reads with and without traffic, then each reset while reads go on
failed=0
for test in apb workload reset_l reset_p; do
    log=$out/$test.log
    (cd "$root" && timeout 300 "$out/obj/bench" +verilator+seed+1 "+test=$test") > "$log" 2>&1
    status=$?
    echo "test=$test"
    cat "$log"
    if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^PASS ' "$log"; then
        failed=1
    fi
done
echo "simulated in $((SECONDS - start)) s"

if [ $failed -ne 0 ]; then
    echo "sim_snapshot_hold: FAIL"
    exit 1
fi
echo "sim_snapshot_hold: PASS"
