#!/bin/sh
# Usage: layout_stamp.sh DEF GDS PARASITICS_DIR STAMP
# Writes the checksums of a final layout and of its sign-off extraction to
# STAMP, and touches STAMP only when they change, so that make remakes what
# was built from the layout whatever the files' times say.
set -e
def=$1
gds=$2
parasitics=$3
stamp=$4

for file in "$def" "$gds"; do
  [ -s "$file" ] || { echo "FAIL  $file is missing"; exit 1; }
done
spefs=$(ls "$parasitics"/*.spef 2>/dev/null) || true
[ -n "$spefs" ] || { echo "FAIL  no SPEF in $parasitics: make signoff, or make timing-extraction, writes it"; exit 1; }

# The sign-off run that wrote the SPEF names each input's checksum in its
# report, so a SPEF of another layout is never taken for this one's.
def_sum=$(sha256sum "$def" | cut -d' ' -f1)
report=$(dirname "$parasitics")/report.json
grep -q "\"$def_sum\"" "$report" 2>/dev/null || {
  echo "FAIL  $parasitics was not extracted from $def ($def_sum is not in $report)"
  exit 1
}

mkdir -p "$(dirname "$stamp")"
sha256sum "$def" "$gds" $spefs > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
