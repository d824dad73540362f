#!/usr/bin/env bash
# Prints the path of the latest stitched netlist, written from the newest
# stitched database into WORK when the flow's final netlist is older.
# usage: tests/scan/netlist.sh RESULTS WORK
set -u
results=$1
work=$2

database=$(ls -t "$results"/{final,route_repair,detailed_route,global_route,cts,placed,scan_stitch}.odb 2>/dev/null | head -1)
if [ -z "$database" ]; then
  echo "no stitched database in $results" >&2
  exit 1
fi
if [ "$database" = "$results/final.odb" ] && [ -f "$results/final.v" ] && ! [ "$results/final.v" -ot "$database" ]; then
  echo "$results/final.v"
  exit 0
fi

mkdir -p "$work"
netlist=$work/$(basename "$database" .odb).v
cat > "$work/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $netlist
TCL
if ! tools/layout_run.sh "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1; then
  tail -5 "$work/write_netlist.log" >&2
  echo "cannot write a netlist from $database" >&2
  exit 1
fi
echo "$netlist"
