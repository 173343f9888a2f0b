#!/usr/bin/env bash
# Four-state Icarus run: control outputs after both resets
set -euo pipefail

usage() {
    echo "usage: $0 [--work DIR] [--rtl-list FILE] [--core-reset-cycles N] [--axi-reset-cycles N]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/reset_xcheck
rtl_list=$root/rtl/files.f
core_reset_cycles=2
axi_reset_cycles=1
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --rtl-list) rtl_list=$(realpath "$2"); shift 2 ;;
        --core-reset-cycles) core_reset_cycles=$2; shift 2 ;;
        --axi-reset-cycles) axi_reset_cycles=$2; shift 2 ;;
        *) usage ;;
    esac
done
start=$SECONDS
mkdir -p "$work"

# RTL list, with paths from the repository root unless absolute
rtl_files=()
while read -r path; do
    [[ $path = /* ]] || path=$root/$path
    rtl_files+=("$path")
done < <(sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$rtl_list")

# Icarus can't compile the testbench package, so the SRAM models take their error masks
# from tests/cases/icarus_tb_pkg.sv. -gno-assertions skips the RTL's SVA.
iverilog -g2012 -gno-assertions -o "$work/reset_xcheck.vvp" -s reset_xcheck_tb \
    "$root/tests/cases/icarus_tb_pkg.sv" "$root"/tb/sram/*.sv "$root/tests/cases/clock_gate_cell.sv" \
    "${rtl_files[@]}" "$root/tests/cases/reset_xcheck_tb.sv" > "$work/build.log" 2>&1 ||
    { tail -n 30 "$work/build.log"; exit 1; }
built=$SECONDS

vvp -n "$work/reset_xcheck.vvp" +core_reset_cycles="$core_reset_cycles" +axi_reset_cycles="$axi_reset_cycles" |
    tee "$work/run.log"
echo "reset_xcheck: $((built - start)) s to compile, $((SECONDS - built)) s to run"
grep -q '^RESET XCHECK PASS' "$work/run.log"
