#!/usr/bin/env bash
# unified diff of the design sources between two roots, old and new, for patch -p1
set -uo pipefail

old=$(cd "$1" && pwd) || exit 2
new=$(cd "$2" && pwd) || exit 2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
ln -s "$old" "$work/a"
ln -s "$new" "$work/b"
cd "$work" || exit 2

# git diff exits 1 when the trees differ
status=0
for entry in rtl tb tests design.json; do
  git diff --no-index --no-prefix --no-color "a/$entry" "b/$entry" > "$work/part" || [ $? = 1 ] || status=2
  # a new or deleted file names one side twice in its git header
  sed -e 's#^diff --git b/\([^ ]*\) b/#diff --git a/\1 b/#' -e 's#^\(diff --git a/[^ ]*\) a/#\1 b/#' "$work/part"
done
exit $status
