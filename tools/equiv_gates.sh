#!/bin/sh
# Equivalence of two gate netlists of the design: the synthesized netlist as
# golden, a later netlist of the layout (stitched scan chains, clock tree,
# repair buffers) as candidate. With the synthesized netlist proved equal to
# the RTL by tools/equiv.sh, this proves the later netlist equal to the RTL.
# usage: tools/equiv_gates.sh WORK GOLDEN CANDIDATE
# Scan is held off by scan_en = 0 and the scan outputs are compared on
# neither side; two clocks make eqcheck leave glitches and crossings
# unchecked (control_rule off), as in tools/equiv.sh.
set -e
work=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
root=$(pwd)

cells="$KIT/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
macro="$KIT/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

# eqcheck refuses inputs in its own folder and paths through links.
rm -rf "$work"
mkdir -p "$work/in"

# The scan outputs become internal wires on both sides.
for side in golden candidate; do
  eval file=\$$side
  perl -0pe 's{^(module aoa\s*\()(.*?)(\);)}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . $3}mse;
    s{^(\s*)output\s+\[15:0\]\s+scan_out;}{$1wire [15:0] scan_out;}m' \
    "$file" > "$work/in/$side.v"
  grep -q "wire \[15:0\] scan_out;" "$work/in/$side.v" || { echo "no scan_out port in $file"; exit 1; }
done
printf '' > "$work/in/boxes"

# BUDGET_SECONDS gives the wall-clock budget of the run (1,800 s without it).
sed -e "s|@LIBERTY@|'$cells', '$macro'|" -e "s|@THREADS@|${THREADS:-8}|" \
  -e "s|@BUDGET@|${BUDGET_SECONDS:-1800}|" \
  "$root/tools/equiv_gates.yaml" > "$work/job.yaml"
# SEARCH_SECONDS bounds the search for a pairing of the registers. A netlist
# that differs ends there as undecided, so the self-test's bad input keeps
# it short.
if [ -n "${SEARCH_SECONDS:-}" ]; then
  export EQCHECK_SEARCH_S="$SEARCH_SECONDS"
fi
cd "$work"
eqcheck --config job.yaml
