#!/usr/bin/env bash
# rewrites the stamp only when the inputs' content changes, so make follows content, not dates
set -eu
stamp=$1; shift
mkdir -p "$(dirname "$stamp")"
digest=$( { for file in "$@"; do printf '%s\n' "$file"; cat "$file"; done; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
