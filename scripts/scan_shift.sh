#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist
set -euo pipefail

usage() {
    echo "usage: $0 [--work DIR] [--seed N] [--swap-chain N] NETLIST CHAIN_LIST" >&2
    echo "  needs the kit settings of flow/kit.mk in the environment, as make exports them" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/scan_shift
seed=1
swap_chain=
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --swap-chain) swap_chain=$2; shift 2 ;;
        -*) usage ;;
        *) break ;;
    esac
done
[ $# -eq 2 ] || usage
netlist=$(realpath "$1")
chain_list=$(realpath "$2")
: "${KIT_LIB_DIR:?}" "${KIT_LIBS:?}" "${KIT_VT:?}"
jobs=${NUM_CORES:-3}
start=$SECONDS
mkdir -p "$work"

# Broken chain for the self-test
# Two flops of one chain trade their SI nets. The chain then skips five flops, which
# run in a loop of their own, so a correct flush must report that chain short.
if [ -n "$swap_chain" ]; then
    python3 - "$netlist" "$chain_list" "$swap_chain" "$work/netlist.v" <<'EOF'
import re
import sys

netlist, chain_list, chain, damaged = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
flops = []
current = None
for line in open(chain_list):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain":
        current = fields[1]
    elif current == chain:
        flops.append(fields[0])
first, second = flops[10], flops[15]

text = open(netlist).read()
spans = []
for name in (first, second):
    instance = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    scan_input = re.search(r"\.SI\(([^()]*)\)", instance.group(1))
    spans.append((instance.start(1) + scan_input.start(1), instance.start(1) + scan_input.end(1), scan_input.group(1)))
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
open(damaged, "w").write(text)
print("scan_shift: chain %s, SI of %s and %s swapped" % (chain, first, second))
EOF
    netlist=$work/netlist.v
fi

# Cell models from the slow-corner Liberty
# The ICG has no function there, so tests/cases/clock_gate_cell.sv stands in for it.
cell_libs=()
for vt in $KIT_VT; do
    for name in $KIT_LIBS; do
        lib=${name//VT/$vt}
        cell_libs+=("$KIT_LIB_DIR/${lib//CORNER/SS}")
    done
done
yosys -q -p "read_liberty -ignore_miss_func ${cell_libs[*]}; write_verilog -noattr $work/cells.v"

# Taps, fill and decap have no Liberty view.
{ grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" || true; } | sort -u |
    awk '{ print "module " $1 "; endmodule" }' > "$work/physical.v"

# Expected chains
awk '$1 == "chain" { print $2, $3, $4 }' "$chain_list" > "$work/chains.txt"
[ "$(wc -l < "$work/chains.txt")" -eq 16 ] || { echo "scan_shift: $chain_list does not list 16 chains" >&2; exit 1; }

# Simulation
# Verilator's DFG pass and the C++ optimizer are off. Without them the build takes under
# two minutes instead of five for a run of a fraction of a second, and the DFG fault
# listed under Known weaknesses in the verification document can't arise.
verilator --binary --timing -j "$jobs" -fno-dfg -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
    "$root/tb/tmob_tb_pkg.sv" "$root"/tb/sram/*.sv "$root/tests/cases/clock_gate_cell.sv" \
    "$work/cells.v" "$work/physical.v" "$netlist" "$root/tests/cases/scan_shift_tb.sv" \
    > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; exit 1; }
built=$SECONDS

"$work/obj/scan_shift_tb" +chains="$work/chains.txt" +seed="$seed" | tee "$work/run.log"
echo "scan_shift: $((built - start)) s to build, $((SECONDS - built)) s to run"
grep -q '^SCAN SHIFT PASS' "$work/run.log"
