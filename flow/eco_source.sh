#!/bin/sh
# Usage: flow/eco_source.sh OUT PATCH...
set -eu
out=$1
shift

# COPY AND PATCH
# The copy is made afresh in a scratch folder, and only files whose content changed replace those in
# OUT, so that targets built from them are not redone for a new date alone.
scratch=$(mktemp -d "${TMPDIR:-/tmp}/eco_source.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/src"
cp -r rtl tb model design.json "$scratch/src/"
# u_in's unit bench comes along, because the change lies in u_in
mkdir -p "$scratch/src/tests/unit"
cp -r tests/unit/in "$scratch/src/tests/unit/"
rm -rf "$scratch/src/model/__pycache__" "$scratch/src/model/hstx_model/__pycache__" "$scratch/src/model/tests/__pycache__"
for file in "$@"; do
  if ! patch -d "$scratch/src" -p1 --quiet --no-backup-if-mismatch < "$file" > "$scratch/patch.log" 2>&1; then
    cat "$scratch/patch.log" >&2
    echo "eco-source: $file does not apply" >&2
    exit 1
  fi
  if find "$scratch/src" -name '*.rej' -o -name '*.orig' | grep -q .; then
    echo "eco-source: $file left rejected or original hunks" >&2
    exit 1
  fi
done

# DESIGN FILE
# The copy's design file names the copy's RTL and testbench, and the vectors of the checkout.
python3 - "$scratch/src/design.json" "$out" <<'EOF'
import json
import sys

path, out = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)
design["files"] = [f"{out}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{out}/{name}" for name in design["bench"]["files"]]
design["bench"]["inc"] = [f"{out}/{name}" for name in design["bench"]["inc"]]
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF

# UPDATE
mkdir -p "$out"
(cd "$scratch/src" && find . -type f) | while read -r file; do
  if ! cmp -s "$scratch/src/$file" "$out/$file"; then
    mkdir -p "$(dirname "$out/$file")"
    cp "$scratch/src/$file" "$out/$file"
  fi
done
(cd "$out" && find . -type f) | while read -r file; do
  if [ ! -e "$scratch/src/$file" ]; then rm -f "$out/$file"; fi
done
echo ok
