#!/bin/sh
# Usage: views_manifest.sh VIEWS_DIR LAYOUT_STAMP FILE...
# FILE names are relative to VIEWS_DIR.
set -e
views=$1
stamp=$2
shift 2

commit=$(git rev-parse HEAD)
changes=$(git status --porcelain --untracked-files=no)

{
  echo "commit    $commit"
  if [ -n "$changes" ]; then
    echo "tree      dirty: the views were written with these tracked files changed since that commit"
    echo "$changes" | sed 's/^/          /'
  else
    echo "tree      clean"
  fi
  echo "layout    (checksums of the inputs)"
  sed 's/^/          /' "$stamp"
  echo
  printf 'file\tbytes\tsha256\n'
  for file in "$@"; do
    path=$views/$file
    [ -s "$path" ] || { echo "FAIL  $path is missing or empty" >&2; exit 1; }
    printf '%s\t%s\t%s\n' "$file" "$(stat -L -c %s "$path")" "$(sha256sum "$path" | cut -d' ' -f1)"
  done
} > "$views/manifest.txt.new"
mv "$views/manifest.txt.new" "$views/manifest.txt"
