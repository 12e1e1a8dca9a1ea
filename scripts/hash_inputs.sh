#!/usr/bin/env bash
# Rewrite a stamp file only when the content of its inputs changes, so that
# make redoes a stage on a change of content and not on a change of date.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(mktemp)
for input in "$@"; do
  case "$input" in
    *=*)
      # a setting, such as NAME=value of a make variable
      printf '%s\n' "$input"
      ;;
    *)
      if [ ! -f "$input" ]; then
        echo "hash_inputs: missing input $input" >&2
        exit 1
      fi
      sha256sum "$input"
      ;;
  esac
done >"$new"
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mv "$new" "$stamp"
fi
