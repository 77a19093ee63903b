#!/usr/bin/env bash
# Content stamp of a stage's inputs
# usage: scripts/content_stamp.sh STAMP FILE...
# Rewrites STAMP only when the hash of the named files changes, so make
# redoes a stage on a change of content and never on a change of date.
set -euo pipefail
stamp=$1; shift
mkdir -p "$(dirname "$stamp")"

# hash names and contents together
new=$( (for f in "$@"; do printf '%s\n' "$f"; cat "$f"; done) | sha256sum | cut -d' ' -f1)
old=$(cat "$stamp" 2>/dev/null || true)
if [ "$new" != "$old" ]; then
    echo "$new" > "$stamp"
    echo "stamp: $stamp changed"
fi
