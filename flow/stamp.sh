#!/bin/bash
# Rewrite a stamp only when the hash of its inputs changes
# usage: stamp.sh STAMP TEXT FILE...
set -euo pipefail
stamp=$1
text=$2
shift 2
sum=$( { printf '%s\n' "$text"; sha256sum "$@"; } | sha256sum | cut -c1-64 )
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
  echo "$(basename "$stamp"): inputs changed"
fi
