#!/bin/sh
# usage: flow/hash_inputs.sh OUT FILE...
# rewrites OUT only when the content of the files changes, so make redoes a
# stage on a change of content and not on a fresh checkout's new dates
set -eu
out=$1
shift
mkdir -p "$(dirname "$out")"
sha256sum "$@" | sed "s|$(pwd)/||" > "$out.new"
if cmp -s "$out.new" "$out"; then
  rm "$out.new"
else
  mv "$out.new" "$out"
fi
