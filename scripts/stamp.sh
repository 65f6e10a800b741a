#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content hash stamp, rewritten only when inputs change
# ============================================================================

set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: $0 STAMP_FILE [--text STRING] FILE..." >&2
  exit 2
fi

stamp=$1
shift
text=""
if [[ ${1:-} == --text ]]; then
  text=$2
  shift 2
fi

for file in "$@"; do
  if [[ ! -f $file ]]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

hash=$({
  printf '%s\n' "$text"
  for file in "$@"; do
    printf '%s  %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done
} | sha256sum | cut -d' ' -f1)

# The date moves only with the hash, so rules on the stamp follow content.
if [[ -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
echo "stamp.sh: $stamp changed"
