#!/usr/bin/env bash
# Hand-off view manifest

set -euo pipefail
folder=$1
shift

# List size and sha256 of each view
printf '%-24s %12s  %s\n' view bytes sha256
for view in "$@"; do
  file=$folder/$view
  if [ ! -s "$file" ]; then
    echo "view_manifest: $file is missing or empty" >&2
    exit 1
  fi
  printf '%-24s %12d  %s\n' "$view" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d ' ' -f 1)"
done
