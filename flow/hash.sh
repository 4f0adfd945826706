#!/bin/sh
# Usage: flow/hash.sh STAMP FILE...
# Writes the SHA-256 of the files' names and contents, and of $HASH_TEXT, into STAMP, but only where it
# differs from what STAMP holds, so that make redoes a stage when the content of its inputs changes.
set -eu

stamp=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "hash.sh: missing input $file" >&2
        exit 1
    fi
done

sum=$(
    {
        printf '%s\n' "${HASH_TEXT:-}"
        for file in "$@"; do
            printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d ' ' -f 1)"
        done
    } | sha256sum | cut -d ' ' -f 1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
    printf '%s\n' "$sum" > "$stamp"
fi
