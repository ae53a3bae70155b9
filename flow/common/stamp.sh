#!/bin/sh
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{ sha256sum "$@"; printf '%s\n' "${STAMP_SETTINGS:-}"; } | sha256sum > "$stamp.new"

# Touch the stamp only when the hash changes, so that make redoes a stage
# for new content and never for a newer date alone.
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
