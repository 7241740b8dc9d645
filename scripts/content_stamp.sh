#!/bin/bash
# Content stamp of a stage's inputs
# usage: scripts/content_stamp.sh STAMP INPUT...
# The stamp is rewritten only when the inputs' content changes, so a make rule that depends on
# it reruns on content and not on file dates.
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 STAMP INPUT..." >&2
    exit 2
fi
stamp=$1
shift

# Refuse missing inputs
for input in "$@"; do
    if [ ! -f "$input" ]; then
        echo "content_stamp: missing input $input" >&2
        exit 1
    fi
done

# Hash names and contents together
hash=$(sha256sum -- "$@" | sha256sum | cut -d ' ' -f 1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "content_stamp: $stamp unchanged"
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp.new"
mv "$stamp.new" "$stamp"
echo "content_stamp: $stamp updated"
