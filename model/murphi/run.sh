#!/bin/sh
# Model check of the egress merge with rumur.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out="$here/out"
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found (the model needs the Debian package rumur and a C compiler)" >&2
    exit 1
  fi
done

rumur --threads 4 --output "$out/egress.c" "$here/egress.m"
cc -O2 -mcx16 -pthread -o "$out/egress" "$out/egress.c"

# A run past five minutes counts as a failure, as does any verifier output without a verdict.
status=0
timeout 300 "$out/egress" > "$out/egress.log" 2>&1 || status=$?
grep -E 'states, .* rules fired' "$out/egress.log" || true

if [ "$status" -eq 124 ]; then
  echo "run.sh: egress model ran past five minutes" >&2
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/egress.log"; then
  grep -A3 'error trace for' "$out/egress.log" >&2 || true
  echo "run.sh: egress model failed, trace in $out/egress.log" >&2
  exit 1
fi
echo "egress model: no error found"
