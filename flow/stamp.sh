#!/bin/sh
# usage: stamp.sh STAMP FILE...
# rewrites STAMP only when the content of the listed files changes, so that make
# reruns a stage on a changed input and not on a fresh checkout's dates
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for f in "$@"; do printf '%s ' "$f"; sha256sum < "$f"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
