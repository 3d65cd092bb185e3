#!/usr/bin/env bash
# Prints a 16-hex key over the named files' contents and the remaining words.
set -euo pipefail
files=()
words=()
for item in "$@"; do
    if [ -f "$item" ]; then files+=("$item"); else words+=("$item"); fi
done
{
    for file in "${files[@]}"; do
        printf '%s\n' "$(basename "$file")"
        cat "$file"
    done
    printf '%s\n' "${words[@]:-}"
} | sha256sum | cut -c1-16
