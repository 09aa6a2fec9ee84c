#!/bin/sh
# usage: stamp.sh STAMP FILE...
# rewrites STAMP only when the content of the listed files changes, so that make
# reruns a stage on a changed input and not on a fresh checkout's dates
# Only the contents are hashed, in the order given, so that a build folder named by an
# absolute path keeps the stamps of one named relative to the checkout.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for f in "$@"; do sha256sum < "$f"; done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
fi
