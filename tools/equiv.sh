#!/bin/sh
# Equivalence of a gate netlist with the RTL.
# usage: tools/equiv.sh WORK NETLIST STAGES stitched|unstitched RTL...
# Two clocks make eqcheck leave glitches and crossings unchecked (control_rule
# off); crossings are judged by sign-off. Scan is held off by scan_en = 0, and
# once the chains are stitched the scan outputs are compared on neither side.
set -e
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
scan=$4
shift 4
root=$(pwd)

cells="$KIT/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
macro="$KIT/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"

# eqcheck refuses inputs in its own folder and paths through links.
rm -rf "$work"
mkdir -p "$work/in"

remove=""
if [ "$scan" = stitched ]; then
  remove="--remove-port scan_out"
fi
gatesyn ref --top aoa --lib "$cells" --lib "$macro" $remove \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

if [ "$scan" = stitched ]; then
  perl -0pe 's{^(module aoa\s*\()(.*?)(\);)}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . $3}mse;
    s{^(\s*)output\s+\[15:0\]\s+scan_out;}{$1wire [15:0] scan_out;}m' \
    "$netlist" > "$work/in/net.v"
else
  cp "$netlist" "$work/in/net.v"
fi

sed -e "s|@LIBERTY@|'$cells', '$macro'|" -e "s|@STAGES@|$stages|" -e "s|@THREADS@|${THREADS:-8}|" \
  "$root/tools/equiv.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml
