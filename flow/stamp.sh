#!/bin/sh
# Stage stamp, rewritten only when the content of its inputs or its settings change
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sha256sum "$1"
    shift
  done
  [ $# -gt 0 ] && shift
  for setting in "$@"; do
    echo "$setting"
  done
} > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
