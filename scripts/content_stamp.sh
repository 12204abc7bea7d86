#!/usr/bin/env bash
# ----------------------------------------------------------------------
# content_stamp.sh    Stamp that moves only on changed content
# ----------------------------------------------------------------------

# content_stamp.sh STAMP [STALE ...] -- INPUT ...
# Writes the digest of the inputs into STAMP and removes each STALE file
# when the digest differs from the one stored. With the same content the
# stamp keeps its date, so make redoes nothing behind it.
set -euo pipefail

stamp=$1
shift
stale=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  stale+=("$1")
  shift
done
shift

digest=$(for input in "$@"; do sha1sum < "$input"; done | sha1sum | cut -d' ' -f1)
if [ "$digest" != "$(cat "$stamp" 2>/dev/null)" ]; then
  mkdir -p "$(dirname "$stamp")"
  if [ ${#stale[@]} -gt 0 ]; then
    rm -f "${stale[@]}"
  fi
  echo "$digest" > "$stamp"
fi
