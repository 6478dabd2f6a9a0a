#!/bin/sh
# ============================================================================
# stamp.sh
# Rewrite a stage stamp when its inputs' content changes
# ============================================================================

stamp=$1
shift
for input in "$@"; do
  [ -f "$input" ] || { echo "stamp: missing input $input" >&2; exit 1; }
done
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "stamp: $stamp changed"
