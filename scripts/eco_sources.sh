#!/usr/bin/env bash
# Copies the sources into OUT/src and applies each late change's patches in
# order, then writes OUT/design.json with paths from the project's root.
# usage: scripts/eco_sources.sh OUT PATCH_FOLDER...
set -euo pipefail
out=$1
shift

rm -rf "$out/src"
mkdir -p "$out/src"
cp -r rtl model tb tests design.json "$out/src/"

for folder in "$@"; do
  for patch in "$folder"/*.patch; do
    [ -e "$patch" ] || { echo "no patches in $folder"; exit 1; }
    patch -p1 -s --no-backup-if-mismatch -d "$out/src" < "$patch"
  done
done

# the sign-off command and the checks run from the project's root
python3 - "$out" <<'PY'
import json, sys
out = sys.argv[1]
design = json.load(open(f"{out}/src/design.json"))
prefix = f"{out}/src/"
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + name for name in bench["files"]]
bench["inc"] = [prefix + name for name in bench["inc"]]
bench["data"] = [prefix + name for name in bench["data"]]
bench["plusargs"] = [f"{entry} +cases={prefix}tests/cases" for entry in bench["plusargs"]]
design["spec"] = "doc/plan.rst"
design["model"] = prefix + design["model"]
with open(f"{out}/design.json", "w") as stream:
    json.dump(design, stream, indent=1)
    stream.write("\n")
PY
echo "sources of $out: $(cd "$out/src" && find . -type f | wc -l) files"
