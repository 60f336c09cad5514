#!/usr/bin/env bash
# ==============================================================
# handoff_manifest.sh  Sizes and checksums of the hand-off views
# ==============================================================

# Usage: scripts/handoff_manifest.sh MANIFEST RELEASE SOURCE FILE...
# RELEASE holds the run and the commit on one line, SOURCE the
# database, GDS, SPEF and parasitics mode that the views came from.

set -euo pipefail

fail() {
  echo "handoff_manifest: FAIL $*"
  exit 1
}

[ $# -ge 4 ] || fail "usage: handoff_manifest.sh MANIFEST RELEASE SOURCE FILE..."
manifest=$1
release=$2
source=$3
shift 3

read -r run commit < "$release" || fail "cannot read $release"
[ -n "$run" ] && [ -n "$commit" ] || fail "$release gives no run and commit"
read -r database gds spef parasitics < "$source" || fail "cannot read $source"
[ -n "$parasitics" ] || fail "$source gives no database, GDS, SPEF and parasitics mode"

# Name column fits the longest view name
width=20
for file in "$@"; do
  name=$(basename "$file")
  [ ${#name} -le $width ] || width=${#name}
done

# Header
{
  echo "# MANIFEST  Hand-off views of prach_top"
  echo
  printf '%-12s %s\n' run "$run" commit "$commit"
  printf '%-12s %s\n' database "$database" gds "$gds" spef "$spef" parasitics "$parasitics"
  printf '%-12s %s\n' openroad "$(openroad -version 2>/dev/null | head -n 1)"
  echo
  printf "%-${width}s %12s  %s\n" file bytes sha256
} > "$manifest.partial"

# Views
for file in "$@"; do
  [ -s "$file" ] || fail "$file is missing or empty"
  bytes=$(stat -L -c %s "$file")
  sum=$(sha256sum "$file" | cut -d ' ' -f 1)
  printf "%-${width}s %12s  %s\n" "$(basename "$file")" "$bytes" "$sum" >> "$manifest.partial"
done

mv "$manifest.partial" "$manifest"
echo "handoff_manifest: $# views, run $run, commit $commit, wrote $manifest"
